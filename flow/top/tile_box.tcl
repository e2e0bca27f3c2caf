# tclsh tile_box.tcl RTL OUT: the tile as a black box with its ports alone, for the
# top's synthesis
lassign $argv rtl out
set file [open $rtl]
set text [read $file]
close $file

set names {}
set lines {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)} $text] {
    lappend names $name
    lappend lines "  $direction $range $name;"
}
if {[llength $names] == 0} {
    puts stderr "tile_box: no ports found in $rtl"
    exit 1
}

file mkdir [file dirname $out]
set file [open $out w]
puts $file "(* blackbox *)"
puts $file "module mlsd_tile ([join $names {, }]);"
puts $file [join $lines \n]
puts $file "endmodule"
close $file
