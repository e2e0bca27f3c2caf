=================================
Tile of the 130 um derivative
=================================

The derivative's tile is release 1.0's netlist at 1.0 GHz, laid out anew by
``flow/tile_h130`` in the outline that the 130 um slot leaves under the
corridor, with release 1.2's method: spare groups after the tree, both chains
stitched again by leaf, and hold repaired in the ``func`` and ``shift`` modes.
Its buses keep release 1.2's edges, layers and order, spread over the taller
west and east edges. The figures below come from the sign-off of the
development build, ``signoff run signoff/mlsd_tile_h130.toml --record``
(``build/signoff/mlsd_tile_h130``), unless a row names another run.

Outline
=======

The first placement (``make tile-h130-place``) sized the core from the
starting utilization:

::

    floorplan: die 56.916 x 124.460 um, core 54.756 x 122.040 um, 452 rows, cells 3873.5 um2 with scan
    utilization_pct 60.3

The core's 1,014 sites are fixed in ``flow/tile_h130/settings.tcl`` since.
The die of 7,083.8 um² is under the 7,150 um² goal. The west and east edges
carry 248 pins each over 122 um, 0.49 um apart, against 0.36 um in release
1.2's tile. ``make check-pin-order-h130`` compares the LEF with release 1.2's:
the same 502 signal pins, each on the same edge and layer, in the same order
along each edge. Its failing case moves ``w_smp_data[0]`` 1 um north in a copy
of the LEF, past two neighbours, and the check names it.

Constraints
===========

``constraints/mlsd_tile_h130.sdc`` is the 1.0 GHz grade's file with two
changes. The hop hold budget is 46 ps in place of 51 ps, because the tree
below the top's first split is about 200 ps in the derivative's shorter strip
against about 260 ps in release 1.0's (specification, 130 um derivative). The
scan inputs get no hold margin, as in the 1.1 GHz grade, since they come from
top ports and never from a neighbour.

Attempts
========

======  ==============================================  =========  ========  =========  =====  =========
Run     Change                                          Setup SS   Hold FF   Power TT   Hold   Cell area
                                                                                        cells  (um²)
======  ==============================================  =========  ========  =========  =====  =========
1       release 1.2's method, hold margin 6 ps, power   +30.0 ps   +6.9 ps   10.659 mW  721    4,146.7
        recovery after the tree (30 ps kept)
2       hold margin 10 ps, from run 1's gap             +32.7 ps   +10.9 ps  10.626 mW  710    4,144.9
======  ==============================================  =========  ========  =========  =====  =========

The hold margin is the largest gap between the estimate after the tree and
the sign-off's extracted hold at FF, over the endpoints estimated under 30 ps
(``make tile-h130-hold-gap``). On run 1 it was 9.9 ps on 4,143 endpoints, 99%
of them within 2.3 ps, against release 1.2's 5.5 ps, so run 2 repairs to
10 ps. On run 2 the gap is at most 10.2 ps on 4,138 endpoints (99% within
2.4 ps), 0.2 ps above the margin on its worst endpoint; no endpoint is
extracted under 0 ps, and the sign-off's hold at FF is +10.9 ps. Run 2 is the
derivative's tile.

Result
======

::

    SIGNOFF PASS mlsd_tile_h130: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

======================================  ===================  ===================
Figure                                  Release 1.2          Derivative
======================================  ===================  ===================
die (um)                                76.248 x 92.6        56.916 x 124.46
setup SS / TT / FF (ps)                 +34.8 / +211.2 /     +32.7 / +204.5 /
                                        +285.7               +281.2
hold SS / TT / FF (ps)                  +29.5 / +19.7 /      +33.4 / +20.5 /
                                        +12.0                +10.9
shift setup SS (ps)                     +4,562.0             +4,555.3
mean clock arrival SS / TT / FF (ps)    197.0 / 142.1 /      213.1 / 155.0 /
                                        112.1                123.4
hold cells (limit 1,000)                810                  710
SLVT share of cells                     13.9%                14.7%
cell area, spare cells included (um²)   4,153.0              4,144.9
power on the workload at TT (mW)        10.757               10.626 (goal 11.0)
leakage at TT, sign-off (mW)            0.043                0.046
static drop                             0.31%                0.25%
spare groups, farthest cell             20 groups, 11.4 um   21 groups, 11.1 um
======================================  ===================  ===================

The mean clock arrival is 16 ps later than release 1.2's at SS, because the
tree spans a 122 um tall core. The top's tree is balanced to this tile's own
views, so the tile is never placed in another release's top. The SLVT share
is counted on the final netlist by ``scripts/check_slvt.tcl``, and the hold
cells and spare reach by ``make tile-h130-check``.

Not done
========

The hold margin of run 2 was not derived a third time on run 2's own gap,
whose worst endpoint lies 0.2 ps above it. Leakage was not counted by the
project's own script at SS, as it was for the 1.1 GHz grade.
