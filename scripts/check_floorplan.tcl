# targets
# utilization is cells and memories over the core, or over the top region at the top;
# the tolerance allows for the taps and the buffers of placement repair
set targets {
    mlsd_top  {utilization 0.52 chains 20}
    mlsd_tile {utilization 0.58 chains 2}
}
set utilization_tolerance 0.03
set channel_limit 10.0
set clock_offset_limit 5.0

set design $::env(DESIGN)
set failures 0

proc result {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

proc finish {} {
    puts "floorplan check of $::design: $::failures failed"
    exit [expr {$::failures > 0}]
}

proc um {value} {
    ord::dbu_to_microns $value
}

# inputs
foreach name {DEF SETTINGS LIMITS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        result 0 inputs "$name is not given or not readable"
        finish
    }
}
if {![dict exists $targets $design]} {
    result 0 inputs "no targets for $design"
    finish
}
set target [dict get $targets $design]
source $::env(SETTINGS)
set file [open $::env(LIMITS)]
set limits [read $file]
close $file
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits - top_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits - supply_layer]} {
    result 0 inputs "no routing layers in $::env(LIMITS)"
    finish
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    result 0 inputs "$::env(DEF) does not hold $design"
    finish
}
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set tech [[ord::get_db] getTech]

# outline within a slot, where one is given
if {[info exists ::env(DIE_MAX_WIDTH_UM)] && [info exists ::env(DIE_MAX_HEIGHT_UM)]} {
    result [expr {$width <= $::env(DIE_MAX_WIDTH_UM) + 1e-6 && $height <= $::env(DIE_MAX_HEIGHT_UM) + 1e-6}] outline \
        [format "die %.3f um long and %.3f um high, slot at most %.1f by %.1f um" $width $height \
            $::env(DIE_MAX_WIDTH_UM) $::env(DIE_MAX_HEIGHT_UM)]
}

# cells by kind
# fill and decap take every gap of a routed level, so UTILIZATION_WITHOUT_SPACERS=1 leaves
# them out of the utilization
set without_spacers [expr {[info exists ::env(UTILIZATION_WITHOUT_SPACERS)] && $::env(UTILIZATION_WITHOUT_SPACERS) eq "1"}]
set spacers 0
set tiles {}
set memories {}
set cells {}
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mlsd_tile"} {
        lappend tiles $inst
    } elseif {[$master isBlock]} {
        lappend memories $inst
    } elseif {$without_spacers && [$master getType] eq "CORE_SPACER"} {
        incr spacers
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        lappend physical $inst
    } else {
        lappend cells $inst
    }
}
set unplaced [llength [lmap inst [concat $cells $memories $tiles] {
    if {[$inst isPlaced]} continue
    set inst
}]]
result [expr {$unplaced == 0 && [llength $cells] > 0}] placement "[llength $cells] cells, $unplaced not placed"

proc area {inst} {
    set box [$inst getBBox]
    expr {[um [$box getDX]] * [um [$box getDY]]}
}

proc inside {inst x1 y1 x2 y2} {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

proc overlaps {box x1 y1 x2 y2} {
    expr {[um [$box xMax]] > $x1 + 1e-3 && [um [$box xMin]] < $x2 - 1e-3
        && [um [$box yMax]] > $y1 + 1e-3 && [um [$box yMin]] < $y2 - 1e-3}
}

# settings
set goal [dict get $target utilization]
result [expr {abs($utilization - $goal) < 1e-6}] settings "starting utilization $utilization, target $goal"
if {![regexp {^M(\d+)-M(\d+)$} $signal_layers - low high]} {
    result 0 settings "signal layers '$signal_layers' not of the form Mi-Mj"
} else {
    result [expr {"M$high" eq $top_layer && $low >= 1}] settings "signal layers $signal_layers, top layer $top_layer"
}

# utilization
if {$design eq "mlsd_top"} {
    set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
    if {[llength $tiles] == 0} {
        result 0 utilization "no tiles, so the top region has no east edge"
        set region_east $width
    } else {
        set region_east [expr {[um [[[lindex $tiles 0] getBBox] xMin]] - $tile_channel}]
    }
    set used 0
    foreach inst [concat $cells $physical $memories] {
        if {[inside $inst 0 0 $region_east $height]} {
            set used [expr {$used + [area $inst]}]
        }
    }
    set region_area [expr {$region_east * $height}]
} else {
    set used 0
    foreach inst [concat $cells $physical] {
        set used [expr {$used + [area $inst]}]
    }
    set region_area 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set region_area [expr {$region_area + [um [$box getDX]] * [um [$box getDY]]}]
    }
}
set measured [expr {$region_area > 0 ? $used / $region_area : 0}]
result [expr {abs($measured - $goal) <= $utilization_tolerance}] utilization \
    [format "%.1f%% of %.0f um2, target %.0f%% within %.0f points%s" [expr {100 * $measured}] $region_area [expr {100 * $goal}] [expr {100 * $utilization_tolerance}] \
        [expr {$without_spacers ? ", $spacers fill and decap cells left out" : ""}]]

# macros
foreach inst $memories {
    set orient [$inst getOrient]
    result [expr {$orient in {R0 MY}}] orientation "[$inst getName] $orient"
}
foreach inst $tiles {
    set orient [$inst getOrient]
    result [expr {$orient eq "R0"}] orientation "[$inst getName] $orient"
}

# tile row
# the first channel runs from the easternmost cell of the top region to tile 0
if {[llength $tiles] > 0} {
    set first [[[lindex $tiles 0] getBBox] xMin]
    set previous_x 0
    foreach inst $cells {
        set box [$inst getBBox]
        if {[$box xMax] <= $first} {
            set previous_x [expr {max($previous_x, [um [$box xMax]])}]
        }
    }
    set bottom [[[lindex $tiles 0] getBBox] yMin]
    foreach inst $tiles {
        set box [$inst getBBox]
        set gap [expr {[um [$box xMin]] - $previous_x}]
        result [expr {$gap > 0 && $gap <= $channel_limit && [$box yMin] == $bottom}] channels \
            [format "%s %.3f um east of its neighbour, at y %.3f um" [$inst getName] $gap [um [$box yMin]]]
        set previous_x [um [$box xMax]]
    }
}

# keep-outs
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend hard [$blockage getBBox]
    }
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach blocked $hard {
        if {[overlaps $box [um [$blocked xMin]] [um [$blocked yMin]] [um [$blocked xMax]] [um [$blocked yMax]]]} {
            incr intruders
            break
        }
    }
}
result [expr {$intruders == 0}] keepouts "$intruders cells in hard blockages"

if {$design eq "mlsd_top"} {
    set halo_intruders 0
    foreach inst $cells {
        set box [$inst getBBox]
        foreach memory $memories {
            set edge [$memory getBBox]
            if {[overlaps $box [expr {[um [$edge xMin]] - $macro_halo}] [expr {[um [$edge yMin]] - $macro_halo}] \
                    [expr {[um [$edge xMax]] + $macro_halo}] [expr {[um [$edge yMax]] + $macro_halo}]]} {
                incr halo_intruders
                break
            }
        }
    }
    result [expr {$halo_intruders == 0}] keepouts "$halo_intruders cells within $macro_halo um of a memory"

    # each pin edge faces a channel clear of macros and covered by a blockage
    foreach memory $memories {
        set box [$memory getBBox]
        if {[$memory getOrient] eq "MY"} {
            set x1 [um [$box xMax]]
            set x2 [expr {$x1 + $pin_channel}]
        } else {
            set x2 [um [$box xMin]]
            set x1 [expr {$x2 - $pin_channel}]
        }
        set y1 [um [$box yMin]]
        set y2 [um [$box yMax]]
        set clear [expr {$x1 >= 0 && $x2 <= $width}]
        foreach other [concat $memories $tiles] {
            if {$other ne $memory && [overlaps [$other getBBox] $x1 $y1 $x2 $y2]} {
                set clear 0
            }
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set blocked [$blockage getBBox]
            if {[um [$blocked xMin]] <= $x1 + 0.1 && [um [$blocked xMax]] >= $x2 - 0.1
                    && [um [$blocked yMin]] <= $y1 + 0.1 && [um [$blocked yMax]] >= $y2 - 0.1} {
                set covered 1
            }
        }
        result [expr {$clear && $covered}] keepouts [format "%s pin channel %.1f um, %s, %s" [$memory getName] \
            $pin_channel [expr {$clear ? "clear" : "not clear"}] [expr {$covered ? "blocked" : "not blocked"}]]
    }
}

# pins
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    }
    return none
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [$box getTechLayer]
        }
    }
    return NULL
}

set rules [expr {$design eq "mlsd_top"
    ? {smp_* south tap_* south dec_* north clk north rst_n west ring_* west scan_* west}
    : {w_* west e_* east clk north scan_* north}}]
set misplaced {}
set above {}
set supply_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set layer [pin_layer $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $supply_layer} {
                    incr supply_pins
                }
            }
        }
        continue
    }
    if {$layer eq "NULL" || [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend above $name
    }
    set side [pin_side $bterm]
    set wanted none
    foreach {pattern edge} $rules {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    set ok [expr {$side eq $wanted}]
    if {$ok && $design eq "mlsd_top" && $wanted in {north south} && $name ne "clk"} {
        set ok [expr {[um [[$bterm getBBox] xMax]] <= $region_east}]
    }
    if {$ok && $name eq "clk" && $design eq "mlsd_top"} {
        set offset [expr {abs([um [[$bterm getBBox] xCenter]] - $width / 2.0)}]
        set ok [expr {$offset <= $clock_offset_limit}]
    }
    if {$ok && [string match e_* $name]} {
        set twin [$block findBTerm w_[string range $name 2 end]]
        set ok [expr {$twin ne "NULL" && [[$twin getBBox] yCenter] == [[$bterm getBBox] yCenter]}]
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
}
result [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] misplaced[expr {[llength $misplaced] ? ", such as [lrange $misplaced 0 4]" : ""}]"
result [expr {[llength $above] == 0}] layers "[llength $above] signal pins above $top_layer or without a shape"
result [expr {$supply_pins >= 2}] layers "$supply_pins supply pin shapes on $supply_layer"

# scan chains
# a chain runs from scan_in[i] to scan_out[i] through scan inputs, tiles and buffers
proc single_stage {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_net {inst {pin {}}} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && ($pin eq {} || [[$iterm getMTerm] getName] eq $pin)} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# next_step NET: the nearest scan input, tile scan input or scan output behind NET, through
# up to 64 repeaters, as many as a wire along the whole strip can take
proc next_step {net} {
    set front [list $net]
    for {set depth 0} {$depth < 64 && $front ne {}} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
                    return [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$pin eq "SI"} {
                    return [list flop $inst]
                }
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin - index]} {
                    return [list tile $inst $index]
                }
                if {[single_stage $inst] && ![[$inst getMaster] isBlock]} {
                    lappend next [output_net $inst]
                }
            }
        }
        set front $next
    }
    return {}
}

set chained {}
set chains 0
set expected [dict get $target chains]
for {set index 0} {$index < $expected} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        result 0 scan "no port scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set flops 0
    set through {}
    set last {}
    set end {}
    for {set steps 0} {$steps < 100000} {incr steps} {
        set step [next_step $net]
        if {$step eq {}} {
            break
        }
        lassign $step kind object pin
        if {$kind eq "port"} {
            set end $object
            break
        } elseif {$kind eq "tile"} {
            lappend through "[$object getName]/$pin"
            set last [$object getName]
            set net [output_net $object "scan_out\[$pin\]"]
        } else {
            if {[dict exists $chained [$object getName]]} {
                break
            }
            dict set chained [$object getName] $index
            incr flops
            set last [$object getName]
            set net [output_net $object]
        }
    }
    set ok [expr {$end eq "scan_out\[$index\]" && ![string match *first_stage* $last]}]
    if {$design eq "mlsd_top" && $index < 2 * [llength $tiles]} {
        set ok [expr {$ok && $through eq [list "u_tile[expr {$index / 2}]/[expr {$index % 2}]"]}]
    }
    if {$ok} {
        incr chains
    }
    result $ok scan [format "chain %d: %d flops%s, ends at %s after %s" $index $flops \
        [expr {$through eq {} ? "" : " through $through"}] [expr {$end eq {} ? "nothing" : $end}] \
        [expr {$last eq {} ? "nothing" : $last}]]
}
# a spare flop has its clock on a tie cell, so it holds no state of the design
proc clock_tied {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set loose 0
set tied 0
foreach inst $cells {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        if {[clock_tied $inst]} {
            incr tied
        } else {
            incr loose
        }
    }
}
result [expr {$chains == $expected}] scan "$chains of $expected chains complete"
result [expr {$loose == 0}] scan "$loose flops on no chain, $tied spare flops with a tied clock left out"

finish
