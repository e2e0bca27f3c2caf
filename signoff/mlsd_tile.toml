include = "signoff/mlsd_tile.limits.toml"
design = "designs/mlsd_tile.json"

[files]
synth = "build/mlsd_tile/synth/mlsd_tile.v"
def = "build/mlsd_tile/final/mlsd_tile.def"
gds = "build/mlsd_tile/final/mlsd_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile.sdc"]

# hop budgets: half the period on each side of a channel; the minimum input delay holds
# the 51 ps of neighbour skew, top-tree variation and flat-against-block loss
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.051, 0.5]
output_ns = [0.0, 0.5]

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
