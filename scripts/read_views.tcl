# reads a level's hand-off LEF into a fresh database and one of its Liberty views into
# timing analysis around one instance, and prints what a chip integrator looks at first
set level $::env(LEVEL)
set views $::env(VIEWS)
set corner $::env(CORNER)

# abstract
read_lef $::env(TECH_LEF)
read_lef $views/$level.lef
set master [[ord::get_db] findMaster $level]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set sides [dict create north 0 south 0 east 0 west 0]
set layers [dict create]
set signals {}
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        continue
    }
    lappend signals [$mterm getName]
    set box [$mterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr sides $side
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            dict incr layers [[$geometry getTechLayer] getName]
        }
    }
}
if {$corner eq "SS"} {
puts [format "lef: %s %.3f x %.3f um, %d signal pins (north %d, south %d, west %d, east %d), shapes on %s" \
    $level $width $height [llength $signals] [dict get $sides north] [dict get $sides south] \
    [dict get $sides west] [dict get $sides east] [join [dict keys $layers] ", "]]
}

# one instance of the block, its buses rebuilt from the pin names
set directions [dict create]
set indices [dict create]
foreach name $signals {
    set mterm [$master findMTerm $name]
    set base $name
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
        dict lappend indices $base $index
    }
    dict set directions $base [string tolower [$mterm getIoType]]
}
set ports {}
set declarations {}
set connections {}
dict for {name direction} $directions {
    lappend ports $name
    set range ""
    if {[dict exists $indices $name]} {
        set bits [dict get $indices $name]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set wrapper $::env(OUT_DIR)/${level}_${corner}_wrapper.v
set file [open $wrapper w]
puts $file "module ${level}_wrapper ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file "  $level block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# timing view of one corner
# worst_path PATHS: the one of least slack over the clocks' path groups
proc worst_path {paths} {
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    return $worst
}

read_liberty $views/${level}_$corner.lib
read_verilog $wrapper
link_design ${level}_wrapper
create_clock -name clk -period 1000 [get_ports clk]
if {[llength [get_ports -quiet ring_clk]] > 0} {
    create_clock -name ring_clk -period 1000 [get_ports ring_clk]
}
# the configuration ring's ports are timed on ring_clk
set data_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in {clk ring_clk}} {
        continue
    }
    lappend data_inputs $port
    set clock [expr {[string match ring_* $name] ? "ring_clk" : "clk"}]
    set_input_delay 0 -clock $clock $port
}
foreach port [all_outputs] {
    set clock [expr {[string match ring_* [get_name $port]] ? "ring_clk" : "clk"}]
    set_output_delay 0 -clock $clock $port
}

set cell [get_lib_cells */$level]
set pins [llength [get_lib_pins -of_objects $cell]]
set text [read [set lib [open $views/${level}_$corner.lib]]]
close $lib
set latency {}
foreach type {min max} {
    if {[regexp "pin\\(\"clk\"\\).*?timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(\[^)\]*\\) \{\\s*values\\(\"(\[^\"\]*)\"" \
             $text -> values]} {
        set numbers [split $values ","]
        lappend latency "$type [lindex $numbers [expr {[llength $numbers] / 2}]]"
    }
}
puts [format "lib %s: %d pins, clk tree path at mid slew: %s ps" $corner $pins [join $latency ", "]]

set path [worst_path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1]]
if {$path ne ""} {
    puts [format "lib %s: worst input setup, %s: %.1f ps of the 1000 ps period left" $corner \
        [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
set path [worst_path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 1]]
if {$path ne ""} {
    puts [format "lib %s: worst input hold, %s: %.1f ps" $corner \
        [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
set path [worst_path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1]]
if {$path ne ""} {
    puts [format "lib %s: slowest output, %s: %.1f ps after its clock" $corner \
        [get_full_name [$path pin]] [expr {1000.0 - [sta::time_sta_ui [$path slack]]}]]
}
set path [worst_path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1]]
if {$path ne ""} {
    puts [format "lib %s: fastest output, %s: %.1f ps after its clock" $corner \
        [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]]
}
