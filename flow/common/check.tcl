source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl

# queries that match nothing
# each pattern of a query in the constraints is tried alone, so that one dead name in a
# list that matches otherwise is still found
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unchecked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set result [unchecked_COMMAND {*}$args]
        if {"-quiet" in $args} {
            return $result
        }
        set patterns {}
        set options {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-filter -of_objects -hierarchical -hsc}} {
                lappend options $word [lindex $args [incr index]]
            } elseif {[string match "-*" $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {[llength $patterns] == 0 && [llength $result] == 0} {
            lappend ::empty_queries "COMMAND $args"
        }
        foreach pattern $patterns {
            if {[llength [unchecked_COMMAND -quiet {*}$options $pattern]] == 0} {
                lappend ::empty_queries "COMMAND $pattern"
            }
        }
        return $result
    }]
}

open_stage $::env(CHECK_STAGE)

set failures {}
set file [open $reports/check.rpt w]

# constraints
foreach query $empty_queries {
    lappend failures "constraint matches nothing: $query"
}
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks > $reports/check_setup.rpt
set setup_file [open $reports/check_setup.rpt]
foreach line [split [read $setup_file] "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "timing setup: [string trim $line]"
    }
}
close $setup_file

# macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend failures "macro $name is not placed"
        continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni [env_list MACRO_ORIENTATIONS]} {
        lappend failures "macro $name stands in [$inst getOrient]"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are unconnected"
}
# the grid is judged with its fixed cells alone, since the rest need not be legal yet
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
            lappend failures "supply net [$net getName] fails the grid check: $message"
        }
    }
}

# threshold mix
set counts [cell_counts]
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}]
if {$slvt_share > $::env(SLVT_MAX_PCT)} {
    lappend failures [format "SLVT cells are %.1f%% of %d, over %s%%" $slvt_share [dict get $counts total] $::env(SLVT_MAX_PCT)]
}

puts $file [format "%d macros, %d supply pins open, SLVT %.1f%%" [llength $macros] $open_supplies $slvt_share]
foreach failure $failures {
    puts $file "FAIL $failure"
}
puts $file [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
close $file

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS [format "%d macros, no open supply, every endpoint constrained, SLVT %.1f%%" [llength $macros] $slvt_share]"
