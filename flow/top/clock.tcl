# liberty_insertion FILE PIN TYPE SLEW: the clock tree path of TYPE (max_clock_tree_path or
# min_clock_tree_path) at PIN of a block's Liberty, interpolated at SLEW where it is a table
proc liberty_insertion {file pin type slew} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin)" $text]
    }
    if {$start < 0} {
        error "clock: no pin $pin in $file"
    }
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0} {
        error "clock: no $type at pin $pin in $file"
    }
    if {![regexp -start $at {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $text -> template values]} {
        error "clock: no cell_rise values for $type in $file"
    }
    set values [split [string map {" " ""} $values] ,]
    if {[llength $values] == 1 || $template eq "scalar"} {
        return [lindex $values 0]
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp -start $table {index_1\s*\(\s*"([^"]*)"} $text -> index]} {
        error "clock: no index of template $template in $file"
    }
    set index [split [string map {" " ""} $index] ,]
    for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
            set x0 [lindex $index [expr {$i - 1}]]
            set x1 [lindex $index $i]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
}

# tile_insts: the tile instances from west to east
proc tile_insts {} {
    set tiles {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "mlsd_tile"} {
            lappend tiles [list $inst [[$inst getBBox] xMin]]
        }
    }
    lmap entry [lsort -integer -index 1 $tiles] {lindex $entry 0}
}

proc tile_clock_pins {} {
    lmap inst [tile_insts] {get_pins [$inst getName]/clk}
}

proc is_register {master} {
    regexp {^(SDF|DFF)} $master
}

# top_register_clock_pins ?CLOCK?: clock pins of the top's own flops, on core or ring clock
proc top_register_clock_pins {{clock clk}} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[is_register [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# bus_register_clock_pins: clock pins of the flops in the bus column next to tile 0
proc bus_register_clock_pins {} {
    set group [[ord::get_db_block] findGroup bus_registers]
    if {$group eq "NULL"} {
        error "clock: the bus column group is missing"
    }
    set pins {}
    foreach inst [$group getInsts] {
        if {[is_register [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

# mean_arrival PINS max|min: mean rising clock arrival, late at the slow corner for max and
# early at the fast corner for min
proc mean_arrival {pins side} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
    }
    expr {$sum / max(1, [llength $pins])}
}

proc arrival_range {pins side} {
    set values [lmap pin $pins {get_property $pin arrival_${side}_rise}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc pin_location {name} {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# points_along PATH STEP: points every STEP microns along a polyline, ends left out
proc points_along {path step} {
    set points {}
    set carried 0.0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x0 y0
        lassign [lindex $path $i] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set at [expr {$step - $carried}]
        while {$at < $length} {
            set share [expr {$at / $length}]
            lappend points [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
            set at [expr {$at + $step}]
        }
        set carried [expr {$length - ($at - $step)}]
    }
    return $points
}

# memory_writers NAME: clock pins of the flops whose data reach the memory's inputs
proc memory_writers {name} {
    set inputs [get_pins -quiet [list $name/ce_in $name/we_in $name/addr_in* $name/wd_in*]]
    set writers [dict create]
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq {} || ![is_register [get_property $cell ref_name]]} {
            continue
        }
        dict set writers [get_full_name $cell]/CLK 1
    }
    lmap name [dict keys $writers] {get_pins $name}
}

# leaf_net PINS: the clock net that reaches most of the pins
proc leaf_net {pins} {
    set counts [dict create]
    foreach pin $pins {
        dict incr counts [get_full_name [get_nets -of_objects $pin]]
    }
    set best {}
    dict for {net count} $counts {
        if {$best eq {} || $count > [dict get $counts $best]} {
            set best $net
        }
    }
    return $best
}

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        if {[get_property $pin direction] eq "output"} {
            return [get_cells -of_objects $pin]
        }
    }
    return {}
}

# hang_memory INST NET DRIVER: the memory's clock pin on NET through a new buffer next to
# DRIVER; returns the memory's lead on its writers at the fast corner
proc hang_memory {inst net driver} {
    set name [$inst getName]
    [$inst findITerm clk] connect [[ord::get_db_block] findNet $net]
    if {$driver ne {}} {
        set location [pin_location [get_full_name $driver]/[clock_output $driver]]
    } else {
        set location [pin_location $name/clk]
    }
    insert_buffer -buffer_cell $::memory_clock_buffer -load_pins [get_pins $name/clk] \
        -location $location -buffer_name [string map {. _} $name]_clock -net_name [string map {. _} $name]_clock
    estimate_parasitics -placement
    expr {[mean_arrival [memory_writers $name] min] - [get_property [get_pins $name/clk] arrival_min_rise]}
}

proc unhang_memory {inst} {
    set net [[$inst findITerm clk] getNet]
    set buffer {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc clock_input {cell} {
    expr {[string match ICG* [get_property $cell ref_name]] ? "CLK" : "A"}
}

proc clock_output {cell} {
    expr {[string match ICG* [get_property $cell ref_name]] ? "GCLK" : "Y"}
}

# report_clock_tree STAGE INSERTION_SLOW INSERTION_FAST MEMORIES: tile pin latencies, neighbour
# skew, the top's registers against the tiles' and each memory's lead, in reports/STAGE.clock.rpt
proc report_clock_tree {stage insertion_slow insertion_fast memories} {
    global reports
    set lines {}
    set pins [tile_clock_pins]
    foreach side {max min} insertion [list $insertion_slow $insertion_fast] corner {slow fast} {
        lappend lines "corner $corner ($side arrival), tile insertion [format %.1f $insertion] ps"
        set previous {}
        set worst_neighbour 0.0
        foreach pin $pins {
            set arrival [get_property $pin arrival_${side}_rise]
            set line [format "  %-12s %7.1f ps" [get_full_name $pin] $arrival]
            if {$previous ne {}} {
                set step [expr {abs($arrival - $previous)}]
                set worst_neighbour [expr {max($worst_neighbour, $step)}]
                append line [format "  %5.1f ps from the west neighbour" $step]
            }
            lappend lines $line
            set previous $arrival
        }
        set registers [top_register_clock_pins]
        lassign [arrival_range $registers $side] early late
        set tile_values [lmap pin $pins {expr {[get_property $pin arrival_${side}_rise] + $insertion}}]
        set all_early [expr {min($early, [tcl::mathfunc::min {*}$tile_values])}]
        set all_late [expr {max($late, [tcl::mathfunc::max {*}$tile_values])}]
        set bus [mean_arrival [bus_register_clock_pins] $side]
        set tile_zero [expr {[get_property [lindex $pins 0] arrival_${side}_rise] + $insertion}]
        lappend lines [format "  top registers %.1f to %.1f ps, mean %.1f ps" $early $late [mean_arrival $registers $side]]
        lappend lines [format "  tile registers by insertion %.1f to %.1f ps" [tcl::mathfunc::min {*}$tile_values] [tcl::mathfunc::max {*}$tile_values]]
        lappend lines [format "  neighbour_skew_ps %.1f" $worst_neighbour]
        lappend lines [format "  bus_column_skew_ps %.1f (bus column %.1f, tile 0 registers %.1f)" [expr {abs($bus - $tile_zero)}] $bus $tile_zero]
        lappend lines [format "  register_skew_ps %.1f" [expr {$all_late - $all_early}]]
        lassign [arrival_range [top_register_clock_pins ring_clk] $side] early late
        lappend lines [format "  ring registers %.1f to %.1f ps" $early $late]
    }
    lappend lines "memory leads at the fast corner"
    foreach inst $memories {
        set name [$inst getName]
        set lead [expr {[mean_arrival [memory_writers $name] min] - [get_property [get_pins $name/clk] arrival_min_rise]}]
        lappend lines [format "  %-28s %6.1f ps" $name $lead]
    }
    set file [open $reports/$stage.clock.rpt w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}

# constrain_tree MODE: the constraints of MODE (func, shift, or flow with scan_en free)
# read again behind the built tree
proc constrain_tree {mode} {
    set ports [get_ports scan_en]
    unset_case_analysis $ports
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
