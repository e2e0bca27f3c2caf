source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/hops.tcl
set ::env(SIGNOFF_MODE) func
open_stage cts {slow fast}
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

# constraints behind the tree
# port budgets count from the mean clock arrival once the tree stands; setup is repaired
# in the func mode, since with scan_en free the 1 GHz budgets would also time scan_en
# across the strip, a path that only ever runs at the shift clock
constrain_tree func

protect_hop_nets

# slew, load and fanout
estimate_parasitics -placement
repair_design

# setup and hold at both corners
# hold is repaired with scan_en free, so that the shift paths are held too
repair_timing -setup -setup_margin $setup_margin
constrain_tree flow
repair_timing -hold -hold_margin $hold_margin
constrain_tree func

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage repair
save_stage repair def
