source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage grid

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set tile_edges [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlsd_tile"} continue
    [$inst getBBox] xMin
}]
set region_east [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$tile_edges]] - $tile_channel}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

# clock
# at the middle of the strip, so that the top region and tile 7 are about equally far
place_pin -pin_name clk -layer $edge_pin_layer -location "[expr {$width / 2.0}] $height" -force_to_die_boundary

# data ports over the top region
set_io_pin_constraint -pin_names [port_names {smp_* tap_*}] -region "bottom:0-$region_east"
set_io_pin_constraint -pin_names [port_names dec_*] -region "top:0-$region_east"

# ring, reset and scan
set_io_pin_constraint -pin_names [port_names {rst_n ring_* scan_*}] -region "left:*"

place_pins -hor_layers $side_pin_layer -ver_layers $edge_pin_layer \
    -corner_avoidance $pin_corner_space -min_distance $pin_spacing

save_stage pins def
