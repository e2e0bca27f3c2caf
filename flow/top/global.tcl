source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage pins
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density -pad_left $cell_padding -pad_right $cell_padding

save_stage global def
