# require FILE...: a check stops as failed on an input that is missing
proc require {args} {
    foreach path $args {
        if {$path eq "" || ![file exists $path]} {
            puts "FAIL missing input '$path'"
            exit 1
        }
    }
}

proc env_value {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL missing setting $name"
        exit 1
    }
    return $::env($name)
}

# load_flat CORNER MODE: both levels' routed netlists with the slow (SS) or fast (FF)
# cells, the top's parasitics, and the tile's parasitics on each tile instance
proc load_flat {corner mode} {
    set libraries [env_value LIB_[dict get {SS SLOW FF FAST} $corner]]
    set memories [env_value MEMORY_LIBS]
    set top_netlist [env_value TOP_NETLIST]
    set top_spef [string map [list %C $corner] [env_value TOP_SPEF]]
    set tile_netlist [env_value TILE_NETLIST]
    set tile_spef [string map [list %C $corner] [env_value TILE_SPEF]]
    set sdc [env_value SDC_FILE]
    require {*}$libraries {*}$memories $top_netlist $top_spef $tile_netlist $tile_spef $sdc

    foreach library [concat $libraries $memories] {
        read_liberty $library
    }
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design mlsd_top

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_spef $top_spef
    set tiles [get_cells -filter "ref_name == mlsd_tile" *]
    if {[llength $tiles] == 0} {
        puts "FAIL no tile instance in $top_netlist"
        exit 1
    }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_spef
    }
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    return $tiles
}

proc is_register {cell} {
    regexp {^(SDF|DFF)} [get_property $cell ref_name]
}

# register_clock_pins CLOCK: clock pins of every flop on CLOCK, top and tiles together
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[is_register [get_cells -of_objects $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}
