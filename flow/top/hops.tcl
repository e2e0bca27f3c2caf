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

# split_tie_nets: every tile pin that is tied gets a tie cell of its own, so that no tie
# net runs along the tile row; the cells are placed by the global placement next to the
# pins they hold, and a shared tie left with no load is removed; a net must not share
# its cell's name, which a netlist reader takes as one identifier
proc split_tie_nets {} {
    set block [ord::get_db_block]
    set split 0
    foreach net [hop_nets] {
        set tie {}
        set pins {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^TIE(HI|LO)} [$master getName]]} {
                set tie $master
            } elseif {[$master getName] eq "mlsd_tile"} {
                lappend pins $iterm
            }
        }
        if {$tie eq {} || [llength [$net getITerms]] < 3} {
            continue
        }
        foreach iterm $pins {
            set name "tie_[[$iterm getInst] getName]_[regsub -all {\W} [[$iterm getMTerm] getName] _]"
            set inst [odb::dbInst_create $block $tie $name]
            set new_net [odb::dbNet_create $block "[string trimright $name _]_net"]
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $new_net
                }
            }
            $iterm disconnect
            $iterm connect $new_net
            incr split
        }
        if {[llength [$net getITerms]] == 1} {
            set old [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
            odb::dbInst_destroy $old
        }
    }
    puts "hops: $split tied tile pins given their own tie cell"
}
