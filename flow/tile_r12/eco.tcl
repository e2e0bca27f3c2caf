source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/hold.tcl

# what routing left is repaired here with no margin, setup in the functional mode and
# hold in each of the sign-off's modes; a trial may ask for margins through the
# environment, so that the stage has something to repair
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
open_stage route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_keep_port_nets
file delete $reports/eco.hold_classes.rpt

# the router's wires extracted once, and read again behind each mode's constraints
proc eco_read_spef {name} {
    foreach corner $::corners {
        read_spef -corner $corner $::results/eco/$name.spef
    }
}
eco_parasitics route
set extracted {eco_read_spef route}

# eco_misses_by_mode: setup and limits in func, and the worse hold of func and shift
proc eco_misses_by_mode {parasitics} {
    constrain_mode shift $parasitics
    set shift [eco_misses]
    hold_classes eco [expr {max(0, $::eco_hold_margin)}]
    constrain_mode func $parasitics
    set misses [eco_misses]
    hold_classes eco [expr {max(0, $::eco_hold_margin)}]
    set hold [expr {min([dict get $misses hold_wns_ps], [dict get $shift hold_wns_ps])}]
    list $misses [dict replace $misses hold_wns_ps $hold] [dict get $shift hold_wns_ps]
}
lassign [eco_misses_by_mode $extracted] misses hold_misses shift_hold
set before_line "[eco_format $misses]; hold in shift [format %.1f $shift_hold] ps"
puts "eco: before: $before_line"
set before [eco_snapshot]
set changes {}

if {[eco_needed $misses $hold_misses $eco_setup_margin $eco_hold_margin]} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_hold_in_modes $extracted $eco_hold_margin eco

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
    eco_parasitics eco
    set extracted {eco_read_spef eco}
}

lassign [eco_misses_by_mode $extracted] after after_hold after_shift
set after_line "[eco_format $after]; hold in shift [format %.1f $after_shift] ps"
eco_write_changes $reports/eco.changes.rpt $before_line $after_line $changes
puts "hold: [hold_buffer_count] hold buffers in the tile"
report_stage eco
save_stage eco
