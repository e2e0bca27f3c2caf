source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage pins

global_placement -timing_driven -density $place_density

save_stage global def
