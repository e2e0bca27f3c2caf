# eco_parasitics: the router's wires extracted, written once and read for each corner
proc eco_parasitics {name} {
    global results
    file mkdir $results/eco
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/eco/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $results/eco/$name.spef
    }
}

# eco_keep_port_nets: the nets on the block's own pins stay as they are, so that no hop
# between blocks gains a cell
proc eco_keep_port_nets {} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            $net setDoNotTouch 1
            incr count
        }
    }
    puts "eco: $count port nets kept"
}

# eco_snapshot: every cell but taps and fill, with its master and place
proc eco_snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        dict set cells [$inst getName] [list $master {*}[$inst getLocation]]
    }
    return $cells
}

# eco_misses: what is left to repair under the constraints loaded, as a dict of worst
# slacks and counts of limit misses
proc eco_misses {} {
    dict create \
        setup_wns_ps [worst_slack -max] \
        hold_wns_ps [worst_slack -min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc eco_format {misses} {
    format "setup %.1f ps, hold %.1f ps, slew %d, capacitance %d, fanout %d" \
        [dict get $misses setup_wns_ps] [dict get $misses hold_wns_ps] \
        [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout]
}

# eco_needed MISSES HOLD_MISSES SETUP_MARGIN HOLD_MARGIN: whether anything is left; hold
# is read from the second, which a level may judge under other constraints
proc eco_needed {misses hold_misses setup_margin hold_margin} {
    expr {[dict get $misses setup_wns_ps] < $setup_margin || [dict get $hold_misses hold_wns_ps] < $hold_margin
          || [dict get $misses slew] > 0 || [dict get $misses capacitance] > 0
          || [dict get $misses fanout] > 0}
}

# eco_changes BEFORE AFTER: lines for each inserted, removed, resized or moved cell
proc eco_changes {before after} {
    set lines {}
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend lines "inserted $name [lindex $place 0]"
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $place 0]} {
            lappend lines "resized $name [lindex [dict get $before $name] 0] -> [lindex $place 0]"
        } elseif {[dict get $before $name] ne $place} {
            lappend lines "moved $name [lindex $place 0]"
        }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend lines "removed $name [lindex $place 0]"
        }
    }
    return $lines
}

# eco_lock BEFORE: cells that the repair left as they were are locked, so that only new
# and resized ones move in legalisation; eco_unlock gives them back their status
proc eco_lock {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# eco_unwire CHANGES: the signal nets on every pin of a changed cell lose their wires, so
# that the routers join them again
proc eco_unwire {changes} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach line $changes {
        set name [lindex $line 1]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    set count 0
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco: $count nets unwired"
    return $count
}

# eco_write_changes FILE BEFORE_LINE AFTER_LINE CHANGES
proc eco_write_changes {file before_line after_line changes} {
    set counts [dict create inserted 0 resized 0 moved 0 removed 0]
    foreach line $changes {
        dict incr counts [lindex $line 0]
    }
    set out [open $file w]
    puts $out "eco: before: $before_line"
    puts $out "eco: after: $after_line"
    puts $out [format "eco: %d inserted, %d resized, %d moved, %d removed" \
        [dict get $counts inserted] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed]]
    foreach line $changes {
        puts $out $line
    }
    close $out
    puts "eco: [llength $changes] changes, see $file"
}
