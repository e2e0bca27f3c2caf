set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(LIB_FILES)
read_lef $::env(TECH_LEF) {*}$::env(SC_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# leakier twins count as larger, to keep SLVT under its share of the cells
set_layout_estimate -figures {leak_price 0.2}

# registers stay by name, so that the equivalence check and scan pair them one to one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -stages $out/stages -removed $out/removed.txt

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -fields {fanout cap slew} > $out/paths.txt
write_netlist $out/$::env(DESIGN).v
