===========================================
Top level: first placement of the full RTL
===========================================

The top level was taken from synthesis through floorplan, scan swap, power grid,
pins, global placement, scan stitch, placement repair and detailed placement with
``make top-place``, and then held to its targets with ``make check-floorplan-top``.
The tiles are a provisional abstract (69.012 x 92.61 um, pins on the tile's edges,
supply pins on M6) made from the tile's port list, because the tile flow has not yet
written its views. Every timing figure below rests on that abstract, on ideal clocks
and on the typical-only memory views, so it is an estimate.

.. image:: top_place.png

Memories are green with their pin channels in orange, tiles blue, tile channels red
and the bus column light green. Scan flops are purple, other cells grey.

Outline
=======

The region width is computed by the floorplan script from the netlist. Utilization
counts standard cells (as scan flops) and memories over the region, as sign-off
counts its utilization over a core. At 52% this gives the width by area, which is
then compared with the width that the south memory row needs.

::

    floorplan: cells 2574.9 um2 with scan, memories 10705.3 um2, region 260.604 um (260.574 by area, 249.410 by rows)
    floorplan: die 861.300 x 98.010 um, 8 tiles

Counted as cells over the free area alone, the region could not reach 52% at all:
the memory rows set a width of 249.4 um, at which the cells fill about 19% of the
free area. The plan's estimate of 265 um agrees with the reading above.

Channel blockages
=================

The first placement, still on the port-complete top with its units left out, stopped
in legalization::

    [WARNING DPL-9532] 5174 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_178_1_Right_3779.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The hard blockages over the tile channels covered the end caps and taps that the
channel rows keep. The blockage is now cut back to the nearest fixed cell at each
side of the channel, so the channel still takes no logic.

Bus column
==========

The launch and capture cells of the tile buses are found from the first tile's west
pins, through the inverters that follow flops with an inverted output only. When the
group was made in the floorplan stage, the scan swap replaced the flops by new
instances outside the group, and only the 151 inverters stayed in the column. The
group is now made just before global placement.

Results
=======

==========================  ==============  ==========
Figure                      Before          After
==========================  ==============  ==========
Stage reached               legalization    placement
Cells in the bus column     151             392
Setup WNS (SS, ideal)       not reached     +17.3 ps
Setup TNS                   not reached     0 ps
Hold WNS (SS, ideal)        not reached     -6.3 ps
Global placement overflow   0.099           0.099
Cells after repair          not reached     16,771
Floorplan check failures    not run         0
==========================  ==============  ==========

The worst setup path runs from ``scan_en`` to a sample buffer register. The hold
misses are the tap and sample input ports into their port registers, at zero input
delay and before the clock tree. Repair placed 89 buffers for 15 slew and 2
capacitance misses. All 20 scan chains are complete: chains 0 to 15 pass through the
tiles, chains 16 to 18 hold 1448, 1448 and 1447 core flops, and chain 19 holds the
89 ring flops.

Not checked
===========

No clock tree, routing, DRC or drop analysis has run on the top. The grid passed
``check_power_grid`` on both nets, with no via checked against the deck. Timing into
and out of the tiles is not judged, since the provisional abstract has no Liberty.
