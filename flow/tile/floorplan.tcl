source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage synth

# size
# the core is sized for the cells as they will stand after the scan swap
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width  [ord::dbu_to_microns [$site getWidth]]
set row_height  [ord::dbu_to_microns [$site getHeight]]
set core_bottom [expr {ceil($core_margin_y / $row_height) * $row_height}]
set rows        [expr {int(($die_height - 2 * $core_bottom) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set cell_area   [scan_cell_area]
set sites       [expr {int(ceil($cell_area / $utilization / $core_height / $site_width))}]
if {$core_sites ne {}} {
    puts [format "floorplan: %d sites by utilization, %d frozen" $sites $core_sites]
    set sites $core_sites
}
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin_x}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_bottom [expr {$core_margin_x + $core_width}] [expr {$core_bottom + $core_height}]]
source $::env(TRACKS_TCL)

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows, cells %.1f um2 with scan" \
    $die_width $die_height $core_width $core_height $rows $cell_area]

# taps
tapcell -distance $tap_distance \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL)

save_stage floorplan
