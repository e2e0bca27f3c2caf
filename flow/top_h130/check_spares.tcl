# spare groups of the top region: every cell west of tile 0 within SPARE_REACH_UM of a
# group's box; the corridor's clock buffers and the east margin's tie cells are not held to it
source $::env(FLOW_COMMON)/spares.tcl

proc um {value} {
    ord::dbu_to_microns $value
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set limit $::env(SPARE_REACH_UM)

# region
set region_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlsd_tile"} {
        set region_east [expr {min($region_east, [[$inst getBBox] xMin])}]
    }
}

# group boxes
set boxes {}
set groups 0
dict for {prefix cells} [spare_groups] {
    set x0 {}; set y0 {}; set x1 {}; set y1 {}
    foreach inst $cells {
        set box [$inst getBBox]
        lappend x0 [$box xMin]; lappend y0 [$box yMin]
        lappend x1 [$box xMax]; lappend y1 [$box yMax]
    }
    incr groups
    if {[tcl::mathfunc::max {*}$x1] <= $region_east} {
        lappend boxes [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
            [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
    }
}
if {[llength $boxes] == 0} {
    puts "FAIL  spares: no spare group west of tile 0 ($groups in the block)"
    exit 1
}

# reach
set worst 0.0
set worst_name ""
set counted 0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match spare_g* [$inst getName]]
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $region_east} {
        incr outside
        continue
    }
    incr counted
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest ""
    foreach gbox $boxes {
        lassign $gbox gx0 gy0 gx1 gy1
        set d [expr {hypot(max(0.0, max($gx0 - $cx, $cx - $gx1)), max(0.0, max($gy0 - $cy, $cy - $gy1)))}]
        if {$nearest eq "" || $d < $nearest} {
            set nearest $d
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
}
set worst [um [expr {int($worst)}]]
set line [format "%d groups west of tile 0, %d cells there, farthest %.2f um from a group (%s), limit %.1f um; %d cells east of it not held" \
    [llength $boxes] $counted $worst $worst_name $limit $outside]
if {$worst > $limit} {
    puts "FAIL  spares: $line"
    exit 1
}
puts "pass  spares: $line"
