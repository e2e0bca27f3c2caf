# Spare cells for metal-only changes: groups of one fixed mix, each with its inputs on a
# tie cell of its own and its outputs open, placed and fixed where the core has room.
# Every cell is named spare_gNN_ROLE and the tie net spare_gNN_lo, so that a later
# change finds a group by query (spare_groups) and takes a cell off the tie net.

# the mix: role and master; roles end in _0, _1 where the group has two
set spare_flavour _ASAP7_75t_R
set spare_mix {
    nand2_0 NAND2x1   nand2_1 NAND2x1
    nor2_0  NOR2x1    nor2_1  NOR2x1
    inv_0   INVx2     inv_1   INVx2
    xnor2   XNOR2x1   aoi22   AOI22x1   oai22 OAI22x1
    buf_0   BUFx2     buf_1   BUFx2
    flop    DFFHQNx1
}
set spare_tie_master TIELOx1

# spare_masters: role, dbMaster pairs, the tie cell first
proc spare_masters {} {
    set db [ord::get_db]
    set pairs [list tie [$db findMaster ${::spare_tie_master}$::spare_flavour]]
    foreach {role name} $::spare_mix {
        set master [$db findMaster $name$::spare_flavour]
        if {$master eq "NULL"} {
            error "spares: no master $name$::spare_flavour"
        }
        lappend pairs $role $master
    }
    return $pairs
}

# spare_targets NX NY ?BOX?: the centres of an NX by NY grid of equal cells over BOX
# (x0 y0 x1 y1 in database units), the core where none is given
proc spare_targets {nx ny {box {}}} {
    if {$box eq {}} {
        set core [[ord::get_db_block] getCoreArea]
        set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    }
    lassign $box x0 y0 x1 y1
    set targets {}
    for {set j 0} {$j < $ny} {incr j} {
        for {set i 0} {$i < $nx} {incr i} {
            lappend targets [list \
                [expr {int($x0 + ($i + 0.5) * ($x1 - $x0) / $nx)}] \
                [expr {int($y0 + ($j + 0.5) * ($y1 - $y0) / $ny)}]]
        }
    }
    return $targets
}

# a group's cells go to rows within this distance of its target, and no farther from it
set spare_search_um 5.0

# spare_obstacles ROWS MODE: for each row, the x spans that a spare cell may not cover,
# sorted: every cell but fill in mode fill (a routed block, whose fill the spares
# replace), every cell in mode free (a legal placement with empty sites), and placement
# blockages in both
proc spare_obstacles {rows mode} {
    set block [ord::get_db_block]
    set spans [dict create]
    set y0 {}
    set y1 {}
    foreach row $rows {
        dict set spans $row {}
        lappend y0 [[$row getBBox] yMin]
        lappend y1 [[$row getBBox] yMax]
    }
    set low [tcl::mathfunc::min {*}$y0]
    set high [tcl::mathfunc::max {*}$y1]
    set boxes {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box yMax] <= $low || [$box yMin] >= $high} {
            continue
        }
        if {$mode eq "fill" && [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach row $rows {
        set rbox [$row getBBox]
        set list {}
        foreach box $boxes {
            lassign $box x0 b0 x1 b1
            if {$b1 > [$rbox yMin] && $b0 < [$rbox yMax]} {
                lappend list [list $x0 $x1]
            }
        }
        dict set spans $row [lsort -integer -index 0 $list]
    }
    return $spans
}

# spare_free_x ROW SPANS WIDTH TARGET: the site-aligned x nearest TARGET where WIDTH fits
# in ROW clear of SPANS, or "" where it fits nowhere
proc spare_free_x {row spans width target} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set want [expr {$target - $width / 2}]
    set best ""
    set gap_start $origin
    foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
        lassign $span x0 x1
        set lo [expr {$origin + int(ceil(double($gap_start - $origin) / $site)) * $site}]
        set hi [expr {$origin + int(floor(double(min($x0, [$box xMax]) - $width - $origin) / $site)) * $site}]
        if {$hi >= $lo} {
            set x [expr {min(max($want, $lo), $hi)}]
            set x [expr {$origin + int(round(double($x - $origin) / $site)) * $site}]
            set x [expr {min(max($x, $lo), $hi)}]
            if {$best eq "" || abs($x - $want) < abs($best - $want)} {
                set best $x
            }
        }
        set gap_start [expr {max($gap_start, $x1)}]
    }
    return $best
}

# spare_place_group INDEX TARGET MODE: the group's cells, one by one, in the free sites
# nearest the target, fixed, kept from sizing and buffering, inputs on the tie; in mode
# fill the fill under them goes, and the caller fills the rows again
proc spare_place_group {index target mode} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $target tx ty
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $ty)}]
        if {$dy <= $::spare_search_um * $dbu} {
            lappend rows [list $row $dy]
        }
    }
    set rows [lsort -integer -index 1 $rows]
    set spans [spare_obstacles [lmap pair $rows {lindex $pair 0}] $mode]
    set prefix [format "spare_g%02d" $index]
    set tie_net [odb::dbNet_create $block ${prefix}_lo]
    $tie_net setSigType SIGNAL
    set cells {}
    foreach {role master} [spare_masters] {
        set width [$master getWidth]
        set best ""
        foreach pair $rows {
            lassign $pair row dy
            set x [spare_free_x $row [dict get $spans $row] $width $tx]
            if {$x eq ""} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $x]
            }
        }
        if {$best eq "" || [lindex $best 0] > 2 * $::spare_search_um * $dbu} {
            error [format "spares: no room for %s_%s near %.2f %.2f um" $prefix $role \
                [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty]]
        }
        lassign $best cost row x
        dict set spans $row [lsort -integer -index 0 [concat [dict get $spans $row] [list [list $x [expr {$x + $width}]]]]]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            if {$role eq "tie"} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        $inst setDoNotTouch 1
        lappend cells $inst
    }
    $tie_net setDoNotTouch 1
    if {$mode eq "fill"} {
        spare_clear_fill $cells
    }
    return $cells
}

# spare_clear_fill CELLS: the fill and decap cells that CELLS overlap are taken out
proc spare_clear_fill {cells} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach cell $cells {
            set cbox [$cell getBBox]
            if {[$box xMax] > [$cbox xMin] && [$box xMin] < [$cbox xMax]
                && [$box yMax] > [$cbox yMin] && [$box yMin] < [$cbox yMax]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    incr ::spare_fill_removed $removed
}
set ::spare_fill_removed 0

# place_spare_groups NX NY MODE ?BOX?: a group near the centre of each cell of an NX by NY
# grid over BOX or the core; returns the number of groups
proc place_spare_groups {nx ny mode {box {}}} {
    set index 0
    foreach target [spare_targets $nx $ny $box] {
        spare_place_group $index $target $mode
        incr index
    }
    puts "spares: $index groups of [expr {[llength [spare_masters]] / 2}] cells, tie included"
    return $index
}

# spare_groups: group prefix, list of its cells, found by name
proc spare_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(spare_g\d+)_} [$inst getName] -> prefix]} {
            dict lappend groups $prefix $inst
        }
    }
    return $groups
}

# spare_reach LIMIT: the farthest any other placed cell lies from the nearest group's box,
# in um; it stops the flow where that is more than LIMIT
proc spare_reach {limit} {
    set boxes {}
    dict for {prefix cells} [spare_groups] {
        set x0 {}; set y0 {}; set x1 {}; set y1 {}
        foreach inst $cells {
            set box [$inst getBBox]
            lappend x0 [$box xMin]; lappend y0 [$box yMin]
            lappend x1 [$box xMax]; lappend y1 [$box yMax]
        }
        lappend boxes [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
            [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
    }
    if {[llength $boxes] == 0} {
        error "spares: no spare group in the block"
    }
    set worst 0.0
    set worst_name ""
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [string match spare_g* [$inst getName]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set nearest ""
        foreach gbox $boxes {
            lassign $gbox gx0 gy0 gx1 gy1
            set dx [expr {max(0.0, max($gx0 - $cx, $cx - $gx1))}]
            set dy [expr {max(0.0, max($gy0 - $cy, $cy - $gy1))}]
            set d [expr {hypot($dx, $dy)}]
            if {$nearest eq "" || $d < $nearest} {
                set nearest $d
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name [$inst getName]
        }
    }
    set worst_um [expr {$worst / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    puts [format "spares: %d groups, farthest cell %.2f um from a group (%s), limit %.1f um" \
        [llength $boxes] $worst_um $worst_name $limit]
    if {$worst_um > $limit} {
        error [format "spares: %s lies %.2f um from the nearest group, more than %.1f um" $worst_name $worst_um $limit]
    }
    return $worst_um
}
