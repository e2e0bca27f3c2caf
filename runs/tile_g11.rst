=====================================
Tile of the 1.1 GHz grade at 909 ps
=====================================

The grade's tile is the tile's RTL, unchanged since release 1.0, synthesized
at 909 ps and laid out by ``flow/tile_g11`` on release 1.2's outline, pins and
method: spare groups after the tree, both chains stitched again by leaf, and
hold repaired in the ``func`` and ``shift`` modes. Release 1.2's tile timed at
909 ps missed setup by 56.2 ps, and its four recursion stages summed to
-174.8 ps (run record *1.1 GHz grade: release 1.2's tile and release 1.3's top
at 909 ps*). Since clock offsets and retiming only move slack around the loop,
the logic itself had to get faster, and implementation was tried first. The
figures below come from the sign-off of the development build,
``signoff run signoff/mlsd_tile_g11.toml`` (``build/signoff/mlsd_tile_g11``),
unless a row names another run.

Attempts
========

Synthesis at 909 ps gave a netlist with a worst slack of -56.8 ps at ideal
clocks and 3,628 um² (release 1.0's at 1,000 ps: -64.9 ps, 3,530 um²). The
placement estimate was +20.0 ps, with 22.3% SLVT against release 1.0's 16.0%.

=====  ==========================================  =========  ======  =========  =========
Run    Change                                      Setup SS   Hold    Power TT   Cell area
=====  ==========================================  =========  ======  =========  =========
1      synthesis at 909 ps, release 1.2's method   +29.9 ps   +13.0   12.508 mW  4,269.5
2      scan inputs without the hop hold margin,    +21.3 ps   +11.5   12.376 mW  4,255.7
       power recovery after the tree (30 ps kept)
3      the ``scan_en`` tree repaired after the     +18.5 ps   +12.7   12.388 mW  4,257.9
       recovery with ``scan_en`` free
=====  ==========================================  =========  ======  =========  =========

Run 1 closed timing but drew 12.51 mW, over the 12.4 mW bound, with the
other logic 0.54 mW above release 1.2's figure scaled to 1.1 GHz. Its scan
inputs also carried four delay cells each (about 250 ps), placed for the hop
hold budget of -51 ps, and those made the top's core scan port paths miss
(run record *Top of the 1.1 GHz grade at 909 ps*). Run 2 gave the scan inputs
no hold margin in ``constraints/mlsd_tile_g11.sdc`` and added
``repair_timing -recover_power`` after the setup repair at the tree, keeping
30 ps of setup. Power came under the bound, but 79 ``SE`` pins failed the
slew limit (0.348 ns against 0.32 ns), because the recovery shrank the
``scan_en`` tree, which both sign-off modes hold constant and so leave out of
``repair_design``. Run 3 repairs that tree with ``scan_en`` free after the
recovery and is the grade's tile.

Result
======

======================================  ===================  ===================
Figure                                  Release 1.2 at 1 ns  Grade at 909 ps
======================================  ===================  ===================
setup SS / TT / FF (ps)                 +34.8 / +211.2 /     +18.5 / +167.0 /
                                        +285.7               +242.9
hold SS / TT / FF (ps)                  +29.5 / +19.7 /      +32.6 / +21.4 /
                                        +12.0                +12.7
recursion stages, tile (ps)             +69.8, +43.1,        +44.5, +40.1,
                                        +34.7, +41.6         +32.7, +41.1
loop sum, tile (ps)                     +189.2               +158.3
mean clock arrival SS / TT / FF (ps)    197.0 / 142.1 /      198.3 / 143.7 /
                                        112.1                113.7
hold cells                              810                  794
SLVT share of cells                     13.9%                22.5%
cell area, spare cells included (um²)   4,153.0              4,257.9
power on the workload at TT (mW)        10.757 (1.0 GHz)     12.388 (1.1 GHz)
leakage at TT, sign-off (mW)            0.043                0.071
leakage at TT / SS 100 C, own (mW)      0.034 / 0.248        0.054 / 0.373
static drop                             0.31%                0.29%
======================================  ===================  ===================

The stage slacks are the worst path from each stage's registers into the
next (``make measure-g11-tile`` on this run's folder, ``MEASURE_G11_TILE_RUN``
set to it). The worst path of the tile is now a hop,
``w_tap_data[38]`` into ``e_tap_data[38]`` at +18.4 ps under its 454.5 ps
input budget. The 20 worst paths hold 76% x1 cells, 49% LVT and 32% SLVT.

Power per group, from the sign-off's ``power/instances.tsv``
(``scripts/power_groups.py``), in mW: clock network 1.246, registers 3.880,
hold cells 0.139, spare cells 0.000, other logic 7.123 (release 1.2: 1.120,
3.530, 0.129, 0.000, 5.978). The registers and the clock scale with the clock,
so the 0.55 mW over release 1.2's scaled figure lies in the other logic, which
has 1,245 more cells.

The leakage rows are the sign-off's figure at TT on the workload, and the
project's own figure from the Liberty tables with the timer's default
activity (``make tile-g11-leakage``, ``scripts/leakage.tcl``) at TT and at
SS, 100 C. The added SLVT raises leakage by about half, which is still under
1% of the power at TT.

The hold margin of 6 ps was derived again on this layout
(``make tile-g11-hold-gap``): estimated under 30 ps after the tree, 4,295
endpoints, estimate minus the sign-off's extracted hold at FF median 0.4 ps
and at most 4.0 ps; no endpoint extracted under 0 ps. The tile's LEF equals
release 1.2's in outline, pins and layers (``make check-lef-g11``, with a
failing case in ``make check-lef-g11-case``), and the sign-off's frozen check
against release 1.2's final DEF keeps ports, pins, pin order and outline.

Not done
========

The recursion was not placed by its data flow and no useful skew was used,
since implementation alone left the loop +158.3 ps. No RTL was changed. The
power bound is met by 0.012 mW, so a later change of the tile's logic must be
weighed against it.
