source [file dirname [info script]]/flat_design.tcl

set corner [env_value CHECK_CORNER]
set report [env_value CHECK_REPORT]
set register_limit [env_value SKEW_LIMIT_PS]
set neighbour_limit [env_value NEIGHBOUR_SKEW_LIMIT_PS]
file mkdir [file dirname $report]
set tiles [load_flat $corner func]
set side [dict get {SS max FF min} $corner]

proc arrival {pin} {
    get_property $pin arrival_${::side}_rise
}

# tile_pin_arrival TILE: arrival at the tile's clock pin, read at the cells that the pin
# feeds inside the tile, since a hierarchical pin has no arrival of its own
proc tile_pin_arrival {tile} {
    set values {}
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend values [arrival $pin]
        }
    }
    if {$values eq {}} {
        puts "FAIL no cell behind $tile/clk"
        exit 1
    }
    tcl::mathfunc::min {*}$values
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

set failures {}
set lines [list "clock skew, corner $corner, $side arrivals"]

# every register of the block
set registers [register_clock_pins clk]
if {[llength $registers] == 0} {
    puts "FAIL no register on clk"
    exit 1
}
set arrivals {}
set timed {}
foreach pin $registers {
    set value [arrival $pin]
    if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend arrivals $value
        lappend timed $pin
    } else {
        lappend failures "[get_full_name $pin] has no clock arrival ($value)"
    }
}
set registers $timed
# the extremes by position, since a value that min or max returns may print other digits
# than the list's own copy
set first_index 0
set last_index 0
for {set index 1} {$index < [llength $arrivals]} {incr index} {
    if {[lindex $arrivals $index] < [lindex $arrivals $first_index]} {
        set first_index $index
    }
    if {[lindex $arrivals $index] > [lindex $arrivals $last_index]} {
        set last_index $index
    }
}
set early [lindex $arrivals $first_index]
set late [lindex $arrivals $last_index]
set first [get_full_name [lindex $registers $first_index]]
set last [get_full_name [lindex $registers $last_index]]
lappend lines [format "registers %d, arrivals %.1f to %.1f ps, skew %.1f ps (%s to %s)" \
    [llength $registers] $early $late [expr {$late - $early}] $first $last]
if {$late - $early > $register_limit} {
    lappend failures [format "register skew %.1f ps over %s ps, %s to %s" [expr {$late - $early}] $register_limit $first $last]
}

# neighbouring tile pins
set ordered [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
set previous {}
foreach name $ordered {
    set here [tile_pin_arrival $name]
    set line [format "%s/clk %.1f ps" $name $here]
    if {$previous ne {}} {
        lassign $previous west there
        set step [expr {abs($here - $there)}]
        append line [format ", %.1f ps from %s" $step $west]
        if {$step > $neighbour_limit} {
            lappend failures [format "tile pins %s and %s %.1f ps apart, over %s ps" $west $name $step $neighbour_limit]
        }
    }
    lappend lines $line
    set previous [list $name $here]
}

# tile 0 against the hop column
# the hop column is every top register that drives or captures tile 0's west pins, and it
# meets the tile's own registers behind those pins
set first_tile [lindex $ordered 0]
set west_inputs [get_pins -quiet $first_tile/w_* -filter "direction == input"]
set west_outputs [get_pins -quiet $first_tile/w_* -filter "direction == output"]
set hop {}
set inner {}
foreach pin [get_fanin -to $west_inputs -flat -startpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne {} && [is_register $cell]} {
        lappend hop $pin
    }
}
foreach pin [get_fanout -from $west_inputs -flat -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne {} && [is_register $cell]} {
        lappend inner [get_pins [get_full_name $cell]/CLK]
    }
}
foreach pin [get_fanout -from $west_outputs -flat -endpoints_only] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne {} && [is_register $cell] && ![string match $first_tile/* [get_full_name $cell]]} {
        lappend hop [get_pins [get_full_name $cell]/CLK]
    }
}
if {$hop eq {} || $inner eq {}} {
    lappend failures "no hop registers found at $first_tile ([llength $hop] in the top, [llength $inner] in the tile)"
} else {
    set hop_mean [mean [lmap pin $hop {arrival $pin}]]
    set inner_mean [mean [lmap pin $inner {arrival $pin}]]
    set step [expr {abs($hop_mean - $inner_mean)}]
    lappend lines [format "hop column %d registers at %.1f ps, %s west registers %d at %.1f ps, %.1f ps apart" \
        [llength $hop] $hop_mean $first_tile [llength $inner] $inner_mean $step]
    if {$step > $neighbour_limit} {
        lappend failures [format "hop column and %s %.1f ps apart, over %s ps" $first_tile $step $neighbour_limit]
    }
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
foreach line $lines {
    puts $line
}
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "pass  clock skew $corner"
