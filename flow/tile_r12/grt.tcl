source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/hold.tcl
open_stage cts {slow fast}
file delete $reports/grt.hold_classes.rpt

# global routes
# the router writes its report only where some edge overflows, and stops there
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $reports/grt.congestion.rpt
global_route -congestion_report_file $reports/grt.congestion.rpt
set routed {estimate_parasitics -global_routing}
constrain_mode func $routed
report_stage grt_before_repair
foreach mode {func shift} {
    constrain_mode $mode $routed
    hold_classes grt_before_repair $hold_margin
}

# repair on the global routes: setup in the functional mode, hold in func, shift and
# func again
global_route -start_incremental
constrain_mode func $routed
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_in_modes $routed $hold_margin grt
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt.congestion.rpt
check_placement

foreach mode {shift func} {
    constrain_mode $mode $routed
    hold_classes grt $hold_margin
}
report_stage grt

save_stage grt
