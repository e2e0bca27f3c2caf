# mlsd_top_h130: the specification's limits for the top level of the 130 um derivative
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 5.0
fakeram7_64x256 = 4.0
fakeram7_128x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 6.0

# outline of the 130 um derivative: the slot between the equalizer and the FEC decoder, at most 130 x 720 um
[[goal]]
figure = "die_area_um2"
max = 93600.0
