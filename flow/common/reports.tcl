# cell_counts: logic cells by threshold flavour (R, L, SL), taps and fill left out
proc cell_counts {} {
    set counts [dict create R 0 L 0 SL 0 total 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
            dict incr counts $flavour
        }
        dict incr counts total
    }
    return $counts
}

# report_stage STAGE: timing at the loaded corners, area, utilization, threshold mix,
# electrical limits and, behind a tree, the clock arrival, in reports/STAGE.*; the
# summary is what runs/ records
proc report_stage {stage} {
    global reports design

    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.limits.rpt

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set counts [cell_counts]
    set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts total])}]

    set lines [list \
        [format "stage %s" $stage] \
        [format "setup_wns_ps %.1f" [worst_slack -max]] \
        [format "setup_tns_ps %.1f" [total_negative_slack -max]] \
        [format "hold_wns_ps %.1f" [worst_slack -min]] \
        [format "cells %d" [dict get $counts total]] \
        [format "cell_area_um2 %.1f" $cell_area] \
        [format "core_area_um2 %.1f" $core_area] \
        [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]] \
        [format "slvt_pct %.1f" $slvt_share]]
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            lappend lines [format "setup_wns_%s_ps %.1f" $corner [worst_slack -max -corner $corner]] \
                [format "hold_wns_%s_ps %.1f" $corner [worst_slack -min -corner $corner]]
        }
    }

    # clock arrival at the registers, once the tree stands
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_latency -digits 1 > $reports/$stage.clock.rpt
        report_clock_skew -setup -digits 1 >> $reports/$stage.clock.rpt
        report_clock_skew -hold -digits 1 >> $reports/$stage.clock.rpt
        foreach clock [all_clocks] {
            set name [get_name $clock]
            foreach corner $::corners {
                lappend lines [format "latency_%s_%s_ps %.1f" $name $corner [mean_clock_arrival $name $corner]]
            }
        }
    }

    set file [open $reports/$stage.summary w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}

# check_rows_filled: every site of every row is covered by a cell, as the deck wants
# of a block; cells are one row high, so the areas must add up to the rows
proc check_rows_filled {} {
    set block [ord::get_db_block]
    set rows_area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set rows_area [expr {$rows_area + double([$box dx]) * [$box dy]}]
    }
    set cells_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] && ![$master isEndCap]} {
            continue
        }
        set cells_area [expr {$cells_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set open [expr {($rows_area - $cells_area) / [$block getDbUnitsPerMicron] ** 2}]
    if {abs($open) > 0.001} {
        error [format "fill: %.3f um2 of the rows is not covered by cells" $open]
    }
    puts "fill: every row is covered"
}
