# region_reach REGION: the cell of REGION (x0 y0 x1 y1 in database units) farthest from the
# nearest spare group's box, as {distance_um cell x y}
proc region_reach {region} {
    lassign $region x0 y0 x1 y1
    set boxes {}
    dict for {prefix cells} [spare_groups] {
        set bx0 {}; set by0 {}; set bx1 {}; set by1 {}
        foreach inst $cells {
            set box [$inst getBBox]
            lappend bx0 [$box xMin]; lappend by0 [$box yMin]
            lappend bx1 [$box xMax]; lappend by1 [$box yMax]
        }
        lappend boxes [list [tcl::mathfunc::min {*}$bx0] [tcl::mathfunc::min {*}$by0] \
            [tcl::mathfunc::max {*}$bx1] [tcl::mathfunc::max {*}$by1]]
    }
    set worst [list 0.0 {} 0 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match spare_g* [$inst getName]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x0 || [$box xMin] >= $x1} {
            continue
        }
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach gbox $boxes {
            lassign $gbox gx0 gy0 gx1 gy1
            set d [expr {hypot(max(0.0, max($gx0 - $cx, $cx - $gx1)), max(0.0, max($gy0 - $cy, $cy - $gy1)))}]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        set nearest [ord::dbu_to_microns [expr {int($nearest)}]]
        if {$nearest > [lindex $worst 0]} {
            set worst [list $nearest [$inst getName] [expr {int($cx)}] [expr {int($cy)}]]
        }
    }
    return $worst
}

# add_spare_groups FIRST REGION REACH LIMIT: a group at the farthest cell of REGION, from
# group number FIRST on, until every cell there is within REACH um of one; at most LIMIT
# more groups. The pin channels' soft blockages do not keep these groups out, since
# the cells that they serve stand there.
proc add_spare_groups {first region reach limit} {
    open_soft_blockages
    set index $first
    while {1} {
        lassign [region_reach $region] distance name x y
        puts [format "spares: %d groups, farthest cell %.2f um from a group (%s)" $index $distance $name]
        if {$distance <= $reach} {
            break
        }
        if {$index - $first >= $limit} {
            error [format "spares: %s still %.2f um from a group after %d more groups" $name $distance $limit]
        }
        spare_place_group $index [list $x $y] free
        incr index
    }
    close_soft_blockages
    return $index
}

# place_spare_targets TARGETS: a group at each target, numbered from 0, with the soft
# blockages open to them; returns the number of groups
proc place_spare_targets {targets} {
    open_soft_blockages
    set index 0
    foreach target $targets {
        spare_place_group $index $target free
        incr index
    }
    close_soft_blockages
    return $index
}

# open_soft_blockages, close_soft_blockages: spare_obstacles without the soft blockages,
# which are taken off while the spans are found and put back
proc open_soft_blockages {} {
    rename spare_obstacles spare_obstacles_all
    proc spare_obstacles {rows mode} {
        set blockages {}
        foreach blockage [[ord::get_db_block] getBlockages] {
            if {[$blockage isSoft]} {
                lappend blockages $blockage
            }
        }
        set boxes [lmap blockage $blockages {
            set box [$blockage getBBox]
            list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
        set spans [spare_obstacles_all $rows $mode]
        foreach box $boxes {
            [odb::dbBlockage_create [ord::get_db_block] {*}$box] setSoft
        }
        return $spans
    }
}

proc close_soft_blockages {} {
    rename spare_obstacles {}
    rename spare_obstacles_all spare_obstacles
}

# cover_spare_groups REGION RADIUS BIN: groups placed one by one at the bin of REGION whose
# circle of RADIUS um covers the most cells not yet covered, until every cell is; cells
# are counted in square bins of BIN um, and a bin is covered where its far corner lies
# within the circle. Returns the number of groups.
proc cover_spare_groups {region radius bin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $region x0 y0 x1 y1
    set size [expr {int($bin * $dbu)}]
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match spare_g* [$inst getName]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < $x0 || [$box xMin] >= $x1} {
            continue
        }
        set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $size}] [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $size}]]
        dict incr counts $key
    }
    set reach [expr {$radius / double($bin) - sqrt(0.5)}]
    set span [expr {int(ceil($reach))}]
    set covers [dict create]
    foreach key [dict keys $counts] {
        lassign $key i j
        set near {}
        for {set di -$span} {$di <= $span} {incr di} {
            for {set dj -$span} {$dj <= $span} {incr dj} {
                if {hypot($di, $dj) <= $reach && [dict exists $counts [list [expr {$i + $di}] [expr {$j + $dj}]]]} {
                    lappend near [list [expr {$i + $di}] [expr {$j + $dj}]]
                }
            }
        }
        dict set covers $key $near
    }
    open_soft_blockages
    set index 0
    while {[dict size $counts] > 0} {
        set best {}
        set most 0
        dict for {key near} $covers {
            set total 0
            foreach other $near {
                if {[dict exists $counts $other]} {
                    incr total [dict get $counts $other]
                }
            }
            if {$total > $most} {
                set most $total
                set best $key
            }
        }
        if {$best eq {}} {
            break
        }
        lassign $best i j
        spare_place_group $index [list [expr {$x0 + int(($i + 0.5) * $size)}] [expr {$y0 + int(($j + 0.5) * $size)}]] free
        incr index
        foreach other [dict get $covers $best] {
            dict unset counts $other
        }
    }
    close_soft_blockages
    puts "spares: $index groups cover the top region's cells"
    return $index
}
