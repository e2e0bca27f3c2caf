# release 1.2 of the tile: release 1.0's settings, with these changes
source [file join [file dirname [info script]] .. tile settings.tcl]

# spare cells: groups on a grid over the core, each within this reach of every cell
set spare_columns 4
set spare_rows    5
set spare_reach_um 20.0

# hold cells that the tree, route and ECO stages may add in all
set hold_buffer_limit 1000

# hold margin after the tree and at global routing, above the constraints' 8 ps of
# uncertainty: release 1.0's estimate after the tree lay at most 5.5 ps above sign-off's
# extracted hold at the fast corner, on the 4,498 endpoints estimated under 30 ps (run
# record "Tile 1.2: hold repair and spares", section Fixes); what is left after routing,
# the routed ECO repairs
set hold_margin 6
set release_10_hold_margin 15

# hold repair may take the kit's delay cells, which give a hop input its delay in one or
# two cells where buffers took five or six
set hold_delay_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}
