# floorplan
# the tile and the top's 5.4 um clock corridor above it make up the 98 um strip
set utilization   0.58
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

# routing
set signal_layers M2-M6
set clock_layers  M4-M6
