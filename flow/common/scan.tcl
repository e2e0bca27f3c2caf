# scan_twin MASTER: the kit's scan flop with the same edge, drive and threshold, or ""
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
        return "SDF${edge}x${drive}_${flavour}"
    }
    return ""
}

proc master_area {master} {
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# scan_cell_area: area of the standard cells, each flop counted as its scan twin
proc scan_cell_area {} {
    set db [ord::get_db]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set master [$db findMaster $twin]
        }
        set area [expr {$area + [master_area $master]}]
    }
    return $area
}

# swap_scan_flops ENABLE: every plain flop becomes its scan twin, in place and under
# its own name, with SE on the ENABLE port's net and SI open until the stitch; a flop
# or latch without a twin stops the flow
proc swap_scan_flops {enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]
    set swapped 0
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin [$master getName]]
        if {$twin eq ""} {
            if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
                lappend plain [$inst getName]
            }
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set name [$inst getName]
        set orient [$inst getOrient]
        set location [$inst getLocation]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus $status
        }
        incr swapped
    }
    if {[llength $plain] > 0} {
        error "scan: [llength $plain] flops have no scan twin, such as [lindex $plain 0]"
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}

# scan_flops: the scan flops, each as {inst x y} with its centre in microns
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            set box [$inst getBBox]
            lappend flops [list $inst \
                [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return $flops
}

# order_by_stripes FLOPS STRIPES: down the first of an even number of upright stripes
# and up the next, so that a chain starts and ends at the north edge
proc order_by_stripes {flops stripes} {
    set by_x [lsort -real -index 1 $flops]
    set size [expr {int(ceil([llength $by_x] / double($stripes)))}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members [lrange $by_x [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
        if {$stripe % 2 == 0} {
            set members [lsort -real -index 2 -decreasing $members]
        } else {
            set members [lsort -real -index 2 -increasing $members]
        }
        foreach flop $members {
            lappend order [lindex $flop 0]
        }
    }
    return $order
}

# output_net INST: the net on the flop's output, made if the output is open
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# remove_dead_driver NET: drop the net and the cells behind it that drive nothing else
proc remove_dead_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_driver $input
        }
    }
}

# stitch_chain FLOPS IN OUT: SI of each flop from the one before, the first from the
# port IN, and the port OUT on the last flop's output in place of its tie
proc stitch_chain {flops in out} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm $in] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set port [$block findBTerm $out]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tied ne "NULL"} {
        remove_dead_driver $tied
    }
}

# stitch_scan_chains CHAINS AVOID: every scan flop on one of CHAINS chains, split by x
# and ordered by stripes; no chain ends on a flop that matches a pattern of AVOID
# (a synchronizer's first stage), which sign-off would then time as a crossing
proc stitch_scan_chains {chains {avoid {}}} {
    set flops [lsort -real -index 1 [scan_flops]]
    set size [expr {int(ceil([llength $flops] / double($chains)))}]
    set width [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]] / $chains}]
    set stripes [expr {2 * max(1, round($width / 10.0))}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set members [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set order [order_by_stripes $members $stripes]
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [matches_any [[lindex $order $last] getName] $avoid]} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        stitch_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]"
        puts "scan: chain $chain has [llength $order] flops in $stripes stripes, ending on [[lindex $order end] getName]"
    }
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
