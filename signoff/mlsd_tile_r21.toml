# The tile of release 2.1 (the 1.1 GHz grade, power recovery): the tile's RTL with the ring's
# stage registers gated by their valid bits (eco/ring_gates.patch, applied to a copy),
# synthesized and laid out at 909 ps by the grade's method, as a drop-in for release 2.0's
# tile on release 1.2's outline, pins and pin order
include = "signoff/mlsd_tile_g11.limits.toml"
design = "build/mlsd_tile_r21/src/mlsd_tile.json"

[files]
synth = "build/mlsd_tile_r21/synth/mlsd_tile.v"
def = "build/mlsd_tile_r21/final/mlsd_tile.def"
gds = "build/mlsd_tile_r21/final/mlsd_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_tile_g11.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_tile_g11.sdc"]

# hop budgets: half the 909 ps period on each side of a channel; the minimum input delay of
# a hop holds the 51 ps of neighbour skew, top-tree variation and flat-against-block loss,
# and the scan inputs, which come from the top's ports, need none
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "w_*"
modes = ["func"]
input_ns = [-0.051, 0.4545]

[[timing.port]]
name = "e_*"
modes = ["func"]
input_ns = [-0.051, 0.4545]

[[timing.port]]
name = "w_*"
modes = ["shift"]
input_ns = [-0.051, 5.0]

[[timing.port]]
name = "e_*"
modes = ["shift"]
input_ns = [-0.051, 5.0]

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

# the workload at the grade's period
[power]
workload = "test=channel +period_ns=0.909"

# a drop-in for release 2.0's tile: the top's floorplan, tile slots and hop columns stay
[frozen]
start = "build/mlsd_tile_g11/final/mlsd_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1's tile replaces release 2.0's in the grade's top, whose floorplan, tile slots and hop columns reach these pins"

# the tile alone keeps the setup that flat timing takes from it: releases 1.0 to 1.2 lost
# 8.1 to 8.2 ps in flat timing against their tile's own sign-off (specification, Clocks
# and modes, stage budget at 909 ps)
[[goal]]
figure = "setup_slack_ns"
min = 0.010

# release 1.2's energy per decided symbol at 1.1 GHz: 10.757 mW x 1.1
[[goal]]
figure = "power_mw"
max = 11.8

# hand-planted faults: two in the recursion that the tile's bench must find, each reaching
# the patched copy through its rebuild, and a pin moved off release 2.0's place that the
# frozen check must find
[[fault]]
patch = "tests/faults/acs_select_pairs_swapped.patch"
build = "make r21-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/saturation_bound_low.patch"
build = "make r21-sources"
fails = "bench"

[[fault]]
name = "pin_moved"
build = "python3 eco/def_eco.py move-pin build/mlsd_tile_r21/final/mlsd_tile.def w_smp_data[0] 540"
fails = "frozen"
