==================================
Tile 1.2: hold repair and spares
==================================

Release 1.2's tile is release 1.0's netlist and legal placement, taken on by
``flow/tile_r12``. Release 1.0 spent 3,758 hold cells in the tile, 13% of its
29,328 placed cells. Three causes were found in its tree stage, and each is
fixed at that stage. The figures below come from the sign-off of the 1.2
tile, ``signoff run signoff/mlsd_tile_r12.toml`` on the layout of this
record, against release 1.0's tile in the run record *Release 1.1*.

Causes
======

The tree stage repaired hold with ``scan_en`` free, so the ``SE`` pin of
every flop was timed against a port that no mode of the sign-off moves. The
chains were stitched by location before the tree existed, so 3,311 of the
4,706 scan hops ran between flops on different leaf buffers, with the leaves'
skew against them. The repair then aimed 15 ps above the 8 ps of
uncertainty, which was not derived from anything.

Hold-short pins on release 1.0's tree and chains, by class, before any repair
(``reports/cts.hold_classes.rpt``; the tree of the 1.2 run is release 1.0's,
cell for cell, because it is built before the spare cells are placed):

===================================  =====  =====  =====
Pins below the margin                D      SI     SE
===================================  =====  =====  =====
1.0: ``scan_en`` free, under 15 ps   237    2,155  1,043
1.2: ``func`` or ``shift``, 6 ps     236    89     0
1.2: after the chains by leaf, 6 ps  236    6      0
===================================  =====  =====  =====

The 236 ``D`` pins are the hop inputs of the west and east buses. Their
minimum input delay of -51 ps is the hop budget of the specification (Tile
input hold), so they keep their delay cells.

Fixes
=====

Hold is repaired in the sign-off's modes at the tree, at global routing and
in the routed ECO stage (``repair_hold_in_modes`` in ``flow/tile_r12/hold.tcl``):
in ``func`` with ``scan_en`` at 0, then in ``shift`` with it at 1, then in
``func`` again. The last pass added no cell at the tree and 5 at global
routing, where the shift pass had added 11.

After the tree, ``restitch_by_leaf`` stitches the two chains again. Each keeps
its ports and its 2,354 flops. The leaves are given to the chains from west to
east and ordered in stripes as the first stitch ordered flops, and inside a
leaf the chain steps to the nearest flop left. 333 hops change leaf, against
3,311. Five nets whose buffers fed only old scan inputs were removed with
them.

The margin is taken from release 1.0 (``make tile-r12-hold-gap``): its
estimated hold after the tree against the sign-off's extracted hold at FF, in
the functional mode, on the same endpoints::

    estimated under 30 ps: 4498 endpoints, estimate minus extracted: median 0.3,
    90% 1.5, 99% 3.4, max 5.5 ps; extracted under 0 ps: 0

The tree and global-route stages aim 6 ps above the uncertainty, the gap
rounded up, and the routed ECO stage repairs what is left at 0 ps. It found
nothing (``eco: 0 inserted``).

Hold repair may use the kit's delay cells HB1xp67 to HB4xp67, which the
platform's list of cells not to use bars with every ``xp`` cell. A hop input
then takes one or two cells where release 1.0 chained five or six BUFx2. With
buffers alone and the 6 ps margin the tree stage inserted 1,233 cells; with
the delay cells, 515.

Spare cells
===========

Twenty groups stand on a 4 by 5 grid over the core, each of two NAND2x1, two
NOR2x1, two INVx2, one XNOR2x1, AOI22x1, OAI22x1, two BUFx2 and one DFFHQNx1,
with every input on the group's own TIELOx1 and every output open (260 cells,
28.3 um2). ``place_spare_groups`` in ``flow/common/spares.tcl`` places them in
free sites after the tree and before any repair, fixed and ``dont_touch``, so
that neither scan, sizing, buffering nor hold repair touches them. The
farthest cell lies 11.42 um from a group (``make tile-r12-check``).

Results
=======

======================================  ========  ========
Figure (sign-off)                       1.0       1.2
======================================  ========  ========
hold cells (tree, global route, ECO)    3,758     810
placed cells                            29,328    26,545
cell area, spares included (um2)        4,391.42  4,153.01
power on the workload at TT (mW)        11.341    10.757
mean clock arrival at SS (ps)           196.0     197.0
mean clock arrival at TT (ps)           141.3     142.1
mean clock arrival at FF (ps)           111.3     112.1
setup at SS (ps)                        +40.0     +34.8
setup at TT (ps)                        +229.2    +211.2
setup at FF (ps)                        +296.3    +285.7
hold at SS (ps)                         +36.3     +29.5
hold at TT (ps)                         +23.7     +19.7
hold at FF (ps)                         +14.0     +12.0
clock skew (ps)                         10.6      10.6
======================================  ========  ========

Hold cells by stage: release 1.0 inserted 3,580 at the tree, 178 at global
routing and none in the ECO stage (2,930 BUFx2 and 828 BUFx4). Release 1.2
inserted 515, 295 and none (312 HB1xp67, 63 HB2xp67, 233 HB3xp67 and 202
HB4xp67).

Power by group, from the sign-off's ``power/instances.tsv``
(``scripts/power_groups.py``):

=============  ========  ======  ========  ======
Group          1.0 mW    Cells   1.2 mW    Cells
=============  ========  ======  ========  ======
clock network  1.118     435     1.120     435
registers      3.513     4,708   3.530     4,708
hold cells     0.652     3,758   0.129     810
spare cells    0.000     0       0.000     260
other logic    6.058     20,427  5.978     20,332
total          11.341    29,328  10.757    26,545
=============  ========  ======  ========  ======

The hold cells on ``SI`` hung on functional ``QN`` nets and switched with the
function, so most of the saving is theirs. The 20 spare flops count with the
registers in the sign-off's own sequential figure, and draw 30 nW of leakage.

Tried and dropped
=================

The spare groups were first placed among the globally placed cells, before
legalisation. The tree that followed had 295 leaves against 343 and one more
level on most paths, and the routed mean arrival came out 11 ps late at SS.
Placed next in the free sites of the legal placement before the tree, they
still moved the tree builder's buffers, and the arrival after the tree was
216.0 ps against 208.1. Placed after the tree, they leave release 1.0's tree
as it was.

Not checked
===========

The hold margin is derived at FF alone. The tile's scan shift and reset runs
on its final netlist are in the verification plan, section Release 1.2.
