# hop_nets: every net on a tile's west or east pin, which must cross its channel as one
# straight wire from register to register
proc hop_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "mlsd_tile"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^[we]_} $pin] && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] [$iterm getNet]
            }
        }
    }
    dict values $nets
}

# protect_hop_nets: no repair may buffer or reroute a hop net through a new cell
proc protect_hop_nets {} {
    set nets [hop_nets]
    foreach net $nets {
        $net setDoNotTouch 1
    }
    puts "hops: [llength $nets] hop nets kept from repair"
}

# release_hop_nets: the scan stitch may add a scan input on a hop net, so the nets are
# released while it runs
proc release_hop_nets {} {
    foreach net [hop_nets] {
        $net setDoNotTouch 0
    }
}
