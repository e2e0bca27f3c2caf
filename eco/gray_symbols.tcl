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
set gate_master [[ord::get_db] findMaster XNOR2x1_ASAP7_75t_R]
set fill_prefix ECO_FILLER_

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

# registers_reached ITERM: the register pins and ports that the logic behind an input
# pin reaches, through combinational cells only
proc registers_reached {iterm} {
    set reached {}
    set front [list [$iterm getInst]]
    set seen [dict create]
    while {[llength $front] > 0} {
        set inst [lindex $front 0]
        set front [lrange $front 1 end]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set net [output_net $inst]
        foreach bterm [$net getBTerms] {
            lappend reached "port [$bterm getName]"
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set sink [$load getInst]
            if {[$sink findITerm CLK] ne "NULL" || [[$sink getMaster] isBlock]} {
                lappend reached "[$sink getName]/[[$load getMTerm] getName]"
            } else {
                lappend front $sink
            }
        }
    }
    return [lsort -unique $reached]
}

# gray_loads NET PIN: the input pins on NET, or behind inverters and buffers on it,
# whose logic reaches PIN alone, grouped by the net that drives them
proc gray_loads {net pin} {
    set groups {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set reached [registers_reached $iterm]
        if {$reached eq [list $pin]} {
            lappend loads $iterm
        } elseif {$pin in $reached} {
            set inst [$iterm getInst]
            set inputs 0
            foreach input [$inst getITerms] {
                incr inputs [$input isInputSignal]
            }
            if {$inputs != 1} {
                error "eco: [$inst getName] joins $pin with $reached"
            }
            lappend groups {*}[gray_loads [output_net $inst] $pin]
        }
    }
    if {[llength $loads] > 0} {
        lappend groups [list $net $loads]
    }
    return $groups
}

# fill_rows: fill cells by row, in x order
proc fill_rows {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER_* [$inst getName]]} {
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

# one gate for each symbol
# a net that carries s[0] in either polarity is replaced, on the inputs that lead to the
# output register alone, by its XNOR with the complement of s[1] from the high bit's QN,
# which is s[1] ^ s[0] in the same polarity; the low bit's own hold and the scan input keep
# the old net
set rows [fill_rows]
set touched {}
set removed_fill 0
for {set symbol 0} {$symbol < 8} {incr symbol} {
    set low [expr {2 * $symbol}]
    set high [expr {$low + 1}]
    set low_register [register "u_reorder.row\[$low\]"]
    set high_register [register "u_reorder.row\[$high\]"]
    set output_register [register "u_reorder.dec_data\[$low\]"]
    set low_net [[$low_register findITerm QN] getNet]
    set high_net [[$high_register findITerm QN] getNet]

    set output_pin "[$output_register getName]/D"
    set groups [gray_loads $low_net $output_pin]
    if {[llength $groups] == 0} {
        error "eco: row\[$low\] feeds no logic of dec_data\[$low\]"
    }
    foreach group $groups {
        lassign $group source loads
        set name eco_gray_$low
        if {[$block findInst $name] ne "NULL"} {
            append name _[$source getName]
        }
        set gate [odb::dbInst_create $block $gate_master $name]
        set net [odb::dbNet_create $block [string map {eco_gray eco_code} $name]]
        $net setSigType SIGNAL
        [$gate findITerm A] connect $source
        [$gate findITerm B] connect $high_net
        [$gate findITerm Y] connect $net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        lappend touched $source $high_net $net

        # placed in fill next to its first load
        set box [[[lindex $loads 0] getInst] getBBox]
        lassign [fill_site $rows [$box xMin] [$box yMin] [$gate_master getWidth]] x y taken
        foreach inst $taken {
            odb::dbInst_destroy $inst
            incr removed_fill
        }
        set rows [fill_rows]
        $gate setOrient [row_orient $y]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts "eco: $name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y], [llength $loads] loads, [llength $taken] fill cells taken"
    }
}

# fill again where the runs were longer than the gates
filler_placement -prefix $fill_prefix $::env(FILL_CELLS)
global_connect
check_placement

# start cells back to their own status
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $status $name]} {
        $inst setPlacementStatus [dict get $status $name]
    }
}

# reroute
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
detailed_route -output_drc $reports/eco.drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/eco.antenna.rpt

# timing after
eco_timing eco
set after_line [eco_format [eco_misses]]
set changes [eco_changes $before [eco_snapshot]]
eco_write_changes $reports/eco.changes.rpt $before_line $after_line $changes
puts "eco: $removed_fill fill cells taken, [llength $touched] nets rerouted"
report_checks -through [get_nets eco_code_*] -path_delay min_max -format end > $reports/eco.gates.rpt
report_stage eco
save_stage eco def
