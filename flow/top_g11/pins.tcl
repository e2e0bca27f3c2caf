source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage grid

# every signal pin where releases 1.0 to 1.3 have it, from the committed pin plan
set plan [open [file join [file dirname [info script]] pin_plan.tsv]]
set count 0
while {[gets $plan line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line \t] name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr count
}
close $plan
if {$count != [llength [get_ports *]] - 2} {
    error "pins: $count pins in the plan for [llength [get_ports *]] ports"
}

save_stage pins def
