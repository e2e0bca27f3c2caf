# Hold in the sign-off's modes, and scan chains stitched by leaf of the clock tree.

# constrain_mode MODE PARASITICS: the tile's constraints in MODE (func and shift hold
# scan_en at 0 and 1, as sign-off does; flow leaves it free, as release 1.0's flow did),
# read again behind the built tree on the wires that PARASITICS gives
proc constrain_mode {mode parasitics} {
    unset_case_analysis [get_ports scan_en]
    set ::env(SIGNOFF_MODE) $mode
    set ::hold_mode $mode
    constrain_built_tree $parasitics
}

# pin_class PIN: D, SI or SE for a scan flop's pins, port for an output port, else other
proc pin_class {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_property $pin lib_pin_name]
    if {$name in {D SI SE}} {
        return $name
    }
    return other
}

# hold_classes STAGE THRESHOLD: the timing check pins whose hold slack at the loaded
# corners is below THRESHOLD ps, counted by class under the constraints now loaded, into
# reports/STAGE.hold_classes.rpt; returns the counts as a dict
proc hold_classes {stage threshold} {
    global reports
    set counts [dict create D 0 SI 0 SE 0 port 0 other 0]
    set negative [dict create D 0 SI 0 SE 0 port 0 other 0]
    set pins {}
    foreach inst [get_cells *] {
        set cell [get_property $inst ref_name]
        if {![string match SDF* $cell] && ![string match ICG* $cell] && ![string match DFF* $cell]} {
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ni {CLK}} {
                lappend pins $pin
            }
        }
    }
    foreach port [all_outputs] {
        lappend pins $port
    }
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
            continue
        }
        set class [pin_class $pin]
        if {$slack < $threshold} {
            dict incr counts $class
        }
        if {$slack < 0} {
            dict incr negative $class
        }
    }
    set line [format "hold %s: mode %s, below %.1f ps: D %d, SI %d, SE %d, ports %d, other %d; below 0 ps: D %d, SI %d, SE %d, ports %d, other %d" \
        $stage $::hold_mode $threshold \
        [dict get $counts D] [dict get $counts SI] [dict get $counts SE] [dict get $counts port] [dict get $counts other] \
        [dict get $negative D] [dict get $negative SI] [dict get $negative SE] [dict get $negative port] [dict get $negative other]]
    set file [open $reports/$stage.hold_classes.rpt a]
    puts $file $line
    close $file
    puts $line
    return $counts
}

# hold_buffer_count: cells that hold repair inserted, by the name that it gives them
proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

# leaf_of FLOP: the cell that drives the flop's clock pin
proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# port_side_net PORT: for an input, the net that its port buffer drives (or the port's
# own net); for an output, the input pin of its port buffer (or the port itself)
proc chain_head_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        return [$out getNet]
                    }
                }
            }
        }
    }
    return $net
}

proc chain_tail_pin {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
        }
    }
    return $bterm
}

# cluster_centre FLOPS: the mean of their centres
proc cluster_centre {flops} {
    set sx 0.0
    set sy 0.0
    foreach flop $flops {
        set sx [expr {$sx + [lindex $flop 1]}]
        set sy [expr {$sy + [lindex $flop 2]}]
    }
    list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]
}

# nearest_first FLOPS X Y: the flops from the one nearest (X, Y) on, each followed by the
# nearest of those left
proc nearest_first {flops x y} {
    set order {}
    while {[llength $flops] > 0} {
        set best 0
        set best_d {}
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [lindex $flops $i] inst fx fy
            set d [expr {hypot($fx - $x, $fy - $y)}]
            if {$best_d eq {} || $d < $best_d} {
                set best $i
                set best_d $d
            }
        }
        set flop [lindex $flops $best]
        lappend order $flop
        lassign $flop inst x y
        set flops [lreplace $flops $best $best]
    }
    return $order
}

# restitch_by_leaf CHAINS AVOID: the scan chains stitched again now that the tree stands,
# so that consecutive flops share a leaf buffer wherever they can. Each chain keeps its
# ports and its length (split as the first stitch split them); leaves go to the chains by
# their centres from west to east, and in each chain down and up stripes as the first
# stitch ran; inside a leaf the chain steps to the nearest flop left. No chain ends on a
# flop that matches AVOID. Returns the hops that change leaf.
proc restitch_by_leaf {chains avoid} {
    set block [ord::get_db_block]
    set flops [scan_flops]
    set total [llength $flops]
    set size [expr {int(ceil($total / double($chains)))}]

    # flops by leaf
    set leaves [dict create]
    foreach flop $flops {
        dict lappend leaves [leaf_of [lindex $flop 0]] $flop
    }
    set clusters {}
    dict for {leaf members} $leaves {
        lassign [cluster_centre $members] cx cy
        lappend clusters [list $members $cx $cy]
    }
    set clusters [lsort -real -index 1 $clusters]

    # leaves to chains, west to east, the leaf on a boundary split
    set chain_members {}
    set current {}
    set count 0
    foreach cluster $clusters {
        set members [lindex $cluster 0]
        while {$count + [llength $members] > $size && [llength $chain_members] < $chains - 1} {
            set take [expr {$size - $count}]
            if {$take > 0} {
                set part [lrange $members 0 [expr {$take - 1}]]
                lappend current [list $part {*}[cluster_centre $part]]
            }
            lappend chain_members $current
            set current {}
            set count 0
            set members [lrange $members $take end]
        }
        if {[llength $members] > 0} {
            lappend current [list $members {*}[cluster_centre $members]]
            incr count [llength $members]
        }
    }
    lappend chain_members $current

    set width [expr {[ord::dbu_to_microns [[$block getDieArea] dx]] / $chains}]
    set stripes [expr {2 * max(1, round($width / 10.0))}]
    set cross 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        # order the leaves by stripes, as order_by_stripes orders flops
        set groups {}
        foreach group [lindex $chain_members $chain] {
            lappend groups [list [lindex $group 0] [lindex $group 1] [lindex $group 2]]
        }
        set ordered [order_by_stripes $groups $stripes]
        set order {}
        set x 0.0
        set y [ord::dbu_to_microns [[$block getDieArea] yMax]]
        foreach members $ordered {
            foreach flop [nearest_first $members $x $y] {
                lappend order [lindex $flop 0]
                lassign $flop inst x y
            }
        }
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [matches_any [[lindex $order $last] getName] $avoid]} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

        # wire the chain
        set previous [chain_head_net "scan_in\[$chain\]"]
        set previous_leaf ""
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            if {$old ne "NULL"} {
                $si disconnect
                lappend ::restitch_old_nets $old
            }
            $si connect $previous
            set previous [output_net $inst]
            set leaf [leaf_of $inst]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr cross
            }
            set previous_leaf $leaf
        }
        set tail [chain_tail_pin "scan_out\[$chain\]"]
        set old [$tail getNet]
        $tail disconnect
        $tail connect $previous
        if {$old ne "NULL"} {
            lappend ::restitch_old_nets $old
        }
        puts "scan: chain $chain stitched again, [llength $order] flops in [llength $ordered] leaves, ending on [[lindex $order end] getName]"
    }

    # buffers that fed only the old scan inputs drive nothing now
    set removed 0
    foreach net [lsort -unique $::restitch_old_nets] {
        if {[$block findNet [$net getName]] eq "NULL"} {
            continue
        }
        set loads 0
        set from_flop 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                set from_flop 1
            }
        }
        if {$loads == 0 && !$from_flop && [llength [$net getBTerms]] == 0} {
            remove_dead_driver $net
            incr removed
        }
    }
    puts "scan: $cross hops change leaf; $removed nets left without a load removed with their drivers"
    return $cross
}
set ::restitch_old_nets {}

# leaf_hops: scan hops whose two flops hang on different leaves, each followed back from
# SI through any buffers to the flop before it; returns {hops crossing}
proc leaf_hops {} {
    set hops 0
    set cross 0
    foreach flop [scan_flops] {
        set inst [lindex $flop 0]
        set net [[$inst findITerm SI] getNet]
        set from ""
        for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                break
            }
            if {[string match SDF* [[$driver getMaster] getName]]} {
                set from $driver
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        if {$from eq ""} {
            continue
        }
        incr hops
        if {[leaf_of $from] ne [leaf_of $inst]} {
            incr cross
        }
    }
    puts "scan: $hops hops between flops, $cross of them change leaf"
    return [list $hops $cross]
}

# repair_hold_in_modes PARASITICS MARGIN STAGE: hold repaired in the functional mode, then
# in shift, then in the functional mode again, which must find nothing that the shift
# repair took away; the kit's delay cells, which the platform's list of cells not to use
# bars with every weak cell, are free for this alone. Leaves the functional mode loaded.
proc repair_hold_in_modes {parasitics margin stage} {
    set delay_cells [get_lib_cells $::hold_delay_cells]
    unset_dont_use $delay_cells
    set counts {}
    foreach mode {func shift func} {
        constrain_mode $mode $parasitics
        set before [hold_buffer_count]
        repair_timing -hold -hold_margin $margin
        lappend counts $mode [expr {[hold_buffer_count] - $before}]
    }
    set_dont_use $delay_cells
    set line "hold $stage: buffers added in func [lindex $counts 1], in shift [lindex $counts 3], in func again [lindex $counts 5]; [hold_buffer_count] in the tile"
    set file [open $::reports/$stage.hold_classes.rpt a]
    puts $file $line
    close $file
    puts $line
    return $counts
}
