source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage grid

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core_low   [ord::dbu_to_microns [$core yMin]]
set core_high  [ord::dbu_to_microns [$core yMax]]

# bus order
# west ports in the netlist's order of buses, bits upwards; each must have its east twin
set buses {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^w_([^\[]+)(\[(\d+)\])?$} $name -> bus -> bit]} {
        continue
    }
    if {![dict exists $buses $bus]} {
        dict set buses $bus {}
    }
    dict lappend buses $bus [list [expr {$bit eq "" ? 0 : $bit}] $name]
}
set west {}
dict for {bus bits} $buses {
    foreach pair [lsort -integer -index 0 $bits] {
        lappend west [lindex $pair 1]
    }
}
foreach name $west {
    if {[$block findBTerm "e_[string range $name 2 end]"] eq "NULL"} {
        error "pins: $name has no east twin"
    }
}

# west and east edges
# twins share one track, the first bus at the top, so that a straight wire joins
# neighbouring tiles across the channel
set track_offset 0.012
set track_pitch  0.048
set step [expr {($core_high - $core_low) / [llength $west]}]
set index 0
foreach name $west {
    set y [expr {$core_high - ($index + 0.5) * $step}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "e_[string range $name 2 end]" -layer $side_pin_layer \
        -location [list $die_width $y] -force_to_die_boundary
    incr index
}

# north edge
# the clock and the scan enable at the middle, each chain's pins over its own half
set middle [expr {$die_width / 2}]
set clock_port [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
place_pin -pin_name $clock_port -layer $north_pin_layer -location [list $middle $die_height] \
    -force_to_die_boundary
place_pin -pin_name $scan_enable -layer $north_pin_layer -location [list [expr {$middle - 1.0}] $die_height] \
    -force_to_die_boundary
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {($chain + 0.5) * $die_width / $scan_chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $north_pin_layer -location [list [expr {$x - 0.5}] $die_height] \
        -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $north_pin_layer -location [list [expr {$x + 0.5}] $die_height] \
        -force_to_die_boundary
}

# every port placed
set open {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend open [$bterm getName]
    }
}
if {[llength $open] > 0} {
    error "pins: [llength $open] ports are not placed, such as [lindex $open 0]"
}

save_stage pins
