# Release 1.2 of the tile: release 1.0's netlist and placement, with spare cells, scan
# chains stitched again by leaf after the tree, and hold repaired in the sign-off's modes.
# It replaces release 1.0's tile at the top, so its outline, ports, pins and their order
# stay as release 1.0's, and its mean clock arrival within 5 ps of release 1.0's.
include = "signoff/mlsd_tile.limits.toml"
design = "designs/mlsd_tile.json"

[files]
synth = "build/mlsd_tile/synth/mlsd_tile.v"
def = "build/mlsd_tile_r12/final/mlsd_tile.def"
gds = "build/mlsd_tile_r12/final/mlsd_tile.gds"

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

# lane 7 from the east would leave on lane 8, which the bus does not have
[[allow]]
what = "unread_input"
names = ["e_dec_valid[7]", "e_dec_last[7]", "e_dec_best[14]", "e_dec_best[15]", "e_dec_bits[56]", "e_dec_bits[57]", "e_dec_bits[58]", "e_dec_bits[59]", "e_dec_bits[60]", "e_dec_bits[61]", "e_dec_bits[62]", "e_dec_bits[63]"]
reason = "east decision lane 7 is never forwarded, because the tile shifts lanes 0 to 6 up by one and puts its own decisions on lane 0"

# a drop-in for release 1.0's tile
[frozen]
start = "build/mlsd_tile/final/mlsd_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2's tile replaces release 1.0's in the top, whose routes reach the same pins"

# release 1.0's mean clock arrival (196.0, 141.3 and 111.3 ps), to which the top's tree is
# balanced, within 5 ps at each corner
[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.191
max = 0.201

[[goal]]
figure = "clock_arrival_clk_func_TT_ns"
min = 0.1363
max = 0.1463

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1063
max = 0.1163

# release 1.0's 4,391.42 um2 and 11.34 mW, less the hold cells that the sign-off's modes
# do not need; spare cells count in the area
[[goal]]
figure = "cell_area_um2"
max = 4250.0

[[goal]]
figure = "power_mw"
max = 11.2
