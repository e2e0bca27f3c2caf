================================
Top of the 130 um derivative
================================

The derivative's top is release 1.3's synthesis at 1.0 GHz, laid out anew by
``flow/top_h130`` on the derivative's tile in a strip of 708.102 x 129.87 um.
Its floorplan, pins, grid, clock tree and bus column are built by query with
release 1.0's scripts on the new outline. The memory rows come from
``flow/top_h130/floorplan.tcl``, which stacks the reorder banks, and the
tree, repair and routed ECO are the 1.1 GHz grade's stages. Hold is repaired
in the ``func`` and ``shift`` modes, as in release 1.2. The figures below come
from the sign-off of the development build,
``signoff run signoff/mlsd_top_h130.toml --record``
(``build/signoff/mlsd_top_h130``), and from the project's checks on the same
layout, unless a row names another run.

.. image:: top_h130_route.png

Floorplan
=========

::

    floorplan: cells 2576.3 um2 with scan, memories 10705.3 um2, region 203.850 um (196.670 by area, 203.810 by rows)
    floorplan: die 708.102 x 129.870 um, 8 tiles
    pass  outline: die 708.102 um long and 129.870 um high, slot at most 720.0 by 130.0 um

The memory rows set the region's width, as the specification derives. The
south row holds the tap ring, the sample banks and decisions 0 and 1, and the
north row the stacked reorder banks and decisions 2 to 7. Samples and tap
writes enter on the south edge within x 2.2 to 203.8 um, decisions leave on
the north edge within x 5.2 to 8.5 um, and ``clk`` enters at x 354.1 um, the
middle of the north edge.

Attempts
========

=====  ==============================================  =================================================
Run    Change                                          Outcome
=====  ==============================================  =================================================
1      reorder banks stacked edge to edge              one M4 spacing fault left by the router at the
                                                       banks' abutted pin corners (``u_reorder_bank1``)
2      stacked 2.16 um apart; spare groups on a 6 by   routed clean; a repair buffer in the pin
       4 grid at the logic's centres, as release 1.2   channel of sample banks 1 and 2 lay 42.0 um from
                                                       a group; with a ``BUFx4`` on the tiles' branch
                                                       the hop column was 19.5 ps early at SS and 21.2 ps
                                                       early at FF (limit 20)
3      a group at the farthest cell until all are      6 by 4 grid and 10 more: 34 groups; 6 by 3 and 23
       within 20 um                                    more: 41; a group in each pin channel and six in
                                                       the middle band: still 20.7 um after 24 more
4      groups after repair where each reaches the      18 um: 51 groups; 21 um: 38; 24 um: 34 and still
       most cells within a radius, then at the         21.2 um after 8 more
       farthest cell
5      the tiles' branch delay cell                    ``BUFx12f``: column 7.3 ps early at SS, 19.0 ps
                                                       early at FF; none: 19.7 ps late at SS, 4.3 ps
                                                       early at FF
6      run 4 at 21 um and no delay cell, on the        37 groups, farthest cell 18.5 um; hop column
       tile's run 2                                    11.5 ps late at SS, 8.2 ps early at FF
=====  ==============================================  =================================================

Run 6 is the derivative's top. The deep pin channels (42 to 47 um from the
die edge to the middle band) collect hold and repair buffers next to the SRAM
pins, so a group placed before repair, or at the centre of the logic, could
not reach them. Placing the groups after repair by the cells that each one
reaches, with the channels' soft blockages open to them, met the reach with 37
groups (481 cells, 2.2% of the top's cells), against 18 in release 1.2's
shorter top region.

Without a delay cell the column is late at SS and early at FF. A cell moves
both corners the same way, so the best it could give was about 12 ps at each,
and it would also lengthen the tree below the first split, which the tile's
hop hold budget allows for. The flow therefore adds none, which keeps FF hold
on the hops into tile 0 and leaves 8.5 ps of the limit at SS.

Result
======

::

    SIGNOFF PASS mlsd_top_h130: 31 passed; not applicable: frozen, antenna, record

======================================  ===================  ===================
Figure                                  Release 1.3          Derivative
======================================  ===================  ===================
die (um)                                919.62 x 98.01       708.102 x 129.87
setup func SS / FF (ps)                 +17.8 / +320.4       +112.7 / +332.2
hold func SS / FF (ps)                  +16.5 / +5.2         +15.4 / +6.0
shift setup SS (ps)                     +754.4               +780.3
flat, func SS setup / FF hold (ps)      +26.6 / +11.2        +26.5 / +6.2
flat, func FF setup (ps)                +446.2               +441.1
flat, shift SS / FF setup (ps)          +752.8 / +885.1      +777.5 / +897.2
skew over 42,015 registers SS / FF      31.8 / 15.1 ps       39.0 / 15.3 ps
neighbouring tile clock pins SS / FF    5.4 / 3.5 ps         1.2 / 0.9 ps
hop column against tile 0 SS / FF       0.5 / 3.9 ps         11.5 / 8.2 ps
mean clock arrival SS / TT / FF (ps)    473.9 / 348.2 /      419.6 / 301.9 /
                                        275.4                234.6
hop nets, longest                       2,080, 5.52 um       2,080, 5.56 um
SLVT share of cells                     4.7%                 3.4%
hold cells                              1,145                948
cell area (um²)                         3,222.1              3,273.0
spare groups                            18, 234 cells        37, 481 cells
power on the workload at TT (mW)        208.88               207.52 (goal 214)
static drop (limit 2.5%)                1.40%                1.49%
======================================  ===================  ===================

Release 1.3's figures are those of release 2.0's clean run, which signed off
release 1.3's top again with the figures of release 1.3's own clean run (run
record *Release 2.0*). The mean arrival is 54 ps earlier at SS, and the trunk
from the middle of the north edge to the top region is about 105 um shorter.
The flat rows come
from ``make top-h130-checks`` on this layout, the tile being the derivative's
tile of run 2. Its worst flat setup path lies inside a tile
(``u_tile1/u_level.level[30]`` into ``u_tile1/u_energy.residual[41]``), and
its worst flat hold at FF is the top's own.

The sign-off's worst paths, in ``func``:

======  ======  ========  ================================================  ===================
Check   Corner  Slack     Path                                              Scan port
======  ======  ========  ================================================  ===================
setup   SS      +112.7    ``u_sample_buffer.read_bank_d2[0]`` into          none, so also the
                          ``u_sample_buffer.bus_data[3]``                   functional worst
setup   FF      +332.2    ``tap_data[48]`` into                             none
                          ``u_tap_stage.tap_data_q[48]``
hold    SS      +15.4     ``scan_in[19]`` into ``u_ring.image_ready`` (SI)  starts at one
hold    SS      +24.8     ``u_tap_stage.arrival_count[1]`` into             none: the worst
                          ``u_scheduler.assign_count[5]`` (SI)              functional
hold    FF      +6.0      ``u_lane7.fifo[56]`` into ``u_lane7.credit[1]``   none
                          (SI)
======  ======  ========  ================================================  ===================

The tree below the first split is 196.4 to 199.8 ps at SS
(``make top-h130-tree-split``), against 259.8 to 267.8 ps in release 1.0's top,
so the tile's hop hold budget of 46 ps holds (130 um derivative, Tile input
hold, in the specification).

Not done
========

The spare placement was not searched further than the radii above; a layout
with fewer than 37 groups may exist. The hop column's margin at SS is 8.5 ps.
