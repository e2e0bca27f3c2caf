==================================================================
1.1 GHz grade: release 1.2's tile and release 1.3's top at 909 ps
==================================================================

The block is to get a second speed grade at 1.1 GHz, a core period of 909 ps
against 1,000. Before any change, release 1.2's routed tile
and release 1.3's routed top were timed at 909 ps by the sign-off's timing group
(``signoff run signoff/measure/mlsd_tile_r12_g11.toml --only timing`` and
``signoff/measure/mlsd_top_r13_g11.toml``, each with ``--out``
``build/measure_g11/tile_r12`` and ``top_r13``): the tile
misses setup at func SS by 56.2 ps on 452 of 9,436 endpoints, the top by
73.2 ps on 14 of 11,992, and each tile instance misses the tile view's
minimum period by 64.4 ps. This record takes those two run folders apart by
class of path, func mode, SS corner, with ``scripts/timing_classes.tcl``
run by ``scripts/measure_g11.mk``, and times the top flat through the tiles.
Nothing in the design was changed.

The two run folders had gone from the build cache and were made again with
the same commands (see Commands). The remade runs gave the same worst slacks
and counts as the first ones (-0.056234 ns and -0.073249 ns), and every
figure below is from the remade runs.

All slacks are in ps, setup, func mode, SS corner, with extracted parasitics.
"Fail" counts endpoints with negative slack, one path per endpoint; TNS is
the sum of their slacks.

Reproducing the sign-off
========================

The script loads a run as the run's own ``timing/func/SS/sta.tcl`` does: the
kit's SS Liberty (``LIB_SLOW``; for the top also the three memories and
``build/mlsd_tile_r12/views/mlsd_tile_SS.lib``), the run's layout and
``parasitics/SS.spef``, ``SIGNOFF_MODE=func``, ``::clock_tree_built 1``, the
grade's SDC, propagated clocks, on-chip variation, recovery and gated-clock
checks on, and the parasitics read again after the SDC. Four things had to
be found before its figures met the sign-off's:

* The project's timer (``$(STA)``) cannot read the run's ``final.odb``, which
  the sign-off's own timer wrote in an older schema (ORD-0054). The script
  then reads the run's ``layout/final.def``, which the sign-off's export wrote
  from the same block, with the LEF files that the export read, and says so
  in the report.
* The project's timer by default times the inputs of a gate that share one
  net as switching together; the sign-off's timer times them one by one. With
  the default, single endpoints came out up to 13.6 ps worse than the
  sign-off's (``u_energy.residual[119]``, an ``OA33x2`` with two inputs on
  one net). The script turns that model off (``set_joint_inputs 0``).
* The port budgets count from the register nearest the clock's mean arrival
  (``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), which the sign-off's SDC procedure picks by
  other means in the project's timer. The script takes the register that the
  run's ``sta.tsv`` names (tile: ``u_taps.g_shadow[3].values[54]``, top:
  ``u_lane4.memory_enable`` and ``u_ring.status_acknowledge``).
* The two timers count an output delay with a reference register from
  different clock arrivals, as described under Output ports below. The
  script sets each such delay again so that it is counted as the
  sign-off's timer counts it.

Then, endpoint by endpoint against the run's ``sta.tsv`` (``make
measure-g11-tile`` and ``measure-g11-top``):

=====  ==========  ================  ============================  ============================
Level  Worst here  Sign-off's worst  Register and macro endpoints   Output ports
=====  ==========  ================  ============================  ============================
tile   -56.3       -56.2 (-56.234)   9,436, all within 0.31 ps;    250, all within 0.19 ps;
                                     452 fail in both              none fails
top    -73.1       -73.2 (-73.249)   11,992, all within 0.41 ps;   38, all within 0.61 ps;
                                     14 fail in both               none fails
=====  ==========  ================  ============================  ============================

Each target now fails where a register or macro endpoint is more than 0.5 ps
from the sign-off's slack, where an output port is more than 1.0 ps from it,
or where an endpoint of ``sta.tsv`` is not timed. Output ports are allowed
more because no capture clock path cancels the two timers' small delay
differences on the launching clock path. The project's timer puts the tile
clock pins of the top 0.16 to 0.24 ps later than the sign-off's timer does,
and the 16 core scan outputs that start at a tile differ by 0.26 to 0.61 ps.
Every other output port of the top is within 0.03 ps. Paths from input ports
end at registers and always agreed.

Output ports
------------

Every output delay of both SDCs counts from the register that
``at_mean_arrival`` picks (``-reference_pin``). The two timers place the
required time differently:

* The sign-off's timer takes the reference register's clock arrival on the
  data path's own side, the late arrival for setup and the early one for
  hold, and gives no reconvergence credit.
* The project's timer treats the reference register like a capturing
  register. It takes the early arrival for setup and credits the clock path
  that the launching register shares with the reference register.

This was traced on one port at each level, timed in both timers on the same
run folder. The sign-off's timer was run in an ``openroad`` session that
loads the run as its ``sta.tcl`` does. For the tile's ``w_dec_best[6]``,
the capture side of ``report_checks -format full_clock_expanded`` read in
the sign-off's timer::

    1124.2195 ^ u_taps.g_shadow[3].values[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -30.0000 1094.2195   clock uncertainty
       0.0000 1094.2195   clock reconvergence pessimism
    -454.5000  639.7195   output external delay
                162.1047   slack (MET)

and in the project's timer, before the fix::

    1087.6796 ^ u_taps.g_shadow[3].values[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     -30.0000 1057.6796   clock uncertainty
       8.9149 1066.5944   clock reconvergence pessimism
    -454.5000  612.0944   output external delay
                134.3075   slack (MET)

``report_arrival`` gives the reference register's clock arrival as 178.7 ps
early (178.8 in the sign-off's timer) and 215.2 ps late. The sign-off's
timer takes 215.2, the project's timer 178.7 with 8.9 ps of credit, and the
data arrivals differ by 0.17 ps, which makes up the 27.8 ps. The top's
``scan_out[12]`` is the same case on a longer tree. Its reference register
``u_lane4.memory_enable`` has its clock 438.9 ps early and 508.9 ps late,
and the credit is 5.7 ps, so the required times are 64.3 ps apart. With
0.34 ps from the data arrival, this gives the slacks of -30.4 ps in the
committed script and +34.2 ps in the sign-off. The top's gap is therefore the same effect as
the tile's, larger because the top's tree to its reference register is
longer.

The script now records every ``set_output_delay`` that has a
``-reference_pin`` while the SDC is read. After the parasitics are read
again, it sets each one again with ``-clock`` alone, its value less the
reference register's late arrival for ``-max`` and early arrival for
``-min``. Its report names each budget it set. The reference register must
be reached by the delay's clock alone, and a call with other options than
``-clock``, ``-reference_pin``, ``-max`` and ``-min`` stops the script.

===================================  ======================  ======================  ===========================
Output ports against ``sta.tsv``     Before (committed       After (this script)     Sign-off
                                     script)
===================================  ======================  ======================  ===========================
tile, largest difference             27.80 (w_dec_best[6])   0.19 (w_dec_best[6])
tile, hop outputs worst              +85.9                   +106.0                  +106.0 (``e_tap_data[30]``)
top, largest difference              64.80 (scan_out[13])    0.61 (scan_out[13])
top, ``scan_out[12]``                -30.4                   +33.8                   +34.2
top, ``scan_out[10]``                -20.4                   +43.8                   +44.1
top, ``scan_out[9]``                 -4.0                    +60.2                   +60.5
top, decisions worst                 +197.1                  +228.0                  +228.1 (``dec_data[2]``)
top, ``ring_out``                    +4706.4                 +4706.7                 +4706.7
top, failing setup endpoints         17 of 12,030            14 of 12,030            14 of 12,030
===================================  ======================  ======================  ===========================

"Before" is the script as it was committed, run by the same targets on the
remade run folders into a scratch folder. "After" is ``make
measure-g11-tile`` and ``measure-g11-top`` as listed under Commands. The
sign-off column is the remade runs' ``sta.tsv``. Register endpoints did not
move (largest difference 0.31 ps in the tile and 0.41 ps at the top, before
and after).

Hold at the output ports was compared once, outside the make targets, in a
session of the project's timer that loads a run as the script does and sets
the delays again in the same way. All 250 tile and 38 top ports were within
0.20 ps of the hold slacks of ``sta.tsv``. This confirms that the sign-off's
timer takes the early arrival for ``-min``.

Tile
====

``make measure-g11-tile`` (``build/measure_g11/classes_tile.txt``). The
stage registers are named by the specification's recursion: stage 1 survivor
select and partial sums ``u_field.*`` (411 registers), stage 2 field sums,
shift and saturation ``u_level.*`` (419), stage 3 squares ``u_energy.*``
(371), stage 4 branch metric, add-compare-select and survivor update
``u_acs.*`` (131).

=====================================  ======  =====  =======  ===================================================
Class                                  Worst   Fail   TNS      Worst path
=====================================  ======  =====  =======  ===================================================
into ``u_field``, any start            -34.1   43     -573.9   ``u_schedule.head[1]`` to ``u_field.partial[57]``
into ``u_level``, any start            -47.9   246    -5810.9  ``u_field.history[33]`` to ``u_level.level[216]``
into ``u_energy``, any start           -56.3   70     -1948.2  ``u_level.level[126]`` to ``u_energy.residual[162]``
into ``u_acs``, any start              -49.4   50     -1528.7  ``u_energy.residual[132]`` to ``u_acs.metric[10]``
other registers, any start             -30.5   43     -687.2   ``u_taps.g_shadow[1].values[12]`` to
                                                               ``u_taps.g_active[2].slot_base[29]``
  of them ``u_taps.*`` (2,318)         -30.5   42     -677.5   as above
  ``lane_*`` (12)                      -9.6    1      -9.6     ``u_acs.metric[37]`` to ``lane_best[0]``
  ``e_*`` hop registers (152)          +16.4   0      0        ``w_tap_data[2]`` to ``e_tap_data[2]``
  ``w_*`` hop registers (96)           +38.1   0      0        ``e_dec_bits[46]`` to ``w_dec_bits[54]``
  ``u_schedule.*`` (14)                +394.9  0      0
  ``u_samples.*`` (784)                +408.7  0      0
  ``spare_*`` (20)                     none    0      0        no timed path: unloaded spare flops
hop inputs, port to register           +16.4   0      0        ``w_tap_data[2]`` to ``e_tap_data[2]``
hop outputs, register to port          +106.0  0      0        ``e_tap_data[30]``
=====================================  ======  =====  =======  ===================================================

The four stages, each from the previous stage's registers (the loop):

=================================  ======  =====  =======  ======  ========
Stage, from the previous one       Tile    Fail   TNS      Flat    Flat TNS
=================================  ======  =====  =======  ======  ========
1 ``u_acs`` to ``u_field``         -21.2   17     -92.3    -32.1   -3770.9
2 ``u_field`` to ``u_level``       -47.9   246    -5810.9  -55.0   -63812.0
3 ``u_level`` to ``u_energy``      -56.3   70     -1948.2  -64.4   -20015.9
4 ``u_energy`` to ``u_acs``        -49.4   50     -1528.7  -61.6   -17718.9
**loop sum**                       -174.8                  -213.1
=================================  ======  =====  =======  ======  ========

The flat column is over all eight tiles (counts eight times a tile's).

What the loop sum means: every stage loses 91 ps of its budget at 909 ps, so
the four-stage loop loses 364 ps; at 1,000 ps the same four slacks summed
+189.2 in the tile (+150.9 flat), and now they sum -174.8 (-213.1 flat).
Clock offsets cancel around a loop, so useful skew cannot recover this: it
can only move slack from one stage to the next. The loop's logic itself must
get 175 ps faster in the tile's own timing, 213 ps in the flat (about 44 and
53 ps a stage, 5 to 6 % of the period each), before any skew is spent.
Stage 3 (the squares) and stage 4 are the worst; stage 2 has by far the most
failing endpoints (246 of 464 from ``u_field``). The sum is of four worst
paths that need not lie on one loop through the same bits, so it is the
bound the worst loop must meet, not a figure of one loop.

Top
===

``make measure-g11-top`` (``build/measure_g11/classes_top.txt``), timed with
the tile's Liberty view as the sign-off does. 4,458 top registers, 8 tiles,
15 memories.

=====================================  =======  ====  ======  ==================================================
Class                                  Worst    Fail  TNS     Worst path
=====================================  =======  ====  ======  ==================================================
core scan in, ``scan_in[0..18]``       -73.1    1     -73.1   ``scan_in[15]`` to ``u_tile7/scan_in[1]``
core scan out, ``scan_out[0..18]``     +33.8    0     0       ``u_tile6/scan_out[0]`` to ``scan_out[12]``
SRAM, into a ``fakeram*`` pin          +278.8   0     0       ``u_reorder.bank_address[3]`` to ``u_reorder_bank0``
SRAM, from a ``fakeram*`` pin          +100.7   0     0       ``u_sample_bank0`` ``rd_out[25]`` to
                                                              ``u_sample_buffer.bus_data[25]``
reset, from ``rst_n``, ``ring_rst_n``  +749.3   0     0       ``rst_n`` to ``u_core_reset_sync.second_stage``
ring, ``ring_clk`` to ``ring_clk``     +4706.7  0     0       ``u_ring.chain[0]`` to ``ring_out``
ring, ``clk`` to ``ring_clk``          +691.7   0     0       ``u_config.status_data[19]`` to
                                                              ``u_ring.status_copy[19]``
ring, ``ring_clk`` to ``clk``          +663.4   0     0       ``u_ring.image_data[3]`` to ``u_config.shift[3]``
samples, from ``smp_*``                +151.0   0     0       ``smp_data[12]`` to ``u_sample_buffer``
taps, from ``tap_*``                   +86.5    0     0       ``tap_data[48]`` to ``u_tap_stage.tap_data_q[48]``
decisions, to ``dec_*``                +228.0   0     0       ``u_reorder.dec_data[2]``
hop, top register to tile pin          +279.3   0     0       ``u_tap_stage.bus_data[2]`` to
                                                              ``u_tile0/w_tap_data[2]``
hop, tile pin to top register          +466.7   0     0       ``u_tile0/w_dec_valid[1]`` to ``u_lane1.valid_q``
hop, tile pin to tile pin              +203.6   0     0       ``u_tile3/e_smp_data[15]`` to
                                                              ``u_tile4/w_smp_data[15]``
any start to a tile pin                -73.1    1     -73.1   the core scan-in path above
top register to top register           -23.4    13    -119.2  ``u_tap_stage.word_d2[0]`` to
                                                              ``u_tap_stage.bus_data[49]``
tiles' minimum period                  -64.4    8     -515.3  ``u_tile0/clk`` .. ``u_tile7/clk``: 909.0 against
                                                              the view's 973.4
=====================================  =======  ====  ======  ==================================================

The minimum period is the timer's own check (``report_check_types
-min_period``), the same as the sign-off's ``min_period.rpt``. The same 14
endpoints fail here and in the sign-off: the scan-in path and 13 top register
paths, all 13 from ``u_tap_stage.word_d2[0]`` into ``u_tap_stage.bus_data`` but one
(``u_sample_buffer.occupancy[10]`` to ``u_tap_stage.arrival_count[15]``,
-5.3).

Flat
====

``make measure-g11-flat`` (``build/measure_g11/classes_flat.txt``):
``load_flat SS func`` of ``scripts/flat_design.tcl`` with
``SDC_FILE=constraints/mlsd_top_g11.sdc`` on release 1.3's top
(``build/mlsd_top_r13/final/mlsd_top.v`` and ``.spef``) and release 1.2's
tile (``build/mlsd_tile_r12/views/mlsd_tile.v``, ``mlsd_tile_%C.spef``), as
``top-r13-check-flat-func_SS`` loads it. This load reads the flow's
parasitics, not the sign-off's extraction, and keeps the timer's default
joint-input model, as the release checks do.

==================================  ======  =====  =========  ==========================================
Class                               Worst   Fail   TNS        Worst path
==================================  ======  =====  =========  ==========================================
register to register (no port)      -64.4   3,841  -119261.9  ``u_tile7/u_level.level[126]`` to
                                                              ``u_tile7/u_energy.residual[162]``
  inside the tiles                  -64.4   3,824  -119037.2  the same, alike in all eight tiles
  top register to tile register     +266.3  0      0          ``u_tap_stage.bus_data[2]`` to
                                                              ``u_tile0/e_tap_data[2]``
  tile register to top register     +478.1  0      0          ``u_tile0/w_dec_valid[1]`` to
                                                              ``u_lane1.valid_q``
  top register to top register      -30.4   17     -224.7     ``u_tap_stage.word_d2[0]`` to
                                                              ``u_tap_stage.bus_data[51]``
  SRAM to register                  +89.7   0      0
  register to SRAM                  +261.2  0      0
from an input port **               -46.1   1      -46.1      ``scan_in[15]`` to ``u_tile7/u_field.metric[20]/SI``
to an output port **                -3.4    2      -4.0       ``u_tile5/u_level.metric[10]`` to ``scan_out[10]``
worst overall                       -64.4   3,844             the register path above
==================================  ======  =====  =========  ==========================================

\** The port budgets count from the mean arrival of one level's registers,
which a flat session cannot reproduce once the tiles' registers join the
mean; these port figures mean nothing for sign-off (as in
``scripts/check_flat_timing.tcl``).

The flat worst reg-to-reg slack is -64.4 ps, the same path as the tile's,
8.1 ps worse than the tile's own timing; at 1,000 ps the gap was 8.2 (+26.6
against +34.8). It matches the tile view's minimum period (909 - 973.4 =
-64.4). With joint inputs off it stays -64.4 (loop sum -208.3).

Against 1.0 GHz
===============

==========================  ========  ========  ======
Figure                      1,000 ps  909 ps    Change
==========================  ========  ========  ======
tile, sign-off              +34.8     -56.2     -91.0
flat top, reg to reg        +26.6     -64.4     -91.0
top worst func path         +17.8     -73.2     -91.0
tile loop sum               +189.2    -174.8    -364.0
flat loop sum               +150.9    -213.1    -364.0
==========================  ========  ========  ======

Every figure moves by the full 91 ps: none of the worst paths has a budget
that is not a share of the period's end. The top's worst path is the same
one as at 1.0 GHz, ``scan_in[15]`` into tile 7's ``scan_in[1]``, about 850
um of wire under its 50 ps input budget; the chains carry data only in shift
mode, so the cause is the wire and the scan input's delay inside the tile, not
the logic. The flat and the tile at 1,000 ps were timed again with this script
and ``constraints/mlsd_top.sdc`` / ``mlsd_tile.sdc`` (flat: +26.6 exactly;
tile: +34.7 on the g11 run's extraction of the same layout, against the 1.2
sign-off's +34.8). The 1,000 ps loop sums are those runs' four stage slacks
(tile: +69.8, +43.1, +34.7, +41.6; flat: +58.9, +36.0, +26.6, +29.4).

Cells on the 20 worst paths
===========================

The 20 worst setup paths of each level, one per endpoint; each cell on a
path's data path counted once per path, launching and capturing registers
in, the clock tree out. A tile instance is a cell of its own on the top.

=============  ===========  ===========  ===========
Drive          Tile         Top          Flat
=============  ===========  ===========  ===========
x1             375 (78.0%)  43 (10.4%)   364 (72.8%)
x2             103 (21.4%)  211 (51.0%)  120 (24.0%)
x3             2 (0.4%)     77 (18.6%)   8 (1.6%)
x4             1 (0.2%)     1 (0.2%)     8 (1.6%)
x6f                         64 (15.5%)
x12f                        15 (3.6%)
tile instance               3 (0.7%)
total          481          414          500
=============  ===========  ===========  ===========

===============  ===========  ===========  ===========
Vt               Tile         Top          Flat
===============  ===========  ===========  ===========
RVT (``_R``)     82 (17.0%)   50 (12.1%)   48 (9.6%)
LVT (``_L``)     213 (44.3%)  65 (15.7%)   248 (49.6%)
SLVT (``_SL``)   186 (38.7%)  296 (71.5%)  204 (40.8%)
tile instance                 3 (0.7%)
===============  ===========  ===========  ===========

The tile's worst paths are long (17 to 28 cells) and 78 % x1, with 83 % of
cells already LVT or SLVT: a Vt swap leaves little, and upsizing or
restructuring the arithmetic (the ``OA33``/``MAJ`` carry chains into the
squares) is where the 175 ps must come from. The top's worst paths are wire
paths, buffered at x2 to x12f and 72 % SLVT already. The top's column
changed with the fix of the output ports, because the three core scan-out
paths no longer fail and have left its 20 worst paths.

Commands
========

The two sign-off runs were made again, one after the other, with 4 cores
each (4 to 5 minutes each)::

    signoff run signoff/measure/mlsd_tile_r12_g11.toml --only timing -j 4 --out build/measure_g11/tile_r12
    signoff run signoff/measure/mlsd_top_r13_g11.toml --only timing -j 4 --out build/measure_g11/top_r13

Each ends in ``SIGNOFF FAIL`` on its setup slack, as a measurement at 909 ps
must. The tile's run also fails its ``sdc`` item on the 1.1 GHz grade's
``scan_in`` budgets. Both were expected and neither is a figure of this
record. The classes were then made with::

    make measure-g11-tile   # classes_tile.txt, 3 s
    make measure-g11-top    # classes_top.txt, 4 s
    make measure-g11-flat   # classes_flat.txt, 22 s

Each runs ``$(STA) scripts/timing_classes.tcl`` at 4 threads with
``CLASS_LEVEL`` tile, top or flat, and the timer's output is in
``build/measure_g11/classes_*.log``. The before column of Output ports is
the committed script through the same targets with
``MEASURE_G11=/tmp/g11/before`` and ``MEASURE_G11_TILE_RUN`` or
``MEASURE_G11_TOP_RUN`` set to the remade run folders. The 1,000 ps
cross-checks and the joint-input check were the same targets with
``MEASURE_G11=/tmp/...`` (a scratch report folder, with
``MEASURE_G11_TILE_RUN=build/measure_g11/tile_r12``) and
``MEASURE_G11_TOP_SDC=constraints/mlsd_top.sdc`` (flat), or
``MEASURE_G11_TILE_SDC=constraints/mlsd_tile.sdc MEASURE_G11_TILE_REF=34.8``
(tile: worst +34.7, within 0.5 ps of the 1.2 sign-off's +34.8), or a wrapper
script with ``set_joint_inputs 0`` as ``MEASURE_G11_SCRIPT`` (flat).

With the endpoint check, the tile's 1,000 ps cross-check now fails, because
the run's ``sta.tsv`` holds the 909 ps slacks. That run was repeated for this
record and still gives a worst slack of +34.7 ps. Its stage slacks above are
from the earlier script.

The checks fail on bad inputs. Each of these was run on the fixed script,
with reports in a scratch folder::

    make measure-g11-tile MEASURE_G11=/tmp/mg/bad MEASURE_G11_TILE_RUN=build/measure_g11/tile_r12 \
        MEASURE_G11_TILE_SDC=constraints/mlsd_tile.sdc
    worst setup slack 34.7 ps, u_level.level[126]$_DFF_P_/QN -> u_energy.residual[162]$_DFF_P_/D; ...
    FAIL worst setup slack 34.7 ps is not the sign-off's -56.2 ps within 0.5 ps      (exit 2)

    make measure-g11-tile MEASURE_G11=/tmp/mg/bad MEASURE_G11_TILE_RUN=/tmp/mg/nospef
    FAIL missing input '/tmp/mg/nospef/parasitics/SS.spef'                         (exit 2)

    make measure-g11-tile MEASURE_G11=/tmp/mg/bad MEASURE_G11_TILE_RUN=build/measure_g11/tile_r12 \
        MEASURE_G11_TILE_REF=-50.0
    FAIL worst setup slack -56.3 ps is not the sign-off's -50.0 ps within 0.5 ps      (exit 2)

    make measure-g11-tile MEASURE_G11=/tmp/g11/bad2 MEASURE_G11_TILE_RUN=/tmp/g11/nofacts
    FAIL missing input '/tmp/g11/nofacts/timing/func/SS/sta.tsv'                   (exit 2)

    make measure-g11-tile MEASURE_G11=/tmp/g11/bad MEASURE_G11_TILE_RUN=/tmp/g11/badrun
      port     endpoints:   250 found here, 1 of them more than 1.0 ps apart, largest difference 5.03 ps (e_tap_data[30])
    FAIL 1 port endpoints differ from the sign-off's by more than 1.0 ps (here/sign-off, ps): e_tap_data[30] 106.0/111.0
    FAIL 1 failure(s)                                                                (exit 2)

``/tmp/g11/badrun`` links the tile run's ``layout`` and ``parasitics`` and
holds a copy of its ``sta.tsv`` with the setup slack of ``e_tap_data[30]``
raised by 5 ps (0.105986 to 0.110986 ns). ``/tmp/g11/nofacts`` has no
``sta.tsv``. The script's own check of ``sta.tsv`` was run too, past make's,
and printed the same ``FAIL missing input`` with exit 1.

Not run
=======

No ``signoff run`` was made beyond the two above. Hold, the TT and FF corners
and the shift mode were not classified, and the flat load was timed at func
SS only. Hold at output ports was compared once by hand, as told under Output
ports, and is not in the make targets. The tile's Liberty view is release
1.2's and was not rebuilt at 909 ps. The flat level's port figures were not
changed by the fix and still mean nothing for sign-off. The ``spare_*`` flops
have no timed path and are not a class.
