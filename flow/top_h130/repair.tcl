source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/spares.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/hops.tcl
source $::env(FLOW_DESIGN)/hold.tcl
source $::env(FLOW_DESIGN)/spares.tcl
set ::env(SIGNOFF_MODE) func
open_stage cts {slow fast}
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
file delete $reports/repair.hold_classes.rpt

# top region, west of tile 0
set core [$block getCoreArea]
set region_end [$core xMax]
foreach inst [tile_insts] {
    set region_end [expr {min($region_end, [[$inst getBBox] xMin])}]
}
set region [list [$core xMin] [$core yMin] $region_end [$core yMax]]

# setup in the functional mode
set placed {estimate_parasitics -placement}
constrain_mode func $placed
protect_hop_nets
repair_design
repair_timing -setup -setup_margin $setup_margin

# hold in the functional mode, then in shift, then in the functional mode again
repair_hold_in_modes $placed $hold_margin repair

detailed_placement

# spare groups in the free sites of the top region once repair has placed its cells, where
# they cover the most cells not yet within reach, then at any cell still out of reach
set index [cover_spare_groups $region $spare_cover_um $spare_bin_um]
add_spare_groups $index $region $spare_reach_um $spare_extra_limit

check_placement -verbose
foreach mode {shift func} {
    constrain_mode $mode $placed
    hold_classes repair $hold_margin
}
report_stage repair
save_stage repair def
