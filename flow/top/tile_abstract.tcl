read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
read_verilog $::env(TILE_BOX)
link_design mlsd_tile

# outline
set site_width 0.054
set row_height 0.27
set width [expr {round($::env(TILE_WIDTH) / $site_width) * $site_width}]
set height [expr {round($::env(TILE_HEIGHT) / $row_height) * $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $::env(PLACE_SITE)
source $::env(TRACKS_TCL)

# edge pins
# every west pin has its east twin at the same height, so that hop wires cross the channels straight
set west {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match w_* [$bterm getName]]} {
        lappend west [$bterm getName]
    }
}
set pitch [expr {floor(($height - 4.0) / [llength $west] / 0.048) * 0.048}]
set y 2.016
foreach name [lsort -dictionary $west] {
    set twin e_[string range $name 2 end]
    place_pin -pin_name $name -layer M4 -location "0.096 $y" -pin_size {0.192 0.024}
    place_pin -pin_name $twin -layer M4 -location "[expr {$width - 0.096}] $y" -pin_size {0.192 0.024}
    set y [expr {$y + $pitch}]
}

# north pins
set x [expr {$width / 2.0}]
foreach name {clk scan_en scan_in[0] scan_in[1] scan_out[0] scan_out[1]} {
    place_pin -pin_name $name -layer M5 -location "$x [expr {$height - 0.096}]" -pin_size {0.024 0.192}
    set x [expr {$x + 0.96}]
}

# supply pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid tile -layer M6 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.7
add_pdn_connect -grid tile -layers {M1 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_abstract_lef -bloat_occupied_layers [file rootname $::env(TILE_BOX)].lef
