source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage cts {slow fast}

# global routes
# the router writes its report only where some edge overflows, and stops there
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $reports/grt.congestion.rpt
global_route -congestion_report_file $reports/grt.congestion.rpt
constrain_built_tree {estimate_parasitics -global_routing}
report_stage grt_before_repair

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion.rpt
check_placement

estimate_parasitics -global_routing
report_stage grt

save_stage grt
