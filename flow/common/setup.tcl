set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

# open_stage PREVIOUS: kit, the previous stage's database (or the netlist after
# synthesis), constraints and wire values, for one corner or for slow and fast
proc open_stage {previous {corners slow}} {
    global design results

    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEFS) {
        read_lef $lef
    }
    foreach lef [env_list EXTRA_LEFS] {
        read_lef $lef
    }

    set ::corners $corners
    if {$corners eq "slow"} {
        foreach lib [concat $::env(LIB_SLOW) [env_list EXTRA_LIBS_SLOW]] {
            read_liberty $lib
        }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            set key [string toupper $corner]
            foreach lib [concat $::env(LIB_$key) [env_list EXTRA_LIBS_$key]] {
                read_liberty -corner $corner $lib
            }
        }
    }

    if {$previous eq "synth"} {
        read_verilog $::env(NETLIST)
        link_design $design
    } else {
        read_db $results/$previous.odb
    }

    read_sdc $::env(SDC_FILE)
    source $::env(RC_TCL)
    set_dont_use $::env(DONT_USE_CELLS)

    if {[info exists ::env(PNR_HOOK)] && $::env(PNR_HOOK) ne ""} {
        source $::env(PNR_HOOK)
    }
}

# constrain_built_tree PARASITICS: the constraints again once the tree stands, so that
# the port budgets count from the registers' mean clock arrival on the wires that
# PARASITICS gives; these are given again after it, since a load that is set after them
# is timed wrongly
proc constrain_built_tree {parasitics} {
    set ::clock_tree_built 1
    uplevel #0 $parasitics
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    uplevel #0 $parasitics
}

# env_list NAME: a list from the environment, empty where it is not set
proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# save_stage STAGE ?def?: the database, and a DEF where OpenROAD or sign-off reads it
proc save_stage {stage {def ""}} {
    global results
    write_db $results/$stage.odb
    if {$def ne ""} {
        write_def $results/$stage.def
    }
}
