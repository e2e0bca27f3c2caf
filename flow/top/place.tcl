source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage pins
set_routing_layers -signal $signal_layers

# global placement
global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# slew, load and fanout repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set summary [open $reports/place_summary.rpt w]
puts $summary [format "wns %.1f ps" [worst_slack -max]]
puts $summary [format "tns %.1f ps" [total_negative_slack -max]]
puts $summary [format "hold %.1f ps" [worst_slack -min]]
close $summary
report_design_area

save_stage place def
