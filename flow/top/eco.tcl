source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_DESIGN)/settings.tcl

# only misses are repaired here, with no margin; a trial of the stage may ask for
# margins through the environment, so that it has something to repair
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/hops.tcl
set ::env(SIGNOFF_MODE) func
open_stage route {slow fast}
set_routing_layers -signal $signal_layers
protect_hop_nets

# eco_constrain MODE: the constraints of a mode behind the tree, on the extracted wires;
# setup is judged in func, and hold with scan_en free, so that shift paths count too
proc eco_constrain {mode} {
    global results
    constrain_tree $mode
    foreach corner $::corners {
        read_spef -corner $corner $results/eco/$::eco_spef.spef
    }
}

# what is left on the extracted wires; the constraints are read with the wires loaded,
# since the port budgets count from the clock arrival that they give
set eco_spef route
eco_parasitics $eco_spef
eco_constrain func
set misses [eco_misses]
eco_constrain flow
set hold_misses [eco_misses]
eco_constrain func
set before_line "[eco_format $misses]; hold with scan_en free [format %.1f [dict get $hold_misses hold_wns_ps]] ps"
puts "eco: before: $before_line"
set before [eco_snapshot]
set changes {}

if {[eco_needed $misses $hold_misses $eco_setup_margin $eco_hold_margin]} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    eco_constrain flow
    repair_timing -hold -hold_margin $eco_hold_margin
    eco_constrain func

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
    set eco_spef eco
    eco_parasitics $eco_spef
    eco_constrain func
}

set after [eco_misses]
eco_constrain flow
set after_hold [eco_misses]
eco_constrain func
set after_line "[eco_format $after]; hold with scan_en free [format %.1f [dict get $after_hold hold_wns_ps]] ps"
eco_write_changes $reports/eco.changes.rpt $before_line $after_line $changes
report_stage eco
save_stage eco def
