# the tile of the 130 um derivative (release 3.0): release 1.2's settings (its method, spare
# groups and hold repair in the sign-off's modes) on release 1.0's netlist, in a taller,
# narrower outline under the corridor of a strip at most 130 um high
source [file join [file dirname [info script]] .. tile_r12 settings.tcl]

# floorplan
# 481 rows of the strip (129.87 um) less the 5.4 um corridor; the core's 1,014 sites are
# those that the starting utilization gave in the first placement (3,873.5 um2 of cells
# with scan at 58% over 452 rows), fixed since
set die_height 124.46
set core_sites 1014

# spare groups: 3 by 7 over the 55 um by 122 um core keeps every cell within 10 um of a
# group's centre in x and 9 um in y
set spare_columns 3
set spare_rows    7

# power recovery after the tree keeps this much setup slack, so that global and detailed
# routing find the repair's margin still in hand
set recover_margin 30

# hold margin after the tree and at global routing, above the constraints' 8 ps of
# uncertainty: on the first layout of this outline the estimate after the tree lay at most
# 9.9 ps above the sign-off's extracted hold at FF, on the 4,143 endpoints estimated under
# 30 ps (make tile-h130-hold-gap; 99% within 2.3 ps)
set hold_margin 10
