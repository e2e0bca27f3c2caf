# The tile of the 130 um derivative (release 3.0): release 1.0's netlist at 1.0 GHz laid out
# anew in a 56.916 x 124.46 um outline under the corridor of a strip at most 130 um high,
# with release 1.2's method: spare groups, chains stitched by leaf after the tree and hold
# repaired in the sign-off's modes; its buses keep release 1.2's sides and order
include = "signoff/mlsd_tile_h130.limits.toml"
design = "designs/mlsd_tile.json"

[files]
synth = "build/mlsd_tile/synth/mlsd_tile.v"
def = "build/mlsd_tile_h130/final/mlsd_tile.def"
gds = "build/mlsd_tile_h130/final/mlsd_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile_h130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile_h130.sdc"]

# hop budgets: half the period on each side of a channel; the minimum input delay of a hop
# holds the 46 ps of neighbour skew, top-tree variation over the derivative's corridor and
# flat-against-block loss, and the scan inputs, which come from the top's ports, need none
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [-0.046, 0.5]

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [-0.046, 0.5]

[[timing.port]]
name = "w_*"
modes = ["shift"]
input_ns = [-0.046, 5.0]

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [-0.046, 5.0]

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

# the derivative's outline is new, but its ports and the side and order of its pins are
# release 1.2's, so that its top's buses and hops keep their order
[frozen]
start = "build/mlsd_tile_r12/final/mlsd_tile.def"
keep = ["ports", "pin_order"]
reason = "the derivative's tile keeps release 1.2's ports and the edge and order of every pin; only their positions follow the taller edge"

# release 1.2's 10.76 mW on the workload plus 2%
[[goal]]
figure = "power_mw"
max = 11.0

# hand-planted faults: two in the recursion that the tile's bench must find, and a pin
# moved past its neighbours that the frozen pin order must find
[[fault]]
patch = "tests/faults/acs_select_pairs_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_bound_low.patch"
fails = "bench"

[[fault]]
name = "pin_moved"
build = "python3 eco/def_eco.py move-pin build/mlsd_tile_h130/final/mlsd_tile.def w_smp_data[0] 540"
fails = "frozen"
