# mlsd_tile_g11: the specification's limits for the partition at the 1.1 GHz grade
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
period_ns = 0.909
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

# outline of the 1.0 GHz grade, kept so that the top floorplan holds: 76.248 x 92.6 um
[[goal]]
figure = "die_area_um2"
max = 7061.0
