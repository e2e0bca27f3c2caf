===================
Tile of release 2.1
===================

Release 2.0's tile, the 1.1 GHz grade's, met its power bound of 12.4 mW by
0.012 mW. Release 2.1 brings it down to release 1.2's energy per decided
symbol, 11.8 mW at 1.1 GHz, with the grade's function, timing, outline and
pins unchanged, so that it drops into release 2.0's top. This record holds the
measurement of release 2.0's tile made before any change, the causes that it
found, each fix with the attempts and their figures, and the result.

Unless a row names another run, release 2.0's figures come from
``signoff run signoff/mlsd_tile_g11.toml`` on this session's build, whose
final DEF is release 2.0's byte for byte (sha256 ``6d24bc19...``, as in the
record of release 3.0), and release 2.1's from
``signoff run signoff/mlsd_tile_r21.toml --record``
(``build/signoff/mlsd_tile_r21``). Power is the sign-off's power on the
tile's workload (``test=channel +period_ns=0.909``) at TT, split by
``scripts/power/power_units.py`` from the run's ``power/instances.tsv``.
``make measure-r21`` makes every table below from those run folders.

Measurement of release 2.0's tile
=================================

Power by unit and by group
--------------------------

Release 1.2's column is its tile's sign-off at 1.0 GHz times 1.1, from the
same script on the sign-off of release 1.2's tile in the clean run of release
3.0 (commit 432016c), whose final DEF is this build's byte for byte.

=======================  =================  =========================  =======
Unit (mW at TT)          1.2 at 1 ns x 1.1  2.0: clock, regs, other     2.0
=======================  =================  =========================  =======
samples                  0.481              0.121, 0.243, 0.124        0.488
taps                     0.261              0.052, 0.088, 0.125        0.267
schedule                 0.078              0.000, 0.030, 0.018        0.048
field sums               2.413              0.097, 0.760, 1.721        2.578
levels                   2.728              0.078, 0.950, 1.887        2.916
energies (squares)       2.867              0.172, 0.865, 1.856        2.893
add-compare-select       1.366              0.279, 0.327, 0.813        1.420
hop registers            1.196              0.306, 0.595, 0.205        1.243
own decision lane        0.143              0.140, 0.023, 0.040        0.203
the rest (port logic)    0.299              0.000, 0.000, 0.334        0.334
tile                     11.832             1.246, 3.880, 7.123        12.388
=======================  =================  =========================  =======

By group, release 2.0 (release 1.2 times 1.1): clock network 1.246 (1.232),
registers 3.880 (3.883), hold cells 0.139 (0.141), spare cells 0.000
(0.000), other logic 7.123 (6.576). The hop registers' 0.138 mW of hold cells
is all but 0.001 of the tile's. The four ring stages, field sums to
add-compare-select, draw 9.807 mW of the 12.388, and their other logic
6.277 mW.

Register banks on the workload
------------------------------

The share of rising clock edges after which a bank holds a new value, from
the simulator's dump of the tile's bench, ``test=channel`` at 909 ps
(3,650 cycles), with release 2.0's RTL and with the patched copy
(``make measure-r21-banks``, ``scripts/power/vcd_shares.py``).

========================================  ====  =======  ======  =======  ======
Bank                                      Bits  2.0      Gated   2.1      Gated
========================================  ====  =======  ======  =======  ======
field: step, history, metric              120   91.5%    no      56.1%    yes
field: partial sums                       120   87.8%    no      52.9%    yes
field: bases, current taps                164   21.3%    no      0.3%     yes
levels: levels                            288   89.7%    no      54.8%    yes
levels: step, history, metric, sample     128   91.0-    no      55.8-    yes
                                                91.5%            56.1%
energies: residuals, differences          248   91.4%    no      56.1%    yes
energies: step, history, metric           120   91.4%    no      56.1%    yes
add-compare-select: metric, decision,     66    60.4-    no      28.5-    yes
step, position                                  91.4%            56.1%
add-compare-select: histories             64    91.5%    no      56.2%    own
valid bits of the four stages             4     49.2%    no      49.2%    no
taps: shadow and active sets              \-    \-       yes     \-       yes
samples: words                            \-    \-       yes     \-       yes
========================================  ====  =======  ======  =======  ======

A stage holds a step in 56% of the cycles of this workload, yet in release 2.0
its data registers loaded in 88 to 92%: a stage whose input carries no step
still loaded the previous stage's data and worked it through its sums,
squares and compares. The valid bits' figure is their toggle share; they are
high in 56% of the cycles. The tap sets and sample words were already gated
in release 1.0. In the top's workload (``test=workload``), tiles 0 to 5 hold a
step in 38.8% of the cycles and tiles 6 and 7 in 34.5%.

Glitching in the arithmetic
---------------------------

The toggles of the nets in each result's logic cone against those of the
result registers, from the sign-off's zero-delay activity of the gate-level
netlist on the workload (``make measure-r21-cones``,
``scripts/power/cone_toggles.py``; a cone is every cell that reaches the
registers' data pins without passing another register):

==================  =========  =========  ======  =========  ==========
Result              Registers  Toggles a  Nets    Toggles a  Net toggles
                               bit and             net and    per result
                               cycle               cycle      change
==================  =========  =========  ======  =========  ==========
field partial sums  120        0.323      4,140   0.172      18.4
residuals (squares) 176        0.428      4,409   0.349      20.4
path metrics (ACS)  48         0.431      1,558   0.388      29.2
levels              288        0.347      7,055   0.238      16.8
==================  =========  =========  ======  =========  ==========

These count only the functional toggles of the wide adders, squares and
compares, 17 to 29 net toggles for each change of a result bit; glitches come
on top of them.

The sign-off's power uses activity without cell delays, so it holds no
glitch. The router's timed simulation of the same workload at the tile's
ports, on the signed-off layout (``make measure-r21-glitch``,
``tools/power_profile.tcl``), gives release 2.0's tile 12.822 mW without
glitches and 15.382 mW with them, 16.6% more. Glitches are 28.5% of the
levels' power in that run, 19.6% of add-compare-select's, 17.9% of the
energies' and 10.5% of the field sums'.

What the closure at 909 ps added
--------------------------------

Against release 1.2's tile (``make measure-r21-closure``,
``scripts/power/closure_diff.py``), release 2.0's has 1,191 more cells
(1,260 more after synthesis), 104.9 um² more, 8,151 large-drive cells against
7,134 and 6,247 SLVT cells against 3,694. Its other logic draws 0.547 mW more
than release 1.2's scaled figure, of which field sums 0.223, levels 0.182 and
energies 0.089 mW.

The SLVT cells by their worst slack at func SS (``make measure-r21-slvt``,
``scripts/power/cell_slack.tcl`` and ``slvt_slack.py``): all 6,247 draw
2.934 mW; 3,788 of them (1.712 mW) have more than 60 ps of slack and 658
(0.282 mW) more than 100 ps. The worst path through any SLVT cell has
32.5 ps of slack. An SLVT cell takes about twice the internal energy of its
RVT twin in the kit's TT Liberty (INVx2), and the three flavours share their
footprint and pins.

Causes
======

In order of the power that each accounts for:

1. **Ring stages that compute on empty slots** (about 3.5 mW). The four ring
   stages draw 9.807 mW, of which about 38% of the loads (91% against 56%)
   and the logic cones behind them serve slots that carry no step. Fixed in
   the RTL (fix 1).
2. **Glitching** (2.56 mW in the timed simulation, outside the sign-off's
   figure). Mostly in the levels' and energies' wide arithmetic. Not fixed as
   such: the gates of fix 1 also hold the inputs of these cones still on the
   cycles without a step.
3. **SLVT cells off the critical paths** (1.712 mW in cells with over 60 ps of
   slack, of 2.934 mW in all SLVT cells). Fixed in the layout (fix 2).
4. **The closure's added and upsized cells** (0.547 mW of other logic in the
   field sums, levels and energies). Not fixed by a new synthesis: after fix
   1 these cones switch on 56% of the cycles, and the tile is 3.6 mW under
   its bound.

Fixes and attempts
==================

Fix 1, RTL: each ring stage's data registers are clocked through a gate that
opens only on a step (``eco/ring_gates.patch``, *bardiglio-mlsd detector
specification*, section Ring stage clock gates), five gates in all, the valid
bits on the free clock. Fix 2, layout: on the routed tile, cells other than
registers, clock cells, spare cells and cells on port nets go back one
threshold at a time (SLVT to LVT, then LVT to RVT), from the most slack down,
where every path through the cell keeps the margin; a swap that leaves less is
undone (``flow/tile_r21/eco.tcl``). ``repair_timing -recover_power`` on the
extracted routed tile was tried first and resized one cell. Fix 3, tree: the
clock gates are sized before the tree is built (``flow/tile_r21/cts.tcl``).

=====  =====================================  =========  ======  =========  ======  ===============  =========
Run    Change                                 Setup SS   Hold    Power TT   SLVT    Clock SS / TT /  Hop col.
                                                         FF                         FF (ps)          SS / FF
=====  =====================================  =========  ======  =========  ======  ===============  =========
2.0    release 2.0's tile                     +18.5 ps   +12.7   12.388 mW  22.5%   198.3 / 143.7 /  \-
                                                                                    113.7
1      fix 1, ``ICGx1`` gates, no swaps       +34.8 ps   +11.8   8.485 mW   25.7%   213.2 / 153.8 /  \-
                                                                                    121.4
2      run 1 with fix 2, 15 ps kept           +17.4 ps   \-      8.235 mW   5.6%    \-               31.6 /
                                                                                                     22.1 ps
3      fix 3 with ``ICGx2``, 25 ps kept       21.5 ps    \-      \-         6.6%    207.9 (flow)     \-
                                              (flow)
4      fix 3 with ``ICGx4``, 25 ps kept       +28.8 ps   +10.7   8.178 mW   6.6%    193.1 / 140.8 /  9.1 /
                                                                                    112.0            11.4 ps
=====  =====================================  =========  ======  =========  ======  ===============  =========

Runs 1 and 2 were judged by the sign-off's power and timing of each layout,
run 3 by the flow's own figures after the routed ECO, and run 4 is the
signed-off tile. Run 1 saved 3.903 mW, the saving of fix 1, but its SLVT share
of 25.7% was over the 25% limit and its clock arrived 14.9 ps later than
release 2.0's at SS, since the gates sit in front of about 1,330 registers
and the tree balances every register to the latest. Run 2 saved another
0.250 mW (leakage 0.079 to 0.030 mW) and brought SLVT to 5.6%, but with the
late tree, release 2.0's top on it put the hop column 31.6 ps from tile 0 at
SS and 22.1 ps at FF, over 20 ps, and flat setup through the eight tiles was
-2.8 ps at SS (``u_tile3`` residual to metric), so run 3 keeps 25 ps of setup
in the swaps and sizes the gates. Trees built on run 3's placement gave a
latency at the slow corner of 220.5 ps with ``ICGx2`` gates, 203.3 ps with
``ICGx4``, 222.8 ps with a ``BUFx16f`` root and 177.4 ps with SLVT clock
buffers (release 2.0: 208.5 ps); ``ICGx4`` came nearest to release 2.0's
without moving the tree's cells to SLVT. Run 4 is the result.

In run 4, the swaps took 4,225 of 5,975 candidate SLVT cells to LVT and 4,784
of 12,887 LVT cells to RVT; setup on the extracted wires went from +29.6 to
+21.0 ps in the flow's own timing and is +28.8 ps in the sign-off. The same
layout without the swaps (run 4's flow with the margin set out of reach,
built in a scratch folder and judged by the sign-off's power and slack checks
with ``--only power,slack``) draws 8.372 mW with setup +36.8 ps, hold
+10.7 ps, sign-off leakage 0.070 mW and 22.4% SLVT, so fix 2 saves 0.194 mW
on the final layout, of which 0.037 mW is leakage, for 8.0 ps of setup. Of the
4.210 mW saved in all, fix 1 with the gates' sizing accounts for 4.016 mW and
fix 2 for 0.194 mW.

Result
======

.. image:: tile_r21_route.png
   :alt: routed tile of release 2.1, the ring's four stages in the middle band, pins on the west and east edges

The picture is ``build/mlsd_tile_r21/route.png``, written by ``make
tile-r21-final`` (``flow/common/picture.tcl``) from the final DEF, copied here.


======================================  ===================  ===================
Figure                                  Release 2.0          Release 2.1
======================================  ===================  ===================
setup SS / TT / FF (ps)                 +18.5 / +167.0 /     +28.8 / +185.0 /
                                        +242.9               +254.5
hold SS / TT / FF (ps)                  +32.6 / +21.4 /      +30.3 / +19.3 /
                                        +12.7                +10.7
recursion stages, tile (ps)             +44.5, +40.1,        +32.7, +29.4,
                                        +32.7, +41.1         +28.8, +30.4
loop sum, tile (ps)                     +158.3               +121.2
mean clock arrival SS / TT / FF (ps)    198.3 / 143.7 /      193.1 / 140.8 /
                                        113.7                112.0
hold cells                              794                  787
SLVT share of cells                     22.5%                6.6%
cell area, spare cells included (um²)   4,257.9              4,193.1
power on the workload at TT (mW)        12.388               8.178
energy per decided symbol (pJ)          1.877                1.239
leakage at TT, sign-off (mW)            0.071                0.032
leakage at TT / SS 100 C, own (mW)      0.054 / 0.373        0.025 / 0.197
static drop                             0.29%                0.27%
======================================  ===================  ===================

Energy per decided symbol is the power over 6.6 Gsymbol/s. Release 1.2's is
10.757 mW over 6 Gsymbol/s, 1.793 pJ, so release 2.1's tile takes 31% less
per symbol than release 1.2's and 34% less than release 2.0's. The loop sum
and stage slacks are ``make measure-r21-loop``, the measurement of release
2.0's record on this run's folder. The own leakage is ``make
tile-r21-leakage`` with the timer's default activity. The hold margin of
release 1.2's method stands on this layout (``make tile-r21-hold-gap``):
4,385 endpoints estimated under 30 ps after the tree, estimate minus the
sign-off's extracted hold at FF median 0.5 ps and at most 7.4 ps, and no
endpoint extracted under 0 ps.

Power by unit, before and after
-------------------------------

==========================  ========  ========================  =======  ======
Unit (mW at TT)             2.0       2.1: clock, regs, other   2.1      Budget
==========================  ========  ========================  =======  ======
samples                     0.488     0.111, 0.243, 0.140       0.494    0.50
taps                        0.267     0.054, 0.089, 0.158       0.301    0.31
schedule                    0.048     0.004, 0.029, 0.027       0.060    0.08
field sums                  2.578     0.231, 0.422, 1.233       1.887    2.33
levels                      2.916     0.186, 0.528, 0.814       1.530    2.69
energies                    2.893     0.238, 0.492, 0.851       1.581    2.80
add-compare-select          1.420     0.111, 0.197, 0.432       0.744    1.35
hop registers               1.243     0.255, 0.603, 0.167       1.155    1.25
own decision lane           0.203     0.052, 0.022, 0.020       0.094    0.15
the rest (port logic)       0.334     0.000, 0.000, 0.333       0.333    0.34
tile                        12.388    1.241, 2.624, 4.176       8.178    11.80
==========================  ========  ========================  =======  ======

Hold cells are 0.138 mW in release 2.1 (0.130 in the hop registers), spare
cells 0.000. By group, release 2.0 to 2.1: clock network 1.246 to 1.241,
registers 3.880 to 2.624, hold cells 0.139 to 0.138, other logic 7.123 to
4.176. The four ring stages went from 9.807 to 5.742 mW. The clock network
stays as it was: the gates add their own clock power and the tree's buffers
in front of the gated registers toggle less. The budget column is the
specification's (Power budget of the 1.1 GHz grade).

The router's timed simulation on release 2.1's signed-off layout gives
8.205 mW without glitches and 9.466 mW with them, 13.3% more (release 2.0:
12.822 and 15.382 mW, 16.6%), so glitching fell from 2.560 to 1.261 mW and the
tile stays under its bound with it. The cones after the change
(``make measure-r21-cones``): field partial sums 0.151 toggles a bit and cycle
at the registers and 0.140 in the cone, squares 0.251 and 0.174, metrics
0.210 and 0.208, levels 0.176 and 0.122. The field sums' cone still switches
on cycles without a step, since its tap and sample inputs move on every
cycle; holding those inputs still would be the next saving there.

The cells of release 2.1 against release 2.0's: 26,757 against 27,736 (979
fewer, 799 of them in the levels' synthesis), 7,734 large-drive cells against
8,151, and 1,771 SLVT against 6,247. No SLVT cell of release 2.1 has more than
60 ps of slack but three on port nets, which the swaps leave alone; the 1,771
draw 0.624 mW.

Release 2.0's top on the new tile
=================================

Release 2.1's top is release 2.0's routed top unchanged, its final DEF,
netlist, parasitics and feed points copied by content (``make
top-r21-final``, ``make top-r21-unchanged``), with the new tile's GDS merged
into its layout and the new tile's views in its sign-off
(``signoff run signoff/mlsd_top_r21.toml --record``,
``build/signoff/mlsd_top_r21``) and in the project's checks
(``make top-r21-checks`` and the rest of ``R21_CHECK_PARTS``).

======================================  ===================  ===================
Figure                                  Release 2.0          Release 2.1
======================================  ===================  ===================
setup SS / hold FF, func, top (ps)      +70.6 / +7.3         +70.6 / +7.3
flat through the eight tiles, func SS   +24.9 / +7.8         +13.3 / +7.8
setup / FF hold (ps)
flat func FF setup; shift SS / FF       +397.2; +662.0 /     +391.2; +662.0 /
setup (ps)                              +795.6               +795.6
skew over every register, SS / FF (ps)  36.4 / 23.3          26.8 / 21.6
neighbouring tile clock pins, SS / FF   2.3 / 1.2            2.3 / 1.2
hop column against tile 0, SS / FF      15.7 / 13.2          9.1 / 11.4
SLVT share, top / tile netlist          2.8% / 22.5%         2.8% / 6.6%
hop nets                                2,080, longest       2,080, longest
                                        5.52 um              5.52 um
power on the workload at TT (mW, est.)  233.2                199.5
energy per decided symbol (pJ, est.)    35.33                30.23
static drop (est.)                      1.67%                1.67%
======================================  ===================  ===================

The top's own timing is the same as release 2.0's, since the tile's ports
keep their budgets. Flat setup at SS is 15.5 ps below the tile's own
+28.8 ps, on a path inside ``u_tile3`` (residual to metric), more than the
8.1 to 8.2 ps that releases 1.0 to 1.2 lost and than the 10 ps margin of the
grade's tile goal; this is why run 2, at +17.4 ps, failed flat timing, and
why run 4 keeps 25 ps in its swaps. The hop column is 6.6 ps nearer to
tile 0 at SS because the new tile's clock arrives 5.2 ps earlier. The top's
power falls by 33.7 mW, eight tiles of 4.21 mW; the tiles' share of the drop
is too small to move it, so it is the SRAMs' as in release 2.0. The top
carries no ``[frozen]`` table, since the sign-off refuses a start equal to
the final layout ("frozen.start is the final layout itself"), and its
unchanged state is shown by ``make top-r21-unchanged`` with a failing case.

Function and checks
===================

The patched RTL is not proved against release 1.0's tile RTL. Its registers
keep their names, but every data register of the four ring stages holds
where release 1.0's loads, so they do not correspond in their next state; the
other modules are release 1.0's files unchanged. What stands for the proof:

* the tile's locked bench, five runs, on the patched copy (the tile's
  sign-off: bench, coverage 100% of lines and branches, mutants 28 of 30 and
  18 of 20, both over their bars),
* ``make r21-lockstep``: the same five runs on release 2.0's RTL and on the
  patched copy, every port of the tile equal at every rising clock edge
  (3,650 to 5,991 cycles a run), with its failing case,
* ``make r21-gate-hold``: on the same five runs, each stage's gated clock
  and data registers rest at every edge without a step, with three failing
  cases,
* the sign-off's proof of the final netlist against its synthesis (equiv,
  EQUIVALENT) and of the netlist against the patched RTL (rtl), in which 530
  of 14,372 compare points rest on 20,000 random cycles and not on a proof, as
  the run's note says (release 2.0's tile: 576 points).

The mutant check's survivors are 9 (all), 27 (all), 106 (control) and 108
(control). Mutant 27 is release 1.0's survivor 30 in the sample words
(Verification plan, Tile mutants). The other three leave a ring gate open:
the add-compare-select data gate's ``scan_en`` inverted, the history gate's
``rst`` term at 1 and the levels' enable at 1. The ports cannot show them,
since an open gate loads what release 2.0 loaded, so ``make r21-gate-hold``
is the test that finds them, and its failing cases are these three mutants.

The tile's other checks (``R21_CHECK_PARTS`` in ``flow/top_r21/checks.mk``)
passed on this build: spare reach and 787 hold cells (``make
tile-r21-check``), scan shift through both chains and four-state reset of the
netlist, and the LEF equal to release 2.0's in outline, pins, obstructions and
layers (``make check-lef-r21``, with its failing case).

Not done
========

No glitch path was cut and the recursion was not synthesized again; the
grade's budget left no need. The saving depends on how often the ring is
empty: at the full rate of 6 symbols per cycle, every slot busy, the gates
stay open and save nothing, which the sign-off's workload does not show.
