===========================================
Top 1.3: decision word at zero, metal only
===========================================

Release 1.3's top is release 1.2's final top database changed in metal alone,
so that ``dec_data`` is 0 in every cycle with ``dec_valid`` low. The tile is
release 1.2's and is not touched. The figures below come from ``signoff run
signoff/mlsd_top_r13.toml`` on the layout built at commit de4af78 and
unchanged since (final DEF sha256 ``bac63146d3ae...``), which failed only at
``record`` for want of a row, from the recording run after it (``SIGNOFF PASS
mlsd_top_r13: 32 passed``), and from the project's checks on the same layout.

The change
==========

Each bit of the output register takes its next state from an ``AO32x1`` gate,
``(~rst & (row_left == 0) & dec_data) | (row_gray & en)``, whose third ``A``
input is the register's own output, through its output inverter or a buffer.
The patched RTL loads 0 where the old one kept the word, which is that term
held at 0. The ECO therefore moves each of the 16 ``A3`` pins from its output
net to a net at logic 0, and needs no gate. The nearest spare group to the 16
gates is ``spare_g12`` (8.89 um from their centre), so its tie cell
``spare_g12_tie`` now drives the 16 pins as well as its own group's 24 inputs.

======  ===========  =======  =============  ====================================
Bit     Gate         Pin      Output net     Now on
======  ===========  =======  =============  ====================================
0       ``_20145_``  ``A3``   ``net2051``    ``spare_g12_lo``
1       ``_20147_``  ``A3``   ``net2058``    ``spare_g12_lo``
2       ``_20149_``  ``A3``   ``net4899``    ``spare_g12_lo``
3       ``_20151_``  ``A3``   ``net2060``    ``spare_g12_lo``
4       ``_20153_``  ``A3``   ``net2061``    ``spare_g12_lo``
5       ``_20155_``  ``A3``   ``net2062``    ``spare_g12_lo``
6       ``_20157_``  ``A3``   ``net2063``    ``spare_g12_lo``
7       ``_20159_``  ``A3``   ``net5626``    ``spare_g12_lo``
8       ``_20161_``  ``A3``   ``net2065``    ``spare_g12_lo``
9       ``_20163_``  ``A3``   ``net2066``    ``spare_g12_lo``
10      ``_20165_``  ``A3``   ``net2052``    ``spare_g12_lo``
11      ``_20167_``  ``A3``   ``net2053``    ``spare_g12_lo``
12      ``_20169_``  ``A3``   ``net2054``    ``spare_g12_lo``
13      ``_20171_``  ``A3``   ``net2055``    ``spare_g12_lo``
14      ``_20173_``  ``A3``   ``net2056``    ``spare_g12_lo``
15      ``_20175_``  ``A3``   ``net2057``    ``spare_g12_lo``
======  ===========  =======  =============  ====================================

``eco/valid_zero_plan.tcl`` finds the registers by their RTL names, the gate
on each ``D`` pin, and the one input of that gate that carries the register's
own output through at most two buffers or inverters. It stops where it finds
other than one such pin on each of 16 registers. The group comes from
``spare_groups``. No spare gate was needed, so all 12 gates of every group,
``spare_g12``'s included, stay on their tie nets for a later change.

The wiring
==========

The router moves the neighbours of the nets that it routes, so the change is
routed in a scratch database and spliced into release 1.2's DEF
(``eco/def_eco.py``):

1. ``cut`` moves the 16 pins in the DEF and removes, on each output net, the
   pin's via and every wire and via that then joins no remaining pins. It
   removed 1 to 6 of each net's 9 to 21 wiring elements, 62 of 180 in all.
2. ``hold`` writes the routing DEF. Every net with wiring within 5 um of the
   change (877 nets) becomes a special net with the same shapes, so the router
   keeps them. The tie net loses its wires to be routed whole. M2 blockages
   over the pins of the routed nets, with a hole at each via site that release
   1.2 had on them, keep the new pin vias on the old sites.
3. The router routes on M2 to M4 alone (``set_routing_layers -signal M2-M4``).
4. ``splice`` takes the routed nets' wiring into the cut DEF and stops where a
   wire leaves the held region or lies on another layer.

The old via site of bit 14's ``A3`` pin lies under the M2 trunk that
``net2056`` keeps after the cut, so ``hold`` routes ``net2056`` again as well.
Each of the 39 pin vias of the two routed nets then lies on a site of release
1.2 (16 on the ``A3`` pins, 23 of the tie net's own), so V1 and M1 are as
before. The router's report on the routing DEF lists 99 markers, each between
a wire and one of the scratch blockages, which are not in the layout. None lies
between two nets. ``make top-r13-check-wiring`` finds 0 opens and dead ends in
the final DEF, and the same check fails on the cut DEF, whose tie net is still
open.

Frozen figures and masks
========================

The sign-off compared the final DEF with release 1.2's:

==============  ======  ==============================
Figure          Value   Goal
==============  ======  ==============================
cells_added     0       0
cells_removed   0       0
cells_resized   0       0
cells_moved     0       0
nets_rerouted   17      at most 49 (17 named plus 32)
==============  ======  ==============================

Ports, pins, pin order, outline, clock tree, placement and base layers had
no change, and the layers M1, M5 to M9, V1 and V4 to V9 had none either. The
17 rerouted nets, by class:

===========  =====  ===============================================
Class        Nets   Nets
===========  =====  ===============================================
data         0      the ``B1`` inputs keep their nets
enable       0      ``A1``, ``A2`` and ``B2`` keep their nets
output       16     the nets that lose an ``A3`` pin, ``net2056``
                    routed again in full
tie          1      ``spare_g12_lo``
collateral   0
===========  =====  ===============================================

The masks that change are M2, M3, M4, V2 and V3. ``make mask-list-r13``, a
per-layer XOR of the final top GDS with release 1.2's, finds exactly these 5
of the 50 layers, as listed in ``runs/top_r13_masks.txt``::

    M2           20/0            104       0.156654        0
    V2           25/0             59       0.019116        0
    M3           30/0            133       0.331254        0
    V3           35/0             35        0.01512        0
    M4           40/0             55       0.323712        0
    5 of 50 layers differ

The same script fails on release 1.2's GDS against release 1.1's, whose base
layers differ (``make mask-list-case``). The 1.3 top's LEF equals release
1.2's in pins, obstructions and layers (``make check-lef-r13``).

Timing and power
================

=======================================  ==================  ==================
Figure                                   1.2                 1.3
=======================================  ==================  ==================
setup, func SS (sign-off)                +17.8 ps            +17.8 ps
hold, func FF (sign-off)                 +5.2 ps             +5.2 ps
hold, func SS (sign-off)                 +16.5 ps            +16.5 ps
setup, func FF (sign-off)                +320.4 ps           +320.4 ps
setup, shift SS (sign-off)               +754.4 ps           +754.4 ps
output hold at the decision port, FF     +76.5 ps            +73.9 ps
flat setup / hold, func SS               +26.6 / +29.6 ps    +26.6 / +29.6 ps
flat setup / hold, func FF               +446.2 / +11.2 ps   +446.2 / +11.2 ps
worst setup into ``dec_data``, flat SS   +416.2 ps           +414.8 ps
power on the workload at TT              208.87 mW           208.88 mW
static drop                              1.402%              1.402%
=======================================  ==================  ==================

The sign-off's worst ``func`` path is still ``scan_in[15]`` into tile 7's
``scan_in[1]``, which carries no data at speed. The worst functional path, with
no scan port at either end, is the flat register-to-register path inside tile 7
at +26.6 ps (``make top-r13-check-flat-func_SS``), the same path at both
releases. Its hold at FF is +11.2 ps at both. The decision port's output
hold at FF, from the sign-off's reports, fell by 2.6 ps, since each output net
lost the load of its ``A3`` pin. The worst is now ``dec_data[9]`` at +73.9 ps,
where it was ``dec_valid`` at +76.5 ps. The release 1.2 sign-off figures of
this table come from ``signoff run signoff/mlsd_top_r12.toml --only slack`` on
the same build, the flat and ``dec_data`` figures from ``make
top-r13-paths-r12`` and release 1.2's flat checks, and its power and drop from
the release 1.2 record.

No timing path runs through the new connections, which carry a constant. The
five worst paths into the output registers at SS (``make top-r13-paths-r13``,
flat in ``func``) start at the core reset synchroniser and pass the gates'
``A1`` input:

====  ==============================  =========  =========
Bit   Start                           1.2        1.3
====  ==============================  =========  =========
0     ``u_core_reset_sync``           +416.2 ps  +414.8 ps
7     ``u_core_reset_sync``           +416.2 ps  +414.8 ps
12    ``u_core_reset_sync``           +416.3 ps  +414.9 ps
3     ``u_core_reset_sync``           +416.4 ps  +415.0 ps
10    ``u_core_reset_sync``           +416.7 ps  +415.3 ps
====  ==============================  =========  =========

Tried and dropped
=================

- The tie net routed with every other net held but with free pin access took
  14 new V1 sites, and the sign-off's frozen check failed at ``layer/M1``
  with 7 changes, because it counts a pin via's M1 enclosure as an M1 shape.
- M1 blockages over the pins, with holes at the old via sites, changed
  nothing: the router does not read blockages below its lowest routing layer.
- M2 blockages with the holes left 2 sites moved. One was bit 14's, under
  ``net2056``'s trunk, which is now routed again. A first search for such
  nets also took nets on the neighbouring tracks, which only touch the hole's
  spacing margin, and routing those 4 nets again moved 19 of their own pin
  vias. The search now takes only nets that overlap the hole.

DRC of the change
=================

The sign-off's DRC deck runs on a sample of windows, and the change's region is
not known to lie in it. ``make top-r13-check-eco-drc`` therefore runs the
platform's deck on one window around the change, (15.48, 59.49) to (39.33,
83.34) um, cut from both the 1.3 and the 1.2 top GDS, and fails where any rule
has more markers in 1.3. The stock cells and grid leave markers in 13 rules
there, and every count is the same in both::

    pass  eco drc: no rule of 13 with markers has more in release 1.3 (10777 markers against 10777)

The two cuts differ on M2, V2, M3, V3 and M4, all within (22.34, 66.48) to
(32.11, 75.97) um, so the change lies inside the window. With an M2 bar
planted 5 nm from a wire of the 1.3 cut, the check fails on M2.S.1
(``make top-r13-check-eco-drc-case``). A planted bar of 40 nm is used, since
the deck drops spacing markers on M2 edges of 36 nm or less, and a narrower
fault of that kind would not be reported.

Not checked
===========

DRC outside the sampled windows and the change's window. The equivalence of
the sign-off holds ``scan_en`` at 0. The Liberty views of 1.3 were not compared
arc by arc with release 1.2's.
