# Hold slack at the fast corner in the functional mode, at every register data pin and
# output port of one database, as the flow estimates it after the tree (placement
# parasitics) or as sign-off extracts it (a SPEF); written one pin a line to GAP_OUT
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_DESIGN)/settings.tcl
set ::env(SIGNOFF_MODE) func

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_lef $lef
}
define_corners fast
foreach lib $::env(LIB_FAST) {
    read_liberty -corner fast $lib
}
read_db $::env(GAP_DB)
read_sdc $::env(SDC_FILE)
source $::env(RC_TCL)

if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
    set parasitics [list read_spef $::env(GAP_SPEF)]
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    set parasitics {estimate_parasitics -placement}
}
constrain_built_tree $parasitics

set out [open $::env(GAP_OUT) w]
set pins {}
foreach inst [get_cells *] {
    if {[string match SDF* [get_property $inst ref_name]]} {
        foreach name {D SI} {
            lappend pins [get_pins [get_full_name $inst]/$name]
        }
    }
}
foreach pin [concat $pins [all_outputs]] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e20} {
        puts $out "[get_full_name $pin]\t$slack"
    }
}
close $out
