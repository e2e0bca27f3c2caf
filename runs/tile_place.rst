==========================================
Tile: first placement of the full RTL
==========================================

The tile of commit 396cbf2 was taken from synthesis through floorplan, scan swap, power
grid, pins, timed global placement, scan stitch, port buffers, electrical and setup
repair and detailed placement with ``make tile-place``. Timing is at the slow corner
(0.63 V, 100 C) with ideal clocks, 30 ps of setup uncertainty and 5% derates, on wires
estimated from the placement.

.. image:: tile_place.png

The west and east pins are green, the clock, scan enable and scan pins on the north
edge red.

Floorplan
=========

::

    floorplan: die 73.386 x 92.600 um, core 71.226 x 90.180 um, 334 rows, cells 3724.7 um2 with scan

The core is sized from the synthesized cells with every flop counted as its scan twin,
so the 58% starting utilization holds once the swap is done. All 4,656 flops became
scan flops. The two chains have 2,328 flops each, over the west and the east half, in
eight upright stripes that start and end at the north edge. The placed utilization is
60.4%, with the port buffers, the repair and the taps.

Setup repair
============

Without setup repair before legalization, 12 endpoints missed. The worst path ran from
the field history into a level register, through 27 cells, and its
last inverter drove a long wire::

    1    6.0   76.3   39.1  923.4 ^ _33409_/Y (INVx1_ASAP7_75t_L)
               76.8    3.6  927.0 ^ u_level.level[150]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    -58.9  911.1   library setup time
                             -15.8   slack (VIOLATED)

The next ones ran from the energy residuals into the path metrics of the
add-compare-select (-10.0 ps). Setup repair now runs after the electrical repair, with
the result below.

===========================  ==========  ==========  ==========  =========  ==========
Placement                    WNS (ps)    TNS (ps)    Hold (ps)   SLVT       Cells
===========================  ==========  ==========  ==========  =========  ==========
without setup repair         -15.8       -90.7       -44.7       9.8 %      24,029
with setup repair            +43.8       0           -32.5       15.1 %     23,763
===========================  ==========  ==========  ==========  =========  ==========

The worst placed paths now run from the level registers into the energy residuals
(+43.8 ps) and from the head of the schedule into the field sums (+50.1 ps). Hold
misses are at the inputs, whose minimum delay is -51 ps, and are left to the repair
after the clock tree. Global routing on M2 to M6 reported no overflow.

Checks
======

``make tile-check`` passed on the stitched placement: every endpoint constrained, no
constraint without a match, no open supply pin, no macro, 8.0% SLVT.
``make tile-equiv`` proved the stitched netlist equal to the RTL with ``scan_en`` held
at 0, in about 12 s.

Not run: the clock tree, routing and the sign-off checks. The timing is on estimated
wires and ideal clocks.
