===============================================
Top level: clock tree, routing and GDS merge
===============================================

The top level was taken from synthesis to a merged GDS with ``make top-final`` on the
tile's routed views (LEF of 76.248 x 92.6 um, Liberty for SS, TT and FF, netlist and
parasitics). The die came out at 919.62 x 98.01 um, wider than the planned 866 um
because the routed tile is 76.2 um wide instead of 69 um. Detailed routing ended with
no violation, and ``check_antennas`` found none. The GDS holds the standard cells and
the tile's GDS as instances, while the memories stay empty cells with their LEF.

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
column meets tile 0's registers. Two were needed on the tiles' side::

    cts: round 0, tile 0 registers 532.0 ps, bus column 582.5 ps
    cts: round 1, tile 0 registers 571.8 ps, bus column 581.9 ps

The figures below are from the tree stage on placement parasitics. Tile registers are
counted as their pin arrival plus the insertion.

=========================================  ==========  ==========  ========
Figure                                     SS (late)   FF (early)  Target
=========================================  ==========  ==========  ========
tile clock pins                            378.7-382.1 209.3-212.2
largest step between neighbouring pins     2.1 ps      1.8 ps      20 ps
top registers                              567.2-589.8 292.3-310.0
bus column against tile 0's registers      10.1 ps     3.9 ps      20 ps
skew over every register, top and tiles    22.6 ps     17.7 ps     100 ps
ring registers                             124.9-125.8 55.8-59.0
=========================================  ==========  ==========  ========

Each memory is hung, through a buffer of its own placed at the driver of the chosen
net, on the lowest net of its writers' branch at which it leads them by at least
40 ps at FF (50 ps of macro hold and 8 ps of uncertainty, less the writers'
clock-to-output). Twelve memories reached it or came within 9 ps. The two reorder
banks (-3.1 and +4.4 ps) and ``u_sample_bank0`` (+9.9 ps) did not, because their
writers sit on leaf nets whose branch offered no earlier net before the search stopped,
so their inputs were left to hold repair.

Three faults were found and mended on the way:

- With one tree per net (the root and each gated net listed apart), the gated branches
  were not balanced against the free ones, and the top's registers spread from 605.8
  to 889.3 ps at SS. Building the top's tree in one call with the tiles detached
  brought the spread to 22.6 ps.
- Memory clock pins hung straight onto upper tree nets loaded those nets with long
  wires, and the top's registers spread from 655.7 to 1190.7 ps. Each memory now has
  its own buffer.
- The tile's views were not read at first, because make exported the Liberty paths
  without a value, and the provisional insertion of 150 ps stood in. The stage now
  reads them, and the log names the source.

Repair and routing
==================

Setup is repaired in the ``func`` mode and hold with ``scan_en`` free, at SS and FF
together. With ``scan_en`` free the flow also timed ``scan_en`` at the 1 GHz budgets,
across the whole strip into every tile and ring register (-578.0 ps after repair), a
path that never runs faster than the shift clock, and setup repair spent its effort
there.
Every net on a tile's ``w_*`` or ``e_*`` pin is kept from repair from global placement
on. Before that, repair at placement had put buffers on several of the nets between the
bus column and tile 0, which ``make check-hops`` found.

The first final report showed no wire delay at all, because the extraction was not
read back for timing. The final stage now writes the SPEF and reads it again.

==================================  ===========  ===========
Figure (SS unless named)            Estimate     Extracted
==================================  ===========  ===========
clock latency, clk                  501.2 ps     470.8 ps
clock latency, clk at FF            284.6 ps     269.2 ps
setup WNS, func                     -398.9 ps    -438.1 ps
hold WNS, SS                        31.5 ps      17.4 ps
hold WNS, FF                        8.4 ps       5.7 ps
SLVT share                          4.9%         4.9%
==================================  ===========  ===========

Every path that fails setup in the layout's report starts at ``scan_in[1]`` to
``scan_in[15]`` or ends at ``scan_out[11]`` to ``scan_out[15]``, the tile scan ports on
the west edge, timed in ``func`` at 500 ps budgets across up to 860 um of strip.

Routed checks
=============

=========================  ==========================================  ==========
Check                      Result                                      Verdict
=========================  ==========================================  ==========
flat timing, func SS       setup -442.7 ps (``scan_in[14]`` to tile 7  fail
                           SI), hold +17.0 ps
flat timing, func FF       setup -42.9 ps (same path), hold +5.4 ps    fail
flat timing, shift SS      setup +770.8 ps, hold +17.0 ps              pass
flat timing, shift FF      setup +894.3 ps, hold +5.4 ps               pass
hop nets                   1985 nets, longest between tiles 5.52 um,   pass
                           no buffer
SLVT share                 top 4.9%, tile 12.4%                        pass
drop, VDD at the bumps     1.87 %                                      estimate
drop, VSS at the bumps     1.54 %                                      estimate
=========================  ==========================================  ==========

The flat timing reads both levels' routed netlists, the top's extracted parasitics and
the tile's parasitics on each of the eight instances, one mode and corner a session.
The drop is fed at 210 points on VDD and 220 on VSS, five along each M9 strap under a
16 um pad in two bump rows (``build/mlsd_top/final/bump_sources.toml``). The memories
draw their planned loads and each tile an estimated 25 mW, since the tile's workload
power is not yet measured.

Not checked
===========

The skew over every register was not yet measured flat at the time of this record;
the figures above are the tree stage's. The GDS was not run through DRC or LVS, and
no whole sign-off run has been made on the top.
