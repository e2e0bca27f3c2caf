source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/spares.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/hold.tcl
open_stage place {slow fast}
file delete $reports/cts.hold_classes.rpt

# clock tree, as release 1.0's
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[env_list CTS_ARGS]
set_propagated_clock [all_clocks]

# hold-short pins on release 1.0's tree and chains: with scan_en free, as release 1.0's
# flow repaired, and in each of the sign-off's modes
set placed {estimate_parasitics -placement}
leaf_hops
foreach mode {flow func shift} {
    constrain_mode $mode $placed
    hold_classes cts $release_10_hold_margin
    hold_classes cts $hold_margin
}

# spare groups in the free sites around the tree, fixed, before any repair
place_spare_groups $spare_columns $spare_rows free
spare_reach $spare_reach_um

# chains stitched again by leaf
restitch_by_leaf $scan_chains $synchronizer_first_stages
leaf_hops
constrain_mode shift $placed
hold_classes cts $hold_margin

# electrical and setup repair in the functional mode
constrain_mode func $placed
repair_design
repair_timing -setup -setup_margin $setup_margin

# hold in the functional mode, then in shift, then in the functional mode again
repair_hold_in_modes $placed $hold_margin cts

detailed_placement
check_placement
foreach mode {func shift} {
    constrain_mode $mode $placed
    hold_classes cts $hold_margin
}
constrain_mode func $placed
puts "hold: [hold_buffer_count] hold buffers in the tile"
report_stage cts

save_stage cts def
