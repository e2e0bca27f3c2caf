# floorplan
# the tile and the top's 5.4 um clock corridor above it make up the 98 um strip
set utilization   0.58
# the outline was frozen at RTL freeze from the first placed utilization: 1372 sites give
# the 76.248 um die that 58% gave, and an empty value sizes the core from utilization again
set core_sites    1372
set die_height    92.6
set core_margin_y 1.08
set core_margin_x 1.08
set tap_distance  25

# scan
set scan_enable   scan_en
set scan_chains   2
set synchronizer_first_stages {*first_stage*}

# grid
set strap_pitch 5.4

# pins
set side_pin_layer  M4
set north_pin_layer M5

# placement
set place_density 0.68

# clock tree
# clock wires are estimated on M5, which has about a third of the resistance that the
# platform assumes for clock wires
set clock_layers           M5-M6
set clock_wire_layer       M5
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 20

# repair after the tree
set setup_margin 10
set hold_margin  15

# routing
set signal_layers      M2-M6
set route_bottom_layer M2
set route_top_layer    M6

# views
set view_corners {SS slow TT typical FF fast}
