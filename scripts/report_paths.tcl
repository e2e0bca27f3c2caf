source [file dirname [info script]]/flat_design.tcl

set corner [env_value CHECK_CORNER]
set mode [env_value CHECK_MODE]
set report [env_value CHECK_REPORT]
set pattern [env_value PATH_TO]
file mkdir [file dirname $report]
set tiles [load_flat $corner $mode]

# worst setup paths between registers, and the worst into the named registers
set registers [all_registers]
set targets [get_cells $pattern]
if {[llength $targets] == 0} {
    puts "FAIL  paths: no register matches $pattern"
    exit 1
}
set file [open $report w]
puts $file "paths, mode $mode, corner $corner, [llength $tiles] tiles annotated"
foreach {label to count} [list "between registers" $registers 1 "into $pattern" $targets 5] {
    set paths [find_timing_paths -from $registers -to $to -path_delay max -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "FAIL  paths: none $label"
        exit 1
    }
    foreach path $paths {
        set line [format "setup %s: %.1f ps, %s to %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $file $line
        puts $line
    }
}
close $file
report_checks -from $registers -to $targets -path_delay max -group_path_count 1 -format full_clock_expanded \
    -digits 1 >> $report
