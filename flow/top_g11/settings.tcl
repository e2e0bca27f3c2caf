# the top of the 1.1 GHz grade: release 1.2's floorplan, grid, pins and tree on the grade's
# tile, with spare groups placed after the tree and hold repaired in the sign-off's modes
source [file join [file dirname [info script]] .. top settings.tcl]

# spare groups over the top region, as release 1.2's
set spare_columns 6
set spare_rows    3
set spare_search_um 50.0

# hold margin above the constraints' 8 ps of uncertainty, on the estimated wires after the
# tree; the routed ECO repairs what is left
set hold_margin 10

# kit delay cells, freed for hold repair alone
set hold_delay_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}

# each memory draws its locked macro power plus about 3.1 mW of its Liberty power at the
# workload, and each tile about 12 mW, at 1.1 GHz
set macro_power {fakeram_256x64 0.0086 fakeram7_64x256 0.0075 fakeram7_128x64 0.0064 mlsd_tile 0.0120}

# setup repair on the routed top sizes cells and swaps their threshold voltage only, since
# buffers that it added on the extracted wires came out slower once routed
set eco_setup_moves {size vt_swap}

# the bus column against tile 0's registers: the first layout of the grade estimated the
# column 17.5 ps late at the tree and extracted it 31.0 ps late at SS and 3.3 ps late at
# FF; a BUFx4 on the tiles' branch then gave 12.2 ps early at SS and 19.3 ps at FF, so the
# delay cell is the trunk's, which adds less
set balance_offset 13.5
set delay_buffer   BUFx12f_ASAP7_75t_R
set delay_step     30
