source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage grt {slow fast}

# detailed routes
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/route.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer

# the router ends without an error where violations are left
set file [open $reports/route.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
    error "route: $violations violations left, see $reports/route.drc.rpt"
}

# timing on extracted wires
set_extraction_rules_file $::env(RCX_RULES)
constrain_built_tree {extract_parasitics -for_timing}
report_stage route

save_stage route
