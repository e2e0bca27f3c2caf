source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage stitch

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# legal placement
detailed_placement
improve_placement
check_placement

# placed timing
estimate_parasitics -placement
report_stage place

save_stage place def

# congestion
# the router writes its report only where some edge overflows
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $reports/place.congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/place.congestion.rpt
if {![file exists $reports/place.congestion.rpt]} {
    puts "congestion: no overflow at global routing"
}
