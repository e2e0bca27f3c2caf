==============================
bardiglio-mlsd verification
==============================

The block is verified by two self-checking testbenches written from
*bardiglio-mlsd detector specification* and *bardiglio-mlsd ports and
registers*: ``mlsd_tb`` (``tb/mlsd_tb.sv``) drives ``mlsd_top`` at its ports,
and ``mlsd_tile_tb`` (``tb/mlsd_tile_tb.sv``) drives one ``mlsd_tile``. Both
use ``mlsd_golden_pkg`` (``tb/mlsd_golden_pkg.sv``), a behavioral copy of the
rules of Detection and Traceback and output, and both compare against the
reference model's cases in ``tests/cases/``. Neither bench looks inside the
design, writes files or overrides a parameter.

Checking
========

The golden package computes the decision bytes, the best end state and the 24
output words of a block from its samples, its tap set and its shift. ``SPAN``
is taken from ``mlsd_pkg``, so the golden follows the design's size. Every run
that replays a model case first checks that the golden gives the case's own
output files, so the two references agree before the design is judged.

The top bench keeps a port model of the current core epoch: the accepted
sample words, the tap staging words and presence mask, the current set, the
discard count, and for each block its arrival cycle and latched set. The shift
of each block comes from a schedule of images. Where the landing of an update
cannot be predicted, the blocks after it wait until the ring's
``image_block`` names the first block that used the new image. Every
``dec_data`` word is compared with the golden's word as soon as its block is
known, and also with the model's file where the run replays one.

The tile bench schedules every bus word and every expected lane-0 word by cycle
before the run starts, and checks lane 0 in every cycle: a decision where one is
due, none elsewhere, and ``bits``, ``last`` and ``best`` exact.

Port timing
===========

Inputs change at the falling edge of their clock. Outputs are sampled a quarter
period later, so that a missing hop register shows up as a value one cycle
early. Resets change one eighth of a period after a falling edge, away from any
rising edge, and the edges after a rise are counted from there.

The ring is accessed by the sequence of *bardiglio-mlsd ports and registers*,
section Configuration ring: one cycle with ``ring_en`` low, 36 cycles of
shifting while the loaded bits are read from ``ring_out``, and a last cycle with
``ring_upd`` high where an update is wanted. A status check starts its access
16 ring cycles after the change it checks, so the chain loads the copy 17
cycles after it, next to the 16-cycle bound of Configuration ring. After
power-up the bench also waits 16 ring cycles before its first access, because
until the first status transfer the copy holds no snapshot and a four-state
simulation shifts unknown bits out on ``ring_out``.

Top-level runs
==============

Each run is one plusargs entry, and signoff adds ``+period_ns=1``. The ring
clock runs at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Plusargs
     - Content
     - Answers
   * - ``+test=workload``
     - workload case, 70 blocks at 6 samples per cycle, bit for bit against the
       model file, with the throughput figure, the latency check and the
       activity for power
     - R2
   * - ``+test=reset_core``
     - core reset in mid-traffic, junk on both ports during the reset and the
       two edges after it, a sample word and a tap word in the first accepting
       cycle, the image back to its default, counts cleared, a new shift
       aligned by ``image_block``
     - R3, R5
   * - ``+test=reset_ring``
     - a power-up in which the ring leaves reset 30 ring cycles after the core,
       whose first access must read the core's status after reset (0); then a
       ring reset in mid-traffic with the traffic and image kept, a ring access
       in the first accepting ring cycle, status refreshed
     - R3
   * - ``+test=reset_min +verilator+rand+reset+2``
     - both resets at their minimum length together from a random start, then
       each alone and both together in mid-traffic, each with an access in its
       first cycle
     - S4
   * - ``+test=ring_cycles``
     - a core reset in each ``clk`` cycle of an image transfer, a minimum core
       reset in each ``clk`` cycle of the status handshake, a ring reset in
       each ring cycle of both
     - R3, S4
   * - ``+test=directed``
     - 36 blocks at one word per cycle, a commit in the cycle of a block's last
       word in each bank phase, a short and an out-of-order set, a tap word
       written twice; then, after a core reset, the crafted blocks of Crafted
       blocks
     - R1, R4, R11
   * - ``+test=shift_update``
     - shift_update case with an update in mid-traffic, matched with the model
       file that ``image_block`` names
     - R10
   * - ``+test=bursts +seed=3``
     - bursts of up to 100 words at one word per cycle and gaps of up to 80
       cycles
     - 
   * - ``+test=overflow``
     - one word per cycle until the drop count saturates, sticky drops, then a
       core reset and a clean stream
     - 
   * - ``+test=taps_change``
     - taps_change case, bit for bit, two discards
     - R4, R11
   * - ``+test=noisy``
     - noisy case, then its words again with random gaps for 40 blocks so that
       slots are reused
     - S2
   * - ``+test=ring_update``
     - a second update 5 to 9 ring cycles after the first, an update with
       ``ring_en`` high, and two updates during a core reset
     - S3

Workload and throughput
-----------------------

The workload run prints ``FIGURE symbols_per_cycle``, the decided symbols
between the first output words of blocks 16 and 48 over the cycles between
them, with ``FIGURE steady_start_ns`` and ``FIGURE steady_end_ns`` for that
window. It also fails when the latency from arrival to first output word of
any block from block 8 on exceeds that of block 8 by 32 cycles or more,
because a traceback that falls behind adds to the latency of every later
block.

Resets
------

A word offered while the core is in reset, or at the first two rising edges
after ``rst_n`` rises, must not be taken. These cycles carry a valid sample
word and a tap word 3 of random data, so a word taken early shifts the stream
and shows as a wrong output, and a tap word taken early shows as a discard in
the status.

``dec_valid`` may still be high in the first three cycles after ``rst_n``
falls, while the two synchronizer flops and the output register drain. Words
seen then must match the expected output. From the fourth cycle until the first
block after the reset, ``dec_valid`` must be low and may not be unknown.

The first ring access after a ring reset must read the default shift in bits
3:0. Bits 35:4 may hold the defaults, the last status before the latest core
reset, or the current status, because the copy may be old for 16 ring cycles
after the reset.

In ring_cycles, a core reset during an image transfer may leave either the
update or the default, as *bardiglio-mlsd ports and registers* allows. The run
decides which from the first block after the reset, fails when the block
matches neither, and prints how often each occurred. A ring reset during an
image transfer must leave the old image or the update, and ``image_block``
tells which.

Directed cases
--------------

The 36 blocks at one word per cycle keep every slot busy with a waiting block
for a whole frame. Blocks ``k`` and ``k + 32`` then share a global slot one
frame apart, and their first output words must be at most 1040 cycles apart. A
window left idle with a block waiting would add at least 32 cycles. The check
that each sample word reaches the tile a cycle before its first use is made in
the tile bench, whose ports show it.

Each commit in an arrival cycle is placed so that the arrival cycles fall in
the four phases modulo 4 from the first accepting cycle, which are the four
bank phases. The run fails if a block's output would be the same with the new
set, because the case could then not tell the two rules apart.

The noisy run fails if neither of two wrong step-0 states (older decisions of
symbol 3, or path metrics of 0, 100, 200 and 300) changes the output of any of
its blocks.

Crafted blocks
--------------

The end of the directed run sends blocks whose samples and tap sets are chosen
so that a single wrong bit in three places of the design shows at the decision
port. All of them are checked against the model, bit for bit.

* Two blocks arrive after a core reset and before any tap set. They must use
  the all-zero set, with which every decided symbol is 0 whatever the samples.
* Forty blocks keep each state on its own survivor to the end of the block, so
  that the symbols decided from the middle of the block to step 223 are the
  best end state. Five orders of the end metrics (each state best, with its
  partner second, and all four equal) reach every tile, and the metrics
  straddle the wrap at 4096. The bench checks that each block has the
  intended best state and four distinct survivors at step 223.
* Blocks under four tap sets put the field on both saturation edges of the
  quantiser (a carrier of -255 or 256, with taps h0 to h3 of 1 in one
  component), with samples of 248 to 255. Before it sends them, the bench
  checks that every such block decodes differently under a model whose
  quantiser clamps one value early at each edge (``INIT_EDGE_EARLY`` in the
  golden package), so that the blocks reach the edge.

Tile runs
=========

==========================  ======================================================
Plusargs                    Content
==========================  ======================================================
``+test=channel``           tile_channel case, 8 blocks
``+test=random``            tile_random case, 8 blocks with saturation and wrap
``+test=noisy +seed=1``     8 generated blocks with strong older taps and noise,
                            with a check that the wrong step-0 states change
                            decisions
``+test=reset +seed=2``     a tile reset in mid-block in three slots, then four
                            blocks in a new phase modulo 4
``+test=shadow +seed=3``    8 generated blocks, two in successive periods in each
                            slot with no other block between them
==========================  ======================================================

Blocks go into all four slots, with back-to-back blocks in one slot and
periods in which a slot is idle. Local slot ``j`` gets word 0 at cycle
``c0 = base + 256j + 1024p``, as the top's schedule gives tile 0, and a seed
other than 1 draws the slots and periods at random. The four tap words go in
random order at random cycles from ``c0 + 1`` to ``c0 + 16``. Every cycle
without a word for the tile carries a random word for another tile, or none.
The east decision lanes carry random values in every cycle.

In the shadow run, slot ``j`` takes blocks ``2j`` and ``2j + 1`` in periods
``j`` and ``j + 1``. No other slot has a block between them, so the second
block's tap words overwrite a shadow that is still tagged ``j`` while the first
block runs its last steps. Word 0 of the second block goes first, in cycle
``c0 + 1``, and the two blocks use shifts 1 and 2. An active set that is loaded
from the shadow outside its copy cycle therefore changes the first block's
decision bytes from about step 249 on.

Every hop is checked in every cycle after reset: each east output equals the
west input of the cycle before, ``sel`` rotated by one place, lanes 0 to 6 from
the east on lanes 1 to 7 of the west outputs one cycle later, and ``e_rst_n``
one cycle after ``w_rst_n``.

After a tile reset, lane 0 must match up to the cycle after the reset reaches
the tile's own reset, may still carry a correct word for ``D_TILE`` more
cycles, and must then be idle until the next block.

Running
=======

The benches run in Verilator as signoff runs them, from the project's root,
with the design files of ``design.json`` or ``designs/mlsd_tile.json`` and
the bench files::

    verilator --binary --timing -Wno-fatal CELLS -f top.f --top-module mlsd_tb -Mdir build/bench/top
    build/bench/top/Vmlsd_tb +test=workload +period_ns=1

``CELLS`` is the kit's cell model that holds ``ICGx1_ASAP7_75t_R``
(``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``),
which signoff supplies by itself. The same files run in the project's
simulator (see ``tools/``).

The plusarg ``+verilator+rand+reset+2`` takes effect: a bench variable without
an initializer prints as ``00000000`` without it and as a random value with it.

Continuous integration
----------------------

``.ci/run`` calls ``make ci``, which runs the model tests, both benches with
coverage and mutants, each level through placement with its constraint,
supply, equivalence and floorplan and scan checks, and the early sign-off of
both levels. On a clean clone of commit 1ed3f56 with an empty ``HOME``, on an
otherwise idle machine, it took 551 s and ended with ``checks: 13 passed, 0
failed``. The top's bench took 326 s of it, most of that in its mutant check,
and the tile's bench 68 s. The layout targets and the early sign-off of both
levels took 153 s together. An earlier run on commit 99e16b5, sharing the
machine with a whole sign-off of both levels, took 792 s.

Results
=======

All runs below were made on the RTL as committed with these benches, in
Verilator 5.046 and in the project's simulator (four-state). Every run ends
with ``BENCH PASS`` in both. The times are Verilator's on one thread and leave
out the build of about 40 seconds.

========================================  ============  =============  ======
Top run                                   Core cycles   Words checked  Time
========================================  ============  =============  ======
workload                                  5,777         1,680          0.2 s
reset_core                                7,198         1,996          0.3 s
reset_ring                                4,912         936            0.1 s
reset_min (random start)                  7,738         890            0.3 s
ring_cycles                               250,005       3,936          6.9 s
directed                                  11,933        4,032          0.5 s
shift_update                              3,920         384            0.1 s
bursts                                    5,267         960            0.2 s
overflow                                  8,014         1,248          0.3 s
taps_change                               4,047         384            0.1 s
noisy                                     9,520         1,152          0.4 s
ring_update                               12,868        216            0.3 s
========================================  ============  =============  ======

The twelve runs take about 8 seconds together (7.6 s in the mutant check's
bench step of the run in Top mutants, whose figures for directed and
reset_ring are given above). The workload run prints
``FIGURE symbols_per_cycle 6.0000``, with a latency of 1433 cycles from
arrival to first output word at block 8 and at block 69. In the shift_update
run ``image_block`` named block 9. In ring_cycles the update survived 33 of the
96 core resets during the transfer, and the default was kept in the others and
in the reset long after it. In the overflow run 137 words had been dropped 1500
cycles into the burst, and the count read 255 at its end.

=========  ===========================  ========================================
Tile run   Decisions checked            Hop cycles checked
=========  ===========================  ========================================
channel    2,048                        3,640
random     2,048                        3,640
noisy      2,048                        3,656
reset      1,517                        3,808
shadow     2,048                        5,981
=========  ===========================  ========================================

The channel and random runs also pass with seeds 2 and 3, which draw the
slots, periods and phase at random. In the four-state simulator, reset_min was
also run with the design's registers starting from random values (seeds 3 and
7), and passed.

Checks seen to fail
-------------------

Each check below was seen to fail once, on a copy of the RTL with one fault put
in by hand. The tile bench's checks were tried on a behavioral stand-in of the
tile in the same way. None of these copies is kept.

==============================================  ===============================
Fault                                           Failing run and first report
==============================================  ===============================
word 3 commits without word 2                   directed (discards 0, not 2),
                                                taps_change (block 5 word 0)
drop count wraps instead of saturating          overflow (drops 196, not 255)
image not returned to its default by a core     reset_core (block 0 word 0),
reset                                           ring_cycles
``image_block`` one block late                  shift_update, reset_ring
``ring_upd`` taken while ``ring_en`` is high    ring_update (``image_block`` 6,
                                                not 5)
core reset synchronizer one flop short          reset_core, reset_min (a tap
                                                word taken before the third
                                                edge counted as a discard)
a commit in the arrival cycle applied to the    directed (block 38),
arriving block                                  taps_change (block 3)
tile: lane 0 one cycle late                     channel
tile: ``sel`` rotated the wrong way             channel
tile: path metrics or older decisions carried   noisy, channel
over from the slot's previous block
tile: a reset that leaves blocks running        reset
tile: east lanes passed on without a register   channel
==============================================  ===============================

A requester reset that ignores the synchronized acknowledge was also tried in
the status crossing. It changed nothing at the ports, because the request still
waits for a low acknowledge, and both ring_cycles and reset_min passed.

Tile mutants
------------

The sign-off mutant check draws 30 mutants of the tile over all modules and 20
more in its control logic. It was run with the tile's first four runs and again
with the shadow run added, on the same draw.

=======  ===========  ===========
Draw     Four runs    Five runs
=======  ===========  ===========
all      29 of 30     29 of 30
control  19 of 20     20 of 20
=======  ===========  ===========

Two more mutants of the draw over all modules were proved equivalent. The
shadow run catches mutant 97, which inverts the copy term in the clock-gate
enable of slot 1's active set (``rtl/mlsd_tile_taps.sv``, line 117). While the
shadow is tagged 1, that set then follows it in every cycle but the copy cycle.
With seed 3 the run fails with six wrong decision bytes and a wrong best end
state in block 2, the first of slot 1. It also failed with every other seed
from 1 to 40, with 2 to 8 errors. Tap words of the next slot cannot show the
mutant, because the shadow's tag changes with the first of them.

Mutant 30 survives. It holds slot 0's select at 1 in the clock-gate enable of
its sample word 2 (``rtl/mlsd_tile_samples.sv``, line 47), so that this word
loads the bus in every cycle in which the slot's write position is 2. No
traffic that keeps the cycles of *bardiglio-mlsd detector specification*,
section Tile interface timing, can show it. While the write position rests on a
word, that word holds word ``i - 2``, where ``i`` is the last word written and
the count runs on from the slot's previous block. The last step that reads
word ``i - 2`` has its head cycle at ``c0 + 32i + j - 4``, before word ``i``
arrives at ``c0 + 33i``, and the word is written again before it is next read.
A copy of the RTL with a probe on this word found no read of a loaded word in
the five runs, nor in 195 more (all five tests, seeds 2 to 40) that made
243,775 such loads. The copy is not kept.

Top mutants
-----------

The top's mutant check draws 30 mutants over all of the top's modules, the
tiles included, and 20 in control logic. With the twelve runs above it
catches 27 of 30 (the bar is 26) and 19 of 20 (the bar is 14)::

    PASS  mutants  2 of 2 items passed, 344 s
      all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
      control  95 % (at least 70), 19 of 20 caught

Before the crafted blocks and the late ring reset were added, the same draw
gave 22 of 30. The crafted blocks catch four of the five mutants gained: a
constant bit of the quantiser's saturation compare (mutant 2), a stuck bit of
a tile's best end state and an inverted sign in the best-state compare
(mutants 8 and 15), and the core reset stuck inactive (mutant 19). The late
ring reset catches an inverted acknowledge in the status snapshot (mutant 4),
in the check's run from an all-ones start.

Four mutants survive. For each, the reasoning below says why no legal input
can show it. It was worked through from the design's documents and was not
proved by a tool.

==========  ====================================================================
Mutant      Why no legal input shows it
==========  ====================================================================
6 (all)     ``valid_q`` of decision lane 1 takes the tile's ``dec_valid`` in
            place of 0 while the top is in reset. It differs only if a tile
            drives a lane valid during the top's reset. The top enters reset
            at least two cycles before any tile, and the hop registers are
            flushed during the 64-cycle minimum, so every lane is idle there.
11 (all)    ``read_offset_q2`` in the scheduler loses its reset. It differs
            only in the first cycle of a reset, after which it follows
            ``read_offset_q``, which is reset. In that cycle every user is in
            reset or gated by ``read_valid_q2``, which is reset.
21 (all)    The tap ring memory is enabled in every cycle. That adds reads in
            idle cycles and never a write, and the tiles take a tap word only
            in the cycles after the scheduler's own reads, which are the same
            in both designs.
99          The reorder's ``out_start`` loses the term
(control)   ``!out_active && !read_command``. It differs only if a second
            release is pending while a block is being sent. Releases are at
            least 32 cycles apart and a block takes 24 cycles to send, so that
            never happens.
==========  ====================================================================

Release 1.1
===========

Release 1.1 sends Gray-coded symbols on ``dec_data``. Its bench is the top
bench with ``eco/gray_symbols.patch`` applied, run on the patched copy in
``build/mlsd_top_eco/src``. There the golden package maps each symbol of a
decoded block to its Gray code, and the runs that replay a model case read the
cases that the patched model generates again. The crafted blocks' own checks
read the golden's symbols before that mapping, so they are unchanged.

The twelve runs of Top-level runs all end with ``BENCH PASS``, with the same
core cycles and words checked as in Results. Every run that replays a model
case first finds the golden equal to the regenerated case. Coverage is 100% of
lines (833) and of branches (292).

The mutant check draws the same 50 mutants as on release 1.0, since the patch
moves only line numbers in ``rtl/mlsd_top_reorder.sv``. It catches 27 of 30 and
19 of 20, and the survivors are mutants 6, 11, 21 and 99, with the reasons
given in Top mutants, which the change does not touch. No mutant falls in the
Gray mapping. Three edits of it, each made by hand on a copy that is not kept,
each failed the workload, directed, noisy and bursts runs in the first block:
the 1.0 mapping, the XOR of symbol 7 dropped, and bit 9 of ``dec_data`` stuck
at 0.

The three planted faults of the top reach the patched copy through its rebuild
(``make eco-sources``), and the bench catches each: tap_commit_without_mask in
reset_core, ring_update_lost in ring_update, and decision_byte_swap in
workload. A fourth fault puts release 1.0's layout in place of the ECO's, and
the sign-off's equivalence with the patched RTL must fail on it.

``make ci`` runs ``eco-bench`` (lock, design and bench of
``signoff/mlsd_top_eco.toml``) after the top's bench. On a clean clone of
commit df729ef with an empty ``HOME``, on an otherwise idle machine,
``.ci/run`` took 608 s and ended with ``checks: 14 passed, 0 failed``, with
``eco-bench`` 36 s of it (the patched copy and its cases included) and the
top's bench 338 s. A run on commit a089cb0 that shared the machine with a whole
``make signoff`` took 645 s.


Release 1.2
===========

Release 1.2 changes no RTL and no testbench. The testbench files
(``tb/mlsd_golden_pkg.sv``, ``tb/mlsd_tb.sv`` and ``tb/mlsd_tile_tb.sv``) are
locked, and the sign-off's lock check compares them at every configuration.
The 1.2 tile is signed off with the tile bench of release 1.0, and the 1.2 top
with the patched copy of release 1.1, so the runs, coverage and mutant draws
are those of the earlier releases. On the 1.2 tile the five runs pass,
coverage is 100% of lines and branches, and the mutant check catches 29 of 30
and 20 of 20. On the 1.2 top the twelve runs pass, coverage is 100%, the
mutant check catches 27 of 30 and 19 of 20 with the same survivors, and 5 of 5
planted faults are caught: the three of the top's units, release 1.0's layout
in place of the 1.2 top (equivalence), and a start cell moved by 0.162 um
(frozen placement).

The gate-level runs of Netlist simulation also run on the 1.2 netlists. The
scan shift passes through both tile chains, which are stitched again after the
clock tree and read from the tree stage's log, and through all 20 chains of
the 1.2 top. In every scan run ``scan_en`` now starts low, rises 5 ns after a
rising edge of ``clk`` at 100 MHz, and falls again the same way after the
shift, and an assertion fails the run on a change outside 3 ns to 7 ns after
the last rising edge. It was seen to fire on an edit that moved the rise to
1 ns. The chain check also compares each chain's last flop with the stitch
log, so a log of another layout fails (fault ``scan_tile_crossed_log``, one of
the six that ``make netlist-sim-faults`` plants). The four-state reset runs
pass on both 1.2 levels, whose spare flops have their clocks on tie cells and
hold no state of the design.

``make ci`` adds the 1.2 tile through its clock tree stage, with its early
sign-off on the tree stage's DEF, and ``signoff run --only lock,design,bench``
on both 1.2 configurations. On a clean clone of commit f925e65 with an empty
``HOME``, ``.ci/run`` took 929 s and ended with ``checks: 18 passed, 0
failed``, while a whole ``make signoff`` shared the machine for most of it.
The four targets of release 1.2 took 108 s of that, and the top's bench 392 s.

Release 1.3
===========

Release 1.3 changes the reorder unit's output register, so that ``dec_data``
is 0 in every cycle with ``dec_valid`` low. The locked testbench files are
unchanged. ``eco/valid_zero.patch``, applied after release 1.1's patch to the
copy in ``build/mlsd_top_r13/src``, changes the RTL and adds a check to the
copy of ``tb/mlsd_tb.sv``: at every falling ``clk`` edge from core cycle 3 on,
the run fails if ``dec_valid`` is low and ``dec_data`` is not 0. The check
never pauses, so it covers the directed runs, every core reset and the
sustained workload. The reference model, the golden package and the cases are
unchanged, because no valid word changes.

On the patched copy the twelve runs pass, coverage is 100% of lines and
branches, and the mutant check catches 27 of 30 and 19 of 20, with the four
survivors of the earlier releases. None of the drawn mutants lies in the
changed logic. The check was seen to fail: the patched bench run on release
1.2's RTL (``make r13-bench-case-rtl``) and on release 1.2's routed netlist
with its tile (``make r13-bench-case-netlist``) ends with ``BENCH FAIL 964
errors`` on the test ``taps_change``, the first at core cycle 2724. The
sign-off's faults for 1.3 are the three of the top's units, release 1.2's
layout in place of the 1.3 top (equivalence, 16 registers differ), a spare
cell moved by one site (frozen placement), a spare NAND2 replaced by a NOR2
(frozen base layers) and an M6 wire moved (frozen ``layer/M6``).

On the 1.3 netlist the scan shift passes through all 20 chains and the
four-state reset run passes (``make scan-sim-top-r13 xsim-top-r13``). The
equivalence proof of the project (``make top-r13-equiv``) runs in two steps,
the synthesis of the patched RTL against the RTL and the 1.3 netlist against
that synthesis, and both end EQUIVALENT. The one-step proof of the netlist
against the RTL gave no answer (INCONCLUSIVE after 6 min), so it is not used.
Release 1.2's netlist must come out not equivalent against the same synthesis
(``make top-r13-equiv-case``). ``make top-r13-check-wiring`` finds no open or
dead end in the final wiring, and fails on the cut database, whose tie net is
still open. ``make top-r13-check-eco-drc`` runs the platform's deck on the
change's window of both the 1.3 and the 1.2 GDS and fails where a rule has more
markers in 1.3, which a planted M2 spacing fault shows.

``make ci`` adds ``signoff run --only lock,design,bench`` on the 1.3
configuration. On a clean clone of commit 52f1185 with an empty ``HOME``,
``.ci/run`` took 1,104 s and ended with ``checks: 19 passed, 0 failed``, while
a whole ``make signoff`` shared the machine. The 1.3 bench took 48 s of that.


1.1 GHz grade
=============

The grade (release 2.0) has release 1.3's function, so its benches are
release 1.3's: ``tb/`` with both patches applied, in the copy in
``build/mlsd_top_r13/src``, and the tile's bench of ``designs/mlsd_tile.json``,
whose RTL no release has changed. ``tb/``, ``model/``, ``tests/cases/`` and
the two patches are unchanged. The benches' own runs keep the core clock at
1 ns, since RTL simulation has no delays. What ran at 909 ps:

* the sign-off's timing of both levels in both modes at all three corners,
  with the grade's constraints,
* the power workloads, ``test=channel`` for the tile and ``test=workload``
  for the top, each with ``+period_ns=0.909`` on the final netlist,
* flat timing through the eight grade tiles in both modes at SS and FF, the
  skew checks and the ``scan_en`` window, on the grade's constraints.

The scan shift through all 20 chains, the four-state reset of both levels and
the equivalence proofs have no clock period. The top's proof runs in two
steps, the grade's synthesis against the patched RTL and the layout against
that synthesis, both EQUIVALENT, and release 1.2's netlist is NOT-EQUIVALENT
against the same synthesis (``make top-g11-equiv``, ``top-g11-equiv-case``).

Each new configuration carries its own faults. The tile's are two faults of
the recursion, which its bench must find (``acs_select_pairs_swapped``, which
pairs the third candidate with the wrong winner, and ``saturation_bound_low``,
which saturates the level at 127 instead of 255), and a pin moved by 0.54 um,
which the frozen check against release 1.2's tile must find. The top's are
release 1.3's three faults of its units through the rebuilt copy, release
1.2's layout in place of the grade's (equivalence) and a moved pin (frozen).

Checks written for the grade and seen to fail on a bad input: the tile's LEF
against release 1.2's with one pin moved (``make check-lef-g11-case``), the
``scan_en`` window check with a 9.8 ns window, the measurement script with a
wrong reference slack and with a missing SPEF (run record *1.1 GHz grade:
release 1.2's tile and release 1.3's top at 909 ps*), the leakage script with
a missing database, and the top's pin stage with a plan cut to 99 pins.

``make ci`` adds the grade's tile through placement with its early
sign-off, and keeps release 1.0's tile targets beside it. On a clean clone of
commit 9d6223c with an empty ``HOME``, ``.ci/run`` took 1,805 s and ended with
``checks: 21 passed, 0 failed``, the grade's two targets 23 s and 67 s of it.
On a clean clone of the release commit 040294e, with an empty ``HOME`` and
the release's clean ``make signoff`` sharing the machine for all of it, it
took 2,297 s and ended with ``checks: 21 passed, 0 failed``; the grade's two
targets took 71 s and 189 s, and the top's bench 920 s. A second run on a
new clean clone of 040294e, on a machine running nothing else, took 981 s
(16.4 min) and ended with ``checks: 21 passed, 0 failed``; the grade's two
targets took 26 s and 76 s of it and the top's bench 381 s. CI therefore keeps
release 1.0's tile targets beside the grade's.

130 um derivative
=================

The derivative (release 3.0) has release 1.3's function and no RTL change, so
its benches are release 1.3's top bench, in the patched copy in
``build/mlsd_top_r13/src``, and the tile's bench of ``designs/mlsd_tile.json``.
``tb/``, ``model/``, ``tests/cases/`` and the two patches are unchanged. Its
top netlist before layout is release 1.3's synthesis, and its tile's is
release 1.0's, so both proofs of the layout compare against the same
references as those releases.

Each configuration carries faults as the released ones do. The tile's are the
two faults of the recursion, which its bench must find, and ``w_smp_data[0]``
moved by 0.54 um past its neighbours, which the frozen check of pin order
against release 1.2's tile must find. The top's are release 1.3's three faults
of its units through the rebuilt copy and release 1.2's layout in place of
the derivative's, which the equivalence must find. The top has no frozen
check, since its outline and pins are new.

The project's checks of the derivative (``H13_CHECK_PARTS`` in
``flow/top_h130/checks.mk``, run by ``make signoff``):

* floorplan and scan of the top with the slot's outline (at most 130.0 um
  high and 720 um long), and of the tile's placement,
* spare reach over the top region, every cell within 20 um of a group,
* flat timing through all eight tiles in both modes at SS and FF, skew over
  every register, neighbouring tile clock pins and the hop column, the
  ``scan_en`` window, the SLVT share at both levels and the hop nets,
* the platform's deck on a window around each memory's pin column,
* the two-step proof against release 1.3's RTL, with release 1.2's netlist as
  its NOT-EQUIVALENT case,
* scan shift through all 20 chains and the four-state reset of both levels,
* hold cells and spare reach of the tile, the gap that sets its hold margin,
  and the pin order of its LEF against release 1.2's.

Checks written for the derivative and seen to fail on a bad input: the slot
outline on the top's placement drawn 725 um long
(``make top-h130-check-floorplan-case``), the spare reach on release 1.0's top,
which has no groups (``make top-h130-check-spares-case``), and the pin order
on a copy of the tile's LEF with ``w_smp_data[0]`` moved 1 um north
(``make check-pin-order-h130-case``). ``make top-h130-tree-split`` measures the
tree below the first split and judges nothing.

``make ci`` adds the derivative's tile through global placement with its early
sign-off. On a clean clone of the release commit 432016c with an empty
``HOME``, on a machine running nothing else, ``.ci/run`` took 1,034 s
(17.2 min) and ended with ``checks: 23 passed, 0 failed``; the derivative's
two targets took 8 s and 59 s of it and the top's bench 368 s. A run beside
three release runs of tops took 2,917 s with the same result.

Release 2.1
===========

Release 2.1 changes the grade's tile: the data registers of its four ring
stages are clocked through gates that open only on a step
(``eco/ring_gates.patch``, applied to the copy in
``build/mlsd_tile_r21/src``; *bardiglio-mlsd detector specification*,
section Ring stage clock gates). ``tb/``, ``model/``, ``tests/cases/`` and
the two locked patches are unchanged, and the top is release 2.0's, so the
top's bench, coverage and mutant draw are release 2.0's.

The tile's locked bench runs unchanged on the patched copy. Its five runs
pass, coverage is 100% of lines and branches, and the mutant check, which
draws anew over the patched RTL, catches 28 of 30 and 18 of 20 (bars 26 and
14). The survivors are:

==========  ====================================================================
Mutant      Why the bench cannot show it, and what does
==========  ====================================================================
27 (all)    Release 1.0's mutant 30, slot 0's select held at 1 in the gate of
            its sample word 2 (Tile mutants).
9 (all)     ``scan_en`` inverted at the add-compare-select data gate, which is
            then open in every functional cycle.
106         The history gate's ``rst`` term at 1, so that gate is always open.
(control)
108         The levels' gate enable at 1.
(control)
==========  ====================================================================

An open ring gate loads on the cycles without a step what release 2.0 loaded
there, and no port reads a stage's data while its valid bit is low, so no
port can show mutants 9, 106 and 108; they cost power only. ``make
r21-gate-hold`` is the test that finds them: on each of the bench's five runs,
dumped by the simulator, a stage's gated clock must not rise and its data
registers must not change at any edge after which its valid bit is 0, outside
reset, shift and (for the histories) ``clear``. It passes on the patched copy,
and ``make r21-gate-hold-case`` applies each
of the three mutants to a copy, sees the bench pass, and sees the check fail
on the stage named.

Since the gated registers no longer load as release 1.0's do, the patched
RTL is not proved against release 1.0's by register correspondence, and no
such proof was made. What stands for it: the bench and its mutants above,
``make r21-lockstep`` (the five runs on release 2.0's RTL and on the patched
copy, every port of the tile compared at every rising edge of ``clk``, equal
on all 3,650 to 5,991 cycles of each run; its failing case, the history gate
without ``clear``, differs at cycle 61 on ``w_dec_bits``), and the sign-off's
proofs of the final netlist against its synthesis (EQUIVALENT) and against
the patched RTL, in which 530 of 14,372 compare points rest on 20,000 random
cycles and not on a proof.

The tile's configuration carries the grade's two faults of the recursion
through the rebuilt copy (``make r21-sources``) and ``w_smp_data[0]`` moved
by 0.54 um, which the frozen check against release 2.0's tile must find. The
top's carries release 1.3's three faults of its units through the rebuilt
copy and release 1.2's layout in place of the top (equivalence). It has no
frozen check: its final DEF is release 2.0's byte for byte, and the sign-off
refuses a start equal to the final layout, so ``make top-r21-unchanged``
compares the top's final DEF, netlist, parasitics and feed points with
release 2.0's instead.

The project's checks of release 2.1 (``R21_CHECK_PARTS`` in
``flow/top_r21/checks.mk``, run by ``make signoff``) are release 2.0's on the
new tile: floorplan of the top, flat timing through all eight tiles in both
modes at SS and FF on the new tile's netlist and parasitics, skew with the
neighbouring tile clock pins and the hop column, the SLVT share of both
levels, the hop nets, the memory pin edges, the ``scan_en`` window at SS and
FF, the two-step proof of the top with release 1.2's netlist as its
NOT-EQUIVALENT case, scan shift and four-state reset of both levels' netlists,
spare reach, hold cells and hold gap of the tile, its LEF against release
2.0's, and the hand-off views of both levels read back; and the new ones:
the lockstep, the gate check and the unchanged top, each with its failing
case, and the leakage of both tiles (``make tile-r21-leakage``).

Checks written for release 2.1 and seen to fail on a bad input: the tile's
LEF against release 2.0's with the clock pin moved (``make
check-lef-r21-case``), the lockstep on the history gate without ``clear``
(``make r21-lockstep-case``), the gate check on three open gates (``make
r21-gate-hold-case``), and the unchanged top on a
copy with one cell moved by a site (``make top-r21-unchanged-case``).

``make ci`` adds the bench of the patched copy (``make r21-bench``) and the
new tile through global placement with its early sign-off (``make
early-tile-r21``). On a clean clone of commit e0c70eb with an empty ``HOME``,
on a machine running nothing else, ``.ci/run`` took 1,056 s (17.6 min) and
ended with ``checks: 26 passed, 0 failed``; release 2.1's three targets took
13 s, 15 s and 52 s of it and the top's bench 357 s.

Releases 1.4, 2.2 and 3.1
=========================

Releases 1.4, 2.2 and 3.1 change the scheduler's reset values of the sample
reader's offsets (*bardiglio-mlsd detector specification*, section Sample
reader after a core reset). ``eco/frame_reset.patch`` is applied after the
1.1 and 1.3 patches to the copy in ``build/frame_reset/src``, which the three
releases share. It also adds the bench's test ``first_edge``, written from
the specification: a stream of 728 words, one in every cycle from the first
transfer edge, after the power-up reset and again after a core reset of
minimum length with blocks in flight. Every word of the 30 blocks of each
stream is checked against the golden package, ``drops`` and ``discards``
must stay 0, and the bench checks at the pins that word 0 is on ``smp_data``
at the third rising ``clk`` edge after ``rst_n`` rises, with junk and
``smp_valid`` high at the first two. It also fails unless every block decodes
differently with word 12 in place of word 16, so a stale word in the decided
part of a block cannot pass.

The sign-off takes at most twelve runs and the bench has twelve, so
``first_edge`` opens the ``reset_core`` run (``+test=first_edge,reset_core``).
A run may name several tests, and a test that follows another starts with
both resets at its own power-up lengths instead of from time zero. The
``reset_core`` test counts the blocks compared before its core reset from its
own start. The run takes 4.4 s in the four-state simulator, against 2.3 s
for ``reset_core`` alone.

On the patched copy the twelve runs pass in Verilator (the sign-off's bench)
and in the four-state simulator, and ``first_edge`` passes with seeds 1 to 5.
On release 1.3's RTL with the patched bench both streams fail
(``make frame-bench-case-rtl``: 1,008 and 472 wrong words, ``BENCH FAIL``).
The other eleven runs pass on release 1.3's RTL, which is why the fault was
not seen before: each of them starts its stream at a window or after a ring
access. ``make frame-scheduler`` simulates the scheduler alone with no block
stored and requires every output to repeat with a period of one frame from
the end of the reset; on release 1.3's scheduler it fails in cycles 0 and 1 of
every later frame (``make frame-scheduler-case``).

Coverage of the patched copy is 100% of lines and branches. The mutant check
catches 27 of 30 and 19 of 20, and the survivors are mutants 6, 11, 21 and 99
of Top mutants. Mutant 11 now removes a reset
value that matters: without its reset, ``read_offset_q2`` leaves reset at 31,
the value that ``read_offset_q`` gives it during the reset, where the patched
RTL has 30. It differs only in frame count 0, the cycle that ends at the
first transfer edge. In that cycle no word has reached the sample writer,
since the first word is taken at that edge, and no read is enabled, so the
bank select is read by nothing and no legal input shows the mutant.

Each of the three tops is the released top changed by ECO, with the released
top's final DEF as the start of its frozen check. Each sign-off configuration
carries the top's three planted faults through the rebuilt copy (``make
frame-sources``), the released layout in place of the new one, which the
equivalence must find (9 of 4,440 registers' next states differ, the nine
offset bits), and a spare cell moved by one site, which the frozen placement
must find. The project's checks of each (``r14_CHECK_PARTS``,
``r22_CHECK_PARTS`` and ``r31_CHECK_PARTS`` in ``eco/frame_reset_checks.mk``,
run by ``make signoff``) are the released top's: floorplan, flat timing in
both modes at SS and FF, skew, SLVT share, hop nets, memory pin edges, the
``scan_en`` window, the two-step proof with the released layout as its
NOT-EQUIVALENT case, scan shift and four-state reset of the netlist, the LEF
against the released top's, the hand-off views read back, and for release 3.1
the spare reach; and the platform's DRC deck on the window around the change
against the released top's same window, for releases 2.2 and 3.1. Release
1.4's window, which runs along three long reset nets, takes the deck over an
hour and runs on its own (``make top-r14-check-eco-drc``). Release 2.2's
change is routed with one M4 place kept free, where its first route ended 1 nm
into a parallel run with another net's wire (M4.S.5); the run record *Tops
1.4, 2.2 and 3.1: sample reader offsets after reset*, section Release 2.2's DRC
window, gives the attempts. Checks written for these releases and seen to fail on a bad
input: ``make frame-bench-case-rtl``, ``make frame-scheduler-case``, the
three ``top-rNN-equiv-case`` targets and ``make top-r31-check-eco-drc-case``
(the platform's deck on the change's window, with an M2 wire planted 5 nm from
another).

``make ci`` adds the bench of the patched copy on release 1.4's configuration
(``make frame-bench``), which stands for all three, and the scheduler's check
with its failing case. On a clean clone of commit 4a5e746 with an empty
``HOME``, alone on the machine, ``.ci/run`` took about 25 minutes (00:07 to
00:32) and ended with ``checks: 29 passed, 0 failed``; ``make frame-bench``
took 80 s of it.
