set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(HOLD_DEF)

# the changed nets are the only regular nets, and their wires stay within the via masks
# that may change
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] \
    -output_drc $::env(ROUTED_DEF).drc.rpt -verbose 1
write_def $::env(ROUTED_DEF)
