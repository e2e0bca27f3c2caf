# clock tree below its first split: the trunk buffer under the clock pin against each
# tile's clock pin, at one corner, in the flat layout
source [file dirname [info script]]/flat_design.tcl

set corner [env_value CHECK_CORNER]
set tiles [load_flat $corner func]
set side [dict get {SS max FF min} $corner]

# the buffer takes a number after its name where it was inserted
set split [get_pins -quiet clk_trunk*/Y]
if {[llength $split] != 1} {
    puts "FAIL [llength $split] trunk buffers clk_trunk*"
    exit 1
}
set start [get_property $split arrival_${side}_rise]

# the tile pin's arrival is read at the cells that it feeds, as the skew check reads it
set below {}
foreach tile [lsort -dictionary [lmap cell $tiles {get_full_name $cell}]] {
    set values {}
    foreach pin [get_pins -quiet -of_objects [get_nets $tile/clk]] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
            lappend values [get_property $pin arrival_${side}_rise]
        }
    }
    if {$values eq {}} {
        puts "FAIL no cell behind $tile/clk"
        exit 1
    }
    lappend below [expr {[tcl::mathfunc::min {*}$values] - $start}]
}
puts [format "tree split %s: trunk buffer output at %.1f ps, tile clock pins %.1f to %.1f ps below it" $corner $start \
    [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
