# The top of release 1.4 (1.0 GHz): release 1.3's routed top, whose sample reader's offsets
# leave reset one and two cycles behind the frame counter, changed by ECO on release 1.2's tile
include = ["signoff/mlsd_top.limits.toml", "signoff/mlsd_top_bumps.toml"]
design = "build/frame_reset/src/design.json"
patience = 3

[files]
synth = "build/frame_reset/synth_1ghz/mlsd_top.v"
def = "build/mlsd_top_r14/final/mlsd_top.def"
gds = "build/mlsd_top_r14/final/mlsd_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlsd_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlsd_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "mlsd_tile"
lef = "build/mlsd_tile_r12/views/mlsd_tile.lef"
gds = "build/mlsd_tile_r12/final/mlsd_tile.gds"
lib = { slow = "build/mlsd_tile_r12/views/mlsd_tile_SS.lib", typical = "build/mlsd_tile_r12/views/mlsd_tile_TT.lib", fast = "build/mlsd_tile_r12/views/mlsd_tile_FF.lib" }
report = "build/signoff/mlsd_tile_r12/report.json"

# scan ports in functional mode: the ring chain runs on ring_clk, and the core chains carry
# no data at speed, so they are timed over nearly the whole period
[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched in the layout flow"

# both resets are outside pins that enter through their own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized in its own domain"

# the committed feed points must follow the routed top
[[rebuilt]]
committed = "signoff/mlsd_top_bumps.toml"
built = "build/mlsd_top_r14/final/bump_sources.toml"

# handshakes of the configuration ring: each request and acknowledge enters the other
# domain through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_config.image_acknowledge", "u_config.status_request", "u_ring.image_request", "u_ring.status_acknowledge"]
reason = "four-phase request and acknowledge of the image and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_config.status_data"]
to = ["u_ring.status_copy"]
reason = "status held stable while its request is high, taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.image_data"]
to = ["u_config.shift"]
reason = "image held stable while its request is high, taken after the synchronized request"

# bits 63:60 of a tap word carry no value and are ignored at the port
[[allow]]
what = "unread_input"
names = ["tap_data[60]", "tap_data[61]", "tap_data[62]", "tap_data[63]"]
reason = "a tap word holds three 20-bit values in bits 59:0, and bits 63:60 are ignored"

# hand-planted faults in the top's own units, beside the mutant check; each reaches the
# patched copy through its rebuild
[[fault]]
patch = "tests/faults/decision_byte_swap.patch"
build = "make frame-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/tap_commit_without_mask.patch"
build = "make frame-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_update_lost.patch"
build = "make frame-sources"
fails = "bench"

# the released layout, whose sample reader's offsets leave reset at 0, must fail the
# equivalence
[[fault]]
name = "released_layout"
build = "cp build/mlsd_top_r13/final/mlsd_top.def build/mlsd_top_r14/final/mlsd_top.def"
needs = ["build/mlsd_top_r13/final/mlsd_top.def"]
fails = "equiv"

# a cell of the released layout moved by one site must fail the frozen placement
[[fault]]
name = "cell_moved"
build = "python3 eco/def_eco.py move-cell build/mlsd_top_r14/final/mlsd_top.def spare_g12_nand2_0 54"
fails = "frozen"

# the released top's pins, outline, tree and placement stay; one gate is added for each of
# the nine bits that leave reset at 1, in fill beside its register
[frozen]
start = "build/mlsd_top_r13/final/mlsd_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# each gate's output net, the next-state net that it takes over and a reset net
[[goal]]
figure = "nets_rerouted"
max = 27
