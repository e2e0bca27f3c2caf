source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_DESIGN)/settings.tcl
open_stage global

# clock_root INST: the clock port behind a flop, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$driver findITerm A]
        }
        if {$clock_pin eq "NULL"} {
            break
        }
        set net [$clock_pin getNet]
    }
    return {}
}

# chains by domain
# the tiles hold chains 0 to 15; the top's core flops go on the next chains, split by x,
# and the ring's flops on the last one
set domains [dict create]
foreach flop [scan_flops] {
    dict lappend domains [clock_root [lindex $flop 0]] $flop
}
foreach root [dict keys $domains] {
    if {$root ni [dict keys $scan_domains]} {
        error "stitch: [llength [dict get $domains $root]] scan flops on clock '$root', which has no chains"
    }
}

foreach {root chains} $scan_domains {
    set flops [lsort -real -index 1 [dict get $domains $root]]
    set size [expr {int(ceil([llength $flops] / double([llength $chains])))}]
    foreach chain $chains {
        set members [lrange $flops 0 [expr {$size - 1}]]
        set flops [lrange $flops $size end]
        set order [order_by_stripes $members $scan_stripes]
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [matches_any [[lindex $order $last] getName] $synchronizer_first_stages]} {
            incr last -1
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        stitch_chain $order "scan_in\[$chain\]" "scan_out\[$chain\]"
        puts "stitch: chain $chain on $root has [llength $order] flops, ending on [[lindex $order end] getName]"
    }
}

save_stage stitch def
