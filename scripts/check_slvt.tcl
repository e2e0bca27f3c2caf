# tclsh check_slvt.tcl LIMIT NETLIST...: the share of SLVT cells among the logic cells of
# each routed netlist, taps, fill and decap left out
lassign $argv limit
set netlists [lrange $argv 1 end]
if {$limit eq "" || [llength $netlists] == 0} {
    puts "FAIL usage: check_slvt.tcl LIMIT NETLIST..."
    exit 1
}
set failures 0
foreach netlist $netlists {
    if {![file exists $netlist]} {
        puts "FAIL missing input '$netlist'"
        exit 1
    }
    set handle [open $netlist]
    set counts [dict create R 0 L 0 SL 0]
    set total 0
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*(\w+)_ASAP7_75t_([A-Z]+)\s+\S+\s*\(} $line -> cell flavour]} {
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            continue
        }
        if {![dict exists $counts $flavour]} {
            puts "FAIL $netlist: unknown threshold flavour in '[string trim $line]'"
            exit 1
        }
        dict incr counts $flavour
        incr total
    }
    close $handle
    if {$total == 0} {
        puts "FAIL $netlist holds no standard cell"
        exit 1
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set line [format "%s: %d cells, %d SLVT, %.1f%%" [file tail $netlist] $total [dict get $counts SL] $share]
    if {$share > $limit} {
        puts "FAIL  $line, over $limit%"
        incr failures
    } else {
        puts "pass  $line"
    }
}
exit [expr {$failures > 0}]
