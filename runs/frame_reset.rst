=========================================================
Tops 1.4, 2.2 and 3.1: sample reader offsets after reset
=========================================================

Releases 1.3, 2.1 and 3.0 lose sample bank reads after a core reset when the
stream has a word at the first transfer edge and in every cycle after it.
Releases 1.4, 2.2 and 3.1 mend the scheduler's RTL and change each released
top by an ECO on its routed database. The tiles are not touched. The figures
below come from the runs named in each section, on the layouts built at
commit 621331a.

The fault
=========

The scheduler drives the bank select from ``read_offset_q2``, the window
offset two cycles late, so in every frame it holds the frame count less two.
The core reset cleared ``frame``, ``read_offset_q`` and ``read_offset_q2``
together, so the bank select read bank 0 at frame counts 0, 1 and 2, where
every later frame reads banks 2, 3 and 0. The sample writer holds a word whose
bank is the one being read and then sends every following word through the
hold register while words come without a gap. Word 0, taken at the first
transfer edge, met bank 0 and was held, and from then on every held write fell
on the bank being read in that cycle. From the first bank read of block 0
(about cycle 66) each such write took the bank's port, because a write goes
first, and the read was lost until the first gap in the stream. The bank kept
its last output word, so blocks decoded from stale words, and ``drops``
stayed 0. A stream that starts one cycle later, or has one gap before the
first read, is decoded correctly, which is why none of the bench's twelve
runs saw it: each of them starts its stream at a window or after a ring
access.

The fix
=======

``eco/frame_reset.patch`` sets the reset values of ``read_offset_q`` and
``read_offset_q2`` to 31 and 30, the values that they hold at frame count 0
in every later frame. The other registers that the frame counter times were
checked for the same offset by a simulation of the scheduler alone with no
block stored, in which every output must repeat with a period of one frame
from the end of the reset (``make frame-scheduler``, bench
``eco/frame_scheduler_tb.sv``). On release 1.3's scheduler it fails in cycles
0 and 1 of every later frame, where the bank select differs
(``make frame-scheduler-case``)::

    cycle 0 of frame 1: outputs 80020200, 00020200 in frame 0
    cycle 1 of frame 1: outputs c0040200, 00040200 in frame 0
    frame-scheduler-case: release 1.3's scheduler fails

On the patched scheduler it passes (``SCHEDULER PASS: outputs repeat every
1024 cycles from the reset, 3 frames``). ``read_slot_q`` leaves reset at 0,
which is its value at count 0 of a later frame. ``read_slot_q2``,
``read_base_q2`` and ``slot_base`` have no reset, and are read only with
``read_valid_q2``, which leaves reset at 0 as in every frame without a block.

The bench's test ``first_edge``, written from the specification, starts a
stream of 728 words at one word a cycle at the first transfer edge, after the
power-up reset and again after a core reset of minimum length with blocks in
flight, and checks every word of the 30 blocks of each against the golden
package and ``drops`` and ``discards`` at 0. The sign-off takes at most twelve
runs and the bench has twelve, so the test opens the ``reset_core`` run
(``+test=first_edge,reset_core``), whose own test then starts from both resets.
On release 1.3's RTL with the patched bench (``make frame-bench-case-rtl``)::

    stream after the power-up: 30 blocks, 1008 errors
    stream after the core reset: 30 blocks, 472 errors
    BENCH FAIL 1480 errors

In the four-state simulator the blocks after the power-up come out unknown,
because the bank that is never read holds no value; in Verilator the same run
gave wrong decisions there (``BENCH FAIL 853 errors``). On the patched RTL
both streams have 0 errors in both simulators, and with seeds 2 to 5 too.

The ECO
=======

``eco/frame_reset.tcl`` runs on a copy of each released top's final
database. For each of the nine bits that leave reset at 1 it puts an
``OR2x2`` of the register's old next-state net and the core reset between that
net and the register's ``D`` pin. The old net is 0 in reset and the next state
outside it, so the OR is 1 in reset and the next state outside it. The reset
comes from the net of the reset synchronizer's tree, in high polarity, that has
a pin nearest to the register. Each gate goes into the fill beside its
register with every start cell locked, and the touched nets are routed again
incrementally. The released top's own final stage then writes the DEF,
netlist, parasitics, feed points and GDS.

Release 1.3's database was read from a DEF by its own ECO, so it holds no
global connection rules, and the first layout of release 1.4 left the new
gates' 18 supply pins open. Its sign-off failed ``grid`` on them::

    fail pins: 18 supply pins are on no net of their kind (global_connect ties
    cells that were added late): eco_reset_read_offset_q2_1/VDD, ...

The script now joins any supply pin that is left open to its rail by name. The
run was stopped there and started again on the new layout. The other two
tops had their rules, and their layouts did not change.

=====================  ================  ================  ================
ECO stage              1.4 (on 1.3)      2.2 (on 2.0)      3.1 (on 3.0)
=====================  ================  ================  ================
gates added            9 ``OR2x2``       9 ``OR2x2``       9 ``OR2x2``
fill cells taken       9                 9                 9
nets rerouted          21                21                19
reset nets tapped      3                 3                 1
router violations      0                 0                 0
setup SS before/after  +39.7 / +39.7 ps  +69.4 / +69.3 ps  +103.3 / +103.3 ps
hold FF before/after   +6.3 / +6.3 ps    +7.8 / +7.8 ps    +6.2 / +6.2 ps
=====================  ================  ================  ================

The slacks are the flow's own, on its extraction with the constraints of the
``func`` mode, and are not the sign-off's.

Sign-off
========

``signoff run signoff/mlsd_top_r14.toml`` (and ``r22``, ``r31``) on the layouts
of commit 621331a, the three side by side:

=========================  ================  ================  ================
Figure                     ``mlsd_top_r14``  ``mlsd_top_r22``  ``mlsd_top_r31``
=========================  ================  ================  ================
verdict                    32 passed,        31 passed,        32 passed,
                           record failed     routing and       record failed
                                             record failed
setup at SS, func          +17.8 ps          +70.3 ps          +112.7 ps
hold at FF, func           +5.2 ps           +7.3 ps           +6.0 ps
setup at SS, shift         +754.4 ps         +668.6 ps         +780.3 ps
power at TT, workload      208.88 mW         199.51 mW         207.52 mW
static drop                1.40%             1.67%             1.49%
cell area                  3,222.9 um2       3,051.9 um2       3,273.8 um2
cells added / moved        9 / 0             9 / 0             9 / 0
nets rerouted              21                23                19
mutants, all / control     27/30, 19/20      27/30, 19/20      27/30, 19/20
faults caught              5 of 5            5 of 5            5 of 5
=========================  ================  ================  ================

The released tops gave +17.8, +70.6 and +112.7 ps of setup, the same hold,
and 208.9, 199.5 and 207.5 mW. ``record`` failed for want of rows. The
routing check of release 2.2 ended when the machine ran out of memory, with
the three runs and the project's checks sharing it::

    error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 40 ...
    Out of memory: Killed process 8327 (openroad.bin) ...

Runs of each configuration with ``--record`` over the checks that give the
recorded figures (``--only bench,structure,size,placement,routing,power,slack``,
then ``--only exceptions,constrained``) passed, release 2.2's routing
included, and wrote the rows of ``runs/signoff.csv``.

A clean ``make signoff SIGNOFF_FLAGS=--release`` of commit df302b4 on a fresh
checkout beside the project, with an empty build folder, ran from 14:33 until
the work stopped at 16:50, when it had given ``SIGNOFF PASS`` with
``release`` true for 8 of the 15 configurations: the five tiles, release 1.0's
and 1.1's tops, and ``mlsd_top_r31`` (33 passed, not applicable: antenna;
``record`` passed on the recorded rows). The project's checks had passed 16
and failed none. The final DEFs of releases 2.2 and 3.1 in it equal the
development build's (``cac4594b...``, ``96cca3fc...``). The other seven
configurations and the checks after them did not run to an end. A first
clean run of commit 69dc636 was stopped after 30 minutes, since release 1.4's
DRC window would have held it for three hours (section Checks).

A clean ``make signoff SIGNOFF_FLAGS=--release`` of commit 69f45c9, with release
2.2's new route, on a fresh checkout beside the project with an empty build
folder, ran from 18:48 to 23:59 (311 minutes, ``make`` exit 0) and gave
``SIGNOFF PASS`` with ``release`` true for all 15 configurations, ``record``
included:

=====================  ================  ================  ================
Figure                 ``mlsd_top_r14``  ``mlsd_top_r22``  ``mlsd_top_r31``
=====================  ================  ================  ================
verdict                33 passed,        33 passed,        33 passed,
                       antenna N/A       antenna N/A       antenna N/A
setup at SS, func      +17.8 ps          +70.3 ps          +112.7 ps
hold at FF, func       +5.2 ps           +7.3 ps           +6.0 ps
setup at SS, shift     +754.4 ps         +668.6 ps         +780.3 ps
power at TT, workload  208.88 mW         199.51 mW         207.52 mW
static drop            1.40%             1.67%             1.49%
cells added / moved    9 / 0             9 / 0             9 / 0
nets rerouted          21                23                19
mutants                27/30, 19/20      27/30, 19/20      27/30, 19/20
=====================  ================  ================  ================

The five tiles and the tops of releases 1.0, 1.1, 1.2, 1.3, 2.0, 2.1 and 3.0
passed as well. The project's checks passed 211 and failed none, among them
every changed top's parts (release 1.4 19, release 2.2 19, release 3.1 21):
release 2.2's DRC window (21,740 markers against 21,746), release 3.1's (2,464
against 2,464, and the planted M2 fault found), and the hand-off views of all
releases read back. The final DEFs of releases 1.4, 2.2 and 3.1 equal the
development build's (``f956ab27...``, ``d80e59da...``, ``96cca3fc...``). Three
top sign-offs ran side by side with the project's checks, and the machine's
load stood at about 45 on 15 cores.

Checks
======

The project's checks on each changed top (``make top-r14-checks`` and the
rest of ``r14_CHECK_PARTS``, ``r22_CHECK_PARTS`` and ``r31_CHECK_PARTS``)
passed. Flat timing through the eight tiles, register to register, and the
clock arrivals are those of the released tops to 0.1 ps:

===========================================  ===============  ===============  ===============
Figure                                       1.4              2.2              3.1
===========================================  ===============  ===============  ===============
flat func SS setup / FF hold                 +26.6 / +11.2    +13.3 / +7.8     +26.5 / +6.2
flat func FF setup; shift SS / FF setup      +446.2; +752.8   +391.2; +662.0   +441.1; +777.5
                                             / +885.1         / +795.6         / +897.2
skew over every register, SS / FF            31.8 / 15.1      26.8 / 21.6      39.0 / 15.3
tile 0 against the hop column, SS / FF       0.5 / 3.9        9.0 / 11.4       11.5 / 8.2
SLVT share of the top's cells                4.7%             2.8%             3.4%
two-step proof against the patched RTL       EQUIVALENT       EQUIVALENT       EQUIVALENT
released layout against the same synthesis   NOT-EQUIVALENT   NOT-EQUIVALENT   NOT-EQUIVALENT
LEF against the released top's               equal            equal            equal
===========================================  ===============  ===============  ===============

All in ps. The scan shift through all 20 chains, the four-state reset runs and
the read-back of the hand-off views passed on each, and the spare reach of
release 3.1's top is 18.52 um at most (limit 20 um).

The sign-off's DRC runs on a sample of windows, so the platform's deck also ran
on the box around the new gates and their nets, widened by 2 um, clipped out
of each changed top and out of its released top (``make
top-r14-check-eco-drc`` and the rest, with ``eco/frame_region.py`` finding the
box and release 1.3's ``eco/eco_drc.py`` comparing the markers by rule). No
rule may have more markers in the changed top. Release 3.1 passed (2,464
markers against 2,464), and so did release 1.4 (26,908 against 26,916), whose
box runs along three reset nets for 101 um; its two clips of 126 MB took the
deck 67 minutes beside other runs, so ``make signoff`` leaves that window out
and it runs on its own. With an M2 wire planted 5 nm from another in release
3.1's clip the check fails (``make top-r31-check-eco-drc-case``: ``FAIL
M2.S.1: 1 in release 3.1 against 0 in release 3.0``).

Release 2.2's first layout (commit 621331a) failed by one marker of M4.S.5, a
parallel run of two M4 wires on adjacent tracks under 44 nm, beside the
rerouted nets::

    M4.S.5           150     148
    FAIL  M4.S.5: 150 in release 2.2 against 148 in release 2.0
    FAIL  eco drc: 1 of 17 rules have more markers in release 2.2

Release 2.2's DRC window
========================

The counts are marker edges, two to a marker. The new marker lay at
(153.493, 54.648) um: the reset net ``net4341``, routed again, ended its M4
wire on the track at y 54.636 um with a patch to x 153.494, and the wire of
``_00282_`` on the track above began at x 153.493, a parallel run of 1 nm at
24 nm spacing. The platform's technology LEF gives M4 a spacing of 24 nm with
a parallel run of 0 and a corner spacing that holds only where the wires do
not overlap, so the router takes any overlap as legal; the deck wants 44 nm of
run. Release 2.0 holds 74 such markers in the same window, and the sign-off's
DRC passed on both tops. Each attempt below is the ECO of release 2.2 in a
build folder of its own, the same script with one setting more, and the
window check on its GDS (25 minutes a run, two side by side):

======================================  ===================  =======================
Attempt                                 M4.S.5, 2.2 / 2.0    result
======================================  ===================  =======================
1. the 21 rerouted nets at double       144 / 146            fail: V5.M6.AUX.2
   spacing (``create_ndr``) on M4 to M7                      2,198 / 2,192
2a. the same rule on M4 alone           144 / 146            fail: V5.M6.AUX.2
                                                             2,208 / 2,194
2b. the same rule on M4 and M5          144 / 146            fail: V5.M6.AUX.2
                                                             2,200 / 2,192
3. the rerouted nets' global routes     not run              stopped: 962 nets
   held to M2 to M5                                          touching others
4. the M4 track beside ``_00282_``'s    148 / 148            pass: 21,740 markers
   end kept free while the change                            against 21,746
   routes
======================================  ===================  =======================

Under the spacing rule ``net4341`` left M4 for M6, and the rerouted nets' routes
held 5, 9 and 6 V5 vias (attempts 1, 2a and 2b), against none in the first
layout and two in release 2.0's route of the same nets. The new V5.M6.AUX.2
markers of attempt 1 lie on ``net4341``'s new V5 vias; release 2.0 holds some
2,200 markers of that class in the window. The rule on ``net4341`` alone, on
M4, took it to M6 in the same way (four V5 vias) and was not taken to the
deck. With the layer range lowered before the incremental global route, the
extraction after routing found 962 nets whose metal touched another net's,
untouched nets among them, and the stage stopped. The layout kept
is attempt 4: ``eco/frame_reset.tcl`` puts an M4 obstruction from (153.45,
54.624) to (153.56, 54.648) um, the track of the marker's wire at the end of
``_00282_``, for the incremental global and detailed routing, and removes it
before the database is saved (``ECO_KEEPOUT``, set for release 2.2 alone in
``eco/frame_reset.mk``). ``net4341`` then takes the M4 track at y 54.540 um
that it holds in release 2.0, the via counts of the rerouted nets equal the
first layout's, and the ECO stage gives the same figures (9 gates, 21 nets,
setup SS +69.4 / +69.3 ps, hold FF +7.8 / +7.8 ps, 0 router violations). The
window check on that layout, whose final DEF (``d80e59da...``) the build of
commit 69f45c9 gives again::

    M4.S.5           148     148
    M5.S.5            26      28
    V5.M6.AUX.2     2200    2204
    pass  eco drc: no rule of 17 with markers has more in release 2.2 (21740 markers against 21746)

Releases 1.4 and 3.1 set no keep-out: their ECOs run again on commit 69f45c9
gave the same final DEFs (``f956ab27...``, ``96cca3fc...``).

Not run or not checked
======================

The gates are new cells on every layer, not spare cells, so each change makes
new base masks. A metal-only change with the spare groups would need two
spare gates a bit (a ``NOR2`` and an inverter) from groups near the
scheduler, and was not tried. The Liberty views of the changed tops are
written again from their databases and were not compared arc by arc with the
released tops'. Release 2.1's top, which is release 2.0's, keeps its row in
the sign-off without a frozen table; the refusal of a start equal to the final
layout was tried again in this work with the same message.
