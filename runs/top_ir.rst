=======================================
Top level: static drop at the bumps
=======================================

The sign-off's drop analysis of the routed top failed on both rails::

    FAIL  ir  drop/VDD: 3.0551 % (at most 2.5), 21.4 mV at u_reorder_bank0.u_macro (17, 87.168)
              drop/VSS: 2.8967 % (at most 2.5), 20.3 mV at u_sample_bank3.u_macro (124.73, 20.784)

The flow's own estimate on the same layout had read 1.87% and 1.53%.

Why the estimate was low
========================

The sign-off loads each memory with its locked macro power plus its own Liberty power
at the workload (112.7 mW over the 15 memories, against the 70 mW that the flow gave
them), each tile with its measured 11.34 mW, and gives M8 and M9 the 0.401 ohm a square
of M7. It feeds each point over a 1.6 um square. The flow had the memories at the
macro power alone, the tiles at 25 mW, M8 and M9 at 0.336 and 0.356 ohm a square, and
4 um feed squares. The flow's inputs were put in one after another, each on top of the
last, in an OpenROAD session on the routed DEF that reproduces the sign-off figure to
0.01%:

=====================================================  ========  ========
Inputs                                                 VDD drop  VSS drop
=====================================================  ========  ========
sign-off's                                             3.05 %    2.90 %
flow's memory and tile loads                           2.70 %    2.73 %
and the flow's 4 um feed squares                       2.68 %    2.59 %
and the flow's M8 and M9 resistance                    2.50 %    2.41 %
=====================================================  ========  ========

The rest of the gap, down to 1.87% and 1.53%, lies in the layout tool's own session
and was not split further.
The flow now takes the sign-off's loads, M8 and M9 at 0.4 ohm a square, and feed
squares as wide as the M9 strap.

Where the drop was spent
========================

Each layer's resistance was set close to zero in turn, on the old layout with the
sign-off's inputs. M8 held about two thirds of the drop. Its straps were 1.6 um wide
at 21.6 um for each net, so five per net over the 98 um die height, and they carry
the current sideways from the M9 straps (43.2 um apart for each net) to the M7 mesh
over the memories. The worst VDD pin is at x = 17 um, west of the first VDD strap on M9
at 32.4 um. The vias from V4 to V8 took under 0.2% each.

==============  ========  ========
Layer at zero   VDD drop  VSS drop
==============  ========  ========
none            3.05 %    2.90 %
M8              0.92 %    0.98 %
M7              1.47 %    1.73 %
M9              2.71 %    1.73 %
M6              2.32 %    2.32 %
M5              2.37 %    2.39 %
M4              2.60 %    2.55 %
==============  ========  ========

Fix
===

M8 carries no signals (routing ends at M7), so its straps were moved to the M7 pitch
of 5.4 um over the whole die. They keep their 1.6 um width, which leaves 1.1 um
between the two nets (the deck allows 2 um at most for the width and wants 1 um of
spacing between long edges). M9, the memory straps, the V6 and V8 cut pitches of
0.078 and 0.114 um and the tiles' M6 connection are unchanged. A trial at 10.8 um read
1.97% and 1.50%.

The bumps are unchanged: a 16 um pad on every M9 strap in the rows at y = 24.5 and
73.5 um, which puts a pad of each net every 43.2 um along a row and the VDD and VSS
pads 21.6 um apart. The feed points, and so ``signoff/mlsd_top_bumps.toml``, did not
change.

Results
=======

``make top-final`` reran the layout from the grid stage on. The placement and repair
did not repeat exactly (22,010 cells against 22,023), and the cause was not traced.
A second ``make top-final`` gave the same figures. ``make check-floorplan-top`` passed.
``signoff run signoff/mlsd_top.toml --only power,ir,grid,routing``
(``build/signoff_runs/topir_1``)::

    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD: 1.402 % (at most 2.5), 9.81 mV at u_reorder_bank0.u_macro (17, 87.168)
    drop/VSS: 0.98643 % (at most 2.5), 6.9 mV at u_reorder_bank1.u_macro (43.72, 86.784)

==============================  ==========  ==========
Figure                          Before      After
==============================  ==========  ==========
drop VDD, sign-off              3.06 %      1.40 %
drop VSS, sign-off              2.90 %      0.99 %
drop VDD, flow's estimate       1.87 %      1.53 %
drop VSS, flow's estimate       1.53 %      1.13 %
setup WNS, SS                   +24.3 ps    +54.8 ps
hold WNS, SS                    +14.7 ps    +16.4 ps
hold WNS, FF                    +2.5 ps     +4.7 ps
router violations               0           0
==============================  ==========  ==========

Slack is the final stage's own report. Total power at sign-off was 213.5 mW.

Not checked
===========

The sign-off's DRC, LVS and timing groups were not run on the new layout, so the
M8 and V7 shapes have not been through the deck. The routed checks of ``make
check-top`` other than the floorplan were not rerun. Current density was not judged.
