# tclsh late_clock.tcl NETLIST INSTANCE PIN COUNT CELL OUT: a faulty copy of a routed
# netlist in which INSTANCE/PIN is fed through a chain of COUNT buffers
lassign $argv netlist instance pin count cell out
set handle [open $netlist]
set text [read $handle]
close $handle

set start [string first " $instance (" $text]
if {$start < 0} {
    puts stderr "late_clock: no instance $instance in $netlist"
    exit 1
}
if {![regexp -indices -start $start "\\.$pin\\((\[^)\]+)\\)" $text -> range]} {
    puts stderr "late_clock: no pin $pin on $instance"
    exit 1
}
set net [string range $text {*}$range]
set chain {}
set previous $net
for {set i 0} {$i < $count} {incr i} {
    set next late_clock_$i
    append chain " wire $next;\n $cell late_clock_buffer_$i (.A($previous),\n    .Y($next));\n"
    set previous $next
}
set text [string replace $text {*}$range $previous]
set end [string last "endmodule" $text]
set text [string replace $text $end [expr {$end + 8}] "$chain\nendmodule"]
set handle [open $out w]
puts -nonewline $handle $text
close $handle
