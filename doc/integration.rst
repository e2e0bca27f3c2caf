================================
bardiglio-mlsd integration notes
================================

``mlsd_top`` is delivered as one hard block that contains its eight tiles and
15 SRAMs. It is a strip of about 866 x 98 um (estimate), placed between the
equalizer on its south edge and the FEC decoder on its north edge. The outline
is fixed at RTL freeze from the first placed utilization, and until then the
chip floorplan should treat it as an estimate. The regions inside the strip
are described in *bardiglio-mlsd detector specification*, section Floorplan.

Pins
====

==================================  =====  ======================================
Pins                                Edge   Position
==================================  =====  ======================================
``smp_valid``, ``smp_data``,        south  west end, within the top region's
``tap_valid``, ``tap_word``,               265 um
``tap_data``
``dec_valid``, ``dec_data``         north  west end, within the top region's
                                           265 um
``clk``                             north  middle of the strip, about 433 um
                                           from the west edge
``rst_n``, ``ring_clk``,            west
``ring_rst_n``, ``ring_in``,
``ring_en``, ``ring_upd``,
``ring_out``
``scan_en``, ``scan_in``,           west
``scan_out``
==================================  =====  ======================================

The sample and tap pins face the equalizer and the decision pins face the FEC
decoder, so both interfaces stay short and neither crosses the tile row.

Tiles
=====

The eight tiles are instances of one hardened block, ``mlsd_tile``, from one
abstract of 69 x 92.6 um (estimate). They stand in one row in R0, tile 0 next
to the top region and tile 7 at the east end. None is mirrored, because the
sample, tap and decision buses pass through each tile on west and east pins at
matched heights, and a mirrored copy would turn them around. The chip sees the
tiles only inside ``mlsd_top``. The tile's views are delivered as well, for
flat timing through the block.

Clock
=====

``clk`` enters at the middle of the north edge and drives the block's tree,
which balances the eight tiles and the top region to within 100 ps. The chip
delivers ``clk`` to that pin. The block's clock latency is given by its Liberty
view and is an estimate until the block is routed. ``ring_clk`` enters on the
west edge at 100 MHz and is asynchronous to ``clk``.

Supplies
========

The supply pins (``VDD`` and ``VSS``) are straps on M9, the block's top metal.
The block's drop analysis feeds them at bump sites on those straps, so the
chip's bumps must land on the M9 straps. The block keeps the static drop from
the bumps to its cells within 3% per rail, shared as 2.5% in the top level and
0.5% in the tiles. The drop ahead of the bumps is the chip's. The block's grid
takes M7, M8 and M9 over its whole outline.

Port budgets
============

A budget is counted from the mean arrival of the clock at the block's
registers. An input budget is the time after the edge by which the chip's
driver outside the block has settled, and an output budget is the time before
the next edge that the chip's receiver needs. Holds are counted from the same
edge with a minimum delay of 0. All ports are timed with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

=====================================  ============  ============  ===========
Ports                                  Clock         ``func``      ``shift``
=====================================  ============  ============  ===========
``smp_valid``, ``smp_data``            ``clk``       450 ps in     5 ns
``tap_valid``, ``tap_word``,           ``clk``       500 ps in     5 ns
``tap_data``
``dec_valid``, ``dec_data``            ``clk``       400 ps out    5 ns
``ring_in``, ``ring_en``,              ``ring_clk``  5 ns in       5 ns
``ring_upd``
``ring_out``                           ``ring_clk``  5 ns out      5 ns
``scan_en``, ``scan_in``,              either        held          5 ns
``scan_out``
=====================================  ============  ============  ===========

In ``func`` the scan ports are held, with ``scan_en`` low. In ``shift`` every
port has 5 ns of the 10 ns period. ``rst_n`` and ``ring_rst_n`` are
asynchronous and need only their minimum low times.

Modes
=====

The block has two modes. In ``func``, ``scan_en`` is low, ``clk`` runs at
1.0 GHz and ``ring_clk`` at 100 MHz. In ``shift``, ``scan_en`` is high and
both clocks run at 100 MHz. Twenty scan chains are reachable at the pins,
numbered as in the specification's Top ports section. Chain 19 shifts on
``ring_clk`` and the others on ``clk``.

To enter ``shift``, the chip stops the sample and tap traffic, sets ``clk`` to
100 MHz, raises ``scan_en`` and then shifts. The functional state is lost, so
on the way back ``scan_en`` is lowered, ``clk`` returns to 1.0 GHz, and both
resets are applied before traffic starts.

Reset sequencing
================

Both clocks must run during either reset. The minimum low times are given in
the specification's Resets section. At power-up the chip:

1. starts ``clk`` and ``ring_clk``,
2. holds ``rst_n`` and ``ring_rst_n`` low for at least their minimum times,
3. releases ``ring_rst_n``, shifts the shift amount into the ring and pulses
   ``ring_upd``,
4. releases ``rst_n``, so that the image reaches the core before block 0
   arrives,
5. sends sample and tap words from the third rising ``clk`` edge after
   ``rst_n`` rises.

A core reset alone restarts the stream and returns the core's image to its
default, so the host sends the shift again, during or after that reset. A ring
reset alone leaves the traffic and the core's image as they are. A non-zero
drop count is a fault, and the host then applies a core reset.

Views
=====

=============  ==================================================================
View           Content
=============  ==================================================================
GDS            the merged layout of ``mlsd_top`` with its tiles and SRAMs
LEF            the abstract of ``mlsd_top``: outline, pins, obstructions and the
               M9 supply pins
Liberty        the timing of ``mlsd_top``, one file per corner (slow and fast),
               each written in a session with that corner alone and from
               constraints without a driving cell
Netlist        the Verilog netlist of ``mlsd_top``, with the tiles as instances
               of ``mlsd_tile``
SPEF           the parasitics of ``mlsd_top``, one file per corner
SDC            the constraints of ``mlsd_top`` for ``func`` and for ``shift``
=============  ==================================================================

The tile's LEF, Liberty, netlist and SPEF are delivered in the same form.
Timing the top with the tile's Liberty view leaves out the paths inside the
tiles, so the block is closed, and can be checked by the chip, with flat timing
through all eight tiles.

The kit's SRAM views are typical only. The timing and power figures of the
block that rest on them, at either corner, are therefore estimates.
