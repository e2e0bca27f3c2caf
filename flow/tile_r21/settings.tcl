# release 2.1 of the grade's tile: the grade's settings (release 1.2's outline, pins, spare
# groups and hold repair in the sign-off's modes, synthesis and repair at 909 ps), on the
# tile's RTL with the ring's stage registers gated by their valid bits
source [file join [file dirname [info script]] .. tile_g11 settings.tcl]

# threshold swaps on the routed tile keep this much setup slack in the functional mode:
# flat timing through the eight tiles read 20 ps below the tile's own sign-off on a first
# layout swapped down to 15 ps, whose tree also ran late
set routed_recover_margin 25

# clock gates, sized before the tree
set clock_gate_cell ICGx4_ASAP7_75t_R
