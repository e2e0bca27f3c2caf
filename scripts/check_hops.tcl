# every net on a tile's west or east pin is one unbuffered wire: between two tiles it joins
# the two twin pins alone with under HOP_WIRE_LIMIT_UM of routed wire, and between the top
# and tile 0 it holds no buffer
foreach name {DEF HOP_WIRE_LIMIT_UM TECH_LEF SC_LEFS EXTRA_LEFS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL missing setting $name"
        exit 1
    }
}
foreach path [concat $::env(DEF) $::env(TECH_LEF) $::env(SC_LEFS) $::env(EXTRA_LEFS)] {
    if {![file exists $path]} {
        puts "FAIL missing input '$path'"
        exit 1
    }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set limit $::env(HOP_WIRE_LIMIT_UM)

proc is_buffer {master} {
    regexp {^(BUF|HB|CKBUF)} $master
}

set failures {}
set seen [dict create]
set checked 0
set longest 0.0
set longest_net {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlsd_tile"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^[we]_} $pin]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName]/$pin is open"
            continue
        }
        set tiles [dict create]
        set others {}
        foreach other [$net getITerms] {
            set master [[$other getInst] getMaster]
            if {[$master getName] eq "mlsd_tile"} {
                dict set tiles [[$other getInst] getName] 1
            } else {
                lappend others [[$other getInst] getName]:[$master getName]
            }
        }
        set name [$net getName]
        if {[dict exists $seen $name] || [llength [$net getITerms]] < 2} {
            continue
        }
        dict set seen $name 1
        incr checked
        foreach other $others {
            if {[is_buffer [lindex [split $other :] 1]]} {
                lappend failures "$name is buffered by $other"
            }
        }
        if {[dict size $tiles] < 2} {
            continue
        }
        if {$others ne {} || [llength [$net getITerms]] != 2} {
            lappend failures "$name between two tiles also reaches [join $others {, }]"
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend failures "$name has no routed wire"
            continue
        }
        set length [ord::dbu_to_microns [$wire getLength]]
        if {$length > $longest} {
            set longest $length
            set longest_net $name
        }
        if {$length >= $limit} {
            lappend failures [format "%s has %.2f um of wire, at least %s um" $name $length $limit]
        }
    }
}
if {$checked == 0} {
    lappend failures "no hop net found in $::env(DEF)"
}
foreach failure [lrange $failures 0 49] {
    puts "FAIL  $failure"
}
if {[llength $failures] > 50} {
    puts "FAIL  [expr {[llength $failures] - 50}] more"
}
puts [format "hop nets: %d checked, longest between tiles %.2f um (%s), %d failures" \
    $checked $longest $longest_net [llength $failures]]
if {[llength $failures] > 0} {
    exit 1
}
puts "pass  hop nets"
