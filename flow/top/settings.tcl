# floorplan
# the strip is the tile's height plus the clock corridor above the tile row; the top
# region's width follows from its utilization unless it is frozen in region_width, as it
# has been since RTL freeze at the width that 52% gave
set utilization    0.52
set region_width   260.982
set corridor       5.4
set tile_channel   5.4
set east_end       5.4
set west_margin    8.64
set east_margin    10.8
set bus_column     4.32
set pin_channel    10.0
set back_gap       2.16
set macro_halo     1.08
set tap_distance   25
set south_memories {u_tap_ring* u_sample_bank* u_decision[0-3]*}
set north_memories {u_reorder_bank* u_decision[4-7]*}

# scan
# chains 0 to 15 pass through the tiles and need no stitching at the top
set scan_enable scan_en
set scan_domains {clk {16 17 18} ring_clk {19}}
set scan_stripes 4
set synchronizer_first_stages {*first_stage*}

# grid
# M8 carries no signals and has straps at the M7 pitch, since at 21.6 um it held two
# thirds of the drop to the memory pins
set m7_pitch      5.4
set m8_pitch      5.4
set m9_pitch      43.2
set v6_cut_pitch  0.078
set v8_cut_pitch  0.114
set m8_resistance 10.0e-3
set m9_resistance 10.0e-3

# pins
set side_pin_layer   M4
set edge_pin_layer   M5
set pin_corner_space 2.16
set pin_spacing      0.192

# placement
set place_density 0.62
set cell_padding  1

# clock tree
# memory_clock_lead is the fast-corner lead of each memory's clock on its writers, 50 ps
# of macro hold and 8 ps of uncertainty less the writers' own clock-to-output
set clock_wire_layer       M5
set clock_root_buffer      BUFx12f_ASAP7_75t_R
set clock_buffers          {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_skew_limit       40
set clock_cluster_size     24
set clock_cluster_diameter 20
set trunk_buffer           BUFx12f_ASAP7_75t_R
set repeater_step          80
set delay_buffer           BUFx4_ASAP7_75t_R
set balance_rounds         24
set delay_step             40
set tile_pin_slew          20
set memory_clock_lead      40
set memory_clock_buffer    BUFx4_ASAP7_75t_R

# repair after the tree
set setup_margin 10
set hold_margin  15

# routing
set signal_layers    M2-M7
set route_iterations 64

# bumps and drop
# a 16 um pad stands on every M9 strap in each of two rows, fed over squares as wide as
# the strap; each memory draws its locked macro power plus about 2.8 mW of its Liberty
# power at the workload, and each tile its measured 11.34 mW
set bump_layer      M9
set bump_rows       {24.5 73.5}
set bump_pad        16.0
set bump_point_step 4.0
set bump_point_size 1.6
set supply_volts    0.7
set macro_power     {fakeram_256x64 0.0078 fakeram7_64x256 0.0068 fakeram7_128x64 0.0058 mlsd_tile 0.0113}
