source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/hops.tcl
source $::env(FLOW_DESIGN)/hold.tcl

# only misses are repaired here, with no margin; a trial of the stage may ask for
# margins through the environment, so that it has something to repair
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
set ::env(SIGNOFF_MODE) func
open_stage route {slow fast}
set_routing_layers -signal $signal_layers
protect_hop_nets
file delete $reports/eco.hold_classes.rpt

# the router's wires extracted once, and read again behind each mode's constraints
proc eco_read_spef {name} {
    foreach corner $::corners {
        read_spef -corner $corner $::results/eco/$name.spef
    }
}
eco_parasitics route
set extracted {eco_read_spef route}

# setup and limits in func, and the worse hold of func and shift
proc eco_misses_by_mode {parasitics} {
    constrain_mode shift $parasitics
    set shift [eco_misses]
    constrain_mode func $parasitics
    set misses [eco_misses]
    set hold [expr {min([dict get $misses hold_wns_ps], [dict get $shift hold_wns_ps])}]
    list $misses [dict replace $misses hold_wns_ps $hold] [dict get $shift hold_wns_ps]
}
lassign [eco_misses_by_mode $extracted] misses hold_misses shift_hold
set before_line "[eco_format $misses]; hold in shift [format %.1f $shift_hold] ps"
puts "eco: before: $before_line"
set before [eco_snapshot]
set changes {}

if {[eco_needed $misses $hold_misses $eco_setup_margin $eco_hold_margin]} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves
    repair_hold_in_modes $extracted $eco_hold_margin eco

    # new and resized cells are legalised with every other cell locked, and the fill
    # goes back around them
    set locked [eco_lock $before]
    detailed_placement
    eco_unlock $locked
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    set changes [eco_changes $before [eco_snapshot]]
    eco_unwire $changes

    global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
    detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
    check_antennas -report_file $reports/eco.antenna.rpt
    eco_parasitics eco
    set extracted {eco_read_spef eco}
}

lassign [eco_misses_by_mode $extracted] after after_hold after_shift
set after_line "[eco_format $after]; hold in shift [format %.1f $after_shift] ps"
eco_write_changes $reports/eco.changes.rpt $before_line $after_line $changes
report_stage eco
save_stage eco def
