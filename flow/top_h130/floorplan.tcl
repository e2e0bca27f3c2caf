source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage synth

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-6) * $pitch}
}

proc master_of {name} {
    [$::block findInst $name] getMaster
}

# strip height
foreach library [$db getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tile_master [$db findMaster mlsd_tile]
set tile_width [um [$tile_master getWidth]]
set height [snap_up [expr {[um [$tile_master getHeight]] + $corridor}] $row_height]

# memory rows
# each row is a list of pairs, the first memory mirrored so that both pin edges face the
# channel between them; a memory left over stands alone with its channel on the west. A
# stack is one place in a row: the memories that match a pattern of stacked_memories stand
# one above the other from the row's edge, stack_gap apart, with their pin edges on the same side
proc memory_row {patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach inst [$::block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
                lappend found [$inst getName]
            }
        }
        if {$found eq {}} {
            error "floorplan: no memory matches $pattern"
        }
        if {$pattern in $::stacked_memories} {
            lappend names [lsort -dictionary $found]
        } else {
            lappend names {*}[lsort -dictionary $found]
        }
    }
    set groups {}
    while {[llength $names] >= 2} {
        lappend groups [lrange $names 0 1]
        set names [lrange $names 2 end]
    }
    if {$names ne {}} {
        lappend groups [list {} [lindex $names 0]]
    }
    return $groups
}

# memory_size PLACE SIDE: the width or height of one place of a row, a stack's heights added
proc memory_size {place side} {
    if {$place eq {}} {
        return 0
    }
    set size 0
    foreach name $place {
        set value [um [[master_of $name] get$side]]
        set size [expr {$side eq "Height" ? $size + $value : max($size, $value)}]
    }
    if {$side eq "Height"} {
        set size [expr {$size + ([llength $place] - 1) * $::stack_gap}]
    }
    return $size
}

proc group_width {group} {
    expr {[memory_size [lindex $group 0] Width] + $::pin_channel + [memory_size [lindex $group 1] Width]}
}

proc row_span {row} {
    set span [expr {([llength $row] - 1) * $::back_gap}]
    foreach group $row {
        set span [expr {$span + [group_width $group]}]
    }
    return $span
}

set south [memory_row $south_memories]
set north [memory_row $north_memories]
set span [expr {max([row_span $south], [row_span $north])}]

# top region width
# utilization counts cells and memories over the region, as sign-off counts it over a core;
# the region is never narrower than its memory rows with the ring logic and the bus column
set cell_area [scan_cell_area]
set memory_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set cell_area [expr {$cell_area - [master_area $master]}]
        if {[$master getName] ne "mlsd_tile"} {
            set memory_area [expr {$memory_area + [master_area $master]}]
        }
    }
}
set width_by_area [expr {($cell_area + $memory_area) / $utilization / $height}]
set width_by_rows [expr {$west_margin + $span + $east_margin + $bus_column}]
if {$region_width eq {}} {
    set region_width [snap_up [expr {max($width_by_area, $width_by_rows)}] $site_width]
}
puts [format "floorplan: cells %.1f um2 with scan, memories %.1f um2, region %.3f um (%.3f by area, %.3f by rows)" \
    $cell_area $memory_area $region_width $width_by_area $width_by_rows]

# outline
# the tiles snap to the routing tracks as they are placed, which can widen each channel a
# little, so the die is drawn again from the last tile once they stand
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlsd_tile"} continue
    $inst getName
}]]
set width [snap_up [expr {$region_width + [llength $tiles] * ($tile_channel + $tile_width + 1.0) + $east_end}] $site_width]
initialize_floorplan -site $::env(PLACE_SITE) -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $::env(TRACKS_TCL)

# tiles
set x [expr {$region_width + $tile_channel}]
foreach name $tiles {
    place_macro -macro_name $name -location "$x 0" -orientation R0
    set x [expr {[um [[[$block findInst $name] getBBox] xMax]] + $tile_channel}]
}

set width [snap_up [expr {$x - $tile_channel + $east_end}] $site_width]
initialize_floorplan -site $::env(PLACE_SITE) -die_area "0 0 $width $height" -core_area "0 0 $width $height"
source $::env(TRACKS_TCL)
puts [format "floorplan: die %.3f x %.3f um, %d tiles" $width $height [llength $tiles]]

# memories
# the north row is spread over the span of the south row, so that the decision memories of
# the two rows do not stand over each other
proc place_row {row span side} {
    set gap $::back_gap
    if {[llength $row] > 1} {
        set widths [expr {[row_span $row] - ([llength $row] - 1) * $::back_gap}]
        set gap [expr {max($gap, ($span - $widths) / ([llength $row] - 1))}]
    }
    set x $::west_margin
    foreach group $row {
        lassign $group west east
        set tall [expr {max([memory_size $west Height], [memory_size $east Height])}]
        if {$west ne {}} {
            set x [lindex [place_stack $west $x $side MY] 1]
        }
        lassign [place_stack $east [expr {$x + $::pin_channel}] $side R0] east_x east_end
        set y1 [expr {$side eq "south" ? 0 : $::height - $tall}]
        set y2 [expr {$side eq "south" ? $tall : $::height}]
        set x1 [expr {$west ne {} ? $x : $east_x - $::pin_channel}]
        lappend ::pin_channels [list $x1 $y1 $east_x $y2]
        set x [expr {$east_end + $gap}]
    }
}

# place_stack PLACE X SIDE ORIENTATION: the memories of one place, from the row's edge
# inwards, each from the snapped edge of the one before; returns the west and east edges of
# the place as they were snapped
proc place_stack {place x side orientation} {
    set edge [expr {$side eq "south" ? 0.0 : $::height}]
    set x1 {}
    set x2 {}
    foreach name $place {
        set tall [memory_size $name Height]
        set y [expr {$side eq "south" ? $edge : $edge - $tall}]
        place_macro -macro_name $name -location "$x $y" -orientation $orientation
        set box [[$::block findInst $name] getBBox]
        set edge [expr {$side eq "south" ? [um [$box yMax]] + $::stack_gap : [um [$box yMin]] - $::stack_gap}]
        lappend x1 [um [$box xMin]]
        lappend x2 [um [$box xMax]]
    }
    list [tcl::mathfunc::min {*}$x1] [tcl::mathfunc::max {*}$x2]
}

set pin_channels {}
place_row $south [row_span $south] south
place_row $north [row_span $south] north

# rows and taps
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pin channels
# soft, so that global placement keeps logic out while hold buffers can still land next to the pins
foreach box $pin_channels {
    set blockage [odb::dbBlockage_create $block {*}[lmap value $box {dbu $value}]]
    $blockage setSoft
}

# tile channels
# hop wires only, so that every inter-tile net crosses as a straight unbuffered wire; the
# blockage stops short of the taps and end caps that the channel rows keep
foreach name $tiles {
    set x2 [[[$block findInst $name] getBBox] xMin]
    set x1 [expr {$x2 - [dbu $tile_channel]}]
    set middle [expr {($x1 + $x2) / 2}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock] || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
            continue
        }
        if {[$box xMin] + [$box xMax] < 2 * $middle} {
            set x1 [expr {max($x1, [$box xMax])}]
        } else {
            set x2 [expr {min($x2, [$box xMin])}]
        }
    }
    odb::dbBlockage_create $block $x1 0 $x2 [dbu $height]
}

save_stage floorplan def
