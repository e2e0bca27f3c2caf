==========================================
Tile: clock tree, routing and sign-off
==========================================

The tile of commit 5ab7441 (``SPAN`` of 9) was taken from its placement through the
clock tree, repair on global routes, detailed routing, fill, GDS and views with
``make tile-final tile-views THREADS=8``, and then through the whole sign-off with
``signoff run signoff/mlsd_tile.toml --out build/signoff_runs/tile_full``. The flow
repairs at the slow (SS) and fast (FF) corners together, with 10 ps of setup margin
and 15 ps of hold margin. The layout stages after placement took under a minute on
8 threads, and the whole sign-off run 6.5 minutes.

.. image:: tile_route.png

Stages
======

Setup is at SS and hold at FF. The clock tree stage's setup is the flow's own, in which
``scan_en`` carries a 500 ps input delay to every scan enable. Its worst functional
path (``u_energy.residual[175]`` to ``u_acs.metric[45]``) had +22.3 ps.

==================  ==========  ==========  ==========  ========  ===========
Stage               Setup (ps)  Hold (ps)   Insertion   Cells     Utilization
                                            SS (ps)
==================  ==========  ==========  ==========  ========  ===========
placement (ideal)   +39.5       -48.3       none        25,157    60.5 %
clock tree          +6.6        +15.0       208.1       29,081    65.4 %
global route        +24.5       +15.0       209.2       29,328    66.2 %
detailed route      +32.0       +14.4       197.1       29,328    66.2 %
sign-off            +40.0       +14.0       196.0       29,328    66.2 %
==================  ==========  ==========  ==========  ========  ===========

The flow's worst setup path after detailed routing is the one that sign-off finds,
and the flow reads it 8 ps worse. Sign-off's report::

    Startpoint: u_field.history[16]$_DFF_P_
    Endpoint: u_level.level[211]$_DFF_P_
                                            0.0400   slack (MET)

Global routing on M2 to M6, with the clock on M5 and M6, reported no overflow. The
detailed router was left with zero violations after five passes of repair, with
141,971 um of signal wire and none on M1 or above M6.

Clock tree
==========

The tree was built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) with clusters
of up to 24 registers within 20 um, and with clock wires estimated on M5. By the tree
builder's own count it has 415 buffers and 9,616 um of wire, and reaches the registers
211.1 to 219.9 ps after the pin at SS (8.8 ps of skew), with at most 37.5 ps of slew.

The clock gates are reached about 149 ps before the last register, as the tree
balances the registers behind them. A second placement from another seed, built the
same way, gave 218.7 ps of mean insertion at SS against 208.1 ps, so the insertion can
be expected to move by about 10 ps when the netlist changes. The tile's views are
written from the routed tile, which keeps the top's balance exact for the delivered
tile. The trees without the skew bound are compared in ``tools/README.rst``.

Hold repair
===========

The tree stage added 3,574 hold buffers and the global route stage 178 more. Before
the repair, at 15 ps of margin, 2,155 scan inputs (``SI``), 1,043 scan enables
(``SE``) and 237 data inputs (``D``) were short of hold at FF. The scan hops are
register to register with no logic between them, and ``scan_en`` and the data inputs
carry the -51 ps minimum input delay. Sign-off holds ``scan_en`` constant in both modes
and so does not time the ``SE`` pins, but the flow's constraints leave it free and
repair them too.

Sign-off
========

The first whole run passed 25 checks, and seven had nothing to judge. Two failed,
and neither was the layout's:

- ``structure``: 12 inputs are never read. They are lane 7 of the east decision inputs
  (``e_dec_valid[7]``, ``e_dec_last[7]``, ``e_dec_best[15:14]`` and
  ``e_dec_bits[63:56]``), which no west lane carries on. The tile's sign-off
  configuration now lists them.
- ``record``: the project had no ``runs/signoff.csv`` row for the tile. A run with
  ``--record`` wrote it, with the same figures.

The GDS was then streamed again by the flow's own KLayout script, which writes no time
stamps, so that the same DEF always gives the same file. ``strmxor`` found no
difference between its GDS and one streamed from the same DEF by the platform's
script. The second whole run, on the same DEF and that GDS,
ended with ``SIGNOFF PASS mlsd_tile: 27 passed``. Its figures are below, from
``build/signoff_runs/tile_full/report.json``, and equal those of the first run.

===============================  ==========
Figure                           Value
===============================  ==========
setup slack, func, SS            +40.0 ps
hold slack, func, FF             +14.0 ps
hold slack, func, SS             +36.3 ps
mean clock arrival SS, TT, FF    196.0, 141.3, 111.3 ps
clock skew                       10.6 ps
port register skew               5.2 ps
clock slew                       24.7 ps
static drop                      0.32 %
power (workload, TT)             11.3 mW
die                              76.248 x 92.6 um
===============================  ==========

No violation was left after the routed run, so no ECO stage was written.

The DRC deck ran on 36 of the die's 80 windows and found no marker outside the rules
that stock blocks break. LVS traced the GDS's metal and vias to the cells' pins and
extracted no device. The drop is static and assumes ideal supplies on the 17 M6 pin
shapes of each rail.

Views
=====

The views are in ``build/mlsd_tile/views``, each Liberty file written in a session
with its corner alone and from the constraints without a driving cell.

=========================  ================================================
File                       Content
=========================  ================================================
``mlsd_tile.lef``          abstract, 76.248 x 92.6 um, 248 west pins on M4
                           at the heights of their east twins, VDD and VSS
                           on 17 M6 straps each
``mlsd_tile_SS.lib``,      timing at SS, TT and FF; clock to
``_TT.lib``, ``_FF.lib``   ``w_dec_valid[0]`` 361, 254 and 193 ps at the
                           smallest load
``mlsd_tile_*.spef``       extracted wires, one file a corner from the one
                           set of RC rules
``mlsd_tile.v``            routed netlist without fill and taps
``mlsd_tile.sdc``          the constraints as timed, with the tree built
=========================  ================================================

Not checked here: the tile in the top's flat timing, and the views against the
routed tile in the top's session.
