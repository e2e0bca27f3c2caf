# Measurement, not a release: release 1.2's routed tile timed at the 1.1 GHz grade's
# period by the sign-off's timing group (signoff run --only timing), before any change
include = "signoff/mlsd_tile_g11.limits.toml"
design = "designs/mlsd_tile.json"

[files]
synth = "build/mlsd_tile/synth/mlsd_tile.v"
def = "build/mlsd_tile_r12/final/mlsd_tile.def"
gds = "build/mlsd_tile_r12/final/mlsd_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile_g11.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile_g11.sdc"]

# hop budgets: half the 909 ps period on each side of a channel; the minimum input delay holds
# the 51 ps of neighbour skew, top-tree variation and flat-against-block loss
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.051, 0.4545]
output_ns = [0.0, 0.4545]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.051, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout flow"

# lane 7 from the east would leave on lane 8, which the bus does not have
[[allow]]
what = "unread_input"
names = ["e_dec_valid[7]", "e_dec_last[7]", "e_dec_best[14]", "e_dec_best[15]", "e_dec_bits[56]", "e_dec_bits[57]", "e_dec_bits[58]", "e_dec_bits[59]", "e_dec_bits[60]", "e_dec_bits[61]", "e_dec_bits[62]", "e_dec_bits[63]"]
reason = "east decision lane 7 is never forwarded, because the tile shifts lanes 0 to 6 up by one and puts its own decisions on lane 0"
