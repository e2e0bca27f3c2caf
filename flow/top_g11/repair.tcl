source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/spares.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/hops.tcl
source $::env(FLOW_DESIGN)/hold.tcl
set ::env(SIGNOFF_MODE) func
open_stage cts {slow fast}
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
file delete $reports/repair.hold_classes.rpt

# spare groups in the free sites of the top region, around the tree and before any repair
set core [$block getCoreArea]
set region_end [$core xMax]
foreach inst [tile_insts] {
    set region_end [expr {min($region_end, [[$inst getBBox] xMin])}]
}
set region [list [$core xMin] [$core yMin] $region_end [$core yMax]]

# each group goes to the centre of the logic in its cell of the grid, since the grid's own
# centres can fall on a memory
set sums [dict create]
lassign $region x0 y0 x1 y1
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x >= $x1} {
        continue
    }
    set i [expr {min($spare_columns - 1, int(double($x - $x0) * $spare_columns / ($x1 - $x0)))}]
    set j [expr {min($spare_rows - 1, int(double($y - $y0) * $spare_rows / ($y1 - $y0)))}]
    dict lappend sums $i,$j [list $x $y]
}
set index 0
foreach target [spare_targets $spare_columns $spare_rows $region] {
    set i [expr {$index % $spare_columns}]
    set j [expr {$index / $spare_columns}]
    if {[dict exists $sums $i,$j]} {
        set points [dict get $sums $i,$j]
        set target [list \
            [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
            [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]]
    }
    spare_place_group $index $target free
    incr index
}
puts "spares: $index groups in the top region"

# setup in the functional mode
set placed {estimate_parasitics -placement}
constrain_mode func $placed
protect_hop_nets
repair_design
repair_timing -setup -setup_margin $setup_margin

# hold in the functional mode, then in shift, then in the functional mode again
repair_hold_in_modes $placed $hold_margin repair

detailed_placement
check_placement -verbose
foreach mode {shift func} {
    constrain_mode $mode $placed
    hold_classes repair $hold_margin
}
report_stage repair
save_stage repair def
