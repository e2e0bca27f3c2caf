=======================
Top 1.2: spare cells
=======================

Release 1.2's top is release 1.1's final top database with 18 groups of spare
cells added in its fill by ``eco/spare_cells.tcl``, timed on release 1.2's
tile views. The figures below come from ``signoff run
signoff/mlsd_top_r12.toml`` on the layout of commit a197d06, which gave
``SIGNOFF PASS mlsd_top_r12: 32 passed``, and from the project's checks on the
same layout.

The stage
=========

The script locks every start cell, then places one group near the logic of
each cell of a 6 by 3 grid over the standard-cell region west of tile 0. Each
cell of a group goes into the nearest run of fill, within 50 um, that it can
cover clear of every other cell and of the memories' pin channels, which are
placement blockages. The fill under the new cells (201 fill and decap cells)
is taken out, and the fill stage fills the rows again with 231 cells named
``ECO_FILLER_*``. The 18 tie nets are then routed by an incremental global
route and a detailed route, with 16 router violations after the first pass and
0 after the third, in 1.2 s of detailed routing on 4 threads. The groups'
places are listed in *bardiglio-mlsd integration notes*, section Spare cells.

Nothing was left to repair on the 1.2 tile. Before the stage, on the tile's
new views, the stage's own timing read setup +39.7 ps, hold +6.3 ps in
``func`` and +4.7 ps in ``shift``, and after it +39.7 ps, +6.3 ps and +6.3 ps,
so none of the 32 cells allowed for timing repair was used.

Frozen figures
==============

The sign-off compared the final DEF with release 1.1's:

==============  ======  ============
Figure          Value   Goal
==============  ======  ============
cells_added     234     234 to 266
cells_removed   0       0
cells_resized   0
cells_moved     0       0
nets_rerouted   29
==============  ======  ============

Ports, pins, pin order, outline and placement had no change. The clock tree
check counts an added flop as a change of the tree, so the 18 spare flops,
whose clock pins are on their tie nets, are listed under ``except`` with that
reason. The detailed router rerouted 11 nets beyond the 18 tie nets.

Timing and power
================

=======================================  ==================  ==================
Figure                                   1.1                 1.2
=======================================  ==================  ==================
setup, func SS (sign-off)                +36.3 ps            +17.8 ps
hold, func FF (sign-off)                 +5.2 ps             +5.2 ps
setup, shift SS (sign-off)               +754.4 ps           +754.4 ps
flat setup / hold, func SS               +31.9 / +34.9 ps    +26.6 / +29.6 ps
flat setup / hold, func FF               +453.5 / +11.2 ps   +446.2 / +11.2 ps
skew over 42,015 registers, SS / FF      32.1 / 15.4 ps      31.8 / 15.1 ps
power on the workload at TT              213.55 mW           208.87 mW
static drop                              1.402%              1.402%
=======================================  ==================  ==================

The top's worst setup path is now ``scan_in[15]`` into tile 7's ``scan_in[1]``
in the ``func`` mode, whose port budget is 50 ps. The 1.2 tile asks 124.8 ps
of setup at that pin against 110.2 ps before, because the chain's first flop
changed when the chains were stitched again, and the path keeps +17.8 ps. The
hop inputs' delay cells add up to 30 ps of setup at SS inside the tile, which
the flat run shows as +26.6 ps between registers. The top's power falls by
4.68 mW, from 213.55 to 208.87 mW, which is 0.58 mW for each of the eight tiles
(10.76 mW against 11.34 mW), since the sign-off counts each tile with its own
run's power.

Not checked
===========

The DRC deck ran on its sample of windows, and the spare groups are not known
to lie in it. The memories' pin edges were checked in full (``make
top-r12-check-memory-edges``, M4.S.2 0).
