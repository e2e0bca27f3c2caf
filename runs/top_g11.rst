====================================
Top of the 1.1 GHz grade at 909 ps
====================================

The grade's top is release 1.3's RTL (``eco/gray_symbols.patch`` and
``eco/valid_zero.patch`` on the frozen sources) synthesized at 909 ps and laid
out anew by ``flow/top_g11`` on the grade's tile and release 1.2's floorplan:
the same SRAM rows, tile slots, channels and grid, every signal pin where
releases 1.0 to 1.3 have it, 18 spare groups, and hold repaired in the
``func`` and ``shift`` modes, so that the top no longer carries release 1.0's
repair made with ``scan_en`` free. Release 1.3's top timed at 909 ps missed by
73.2 ps on ``scan_in[15]`` into tile 7's ``scan_in[1]`` (run record *1.1 GHz
grade: release 1.2's tile and release 1.3's top at 909 ps*). The figures below
come from ``signoff run signoff/mlsd_top_g11.toml`` on the development build
(``build/signoff/mlsd_top_g11``) and from the project's checks on the same
layout, unless a row names another run.

.. image:: top_g11_route.png

Core scan ports
===============

The scan port paths that cross the strip carry data only in ``shift``, but
``func`` times them under a 50 ps budget from the clock edge. The first layout
of the grade, on the tile of run 1 in *Tile of the 1.1 GHz grade at 909 ps*,
missed by 157.7 ps at the repair stage on the same path as release 1.3. The
wire from the west pins to tile 7 took about 600 ps through 20 buffers, and
inside the tile the scan input passed four delay cells (about 250 ps) before
its first flop::

    scan_in[1] (in)                       681.2
    input2008/Y (HB1xp67_ASAP7_75t_R)     724.2
    hold3867/Y (HB3xp67_ASAP7_75t_R)      811.1
    hold3868/Y (HB3xp67_ASAP7_75t_R)      891.9
    hold3869/Y (HB2xp67_ASAP7_75t_R)      946.0
    hold4781/Y (HB1xp67_ASAP7_75t_R)      980.1
    u_level.metric[22]$_DFF_P_/SI         980.2

Those cells were the hop hold budget of -51 ps applied to a pin that never
comes from a neighbour: each scan input comes from a top port over at least
the top region's width of buffered wire. The grade's tile constraints give the
scan inputs no hold margin, and flat hold through the eight tiles covers them.
On the tile of run 3 the worst core scan input has +74.0 ps
(``scan_in[10]`` into tile 5) and the worst core scan output +99.4 ps, so no
buffer was added in the channels and the chain order stays.

Layout runs
===========

=====  =============================================  ==========  =====================
Run    Change                                         Setup SS    Result
=====  =============================================  ==========  =====================
1      release 1.0's stages, repair and ECO in the    -157.7 ps   scan input paths miss
       sign-off's modes, tile run 1                   (repair)
2      tile run 3; the routed ECO's setup repair      +73.5 ps    sign-off: 143 pins
       held to sizing and threshold swaps             (flow)      moved; hop column
                                                                  31.0 ps from tile 0
3      pins from the committed pin plan, bus column   +70.6 ps    sign-off passes but
       balanced 13.5 ps ahead of tile 0 with the                  for the tile's record
       trunk buffer as its delay cell
=====  =============================================  ==========  =====================

In run 2 the first ECO stage, with buffering allowed on the extracted wires,
took ``u_tap_stage.word_d2[0]`` to ``bus_data[24]`` from -10.9 ps to -24.6
ps, because its new buffers came out slower once routed; the stage now sizes
and swaps threshold voltage only. Release 1.0's pin placer spreads the pins
by the netlist's connections, so the grade's netlist moved 143 of them: the
grade places every signal pin from ``flow/top_g11/pin_plan.tsv``, which
``scripts/pin_plan.py`` generated from release 1.0's final DEF, and the stage
fails when the plan and the ports do not match (seen on a plan cut to 99
pins). The clock tree's balance put the bus column 17.5 ps late against tile
0's registers at the tree stage, which extraction made 31.0 ps at SS, over
the 20 ps limit. A ``BUFx4`` on the tiles' branch gave 12.2 ps at SS but
19.3 ps at FF, since the tiles' branch scales more with the corner than the
top's wires; the trunk's ``BUFx12f`` as delay cell, aimed 13.5 ps past the
column, gives 15.7 ps at SS and 13.2 ps at FF.

Result
======

==============================================  ======================  ======================
Figure                                          Release 1.3 at 1 ns     Grade at 909 ps
==============================================  ======================  ======================
setup SS / TT / FF, ``func`` (ps)               +17.8 / +265.6 /        +70.6 / +176.3 /
                                                +320.4                  +230.8
hold SS / TT / FF (ps)                          +16.5 / +12.9 / +5.2    +25.9 / +14.6 / +7.3
setup ``shift`` SS (ps)                         +754.4                  +668.6
worst path, overall                             ``scan_in[15]`` into    ``tap_data[27]`` into
                                                tile 7                  ``tap_data_q[27]``
worst top register to register, SS (ps)                                 +131.0
flat register to register, func SS / FF hold    +26.6 / +11.2           +24.9 / +7.8
flat func FF setup (ps)                         +446.2                  +397.2
flat shift setup SS / FF (ps)                   +752.8 / +885.1         +662.0 / +795.6
skew over 42,015 registers, SS / FF (ps)        31.8 / 15.1             36.4 / 23.3
neighbouring tile pins, SS / FF (ps)            5.4 / 3.5               2.3 / 1.2
hop column against tile 0, SS / FF (ps)         0.5 / 3.9               15.7 / 13.2
hop nets, longest                               2,080, 5.52 um          2,080, 5.52 um
SLVT share, top / tile                          4.7% / 13.9%            2.8% / 22.5%
placed cells, top                               22,229                  20,415
hold cells, top                                 1,145                   914
cell area, top (um²)                            3,222.1                 3,051.1
power on the workload at TT (mW)                208.88 (1.0 GHz)        233.18 (1.1 GHz)
static drop                                     1.402%                  1.669%
==============================================  ======================  ======================

The worst functional path that starts or ends at no scan port is the
overall worst at SS, a tap input at +70.6 ps; at FF the worst hold of the top
is +7.3 ps. Flat through the tiles the worst is inside tile 2, from
``u_level.level[138]`` to ``u_energy.residual[174]`` at +24.9 ps, against the
same stage's +32.7 ps in the tile's own sign-off. The repair stage added 914
hold cells to the top, all in ``func`` (``shift`` and ``func`` again added
none), and the routed ECO stage found nothing to repair (setup +69.8 ps, hold
+7.8 ps on its own extraction). The
crossing bounds are set at 909 ps (``max_delays_ns=0.909`` in the sign-off's
figures). The power bound of 241 mW is release 1.3's 208.88 mW scaled by
1.1 plus 5%, and 222.5 mW of the 233.2 are the tiles and the SRAMs.

All 23 project checks of the grade pass on this layout (``make
top-g11-checks`` and the others of ``G11_CHECK_PARTS``), among them the proof
in two steps against the grade's RTL, both EQUIVALENT, and release 1.2's
netlist, whose decision word holds its last value, as the NOT-EQUIVALENT
case; the scan shift through all 20 chains; and the four-state reset.

Not done
========

The channel buffers and the chain order named for the scan port paths were
not needed. No useful skew and no RTL change was used. The SRAMs' views are
typical only, so every figure that involves them is an estimate.
