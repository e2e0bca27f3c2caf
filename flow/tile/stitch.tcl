source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage global

stitch_scan_chains $scan_chains $synchronizer_first_stages

save_stage stitch def
write_verilog -remove_cells [list $::env(TAP_CELL)] $results/stitch.v
