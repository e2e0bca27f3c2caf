source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl

# one corner a session, since a view written with several loaded takes the slow
# clock-to-output at every corner
set corner $::env(VIEW_CORNER)
set name [dict get $view_corners $corner]
open_stage final [list $name]

set views $results/views
file mkdir $views

# parasitics
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics
write_spef $views/${design}_$corner.spef
constrain_built_tree [list read_spef $views/${design}_$corner.spef]

# timing view
# the model counts the tree from the clock pin, with no source latency of its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_checks -path_delay min_max -format end > $reports/views_$corner.rpt

# corner-free views, written with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/$design.v
    write_sdc $views/$design.sdc
}
