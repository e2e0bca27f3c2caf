# the tile of the 1.1 GHz grade: release 1.2's settings (its outline, pins, spare groups and
# hold repair in the sign-off's modes) on a netlist synthesized at 909 ps, with these changes
source [file join [file dirname [info script]] .. tile_r12 settings.tcl]

# setup margin of the repairs after the tree and at global routing, above the constraints'
# 30 ps of uncertainty: the tile alone must sign off with the flat loss of releases 1.0 to
# 1.2 (8.1 to 8.2 ps) to spare, and the estimates of these stages lie below the extracted
# figure; the routed ECO repairs to the goal's margin alone
set setup_margin 20

# power recovery after the tree keeps this much setup slack, so that global and detailed
# routing find the margin above still in hand
set recover_margin 30
