# floorplan
# the strip is the tile's height plus the clock corridor above the tile row; the top
# region's width follows from its utilization unless it is frozen in region_width
set utilization    0.52
set region_width   {}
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
set m7_pitch      5.4
set m8_pitch      21.6
set m9_pitch      43.2
set v6_cut_pitch  0.078
set v8_cut_pitch  0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# pins
set side_pin_layer   M4
set edge_pin_layer   M5
set pin_corner_space 2.16
set pin_spacing      0.192

# placement
set place_density 0.62
set cell_padding  1

# routing
set signal_layers M2-M7
