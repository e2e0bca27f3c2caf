# worst setup slack through every leaf cell, from the sign-off's own inputs
# usage: SIGNOFF_DIR=build/signoff/mlsd_tile_g11 [CORNER=SS] [MODE=func] OUT=slack.tsv, run with -exit
set signoff $::env(SIGNOFF_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set timing $signoff/timing/$mode/$corner

# libraries
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/asap7sc7p5t_[format $group $vt $corner]
    }
    # the sign-off times the registers with its own copy of the sequential library
    read_liberty $signoff/liberty$platform/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# layout and parasitics
# the sign-off's odb has an older schema than the router reads, so its DEF is read instead
set lef_dir /opt/orfs/flow/platforms/asap7/lef
foreach lef {asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a
             asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_SRAM_1x_220121a} {
    read_lef $lef_dir/$lef.lef
}
read_def $signoff/layout/final.def
set spef $signoff/parasitics/$corner.spef
read_spef $spef

# constraints as the sign-off's timer held them
# the file was written in ns and fF, while the libraries count in ps
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $timing/effective.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# slack per cell
set out [open $::env(OUT) w]
puts $out "instance\tcell\tslack_ps"
foreach inst [get_cells *] {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { set worst inf } else { set worst [format %.2f [expr {$worst * 1000.0}]] }
    puts $out "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$worst"
}
close $out
