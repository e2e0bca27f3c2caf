# the top of the 130 um derivative (release 3.0): release 1.3's sources at 1.0 GHz on the
# derivative's tile, with a floorplan, grid, pins, tree and bus column designed for the
# slot by query as release 1.0's, spare groups after the tree and hold repaired in the
# sign-off's modes as release 1.2's
source [file join [file dirname [info script]] .. top settings.tcl]

# floorplan
# the memory rows, not the area, set the top region's width at this height (specification,
# Outline of the 130 um derivative); an empty region_width takes the larger of the two
set region_width {}

# memory rows
# south: the tap ring and the sample banks near smp_* and tap_*, and two decision memories;
# north: the two reorder banks stacked one above the other near dec_*, and six decision
# memories; the locked draw is then 34 mW in the south row and 36 mW in the north
set south_memories  {u_tap_ring* u_sample_bank* u_decision[0-1]*}
set north_memories  {u_reorder_bank* u_decision[2-7]*}
set stacked_memories {u_reorder_bank*}

# the stacked reorder banks stand apart, since their abutted pin corners left the router
# one M4 spacing fault that it could not clear
set stack_gap $back_gap

# spare groups: placed after repair where each covers the most cells within 21 um,
# counted in 3 um bins, then more at any cell still out of reach
set spare_cover_um 21.0
set spare_bin_um   3.0
set spare_search_um 50.0
set spare_reach_um 20.0
set spare_extra_limit 8

# hold margin above the constraints' 8 ps of uncertainty, on the estimated wires after the
# tree; the routed ECO repairs what is left
set hold_margin 10

# kit delay cells, freed for hold repair alone
set hold_delay_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}

# setup repair on the routed top sizes cells and swaps their threshold voltage only, as the
# 1.1 GHz grade's
set eco_setup_moves {size vt_swap}

# the bus column against tile 0's registers, extracted: a BUFx4 on the tiles' branch left
# the column 19.5 ps early at SS and 21.2 ps at FF, a BUFx12f 7.3 and 19.0 ps early, and
# no cell 19.7 ps late at SS and 4.3 ps early at FF, which spares the hold of the hops
# into tile 0 at FF; the column is aimed 24.3 ps late so that balancing adds no cell
set balance_offset -24.3
set delay_buffer   BUFx12f_ASAP7_75t_R
set delay_step     30

# bumps: a 16 um pad on every M9 strap in each of three rows, 43.3 um apart over the
# 129.87 um strip, as release 1.0's two rows were 49 um apart over 98 um
set bump_rows {21.6 64.9 108.2}
