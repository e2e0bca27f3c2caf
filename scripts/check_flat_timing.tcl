source [file dirname [info script]]/flat_design.tcl

set corner [env_value CHECK_CORNER]
set mode [env_value CHECK_MODE]
set report [env_value CHECK_REPORT]
file mkdir [file dirname $report]
set tiles [load_flat $corner $mode]

# slack of each check between registers
# port budgets count from the mean clock arrival of one level's own registers, which
# the flat session cannot reproduce once the tiles' registers join the mean, so paths
# to and from ports are left to each level's sign-off
set failures {}
set lines [list "flat timing, mode $mode, corner $corner, [llength $tiles] tiles annotated, register to register"]
set registers [all_registers]
foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        lappend failures "$check: no path was timed"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set start [get_full_name [get_property [lindex $paths 0] startpoint]]
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    lappend lines [format "%s %s %s worst slack %.1f ps, %s to %s" $check $mode $corner $slack $start $end]
    if {$slack < 0} {
        lappend failures [format "%s %s %s slack %.1f ps, %s to %s" $check $mode $corner $slack $start $end]
    }
}

set file [open $report w]
puts $file [join $lines "\n"]
close $file
report_checks -from $registers -to $registers -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -from $registers -to $registers -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report

foreach line $lines {
    puts $line
}
foreach failure $failures {
    puts "FAIL  $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "pass  flat timing $mode $corner"
