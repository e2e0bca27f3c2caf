# times in ps, loads in fF
# the 1.1 GHz grade: the core clock at 909 ps in the functional mode; the port budgets are
# absolute delays and stay; the crossing bounds are one functional core period
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# core clock
set func_period 909
if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period $func_period
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sram views
# the memories have typical views only, so they carry 10% instead of 5%
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# mode
# scan_en is left free in the layout flow, so that shift paths get hold repair too
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set resets [get_ports {rst_n ring_rst_n}]
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# core interfaces
set core [at_mean_arrival clk]
set core_scan_in [delete_from_list [get_ports scan_in*] [get_ports {scan_in[19]}]]
set core_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[19]}]]
if {$mode eq "shift"} {
    set_input_delay {*}$core -max 5000 [get_ports {smp_* tap_* scan_en}]
    set_input_delay {*}$core -max 5000 $core_scan_in
    set_output_delay {*}$core -max 5000 [get_ports dec_*]
    set_output_delay {*}$core -max 5000 $core_scan_out
} else {
    set_input_delay {*}$core -max 450 [get_ports smp_*]
    set_input_delay {*}$core -max 500 [get_ports tap_*]
    set_input_delay {*}$core -max 500 [get_ports scan_en]
    set_output_delay {*}$core -max 400 [get_ports dec_*]
    # the core chains carry data only in shift mode, so at speed they get nearly the whole period
    # from the clock edge, enough for the wire to tile 7 and back
    set_input_delay {*}$core -max 50 $core_scan_in
    set_output_delay {*}$core -max 50 $core_scan_out
}
set_input_delay {*}$core -min 0 [get_ports {smp_* tap_* scan_en}]
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -min 0 [get_ports dec_*]
set_output_delay {*}$core -min 0 $core_scan_out

# ring interfaces
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 5000 [get_ports {ring_in ring_en ring_upd scan_in[19]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in ring_en ring_upd scan_in[19]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out scan_out[19]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out scan_out[19]}]

# asynchronous resets
# each reset pin feeds only its two-flop synchronizer, so the path is bounded to one core
# period and has no hold check
set_max_delay $func_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# clock crossings
# the image and status handshakes cross through synchronizers with held data, so the
# paths between the clocks are bounded to one core period and have no hold check
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
