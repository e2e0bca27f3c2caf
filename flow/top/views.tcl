source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl

# one corner a session, since a view written with several loaded takes the slow
# clock-to-output at every corner; the memories have typical views only
set corner $::env(VIEW_CORNER)
set name [dict get {SS slow TT typical FF fast} $corner]
open_stage final [list $name]

set views $results/views
file mkdir $views

# parasitics
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# timing view with scan_en free, so that it holds the arcs of both modes
constrain_tree flow
read_spef $views/${design}_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
report_checks -path_delay min_max -format end > $reports/views_$corner.rpt
report_clock_latency -digits 1 > $reports/views_$corner.clock.rpt

# corner-free views, written with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $views/$design.v
}
