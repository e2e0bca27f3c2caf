# mlsd_tile_h130: the specification's limits for the partition of the 130 um derivative
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# outline of the 130 um derivative: the tile under the corridor of a strip at most 130 um high, at the starting utilization
[[goal]]
figure = "die_area_um2"
max = 7150.0
