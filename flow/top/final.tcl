source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $::env(FLOW_DESIGN)/settings.tcl
source $::env(FLOW_DESIGN)/clock.tcl
source $::env(FLOW_DESIGN)/bumps.tcl
set ::env(SIGNOFF_MODE) func
open_stage eco {slow fast}
constrain_tree func
global_connect

# layout
# the DEF is written ahead of extraction, which drops the router's patches
set final $results/final
file mkdir $final
write_def $final/$design.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final/$design.v
save_stage final

# routed timing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final/$design.spef
read_spef $final/$design.spef
report_stage final

# bump feeds
write_bump_sources $final/bump_sources.toml {VDD VSS} [list $supply_volts 0.0]

# drop at the bump sites
# the kit gives M8 and M9 no resistance, so both get 0.4 ohm a square, as M7 has
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $final/bump_sources.$net.csv \
        -voltage_file $reports/final.[string tolower $net].csv -error_file $reports/final.[string tolower $net].err
}
