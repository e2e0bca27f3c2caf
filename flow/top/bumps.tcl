# bump_points NET: feed points on the net's M9 straps under each bump pad, as {x y} in
# microns; a pad stands on every strap in each bump row, and its points are spread along
# the strap over the pad, since one point a bump overstates the drop on the thin M9
proc bump_points {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::bump_layer} {
                continue
            }
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            foreach row $::bump_rows {
                for {set y [expr {$row - $::bump_pad / 2.0}]} {$y <= $row + $::bump_pad / 2.0 + 1e-6} {set y [expr {$y + $::bump_point_step}]} {
                    if {$y >= [ord::dbu_to_microns [$box yMin]] && $y <= [ord::dbu_to_microns [$box yMax]]} {
                        lappend points [list $x $y]
                    }
                }
            }
        }
    }
    if {$points eq {}} {
        error "bumps: no $::bump_layer strap of $net_name under a bump row"
    }
    return $points
}

# write_bump_sources TOML NETS: the feed points as sign-off's power sources, and one
# source file for the drop analysis of each net beside it
proc write_bump_sources {toml nets volts} {
    set file [open $toml w]
    puts $file "\[power\]"
    foreach net $nets voltage $volts {
        set points [bump_points $net]
        set rows [lmap point $points {format "  \[\"%s\", %.3f, %.3f\]," $::bump_layer {*}$point}]
        puts $file "sources.$net = \["
        puts $file [join $rows "\n"]
        puts $file "\]"
        set source [open [file rootname $toml].$net.csv w]
        foreach point $points {
            puts $source [format "%.3f,%.3f,%.3f,%.3f" {*}$point $::bump_point_step $voltage]
        }
        close $source
        puts "bumps: [llength $points] feed points on $net"
    }
    close $file
}
