source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl

# the level's constraints in one mode, resolved against the final database, for those
# who time the block with another tool
set mode $::env(SIGNOFF_MODE)
open_stage final
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
file mkdir $::env(HANDOFF_DIR)
write_sdc $::env(HANDOFF_DIR)/${design}_$mode.sdc
