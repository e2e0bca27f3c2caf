source [file dirname [info script]]/flat_design.tcl

set level [env_value CLASS_LEVEL]
set report [env_value CLASS_REPORT]
set sdc [env_value SDC_FILE]
if {$level ni {tile top flat}} {
    puts "FAIL CLASS_LEVEL is '$level', not tile, top or flat"
    exit 1
}
file mkdir [file dirname $report]
set ::out [open $report w]
set ::failures {}

proc say {line} {
    puts $line
    puts $::out $line
    flush $::out
}
proc fail {text} {
    say "FAIL $text"
    lappend ::failures $text
}
proc finish {} {
    if {[llength $::failures]} {
        say "FAIL [llength $::failures] failure(s)"
        close $::out
        exit 1
    }
    say "pass timing classes $::level"
    close $::out
    exit 0
}

# loading

if {$level eq "flat"} {
    set tiles [load_flat SS func]
    say "timing classes, flat: top [env_value TOP_NETLIST] with [llength $tiles] tiles of [env_value TILE_NETLIST], func SS, $sdc"
} else {
    set run [env_value RUN_DIR]
    set odb $run/layout/final.odb
    set spef $run/parasitics/SS.spef
    set reference [env_value REFERENCE_PS]
    set libraries [env_value LIB_SLOW]
    if {$level eq "top"} {
        lappend libraries {*}[env_value MEMORY_LIBS] [env_value TILE_LIB]
    }
    require {*}$libraries $odb $spef $sdc

    suppress_message STA 1212
    # the sign-off's timer times the inputs of a gate that share a net one by one, and the
    # timer's own settings file makes this one do the same
    source [env_value TIMER_SETTINGS]
    foreach library $libraries { read_liberty $library }
    # The sign-off's own timer wrote final.odb in a schema that this timer may not read; then
    # the run's final.def, which the sign-off exported from the same block, is read instead.
    if {[catch { read_db $odb } message]} {
        set def $run/layout/final.def
        set lefs [env_value LAYOUT_LEFS]
        require {*}$lefs $def
        say "note: read_db $odb failed ([string trim [lindex [split $message \n] 0]]);\n      read the run's layout/final.def with [llength $lefs] LEF files instead"
        foreach lef $lefs { read_lef $lef }
        read_def $def
        set odb $def
    }
    set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    if {$divider ne "/"} {
        puts "FAIL $spef divides hierarchy by '$divider', not '/'"
        exit 1
    }
    read_spef $spef

    # the sign-off's guard: a load on a supply port crashes the timer
    foreach command {port_ext_pin_cap port_ext_wire_cap} {
        if {[info commands ::sta::set_$command] eq ""} continue
        rename ::sta::set_$command ::sta::real_$command
        proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $command]
    }
    foreach {name value} {SIGNOFF_CORNER SS SIGNOFF_ROLE slow SIGNOFF_MODE func} {
        set ::$name $value
        set ::env($name) $value
    }
    set ::clock_tree_built 1
    # The port budgets count from a register near the clock's mean arrival, which the sign-off's SDC procedure
    # (/opt/signoff/sdc.tcl) picks by other means in this timer than in the sign-off's. Where the
    # run's sta.tsv names the sign-off's pick, that register is taken here too.
    set ::picked {}
    set facts $run/timing/func/SS/sta.tsv
    require $facts
    set file [open $facts]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "reference"} { dict set ::picked [lindex $fields 1] [lindex $fields 2] }
    }
    close $file
    rename ::source ::real_source
    proc ::source {args} {
        set result [uplevel 1 [list ::real_source {*}$args]]
        if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::at_mean_arrival] ne ""
            && [info commands ::own_mean_arrival] eq ""} {
            rename ::at_mean_arrival ::own_mean_arrival
            proc ::at_mean_arrival {clock} {
                set own [::own_mean_arrival $clock]
                set name [get_full_name [lindex [get_clocks $clock] 0]]
                set at [lsearch -exact $own -reference_pin]
                set mine [expr {$at < 0 ? "" : [get_full_name [lindex $own $at+1]]}]
                if {![dict exists $::picked $name]} {
                    say "note: no sign-off reference register for $name; this timer's own: $mine"
                    return $own
                }
                set pin [get_pins -quiet [dict get $::picked $name]]
                if {[llength $pin] != 1} {
                    say "note: the sign-off's reference register [dict get $::picked $name] is not found; this timer's own: $mine"
                    return $own
                }
                say "port budgets of $name from the sign-off's reference register [get_full_name $pin] (this timer would take $mine)"
                return [list -clock $name -reference_pin $pin]
            }
        }
        return $result
    }
    # output budgets, set again after the parasitics
    set ::output_budgets {}
    rename ::set_output_delay ::real_set_output_delay
    proc ::set_output_delay {args} {
        if {"-reference_pin" in $args} { lappend ::output_budgets $args }
        uplevel 1 [list ::real_set_output_delay {*}$args]
    }
    read_sdc $sdc
    rename ::source {}
    rename ::real_source ::source
    rename ::set_output_delay {}
    rename ::real_set_output_delay ::set_output_delay
    foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
    # as the sign-off: once the SDC has asked for arrivals, the parasitics are read again
    read_spef $spef

    # The sign-off's timer counts an output delay from the reference register's clock arrival on
    # the data's own side (late for setup, early for hold), with no reconvergence credit. This
    # timer takes the capturing side with the credit, so each such delay is set again against
    # the bare clock edge, less the arrival that the sign-off's timer takes.
    foreach budget $::output_budgets {
        set words $budget
        set options {}
        foreach key {-clock -reference_pin} {
            set position [lsearch -exact $words $key]
            if {$position < 0} {
                fail "set_output_delay $budget: a reference register needs -clock"
                finish
            }
            dict set options $key [lindex $words $position+1]
            set words [lreplace $words $position $position+1]
        }
        set sides {}
        foreach flag {-max -min} {
            set position [lsearch -exact $words $flag]
            if {$position >= 0} {
                lappend sides [string range $flag 1 end]
                set words [lreplace $words $position $position]
            }
        }
        if {[llength $sides] == 0} { set sides {max min} }
        if {[llength $words] != 2} {
            fail "set_output_delay $budget: only -clock, -reference_pin, -max and -min are taken with a reference register"
            finish
        }
        lassign $words delay ports
        set clock [lindex [get_clocks [dict get $options -clock]] 0]
        set pin [lindex [get_pins [dict get $options -reference_pin]] 0]
        set reaching [lmap other [get_property $pin clocks] { get_full_name $other }]
        if {$reaching ne [list [get_full_name $clock]]} {
            fail "reference register [get_full_name $pin] is reached by '$reaching', not by [get_full_name $clock] alone"
            finish
        }
        set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
        foreach side $sides {
            set latency [expr {[get_property $pin arrival_${side}_rise] - $edge}]
            set_output_delay -clock $clock -$side [expr {$delay - $latency}] $ports
        }
        say [format "output budget %s %s ps of %d ports set against the clock edge, less %s's arrival" \
            [join $sides /] $delay [llength $ports] [get_full_name $pin]]
    }
    say "timing classes, $level: $odb, $spef, func SS, $sdc"
}



proc ps {seconds} { expr {$seconds * 1e12} }
proc name {object} { get_full_name $object }

# paths ARGS: the worst path to each endpoint that ARGS select, worst first (an endpoint
# that two path groups reach, as a clock and a set_max_delay, is kept once, at its worst)
proc paths {args} {
    set found {}
    set seen {}
    foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path endpoint]
        if {[dict exists $seen $pin]} continue
        dict set seen $pin 1
        lappend found $path
    }
    return $found
}

# measure LABEL ARGS: worst slack, its start and end, failing endpoints and their total negative slack
proc measure {label args} {
    set found [paths {*}$args]
    if {[llength $found] == 0} {
        fail [format "%-34s no path" $label]
        return ""
    }
    set worst [lindex $found 0]
    set failing 0
    set total 0.0
    foreach path $found {
        set slack [ps [$path slack]]
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
    }
    set slack [ps [$worst slack]]
    say [format "%-34s %8.1f ps  %4d of %5d endpoints fail, TNS %9.1f ps  %s -> %s" $label $slack $failing \
        [llength $found] $total [name [get_property $worst startpoint]] [name [get_property $worst endpoint]]]
    return $slack
}

# register cells by name: the instances of all_registers whose names match PATTERN
proc registers {pattern {among {}}} {
    if {$among eq {}} { set among [all_registers] }
    set found {}
    foreach cell $among {
        if {[string match $pattern [name $cell]]} { lappend found $cell }
    }
    return $found
}

# cell_tables PATHS: cells on the paths by drive strength and by threshold voltage
proc cell_tables {label paths} {
    set drive {}
    set vt {}
    set cells 0
    set listed {}
    foreach path $paths {
        set seen {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # the points hold the launching clock's tree too; only the data path is counted
            if {[$pin is_top_level_port] || [sta::is_clock $pin]} continue
            set instance [$pin instance]
            if {[dict exists $seen $instance]} continue
            dict set seen $instance 1
            set master [[$instance cell] name]
            if {[regexp {x(\d+p?\d*f?)_ASAP7_75t_(R|L|SL)$} $master -> strength flavour]} {
                set strength x$strength
                set flavour [dict get {R RVT L LVT SL SLVT} $flavour]
            } else {
                set strength "none ($master)"
                set flavour "none ($master)"
            }
            dict incr drive $strength
            dict incr vt $flavour
            incr cells
        }
        lappend listed [format "  %8.1f ps %3d cells  %s -> %s" [ps [$path slack]] [dict size $seen] \
            [name [get_property $path startpoint]] [name [get_property $path endpoint]]]
    }
    say ""
    say "$label: [llength $paths] worst setup paths (one per endpoint), $cells cells on their data paths, launching and capturing registers in (a cell counted once per path, the clock trees out)"
    foreach line $listed { say $line }
    say [format "  %-28s %6s %6s" "drive strength" cells share]
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $drive] {
        say [format "  %-28s %6d %5.1f%%" $key $count [expr {100.0 * $count / $cells}]]
    }
    say [format "  %-28s %6s %6s" "threshold voltage" cells share]
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $vt] {
        say [format "  %-28s %6d %5.1f%%" $key $count [expr {100.0 * $count / $cells}]]
    }
}

# overall worst

set all [paths]
if {[llength $all] == 0} {
    fail "no setup path was timed"
    finish
}
set worst [lindex $all 0]
set worst_ps [ps [$worst slack]]
set failing 0
foreach path $all { if {[$path slack] < 0} { incr failing } }
say [format "worst setup slack %.1f ps, %s -> %s; %d of %d endpoints fail" $worst_ps \
    [name [get_property $worst startpoint]] [name [get_property $worst endpoint]] $failing [llength $all]]
if {$level ne "flat"} {
    if {![string is double -strict $reference]} {
        fail "reference '$reference' is no number"
        finish
    }
    if {abs($worst_ps - $reference) > 0.5} {
        fail [format "worst setup slack %.1f ps is not the sign-off's %.1f ps within 0.5 ps" $worst_ps $reference]
        finish
    }
    say [format "matches the sign-off's %.1f ps within 0.5 ps (%+.2f ps)" $reference [expr {$worst_ps - $reference}]]
    # endpoint by endpoint against the sign-off's own list of slacks
    # An output port gets 1.0 ps, not 0.5, because nothing on its capture side cancels the two
    # timers' delay difference on the launching clock path (up to 0.24 ps at the top's tile clock pins).
    set tolerance [dict create register 0.5 port 1.0]
    set theirs {}
    set file [open $facts]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max"} {
            set slack [expr {[lindex $fields 4] * 1000.0}]
            set pin [lindex $fields 5]
            if {![dict exists $theirs $pin] || $slack < [dict get $theirs $pin]} { dict set theirs $pin $slack }
        }
    }
    close $file
    foreach kind {register port} {
        set matched($kind) 0
        set largest($kind) 0.0
        set at($kind) -
        set flipped($kind) {}
        set apart($kind) {}
    }
    set timed {}
    foreach path $all {
        set endpoint [get_property $path endpoint]
        set pin [name $endpoint]
        dict set timed $pin 1
        if {![dict exists $theirs $pin]} continue
        set kind [expr {[$endpoint is_top_level_port] ? "port" : "register"}]
        incr matched($kind)
        set mine [ps [$path slack]]
        set other [dict get $theirs $pin]
        if {abs($mine - $other) > [dict get $tolerance $kind]} { lappend apart($kind) [format "%s %.1f/%.1f" $pin $mine $other] }
        if {abs($mine - $other) > $largest($kind)} { set largest($kind) [expr {abs($mine - $other)}]; set at($kind) $pin }
        if {($mine < 0) != ($other < 0)} { lappend flipped($kind) [format "%s %.1f/%.1f" $pin $mine $other] }
    }
    set untimed [lmap pin [dict keys $theirs] { if {[dict exists $timed $pin]} continue; set pin }]
    set their_failing [llength [lmap {pin slack} $theirs { if {$slack >= 0} continue; set pin }]]
    say "against the sign-off's sta.tsv ([dict size $theirs] setup endpoints, $their_failing fail there):"
    foreach kind {register port} {
        say [format "  %-8s endpoints: %5d found here, %d of them more than %.1f ps apart, largest difference %.2f ps (%s)" \
            $kind $matched($kind) [llength $apart($kind)] [dict get $tolerance $kind] $largest($kind) $at($kind)]
        if {[llength $flipped($kind)]} {
            say "           fail in one and not the other (here/sign-off, ps): [join $flipped($kind) {, }]"
        }
        if {[llength $apart($kind)]} {
            fail "[llength $apart($kind)] $kind endpoints differ from the sign-off's by more than [dict get $tolerance $kind] ps (here/sign-off, ps): [join [lrange $apart($kind) 0 4] {, }]"
        }
    }
    if {[llength $untimed]} {
        fail "[llength $untimed] of the sign-off's setup endpoints are not timed here: [join [lrange $untimed 0 4] {, }]"
    }
}
say ""
say [format "%-34s %8s      %s" class "worst" "failing endpoints, total negative slack, start -> end"]

# tile stages

# stage_classes PREFIX REGISTERS: the recursion's four stages, PREFIX before each unit's name
# ("" in the tile, "*/" flat); returns the loop sum or ""
proc stage_classes {prefix registers} {
    set stages {field level energy acs}
    set labels {field "stage 1 survivor select, partial sums (u_field)" level "stage 2 field sums, shift, saturation (u_level)"
                energy "stage 3 squares (u_energy)" acs "stage 4 branch metric, ACS, survivor (u_acs)"}
    foreach stage $stages {
        set group($stage) [registers "${prefix}u_$stage.*" $registers]
        if {[llength $group($stage)] == 0} { fail "no register matches ${prefix}u_$stage.*" }
    }
    foreach stage $stages {
        say "[dict get $labels $stage]: [llength $group($stage)] registers"
        if {[llength $group($stage)]} { measure "  (a) into u_$stage, any start" -to $group($stage) }
    }
    set sum 0.0
    set loop {}
    foreach previous {acs field level energy} stage $stages {
        if {[llength $group($previous)] == 0 || [llength $group($stage)] == 0} { set sum ""; continue }
        set slack [measure "  (b) u_$previous -> u_$stage" -from $group($previous) -to $group($stage)]
        if {$slack eq ""} { set sum ""; continue }
        lappend loop [format %.1f $slack]
        if {$sum ne ""} { set sum [expr {$sum + $slack}] }
    }
    if {$sum eq ""} {
        fail "loop sum: a stage has no path"
    } else {
        say [format "  loop sum of the four (b) slacks: %s = %.1f ps" [join $loop " + "] $sum]
    }
    return $sum
}

if {$level eq "tile"} {
    set registers [all_registers]
    set loop_sum [stage_classes "" $registers]
    set stage_regs [concat [registers u_field.* $registers] [registers u_level.* $registers] \
        [registers u_energy.* $registers] [registers u_acs.* $registers]]
    set other {}
    foreach cell $registers { if {$cell ni $stage_regs} { lappend other $cell } }
    # by unit: the name before the first '.', or for the tile's own registers the word before the first '_'
    set units {}
    foreach cell $other {
        set cell_name [name $cell]
        if {[string first . $cell_name] > 0} {
            set unit [lindex [split $cell_name .] 0].*
        } else {
            set unit [lindex [split $cell_name _] 0]_*
        }
        dict lappend units $unit $cell
    }
    set units [lsort -stride 2 $units]
    say "other registers: [llength $other] ([join [lmap {unit cells} $units { string cat $unit " " [llength $cells] }] {, }])"
    if {[llength $other]} { measure "  into other registers, any start" -to $other }
    foreach {unit cells} $units {
        if {[llength [paths -to $cells]]} {
            measure "    into $unit" -to $cells
        } else {
            say [format "%-34s (no timed path: spare or unloaded registers)" "    into $unit"]
        }
    }
    set inputs [delete_from_list [all_inputs] [get_ports clk]]
    say "hops"
    measure "  hop inputs (port -> register)" -from $inputs -to $registers
    measure "  hop outputs (register -> port)" -from $registers -to [all_outputs]
    set through [paths -from $inputs -to [all_outputs]]
    if {[llength $through]} { measure "  port -> port" -from $inputs -to [all_outputs] }

    cell_tables "tile" [lrange [paths] 0 19]
    finish
}

# top

if {$level eq "top"} {
    set registers [all_registers]
    set tiles {}
    set srams {}
    set flops {}
    foreach cell $registers {
        set master [get_property $cell ref_name]
        if {$master eq "mlsd_tile"} { lappend tiles $cell
        } elseif {[string match fakeram* $master]} { lappend srams $cell
        } else { lappend flops $cell }
    }
    foreach cell [get_cells *] {
        if {[string match fakeram* [get_property $cell ref_name]] && $cell ni $srams} { lappend srams $cell }
        if {[get_property $cell ref_name] eq "mlsd_tile" && $cell ni $tiles} { lappend tiles $cell }
    }
    say "[llength $flops] top registers, [llength $tiles] tiles, [llength $srams] memories"
    set tile_in {}
    set tile_out {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects $tile] {
            set direction [get_property $pin direction]
            if {$direction eq "input"} { lappend tile_in $pin } elseif {$direction eq "output"} { lappend tile_out $pin }
        }
    }
    set core_scan_in {}
    set core_scan_out {}
    for {set bit 0} {$bit < 19} {incr bit} {
        lappend core_scan_in [get_ports "scan_in\[$bit\]"]
        lappend core_scan_out [get_ports "scan_out\[$bit\]"]
    }
    set clk [get_clocks clk]
    set ring_clk [get_clocks ring_clk]

    say "core scan ports in func (scan_in/scan_out 0..18)"
    measure "  from scan_in\[0..18\]" -from $core_scan_in
    measure "  to scan_out\[0..18\]" -to $core_scan_out
    say "SRAM"
    measure "  into a fakeram pin" -to $srams
    measure "  from a fakeram pin" -from $srams
    say "reset"
    measure "  from rst_n, ring_rst_n" -from [get_ports {rst_n ring_rst_n}]
    say "ring"
    measure "  ring_clk -> ring_clk" -from $ring_clk -to $ring_clk
    measure "  clk -> ring_clk (crossing)" -from $clk -to $ring_clk
    measure "  ring_clk -> clk (crossing)" -from $ring_clk -to $clk
    say "samples, taps, decisions"
    measure "  from smp_*" -from [get_ports smp_*]
    measure "  from tap_*" -from [get_ports tap_*]
    measure "  to dec_*" -to [get_ports dec_*]
    say "hops (tile pins)"
    measure "  top register -> tile pin" -from $flops -to $tile_in
    measure "  tile pin -> top register" -from $tile_out -to $flops
    measure "  tile pin -> tile pin" -from $tile_out -to $tile_in
    measure "  any start -> tile pin" -to $tile_in
    say "top registers"
    measure "  top register -> top register" -from $flops -to $flops

    # the tiles' minimum period: the timer's own check, as the sign-off's min_period.rpt
    say ""
    sta::redirect_string_begin
    report_check_types -min_period -violators -max_count 100 -no_line_splits -digits 6
    set text [sta::redirect_string_end]
    set periods {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin period minimum slack]} {
            lappend periods [list $pin $period $minimum $slack]
        }
    }
    if {[llength $periods] == 0} {
        sta::redirect_string_begin
        report_check_types -min_period -no_line_splits -digits 6
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin period minimum slack]} {
                lappend periods [list $pin $period $minimum $slack]
            }
        }
    }
    if {[llength $periods] == 0} {
        fail "min period: report_check_types -min_period gave no pin"
    } else {
        set scale [expr {[lindex $periods 0 1] < 10 ? 1000.0 : 1.0}]
        set violators [lmap entry $periods { if {[lindex $entry 3] >= 0} continue; set entry }]
        set worst_period [lindex [lsort -real -index 3 $periods] 0]
        set total 0.0
        foreach entry $violators { set total [expr {$total + [lindex $entry 3] * $scale}] }
        say [format "%-34s %8.1f ps  %4d of %5d pins fail, total %9.1f ps  %s (period %.1f ps, minimum %.1f ps; report_check_types -min_period)" \
            "tile min period" [expr {[lindex $worst_period 3] * $scale}] [llength $violators] [llength $periods] $total \
            [lindex $worst_period 0] [expr {[lindex $worst_period 1] * $scale}] [expr {[lindex $worst_period 2] * $scale}]]
    }

    cell_tables "top" [lrange [paths] 0 19]
    finish
}

# flat

set registers [all_registers]
set tile_regs [registers u_tile*/* $registers]
set top_regs {}
foreach cell $registers { if {$cell ni $tile_regs && ![string match fakeram* [get_property $cell ref_name]]} { lappend top_regs $cell } }
set srams [lmap cell [get_cells *] { if {![string match fakeram* [get_property $cell ref_name]]} continue; set cell }]
say "[llength $tile_regs] tile registers, [llength $top_regs] top registers, [llength $srams] memories"
set flops [concat $tile_regs $top_regs]
set reg_all [concat $flops $srams]
measure "register -> register (no port)" -from $reg_all -to $reg_all
measure "  flop -> flop" -from $flops -to $flops
measure "  inside the tiles" -from $tile_regs -to $tile_regs
measure "  top register -> tile register" -from $top_regs -to $tile_regs
measure "  tile register -> top register" -from $tile_regs -to $top_regs
measure "  top register -> top register" -from $top_regs -to $top_regs
if {[llength $srams]} {
    measure "  SRAM -> register" -from $srams -to $flops
    measure "  register -> SRAM" -from $flops -to $srams
}
measure "from an input port" -from [delete_from_list [all_inputs] [get_ports {clk ring_clk}]]
measure "to an output port" -to [all_outputs]
say "the recursion in the eight tiles"
set loop_sum [stage_classes "u_tile*/" $tile_regs]

set reg_paths [paths -from $reg_all -to $reg_all]
cell_tables "flat, register to register" [lrange $reg_paths 0 19]
finish
