source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage stitch
set_routing_layers -signal $signal_layers

# slew, load and fanout repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_stage place

save_stage place def
