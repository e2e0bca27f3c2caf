source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/hops.tcl
set ::env(SIGNOFF_MODE) func
open_stage repair {slow fast}
set_routing_layers -signal $signal_layers
constrain_tree func
protect_hop_nets

# global route
global_route -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# fill
# fill and decap cells go in ahead of the detailed route, since after it they can break
# spacing to the wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# detailed route
detailed_route -output_drc $reports/route.drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/route.antenna.rpt

save_stage route def
