source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage floorplan

swap_scan_flops $scan_enable

save_stage scan
