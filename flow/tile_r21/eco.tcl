source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/hold.tcl

# release 1.2's routed ECO, with the slack that routing left beyond the margin given back
# as slower thresholds and smaller cells first
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin 0
open_stage route {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
eco_keep_port_nets
file delete $reports/eco.hold_classes.rpt

proc eco_read_spef {name} {
    foreach corner $::corners {
        read_spef -corner $corner $::results/eco/$name.spef
    }
}
eco_parasitics route
set extracted {eco_read_spef route}

proc eco_misses_by_mode {parasitics} {
    constrain_mode shift $parasitics
    set shift [eco_misses]
    hold_classes eco 0
    constrain_mode func $parasitics
    set misses [eco_misses]
    hold_classes eco 0
    set hold [expr {min([dict get $misses hold_wns_ps], [dict get $shift hold_wns_ps])}]
    list $misses [dict replace $misses hold_wns_ps $hold] [dict get $shift hold_wns_ps]
}
lassign [eco_misses_by_mode $extracted] misses hold_misses shift_hold
set before_line "[eco_format $misses]; hold in shift [format %.1f $shift_hold] ps"
puts "eco: before: $before_line"
set before [eco_snapshot]
global_route -start_incremental

# Thresholds go back one step (SLVT to LVT, then LVT to RVT) cell by cell, from the most
# slack down, where every path through the cell keeps the margin. The flavours share their
# footprint and pins, so a swap needs no new wires; registers, the clock network and the
# cells on the tile's port nets keep theirs.
proc output_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc on_port_net {inst} {
    foreach iterm [[[ord::get_db_block] findInst [get_full_name $inst]] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc swap_thresholds {from to margin} {
    set candidates {}
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_$from $master] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
            continue
        }
        set name [get_full_name $inst]
        if {[string match clkbuf_* $name] || [string match clkload* $name] || [string match spare_* $name]
            || [on_port_net $inst]} {
            continue
        }
        lappend candidates [list [output_slack $inst] $name $master]
    }
    set swapped 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack name master
        if {$slack < $margin} {
            break
        }
        set inst [get_cells $name]
        set target [get_lib_cells -quiet */[regsub "_$from\$" $master "_$to"]]
        if {$target eq ""} {
            continue
        }
        replace_cell $inst $target
        if {[output_slack $inst] < $margin} {
            replace_cell $inst [get_lib_cells */$master]
        } else {
            incr swapped
        }
    }
    puts "eco: $swapped of [llength $candidates] cells from $from to $to"
}

swap_thresholds SL L $routed_recover_margin
swap_thresholds L R $routed_recover_margin

# the scan_en tree, which both modes hold constant, repaired with scan_en free
constrain_mode flow $extracted
repair_design
constrain_mode func $extracted

repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold_in_modes $extracted $eco_hold_margin eco

# footprint_changes CHANGES: all but the swaps of threshold alone, which keep their wires
proc footprint_changes {changes} {
    set kept {}
    foreach line $changes {
        if {[lindex $line 0] eq "resized"
            && [regsub {_(R|L|SL)$} [lindex $line 2] {}] eq [regsub {_(R|L|SL)$} [lindex $line 4] {}]} {
            continue
        }
        lappend kept $line
    }
    return $kept
}

# new and resized cells are legalised with every other cell locked
set locked [eco_lock $before]
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [regsub {_(R|L|SL)$} [lindex [dict get $before $name] 0] {}] eq [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
eco_unlock $locked
check_placement
set changes [eco_changes $before [eco_snapshot]]
eco_unwire [footprint_changes $changes]

global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
detailed_route -output_drc $reports/eco.drc.rpt \
    -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer
set file [open $reports/eco.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $file]]
close $file
if {$violations > 0} {
    error "eco: $violations violations left, see $reports/eco.drc.rpt"
}
eco_parasitics eco
set extracted {eco_read_spef eco}

lassign [eco_misses_by_mode $extracted] after after_hold after_shift
set after_line "[eco_format $after]; hold in shift [format %.1f $after_shift] ps"
eco_write_changes $reports/eco.changes.rpt $before_line $after_line $changes
puts "hold: [hold_buffer_count] hold buffers in the tile"
report_stage eco
save_stage eco
