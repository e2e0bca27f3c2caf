source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/hops.tcl
open_stage stitch
set_routing_layers -signal $signal_layers

# port buffers
# every switching port meets a buffer of its own ahead of any logic
buffer_ports

# slew, load and fanout repair
protect_hop_nets
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
report_stage place

# early drop estimate
# the kit gives M8 and M9 no resistance, which stops the drop analysis; the supply pins
# feed the grid here, where sign-off feeds it at the bump sites
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
analyze_power_grid -net VDD -voltage_file $reports/place.vdd.csv
analyze_power_grid -net VSS -voltage_file $reports/place.vss.csv

save_stage place def
