===============================================
Top level: clock tree, routing and GDS merge
===============================================

The top level was taken from synthesis to a merged GDS with ``make top-final`` on the
tile's routed views (LEF of 76.248 x 92.6 um, Liberty for SS, TT and FF, netlist and
parasitics). The die is 919.62 x 98.01 um, wider than the planned 866 um because the
routed tile is 76.2 um wide instead of 69 um. Detailed routing ended with no violation,
and ``check_antennas`` found none. The GDS holds the standard cells and the tile's GDS
as instances, and each memory as a black box with the pins of its LEF (see
*Top level: M4 spacing at the memory pins* for how the supply pins are drawn).

.. image:: top_route.png

Clock tree
==========

The tree builder first runs with the memories and the tile pins taken off ``clk``, so
that it balances the top's free and gated registers in one tree. A binary tree of
``BUFx12f`` cells in the corridor then feeds the eight tile pins in pairs, and a trunk
buffer under the clock pin drives both that tree and the top region's branch. The tile
insertion is read from the tile's views as the clock tree path at the clock pin, at a
slew of 20 ps, and came to 189.7 ps at SS (``max_clock_tree_path``) and 96.0 ps at FF
(``min_clock_tree_path``). Delay buffers then go on the early branch until the bus
column meets tile 0's registers at SS. One was needed on the top's side::

    cts: round 0, tile 0 registers 533.8 ps, bus column 558.5 ps
    cts: round 1, tile 0 registers 573.7 ps, bus column 558.0 ps

The tree stage's own figures, on placement parasitics, count tile registers as their
pin arrival plus the insertion. The routed figures come from ``make check-skew``, in a
flat session on both levels' netlists and parasitics.

=========================================  ========  ========  ==========  ==========  ========
Figure                                     Tree, SS  Tree, FF  Routed, SS  Routed, FF  Target
=========================================  ========  ========  ==========  ==========  ========
largest step between neighbouring pins     2.1 ps    1.8 ps    3.6 ps      2.0 ps      20 ps
bus column against tile 0's registers      15.7 ps   29.1 ps   2.5 ps      14.8 ps     20 ps
skew over every register, top and tiles    23.4 ps   37.5 ps   24.4 ps     22.7 ps     100 ps
=========================================  ========  ========  ==========  ==========  ========

The routed sessions counted 42,015 registers, clocked between 477.5 and 501.9 ps at SS
and between 230.2 and 252.9 ps at FF, and passed every skew limit at both corners. At
SS the tile pins arrive between 292.7 and 299.4 ps. The ring registers are clocked
between 113.1 and 113.9 ps at SS by the tree stage. The tree stage balances at SS
alone, and at FF it estimated the bus column 29.1 ps ahead of tile 0, where the routed
layout reads 14.8 ps.

Each memory is hung, through a buffer of its own placed at the driver of the chosen
net, on the lowest net of its writers' branch at which it leads them by at least
40 ps at FF (50 ps of macro hold and 8 ps of uncertainty, less the writers'
clock-to-output). Eight memories reached 33 to 87 ps. ``u_sample_bank0`` (-36.2 ps),
``u_reorder_bank0`` (-7.1 ps), ``u_reorder_bank1`` (+0.7 ps) and ``u_sample_bank2``
(+11.0 ps) did not, because the search stops at the top region's root, and their
inputs were left to hold repair.

Three faults of the tree were found and mended on the way:

- With one tree per net (the root and each gated net listed apart), the gated branches
  were not balanced against the free ones, and the top's registers spread from 605.8
  to 889.3 ps at SS. Building the top's tree in one call with the tiles detached
  brought the spread to about 23 ps.
- Memory clock pins hung straight onto upper tree nets loaded those nets with long
  wires, and the top's registers spread from 655.7 to 1190.7 ps. Each memory now has
  its own buffer.
- The tile's views were not read at first, because make exported the Liberty paths
  without a value, and the provisional insertion of 150 ps stood in. The stage now
  reads them, and the log names the source.

Repair and routing
==================

Setup is repaired in the ``func`` mode and hold with ``scan_en`` free, at SS and FF
together. With ``scan_en`` free the flow had also timed ``scan_en`` at the 1 GHz
budgets across the strip into every tile and ring register (-578.0 ps after repair), a
path that never runs faster than the shift clock, and setup repair spent its effort
there. Every net on a tile's ``w_*`` or ``e_*`` pin is kept from repair from global
placement on. Before that, repair at placement had buffered several nets between the
bus column and tile 0, which ``make check-hops`` found.

The first routed run failed the sign-off's electrical checks on two counts, both
mended in the flow:

- One tie cell held all 96 tied ``e_dec_*`` pins of tile 7 over 1070 um of wire, at
  1.36 ns of slew. Each tied pin now has its own tie cell, placed next to it.
- Four ports (``ring_en``, ``ring_rst_n``, ``ring_upd``, ``tap_valid``) met logic
  without a buffer. Every port now gets one at placement.

The first final report also showed no wire delay at all, because the extraction was
not read back for timing. The final stage now writes the SPEF and reads it again.

==================================  ============  ============
Figure (layout's own report)        Global route  Extracted
==================================  ============  ============
clock latency, SS                   501.2 ps      458.4 ps
clock latency, FF                   284.6 ps      255.8 ps
setup WNS, func, SS                 -398.9 ps     -328.7 ps
hold WNS, SS                        31.5 ps       25.3 ps
hold WNS, FF                        8.4 ps        6.3 ps
SLVT share                          4.9%          4.3%
==================================  ============  ============

Every path that fails setup starts at ``scan_in[1]`` to ``scan_in[15]`` or ends at
``scan_out[11]`` to ``scan_out[15]``. These are the tile scan ports on the west edge,
timed in ``func`` at 500 ps budgets across up to 860 um of strip.

Sign-off timing
===============

``signoff run signoff/mlsd_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions``
(``build/signoff_runs/top_timing``) on the routed top:

=============  ===============================================================
Group          Result
=============  ===============================================================
clocks         16 of 16 items pass
constrained    19 of 19 items pass
exceptions     3 of 3 items pass
sdc            21 of 21 items pass
electrical     13 of 13 items pass
slack          33 of 36 items pass
=============  ===============================================================

The three items that fail are the tile scan ports in ``func``::

    fail setup/func/SS: -0.34202 ns (at least 0), scan_in[15] to u_tile7/scan_in[1]; 16 of 11992 endpoints miss
    fail output_setup/func/SS: -0.14269 ns (at least 0), u_tile7/scan_out[1] to scan_out[15]; 12 of 38 endpoints miss
    fail setup/func/TT: -0.10645 ns (at least 0), scan_in[15] to u_tile7/scan_in[1]; 8 of 11992 endpoints miss

Routed checks
=============

=========================  ==========================================  ==========
Check                      Result                                      Verdict
=========================  ==========================================  ==========
floorplan and scan         utilization 54.1% (target 52 within 3),     pass
                           channels 5.4 um, 20 of 20 chains
hop nets                   longest between tiles 5.52 um, no buffer    pass
SLVT share                 top 4.3%, tile 12.4%                        pass
skew, SS                   24.4 ps over 42,015 registers               pass
skew, FF                   22.7 ps, hop column 14.8 ps from tile 0     pass
flat timing, func SS       setup -329.7 ps (``scan_in[15]`` to tile 7  fail
                           SI), hold +25.2 ps
flat timing, func FF       setup +23.5 ps, hold +11.0 ps               pass
flat timing, shift SS      setup +762.9 ps, hold +25.2 ps              pass
flat timing, shift FF      setup +888.2 ps, hold +11.3 ps              pass
drop, VDD at the bumps     1.87 %                                      estimate
drop, VSS at the bumps     1.53 %                                      estimate
=========================  ==========================================  ==========

The flat timing reads both levels' routed netlists, the top's extracted parasitics and
the tile's parasitics on each of the eight instances, one mode and corner a session.
The drop is fed at 210 points on VDD and 220 on VSS, five along each M9 strap under a
16 um pad in two bump rows (``build/mlsd_top/final/bump_sources.toml``). The memories
draw their planned loads and each tile an estimated 25 mW, since the tile's workload
power is not yet measured.

Not checked
===========

The GDS was not run through DRC or LVS, and no whole sign-off run has been made on the
top. The tree does not balance at FF, and four memories miss their clock lead.
