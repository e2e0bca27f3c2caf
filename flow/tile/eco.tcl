source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_DESIGN)/settings.tcl

# only misses are repaired here, with no margin; a trial of the stage may ask for
# margins through the environment, so that it has something to repair
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
open_stage route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_keep_port_nets

# what is left on the extracted wires
constrain_built_tree {eco_parasitics route}
set misses [eco_misses]
set before_line [eco_format $misses]
puts "eco: before: $before_line"
set before [eco_snapshot]
set changes {}

if {[eco_needed $misses $misses $eco_setup_margin $eco_hold_margin]} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # new and resized cells are legalised with every other cell locked
    set locked [eco_lock $before]
    detailed_placement
    eco_unlock $locked
    check_placement
    set changes [eco_changes $before [eco_snapshot]]
    eco_unwire $changes

    global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
    detailed_route -output_drc $reports/eco.drc.rpt \
        -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
    set file [open $reports/eco.drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$violations > 0} {
        error "eco: $violations violations left, see $reports/eco.drc.rpt"
    }
    constrain_built_tree {eco_parasitics eco}
}

set after_line [eco_format [eco_misses]]
eco_write_changes $reports/eco.changes.rpt $before_line $after_line $changes
report_stage eco
save_stage eco
