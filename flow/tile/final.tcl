source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage eco

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_rows_filled

save_stage final
file mkdir $results/final
write_def $results/final/$design.def
