source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_COMMON)/spares.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/hops.tcl
set ::env(SIGNOFF_MODE) func
open_stage start {slow fast}
set_routing_layers -signal $signal_layers
constrain_tree func
protect_hop_nets
set block [ord::get_db_block]

# eco_timing NAME: the wires extracted, with the constraints of MODE read again over them
proc eco_timing {name {mode func}} {
    global results
    if {![file exists $results/eco/$name.spef]} {
        eco_parasitics $name
    }
    constrain_tree $mode
    foreach corner $::corners {
        read_spef -corner $corner $results/eco/$name.spef
    }
}

# eco_modes NAME: setup and limits in func, hold in func and in shift
proc eco_modes {name} {
    eco_timing $name shift
    set shift [eco_misses]
    eco_timing $name func
    set func [eco_misses]
    return "[eco_format $func]; hold in shift [format %.1f [dict get $shift hold_wns_ps]] ps"
}

# timing before, on release 1.2's tile views
set before_line [eco_modes start]
puts "eco: before: $before_line"
set before [eco_snapshot]

# every start cell locked
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# spare groups in the fill of the standard-cell region, west of the first tile
set spare_columns 6
set spare_rows 3
set spare_search_um 50.0
set core [$block getCoreArea]
set region_end [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlsd_tile"} {
        set region_end [expr {min($region_end, [[$inst getBBox] xMin])}]
    }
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
set groups 0
foreach target [spare_targets $spare_columns $spare_rows $region] {
    set i [expr {$index % $spare_columns}]
    set j [expr {$index / $spare_columns}]
    if {[dict exists $sums $i,$j]} {
        set points [dict get $sums $i,$j]
        set target [list \
            [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}] \
            [expr {int([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]]
    }
    spare_place_group $index $target fill
    incr index
    incr groups
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# start cells back to their own status
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}

# the tie nets routed
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/eco.antenna.rpt

# timing after
set after_line [eco_modes eco]
set changes [eco_changes $before [eco_snapshot]]
eco_write_changes $reports/eco.changes.rpt $before_line $after_line $changes
puts "eco: $groups spare groups, $::spare_fill_removed fill cells taken"
report_stage eco
save_stage eco def
