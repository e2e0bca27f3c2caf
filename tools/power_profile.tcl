# TT power of a tile from the router's own simulation of a port VCD, with or without glitches
# usage: SIGNOFF_DIR=... VCD=ports.vcd SCOPE=mlsd_tile_tb/dut GLITCH=0|1 OUT=instances.tsv laypnr -exit script
set signoff $::env(SIGNOFF_DIR)
set glitch [expr {[info exists ::env(GLITCH)] && $::env(GLITCH)}]

# libraries
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                   SIMPLE_%s_TT_nldm_211120.lib.gz} {
        read_liberty $platform/asap7sc7p5t_[format $group $vt]
    }
    read_liberty $signoff/liberty$platform/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}

# layout and parasitics
# the sign-off's odb has an older schema than the router reads, so its DEF is read instead
set lef_dir /opt/orfs/flow/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_SRAM_1x_220121a} {
    read_lef $lef_dir/$lef.lef
}
read_def $signoff/layout/final.def
read_spef $signoff/parasitics/TT.spef

# constraints of the typical corner, which set the period and the input windows
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $signoff/timing/func/TT/effective.sdc
set_propagated_clock [all_clocks]
read_spef $signoff/parasitics/TT.spef

# activity
set profile [list -input_vcd $::env(VCD) -scope $::env(SCOPE) -port_nets]
if {[info exists ::env(SEED)]} { lappend profile -seed $::env(SEED) }
if {$glitch} { lappend profile -glitch }
report_power_profile {*}$profile
report_power -digits 6

# power per cell
set out [open $::env(OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $out

# activity per output pin, in the form of the sign-off's activity.tcl
if {[info exists ::env(ACTIVITY_OUT)]} {
    set out [open $::env(ACTIVITY_OUT) w]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "output"} continue
        lassign [get_property $pin activity] density duty
        set name [string map {\\ {} / .} [get_full_name $pin]]
        puts $out [format {set "::so::activity(%s)" {%s %s}} $name $density $duty]
    }
    close $out
}
