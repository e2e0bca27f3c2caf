# times in ps, loads in fF
# the 130 um derivative: the 1.0 GHz grade's constraints, with the hop hold budget derived again
# for the shorter strip and the scan inputs without it
source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# core clock
if {$mode eq "shift"} {
    set period 10000
} else {
    set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode
# scan_en is left free in the layout flow, so that shift paths get hold repair too
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# hop interfaces
# every bus hop is register to register across a channel, so each side gets half the
# period; the negative minimum input delay holds 46 ps for neighbour clock pin skew (20),
# top-tree variation below its first split (20: 10% of about 190 ps of tree over the
# derivative's shorter corridor) and flat against block timing (6)
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set input_max 5000
    set output_max 5000
} else {
    set input_max 500
    set output_max 500
}
set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min -46 $data_inputs
set_output_delay {*}$outside -max $output_max [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan inputs
# each comes straight from a top port over at least the top region's width of buffered
# wire, never from a neighbour, so it gets no hold margin here; flat timing covers it
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
