================================
bardiglio-mlsd integration notes
================================

``mlsd_top`` is delivered as one hard block that contains its eight tiles and
15 SRAMs. It is a strip of 919.62 x 98.01 um (90,132 um²), placed between the
equalizer on its south edge and the FEC decoder on its north edge. The outline
was fixed at RTL freeze and is final. The regions inside the strip are
described in *bardiglio-mlsd detector specification*, section Floorplan.

Unless a figure names another run, the figures below come from the routed
layouts of the sign-off run recorded in *Clean sign-off run* (runs), and the
views from ``make handoff`` on the same databases.

Pins
====

The pin positions below are measured on the routed top. x is counted from the
west edge and y from the south edge, in um. The north and south pins are on
M5, the west pins on M4.

==================================  =====  ==================================
Pins                                Edge   Position (um)
==================================  =====  ==================================
``tap_data[63:0]``                  south  x 2.2 to 261.0, interleaved with
                                           the sample pins
``tap_valid``, ``tap_word[1:0]``    south  x 69.0 to 69.4
``smp_valid``                       south  x 87.6
``smp_data[63:0]``                  south  x 90.7 to 137.9
``dec_data[15:0]``, ``dec_valid``   north  x 21.9 to 27.3
``clk``                             north  x 459.8
``scan_in[19:0]``                   west   y 2.2 to 93.9
``rst_n``                           west   y 46.3
``ring_clk``, ``ring_in``,          west   y 52.7 to 55.0
``ring_rst_n``, ``ring_upd``,
``ring_out``, ``ring_en``
``scan_out[19:0]``                  west   y 52.9 to 95.5
``scan_en``                         west   y 58.0
==================================  =====  ==================================

The sample and tap pins face the equalizer and the decision pins face the FEC
decoder, so both interfaces stay inside the top region's 261 um and neither
crosses the tile row. The LEF abstract read back into a fresh database has 198
signal pins (18 north, 132 south, 48 west) and pin shapes on M4 and M5.

Tiles
=====

The eight tiles are instances of one hardened block, ``mlsd_tile``, of
76.248 x 92.6 um. They stand in one row in R0, tile 0 next to the top region
and tile 7 at the east end, with a 5.4 um channel west of each. None is
mirrored, because the sample, tap and decision buses pass through each tile on
west and east pins at matched heights. The tile has 502 signal pins (248 west,
248 east and 6 north). The chip sees the tiles only inside ``mlsd_top``, and
the tile's views are delivered for flat timing through the block.

Clock
=====

``clk`` enters at x 459.8 um on the north edge, near the middle of the strip,
and drives one tree for the top's registers, the SRAMs and the eight tiles.
The chip delivers ``clk`` to that pin. ``ring_clk`` enters on the west edge at
100 MHz and is asynchronous to ``clk``.

====================================  =========  =========  =========
Clock arrival from the ``clk`` pin    SS         TT         FF
====================================  =========  =========  =========
mean at the top's own registers       473.9 ps   348.2 ps   275.4 ps
top Liberty, clock tree path, min     319.1 ps   230.0 ps   178.2 ps
top Liberty, clock tree path, max     493.2 ps   361.1 ps   286.0 ps
mean at the tile's registers, from    196.0 ps   141.3 ps   111.3 ps
the tile's own ``clk`` pin
====================================  =========  =========  =========

The mean arrivals are the sign-off's figures. The clock tree paths are read
from the top's Liberty views at the middle of their slew index, and the
maximum path ends inside the tiles, whose own trees add the tile's insertion
to the top's branch. The top's tree is balanced so that the tiles' registers
and the top's own registers see the clock at about the same time. Over all
42,015 registers of the flat layout the skew is 32.2 ps at SS and 15.4 ps at
FF (``make check-skew``). The clock skew over the top's own registers is
19.7 ps and the port skew at most 6.3 ps at SS. ``ring_clk`` arrives at the ring's registers 94.4 ps after its pin at
SS.

Supplies
========

The supply pins (``VDD`` and ``VSS``) are straps on M9, the block's top metal,
1.6 um wide. Each net has a strap every 43.2 um, VSS from x 10.8 um and VDD
from x 32.4 um, so the nets alternate every 21.6 um. The block's grid takes M7, M8 and M9 over its whole
outline, with M8 at 5.4 um.

The drop analysis feeds each rail at bump sites: a 16 um pad on every M9 strap
in two rows, centred at y 24.5 and 73.5 um, each modelled as points every
4 um along the strap under the pad (210 points on 21 VDD straps, 220 on 22 VSS
straps). The chip's bumps must land on the M9 straps in those rows, or the
chip must repeat the analysis with its own bumps. The drop ahead of the bumps
is the chip's.

The block keeps the static drop from the bumps to its cells within 3% per
rail, shared as 2.5% in the top level and 0.5% in the tiles. The top's own
analysis loads each tile with the power of the tile's own run.

===================  ==============  ==============
Level                Budget          Measured
===================  ==============  ==============
``mlsd_top``         2.5%            1.40% VDD, 0.99% VSS
``mlsd_tile``        0.5%            0.32%
===================  ==============  ==============

Power
=====

Power is measured on the testbench's workload at the typical corner, at
1.0 GHz. The block draws 213.5 mW, of which the eight tiles take 11.34 mW
each. The memories count with the kit's typical Liberty power, so the top's
figure is an estimate.

What the chip provides
======================

* ``clk`` at 1.0 GHz on its north pin, and ``ring_clk`` at 100 MHz on its west
  pin, both running during either reset.
* ``scan_en`` held low in functional mode. The block's ``func`` timing assumes
  it, and the ``shift`` mode runs both clocks at 100 MHz.
* ``rst_n`` low for at least 64 ``clk`` cycles and 6 ``ring_clk`` cycles, and
  ``ring_rst_n`` low for at least 6 ``ring_clk`` cycles and 4 ``clk`` cycles,
  as the specification's Resets section states.
* Drivers and loads within the port budgets below, and bumps on the M9 straps.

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

The top's Liberty views, read back around one instance with every port at
zero external delay, give the following worst arcs. They are written with
``scan_en`` free, so that they hold the arcs of both modes, and ``scan_en``
is the worst input because it fans out to every scan flop.

=============================================  =========  =========  =========
Arc of ``mlsd_top``                            SS         TT         FF
=============================================  =========  =========  =========
worst input setup (``scan_en``), period left   232.9 ps   432.4 ps   537.9 ps
worst input hold (``scan_in[19]``)             29.9 ps    24.0 ps    18.7 ps
slowest output (``scan_out[9]``)               694.5 ps   509.3 ps   400.2 ps
fastest output (``scan_out[19]``)              193.4 ps   128.4 ps   91.3 ps
=============================================  =========  =========  =========

Modes
=====

The block has two modes. In ``func``, ``scan_en`` is low, ``clk`` runs at
1.0 GHz and ``ring_clk`` at 100 MHz. In ``shift``, ``scan_en`` is high and
both clocks run at 100 MHz. Twenty scan chains are reachable at the pins,
numbered as in the specification's Top ports section. Chain 19 shifts on
``ring_clk`` and the others on ``clk``.

To enter ``shift``, the chip stops the sample and tap traffic, sets ``clk`` to
100 MHz, raises ``scan_en`` and then shifts. ``scan_en`` may change only while
both clocks run at 100 MHz with their rising edges together, and only from
3 ns to 7 ns after a rising edge at the pins. The ``SE`` pins are then timed in
neither mode, and from release 1.2 the tile spends no hold cells on them. On
release 1.2's flat layout ``scan_en`` reaches the 42,270 ``SE`` pins 65.6 to
1,024.2 ps after its pin at SS (41.1 to 616.6 ps at FF), and the registers'
clock edges arrive 86.1 to 515.6 ps after theirs (46.1 to 296.5 ps at FF). A
change inside the window therefore lands at least 2,550 ps after the latest
clock edge and settles at least 2,062 ps before the next
(``make top-r12-check-scan-enable-SS``, ``-FF``). The functional state is lost, so
on the way back ``scan_en`` is lowered, ``clk`` returns to 1.0 GHz, and both
resets are applied before traffic starts.

Reset sequencing
================

At power-up the chip:

1. starts ``clk`` and ``ring_clk``,
2. holds ``rst_n`` and ``ring_rst_n`` low for at least their minimum times,
3. releases ``ring_rst_n``, shifts the shift amount into the ring and pulses
   ``ring_upd``,
4. releases ``rst_n``, so that the image reaches the core before block 0
   arrives,
5. sends sample and tap words from the third rising ``clk`` edge after
   ``rst_n`` rises.

A core reset alone restarts the stream and returns the core's image to its
default, so the host sends the shift again, during or after that reset. When an
update was still in flight at the fall of ``rst_n``, the shift sent during the
reset may reach only a later block, which ``image_block`` names. A ring
reset alone leaves the traffic and the core's image as they are. A non-zero
drop count is a fault, and the host then applies a core reset.

Spare cells
===========

Each level carries groups of spare cells for a change in metal alone, of the
mix given in the specification's Spare cells section. A group's cells are
named ``spare_gNN_ROLE``, such as ``spare_g03_xnor2`` or ``spare_g03_flop``, and
all its inputs sit on the net ``spare_gNN_lo`` of its tie cell
``spare_gNN_tie``. ``spare_groups`` in ``flow/common/spares.tcl`` finds them by
name.

==============  ======  =====  ============================================
Level           Groups  Cells  Places
==============  ======  =====  ============================================
``mlsd_tile``   20      260    a 4 by 5 grid over the core, every cell
                               within 11.42 um of a group
``mlsd_top``    18      234    west of tile 0, near the logic of each cell
                               of a 6 by 3 grid over that region
==============  ======  =====  ============================================

The tile's groups are numbered west to east and then south to north, from
``spare_g00`` at the south-west. Their centres lie near x 10.6, 28.8, 47.3 and
66.0 um and y 9.7, 28.3, 46.0, 64.4 and 82.6 um in the tile, and each group
fits in a box of 4.4 by 5.1 um at most. The top's groups stand at these places
of their tie cells, in the top's coordinates:

==============  ============  ==============  ============
Group           Tie (um)      Group           Tie (um)
==============  ============  ==============  ============
``spare_g00``   7.29, 16.2    ``spare_g09``   156.0, 52.9
``spare_g01``   7.29, 1.08    ``spare_g10``   196.4, 50.8
``spare_g02``   92.3, 42.1    ``spare_g11``   241.7, 48.6
``spare_g03``   137.4, 42.1   ``spare_g12``   31.2, 75.1
``spare_g04``   206.6, 11.1   ``spare_g13``   62.3, 79.1
``spare_g05``   245.8, 17.3   ``spare_g14``   98.4, 85.6
``spare_g06``   30.6, 52.7    ``spare_g15``   155.4, 80.7
``spare_g07``   61.5, 53.5    ``spare_g16``   188.4, 74.3
``spare_g08``   108.9, 48.1   ``spare_g17``   243.2, 80.5
==============  ============  ==============  ============

Release 1.3 is the first change that draws on them. It takes the tie cell of
``spare_g12`` alone, whose net now also holds the 16 ``A3`` pins of the output
stage at 0, and leaves every gate and flop on its tie net:

======================================  ============================  ==========================
Groups                                  Used                          Remaining
======================================  ============================  ==========================
``spare_g12`` of the top                its tie cell, for 16 pins at  all 12 gates and the flop
                                        0 (a tie cell drives any
                                        number of such pins)
``spare_g00`` to ``spare_g11`` and      nothing                       all 13 cells
``spare_g13`` to ``spare_g17`` of the
top
``spare_g00`` to ``spare_g19`` of the   nothing                       all 13 cells
tile
======================================  ============================  ==========================

A change uses a spare cell in three steps on the routed database: the cell's
inputs are taken off the tie net and joined to the nets of the change, its
output drives the new load, and the nets whose pins changed lose their wires
and are routed again incrementally. The base layers stay as they are, so only
the metal and via masks change. A spare flop has its clock pin on the tie net
as well, and is joined to the nearest leaf net of the clock tree when used.
Each tile's own groups can only serve that tile, since the eight tiles are one
layout, so a change inside the tiles is the same in all eight.

Views
=====

``make handoff`` writes the views of each level from its final database into
``build/handoff/LEVEL``, and ``make handoff-readback`` reads them back. Release
1.1's top has its views in ``build/handoff/mlsd_top_eco``, written the same way
from the ECO's final database, release 1.2's levels in
``build/handoff/mlsd_tile_r12`` and ``build/handoff/mlsd_top_r12``, and
release 1.3's top in ``build/handoff/mlsd_top_r13``, whose tile is release
1.2's. Release 1.3's folder also holds its mask list (``mask_list.txt``), the
layers on which its GDS differs from release 1.2's, one per line with the
number and area of the differing shapes. These are the masks that a metal
change of release 1.2's chip makes again: M2, M3, M4, V2 and V3.

=============  ==================================================================
View           Content
=============  ==================================================================
GDS            the merged layout, the top's with its tiles and with the SRAMs as
               boxes that hold the pins of their LEF (the kit has no SRAM layout)
LEF            the abstract: outline, pins as routed, obstructions and the M9
               supply pins
Liberty        timing at SS, TT and FF, each written in a session with that
               corner alone, from constraints without a driving cell and with
               ``scan_en`` free
Netlist        the final Verilog netlist without fill and tap cells, the top's
               with the tiles as instances of ``mlsd_tile``
SPEF           the extracted parasitics, at SS, TT and FF
SDC            the constraints of the ``func`` and ``shift`` modes, resolved on
               the final database
Database       the final OpenROAD database
=============  ==================================================================

Timing the top with the tile's Liberty view leaves out the paths inside the
tiles, so the block is closed, and can be checked by the chip, with flat timing
through all eight tiles.

The kit's SRAM views are typical only, and the flow uses them at every corner.
Every timing and power figure of the top that involves an SRAM, and the top's
Liberty views, rest on them and are therefore estimates. The extraction has one
set of rules, so the three SPEF files of a level hold the same parasitics.

1.1 GHz grade
=============

Release 2.0 adds a second grade, which runs ``clk`` at 1.1 GHz (909 ps) in
``func`` and decides 6.6 Gsymbol/s. It is its own pair of levels: the grade's
tile (``build/mlsd_tile_g11``) and the grade's top (``build/mlsd_top_g11``),
whose eight tiles are all the grade's tile. A tile of one grade is never
placed in the other grade's top, because the tops' clock trees are balanced
to their own tile's insertion delay and the tiles' hop budgets are half of
their own period. The outline, pins, pin order, tile slots, SRAMs, floorplan,
modes, resets, ring and port budgets are those of the 1.0 GHz grade, and the
function is release 1.3's. ``ring_clk`` and the ``shift`` mode stay at
100 MHz.

The chip provides ``clk`` at 1.1 GHz in ``func``. The port budgets of Port
budgets are absolute delays and hold unchanged, counted from the grade's own
mean clock arrival (449.5 ps at SS, 330.3 ps at TT, 262.0 ps at FF). Every
view of the grade is written and read back by ``make handoff`` into
``build/handoff/mlsd_tile_g11`` and ``build/handoff/mlsd_top_g11``, with the
grade's constraints (``constraints/mlsd_tile_g11.sdc``,
``constraints/mlsd_top_g11.sdc``). Its Liberty views are the only valid
timing of the grade: a view of the 1.0 GHz grade must not be used for it.

==================================  ==================  ==================
Figure at TT, on the workload       1.0 GHz grade       1.1 GHz grade
==================================  ==================  ==================
power of the block                  208.9 mW (1.3)      233.2 mW
power of one tile                   10.76 mW (1.2)      12.39 mW
static drop, top                    1.40%               1.67%
static drop, tile                   0.31%               0.29%
==================================  ==================  ==================

The grade's top analysis of the drop loads each SRAM with its locked draw
scaled by the clock ratio (5.5, 4.4 and 3.3 mW) and each tile with its own
run's power. The grade's tile leaks more, 0.071 mW at TT against 0.043 mW, and
0.373 mW at SS (100 C) against 0.248 mW by the project's own count, because
22.5% of its cells are SLVT against 13.9%.

Release 2.1 of the 1.1 GHz grade
================================

Release 2.1 replaces the grade's tile and keeps its top. The tile
(``build/mlsd_tile_r21``) holds the data registers of its four ring stages
through clock gates that open only on a step (*bardiglio-mlsd detector
specification*, section Ring stage clock gates), and draws 8.18 mW on the
tile's workload at TT against release 2.0's 12.39 mW. Its ports, pins, pin
order, outline, obstructions and layers are release 2.0's: its LEF equals
release 2.0's (``make check-lef-r21``), and its sign-off's frozen check
against release 2.0's final DEF keeps ports, pins, pin order and outline. Its
mean clock arrival is 193.1, 140.8 and 112.0 ps at SS, TT and FF, 5.2, 2.9
and 1.7 ps earlier than release 2.0's, and on release 2.0's top the hop column
stays within 20 ps of tile 0's clock pin (9.1 ps at SS, 11.4 ps at FF).

The top of release 2.1 (``build/mlsd_top_r21``) is release 2.0's routed top
unchanged: its final DEF, netlist, parasitics and feed points are release
2.0's byte for byte (``make top-r21-unchanged``), and only its GDS differs, by
the tile's layout. A chip that holds release 2.0's pair takes release 2.1's
tile into the same slots with no change of floorplan, clock tree or routing;
the top's flat timing through the eight tiles must be run again on the new
tile's netlist and parasitics, as ``make top-r21-checks`` does.

The tile's Liberty views are written again from its own database. They differ
from release 2.0's at the pins whose paths changed, and neither was compared
with the other arc by arc. The hand-off views of both levels are in
``build/handoff/mlsd_tile_r21`` and ``build/handoff/mlsd_top_r21``
(``make handoff``); the top's are written from release 2.0's routed database
with release 2.1's tile views. A view of release 2.0's tile must not be used
with release 2.1's layout, nor the other way round: the LEF is the same, the
timing is not.

==================================  ==================  ==================
Figure at TT, on the workload       Release 2.0         Release 2.1
==================================  ==================  ==================
power of the block                  233.2 mW            199.5 mW
power of one tile                   12.39 mW            8.18 mW
static drop, top                    1.67%               1.67%
static drop, tile                   0.29%               0.27%
tile leakage at TT / SS 100 C       0.054 / 0.373 mW    0.025 / 0.197 mW
==================================  ==================  ==================

The saving depends on the traffic. The gates open on every step, so at the
full rate of 6 symbols per cycle, with every ring slot busy, release 2.1's
tile draws about what release 2.0's does. The figures above are on the workloads of
the sign-off, in which a tile's ring holds a step in 35 to 56% of the cycles.

Releases 1.4, 2.2 and 3.1
=========================

Releases 1.4, 2.2 and 3.1 replace releases 1.3, 2.1 and 3.0 as the products
of the 1.0 GHz grade, the 1.1 GHz grade and the 130 um derivative. Each keeps
its grade's tile (releases 1.2, 2.1 and 3.0) and changes the top alone: the
scheduler's sample reader leaves a core reset with its offsets one and two
cycles behind the frame counter, so that a stream with a word at the first
transfer edge and in every cycle after it is decoded from its own words
(*bardiglio-mlsd detector specification*, section Sample reader after a core
reset). In releases 1.3, 2.1 and 3.0 such a stream loses bank reads until its
first gap, its first blocks are decoded from stale words and ``drops`` stays
0. A chip that keeps one of those releases must not send a sample word at the
first transfer edge after a core reset.

Each top is its released top's routed database with nine ``OR2x2`` gates
added in fill beside the offset registers and 19 to 23 nets routed again.
Its ports, pins, pin order, outline, clock tree and the place of every other
cell are the released top's, which the sign-off's frozen check against the
released final DEF confirms, and its LEF equals the released top's in every
pin, obstruction and layer (``make check-lef-r14``, ``check-lef-r22``,
``check-lef-r31``). The gates are new cells, so each change needs new base
masks as well as metal. The hand-off views are in
``build/handoff/mlsd_top_r14``, ``mlsd_top_r22`` and ``mlsd_top_r31``
(``make handoff``), written again from each changed database on its grade's
tile views; the tile's views are those of its release.

130 um derivative
=================

Release 3.0 is the detector for a slot of 130.0 um from north to south and at
most 720 um long, between the same neighbours, at 1.0 GHz and with release
1.3's function. It is its own pair of levels: the derivative's tile
(``build/mlsd_tile_h130``, 56.916 x 124.46 um) and the derivative's top
(``build/mlsd_top_h130``, 708.102 x 129.87 um), whose eight tiles are all the
derivative's tile. Neither level is ever mixed with another release's: the
top's tree is balanced to this tile's insertion, and the tile's hop hold
budget (46 ps) follows from this top's tree. The tile keeps release 1.2's
ports and the edge, layer and order of every pin, spread over its taller
edges. Modes, resets, the ring, the port budgets and the views are those of
the 1.0 GHz grade.

==================================  =====  ==================================
Pins of the derivative              Edge   Position (um)
==================================  =====  ==================================
``tap_data[63:0]``                  south  x 2.2 to 203.8, interleaved with
                                           the sample pins
``tap_valid``, ``tap_word[1:0]``    south  x 50.0 to 50.4
``smp_valid``                       south  x 69.0
``smp_data[63:0]``                  south  x 87.6 to 137.1
``dec_data[15:0]``, ``dec_valid``   north  x 5.2 to 8.5
``clk``                             north  x 354.1
``scan_in[19:0]``                   west   y 2.2 to 127.5
``scan_out[19:0]``                  west   y 64.6 to 127.4
``ring_clk``, ``ring_in``,          west   y 58.8 to 61.5
``ring_out``, ``ring_rst_n``,
``ring_upd``, ``ring_en``
``scan_en``                         west   y 66.7
``rst_n``                           west   y 107.6
==================================  =====  ==================================

The supply pins are M9 straps every 43.2 um, as in release 1.0, and the drop
analysis feeds each rail at a 16 um pad on every M9 strap in three rows,
centred at y 21.6, 64.9 and 108.2 um. The chip's bumps must land on the M9
straps in those rows, or the chip must repeat the analysis with its own bumps.

========================================  ======================  =================
Figure, sign-off                          Release 1.3 (tile 1.2)  Derivative
========================================  ======================  =================
mean clock arrival at the top's           473.9 / 348.2 /         419.6 / 301.9 /
registers, SS / TT / FF (ps)              275.4                   234.6
mean clock arrival at the tile's          197.0 / 142.1 /         213.1 / 155.0 /
registers from its ``clk`` pin (ps)       112.1                   123.4
power of the block at TT, workload        208.9 mW                207.5 mW
power of one tile at TT, workload         10.76 mW                10.63 mW
static drop, top / tile                   1.40% / 0.31%           1.49% / 0.25%
========================================  ======================  =================

The port budgets of Port budgets count from the derivative's own mean clock
arrival. Its Liberty views are the only valid timing of the derivative.

The top's groups of spare cells stand west of tile 0 and are placed after
repair, each where it reaches the most cells (130 um derivative, Spare cells,
in *bardiglio-mlsd detector specification*). There are 37, named
``spare_g00`` to ``spare_g36`` in the order of placement, and every cell of
the top region lies within 18.5 um of one, several of them inside the
memories' pin channels. The corridor's clock buffers and the east margin's tie
cells carry no group, so a change there takes a spare from tile 0's side of
the top region or a new cell. The tile has 21 groups on a 3 by 7 grid, every
cell within 11.1 um of one. ``make handoff`` writes the derivative's views into
``build/handoff/mlsd_tile_h130`` and ``build/handoff/mlsd_top_h130`` and reads
them back.

Changes after release
=====================

A functional change after release leaves the released RTL, scripts,
constraints and databases as they are, so that ``make`` still rebuilds the
release byte for byte. The change is made as an ECO:

1. the RTL and testbench change is a patch in ``eco/``, which ``make`` applies
   to a copy of the frozen sources in the build folder, with the reference
   model's cases generated again from the patched model,
2. a script on the released top's final database brings the changed logic in,
   places the new cells in fill with every start cell locked, reroutes the
   touched nets incrementally and writes a new database, which the unchanged
   final stage turns into the DEF, netlist, parasitics and GDS,
3. the ECO has its own sign-off configuration, with the same limits and bump
   file, the patched copy's RTL, its synthesis as the reference of the
   equivalence check, and a ``[frozen]`` table with the released top as its
   start and the ECO's own targets as goals.

Release 1.1 is the first such change, Gray-coded symbols on ``dec_data``
(*bardiglio-mlsd detector specification*, section Changes after release).

=========================  =============================  ================================  ==============================
Item                       Release 1.1                    Release 1.2                       Release 1.3
=========================  =============================  ================================  ==============================
Patch                      ``eco/gray_symbols.patch``     none, release 1.1's sources       ``eco/valid_zero.patch``,
                                                                                            after release 1.1's
Make rules                 ``eco/gray_symbols.mk``        ``eco/spare_cells.mk``,           ``eco/valid_zero_rtl.mk``,
                                                          ``flow/tile_r12/tile_r12.mk``     ``eco/valid_zero.mk``
Layout script              ``eco/gray_symbols.tcl``       ``eco/spare_cells.tcl``,          ``eco/valid_zero_plan.tcl``,
                                                          ``flow/tile_r12``                 ``eco/def_eco.py``,
                                                                                            ``eco/route_held.tcl``
Sign-off configuration     ``signoff/mlsd_top_eco.toml``  ``signoff/mlsd_tile_r12.toml``,   ``signoff/mlsd_top_r13.toml``
                                                          ``signoff/mlsd_top_r12.toml``
Build folder               ``build/mlsd_top_eco``         ``build/mlsd_tile_r12``,          ``build/mlsd_top_r13``
                                                          ``build/mlsd_top_r12``
=========================  =============================  ================================  ==============================

``make`` builds all four releases. ``make tile-final`` and ``make top-final``
give release 1.0's tile and top in ``build/mlsd_tile`` and ``build/mlsd_top``.
``make eco-final`` gives the 1.1 top in ``build/mlsd_top_eco`` from release
1.0's top. ``make tile-r12-final`` gives the 1.2 tile in
``build/mlsd_tile_r12`` from release 1.0's tile placement, and
``make top-r12-final`` the 1.2 top in ``build/mlsd_top_r12`` from the 1.1 top,
on the 1.2 tile. ``make top-r13-final`` gives the 1.3 top in
``build/mlsd_top_r13`` from the 1.2 top, on the same tile.
``make tile-g11-final`` and ``make top-g11-final`` give the levels of the
1.1 GHz grade (release 2.0) in ``build/mlsd_tile_g11`` and
``build/mlsd_top_g11``, laid out anew from their sources. ``make
tile-r21-final`` gives release 2.1's tile in ``build/mlsd_tile_r21`` from the
copy patched with ``eco/ring_gates.patch``, and ``make top-r21-final``
release 2.1's top in ``build/mlsd_top_r21``, release 2.0's top on that tile.
``make tile-h130-final`` and ``make top-h130-final`` give the 130 um
derivative (release 3.0). ``make top-r14-final``, ``make top-r22-final`` and
``make top-r31-final`` give the tops of releases 1.4, 2.2 and 3.1 in
``build/mlsd_top_r14``, ``build/mlsd_top_r22`` and ``build/mlsd_top_r31``
from the tops of releases 1.3, 2.0 and 3.0, with the copy patched with
``eco/frame_reset.patch`` (make rules ``eco/frame_reset_rtl.mk`` and
``eco/frame_reset.mk``, layout script ``eco/frame_reset.tcl``). ``make
signoff`` runs the sign-off command on all fifteen configurations, at most
three at a time and each top after its tile, and the project's checks on
every top and on the 1.2, 2.0, 2.1 and 3.0 tiles.

Release 1.3's top is a drop-in for release 1.2's at the chip. Its LEF equals
release 1.2's in every pin, obstruction and layer (``make check-lef-r13``),
its cells, places and base layers are release 1.2's, and only the masks M2,
M3, M4, V2 and V3 change (``make mask-list-r13``). Its Liberty views are
written again from its own database, and were not compared arc by arc with
release 1.2's. The change is a metal change of a built chip, so a design that takes release
1.3 needs no new base masks.

The script of release 1.3 finds the output registers by their RTL names, the
gate on each register's ``D`` pin and the one input of that gate that carries
the register's own output, and moves that input to the tie net of the nearest
spare group. The router moves the neighbours of every net that it routes, so
the new wiring is routed in a scratch database in which every other net near
the change is special and therefore held, and is then spliced into release
1.2's DEF. The pins' old via sites are kept by blockages with holes at those
sites, so that V1 and M1 stay as they were.

Release 1.2's tile is a drop-in for release 1.0's. Its LEF equals release
1.0's in every pin, obstruction and layer (``make check-lef-r12``), its ports,
pins, pin order and outline are frozen against release 1.0's final DEF, and
its mean clock arrival is 197.0, 142.1 and 112.1 ps at SS, TT and FF, within
1 ps of release 1.0's, so the top's tree needs no change. Its Liberty views
differ from release 1.0's at the pins whose paths changed. The hop inputs now
carry delay cells, whose setup at SS is up to 30 ps longer, and ``scan_en``,
whose ``SE`` pins are no longer repaired for hold, has a positive hold
requirement at the pin, which neither mode times.

The script of release 1.1 finds the registers by their RTL names. For each
symbol it follows the low row bit from its register through inverters and
buffers to the inputs whose logic reaches the output register of that bit
alone, and gives those inputs the XNOR of their net with the high row bit's
``QN``, which is ``s[1] ^ s[0]`` in the polarity of the net that it replaces.
The row register's own hold path and the scan chain keep the old net. Each gate
goes into the nearest run of touching fill cells that covers it, within 20
rows of its load. A run that ends flush with the gate is taken over one that
leaves a gap, unless that one is more than 2 um nearer, and the fill stage
fills the gap.
The script stops with an error where a net joins the output register's logic
with any other register's, so a netlist of another shape cannot be patched
wrongly.

The ECO stage of the flow, between routing and the final stage, changes no
function. It times the routed database on extracted wires read for each
corner and repairs what is left of setup, hold, slew, capacitance and fanout.
Where nothing is left it passes the database on unchanged. Otherwise the new
and resized cells are legalised with every other cell locked, the nets on
their pins lose their wires, and an incremental global route and a detailed
route join them again. The changes are listed in ``reports/eco.changes.rpt``.
