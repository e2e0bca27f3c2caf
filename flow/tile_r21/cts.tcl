source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/spares.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/hold.tcl
open_stage place {slow fast}

# Every clock gate is sized up before the tree. Behind ICGx1 the ring's gated stages,
# about 400 registers each, made the tree 15 ps longer than release 2.0's, to which the
# top's hop column is balanced.
foreach gate [get_cells -hierarchical *u_icg] {
    replace_cell $gate [get_lib_cells */$clock_gate_cell]
}
file delete $reports/cts.hold_classes.rpt

# clock tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    {*}[env_list CTS_ARGS]
set_propagated_clock [all_clocks]

# spare groups in the free sites around the tree, fixed, before any repair
place_spare_groups $spare_columns $spare_rows free
spare_reach $spare_reach_um

# chains stitched again by leaf
set placed {estimate_parasitics -placement}
restitch_by_leaf $scan_chains $synchronizer_first_stages
leaf_hops

# electrical and setup repair in the functional mode, then the slack beyond the margin
# given back as smaller and slower cells
constrain_mode func $placed
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -recover_power 100 -setup_margin $recover_margin

# the recovery shrinks the scan_en tree too, which both sign-off modes hold constant and
# so leave unrepaired; its limits are repaired with scan_en free
constrain_mode flow $placed
repair_design
constrain_mode func $placed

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
