source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/hops.tcl
set ::env(SIGNOFF_MODE) func
open_stage start {slow fast}
set_routing_layers -signal $signal_layers
constrain_tree func
protect_hop_nets

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
set fill_prefix ECO_FILLER_

# registers that leave reset at a value other than 0, with their width and value
set reset_values {
    u_scheduler.read_offset_q  5 31
    u_scheduler.read_offset_q2 5 30
}

# register NAME: the one register of the RTL's name, which synthesis extends after a $
proc register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] drives no net"
}

# reset_nets: the nets that carry the core reset high, from the synchronizer's inverted
# output through the buffers and inverter pairs of its tree
proc reset_nets {} {
    set source [register u_core_reset_sync.second_stage]
    set front [list [list [[$source findITerm QN] getNet] 0]]
    set found {}
    set seen [dict create]
    while {[llength $front] > 0} {
        lassign [lindex $front 0] net inverted
        set front [lrange $front 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        if {!$inverted} {
            lappend found $net
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set master [[[$load getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend front [list [output_net [$load getInst]] $inverted]
            } elseif {[regexp {^INV} $master]} {
                lappend front [list [output_net [$load getInst]] [expr {!$inverted}]]
            }
        }
    }
    return $found
}

# nearest_net NETS X Y: the net with a pin nearest to X, Y
proc nearest_net {nets x y} {
    set best {}
    set best_distance {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}

# fill_rows: fill and decap cells by row, in x order
proc fill_rows {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y cells} $rows {
        dict set rows $y [lsort -integer -index 0 $cells]
    }
    return $rows
}

# fill_site ROWS X Y WIDTH: the place nearest X, Y where a run of fill cells, touching
# each other, covers WIDTH; a place whose run ends exactly there is taken before one
# that leaves a gap to fill again
proc fill_site {rows x y width} {
    set best {}
    set best_cost {}
    dict for {row_y cells} $rows {
        if {abs($row_y - $y) > 20 * 270} {
            continue
        }
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $cells $first 0]
            set end $start
            set taken {}
            for {set next $first} {$next < $count && $end < $start + $width} {incr next} {
                lassign [lindex $cells $next] cell_start cell_end inst
                if {$cell_start != $end} {
                    break
                }
                set end $cell_end
                lappend taken $inst
            }
            if {$end < $start + $width} {
                continue
            }
            set cost [expr {abs($start + $width / 2 - $x) + abs($row_y - $y) + ($end > $start + $width ? 2000 : 0)}]
            if {$best_cost eq {} || $cost < $best_cost} {
                set best_cost $cost
                set best [list $start $row_y $taken]
            }
        }
    }
    if {$best eq {}} {
        error "eco: no fill run of $width near $x $y"
    }
    return $best
}

proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "eco: no row at $y"
}

# eco_timing NAME: the wires extracted, with the constraints read again over them
proc eco_timing {name} {
    global results
    eco_parasitics $name
    constrain_tree func
    foreach corner $::corners {
        read_spef -corner $corner $results/eco/$name.spef
    }
}

# timing before
eco_timing start
set before_line [eco_format [eco_misses]]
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

# one gate for each bit that leaves reset at 1
# The bit's next state is 0 in reset, so its OR with the reset is 1 in reset and the
# next state outside it. The reset comes from the tree net nearest to the register.
set resets [reset_nets]
puts "eco: [llength $resets] nets carry the core reset high"
set rows [fill_rows]
set touched {}
set removed_fill 0
foreach {name width value} $reset_values {
    for {set bit 0} {$bit < $width} {incr bit} {
        if {!(($value >> $bit) & 1)} {
            continue
        }
        set reg [register "$name\[$bit\]"]
        set data_pin [$reg findITerm D]
        set next_net [$data_pin getNet]
        set box [$reg getBBox]
        set reset_net [nearest_net $resets [$box xMin] [$box yMin]]

        set label [string map {u_scheduler. {} . _} $name]_$bit
        set gate [odb::dbInst_create $block $gate_master eco_reset_$label]
        set net [odb::dbNet_create $block eco_reset_d_$label]
        $net setSigType SIGNAL
        [$gate findITerm A] connect $next_net
        [$gate findITerm B] connect $reset_net
        [$gate findITerm Y] connect $net
        $data_pin disconnect
        $data_pin connect $net
        lappend touched $next_net $reset_net $net

        # placed in fill next to the register
        lassign [fill_site $rows [$box xMin] [$box yMin] [$gate_master getWidth]] x y taken
        foreach inst $taken {
            odb::dbInst_destroy $inst
            incr removed_fill
        }
        set rows [fill_rows]
        $gate setOrient [row_orient $y]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts "eco: [$gate getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y], reset from [$reset_net getName], [llength $taken] fill cells taken"
    }
}

# fill again where the runs were longer than the gates
filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
global_connect
check_placement

# A database read from a DEF, as release 1.3's is, holds no global connection rules, so
# a supply pin that global_connect left open is joined to its rail by name.
set supplies_joined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {[$iterm getNet] ne "NULL" || ($type ne "POWER" && $type ne "GROUND")} {
            continue
        }
        $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        incr supplies_joined
    }
}
puts "eco: $supplies_joined supply pins joined to their rails"

# start cells back to their own status
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}

# reroute
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# ECO_KEEPOUT: LAYER X0 Y0 X1 Y1 (um), repeated: boxes that the rerouted nets keep off.
# The router lets two wires on adjacent tracks overlap by any length, while the
# platform's DRC deck wants a parallel run of 44 nm or more on M4 to M7 (M4.S.5 and its
# like), so where a wire of the change ended beside another's end with a shorter run,
# that place is kept free while the change is routed. The boxes are taken away before
# the database is saved.
set keepouts {}
set keepout_list [expr {[info exists ::env(ECO_KEEPOUT)] ? $::env(ECO_KEEPOUT) : {}}]
foreach {name x0 y0 x1 y1} $keepout_list {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend keepouts [odb::dbObstruction_create $block $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    puts "eco: $name kept free from ($x0, $y0) to ($x1, $y1) um while the change is routed"
}
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}
check_antennas -report_file $reports/eco.antenna.rpt

# timing after
eco_timing eco
set after_line [eco_format [eco_misses]]
set changes [eco_changes $before [eco_snapshot]]
eco_write_changes $reports/eco.changes.rpt $before_line $after_line $changes
puts "eco: $removed_fill fill cells taken, [llength $touched] nets rerouted"
report_checks -through [get_nets eco_reset_d_*] -path_delay min_max -format end > $reports/eco.gates.rpt
report_stage eco
save_stage eco def
