===============
Reference model
===============

The reference model (``model/mlsd_model.py``) computes the decisions of the
detector bit for bit from the port traffic, as the sections Tap sets,
Detection and Traceback and output of *bardiglio-mlsd detector specification*
define them. It is plain Python 3.11 without other packages. It frames the accepted sample
words into blocks, applies the tap commit rule, latches the current set and
shift for each block in its arrival cycle, runs the trellis of every block from
the step-0 state, picks the best end state, traces back and packs the decided
symbols into ``dec_data`` words. Timing is not modelled. Outputs are compared in
order, and the testbenches check the cycles themselves.

Entry points
============

================================================  ================================================
Function                                          Result
================================================  ================================================
``run(cycles, shift, shift_changes, span)``       every ``dec_data`` word of the traffic, in order
``frame(cycles, shift, shift_changes)``           the blocks (words, tap values, shift, arrival
                                                  cycle) and the discard count
``detect_tile(sample_words, tap_words, span)``    the 256 decision bytes and the best end state
                                                  of one block, from its 32 sample words and the
                                                  four tile-bus tap words
``detect(samples, values, shift, span)``          the same from 256 samples and 12 tap values
``traceback(decisions, best)``                    the 192 decided symbols of a block
``output_words(symbols)``                         16-bit output words, earliest symbol in bits 1:0
================================================  ================================================

``cycles`` is a list of ``Cycle`` records, one per core cycle, with the fields
``smp_valid``, ``smp_data``, ``tap_valid``, ``tap_word`` and ``tap_data``.
Cycle 0 is the first cycle in which the ports accept words after the core reset.
``shift_changes`` lists pairs of a block number and a new shift. A block uses
the shift of the last change whose number is not above its own, which is how a
ring update is aligned by the ``image_block`` status. ``span`` defaults to 8 and
accepts 6 to 9.

Tap values are pairs of signed integers (real, imaginary), value 0 being the
carrier and value ``v`` being tap ``h(v-1)``. A tile-bus tap word 0 carries the
shift in bits 63:60. ``detect`` also takes ``start``, a step-0 state that
replaces the specified one, and ``stats``, a dictionary that counts saturated
field components and path metrics that wrapped. Both exist only to check that a
case exercises what it is meant to.

The sample buffer is left out, so a stream must never fill it. Every
generated stream accepts at most three sample words in four cycles. Drops, the
slot schedule, the ring handshake and the resets are left to the testbenches.

Running
=======

The unit tests take about 3 s::

    python3 -m pytest -q tests/test_model.py

They check the modulo order against integer order for every distance under
2048, the tournament against the lowest-minimum rule (exhaustively for small
spreads and at random up to a spread of 1024), a few branch metrics worked by
hand, the tap word layout, the output word layout, decoding of a clean channel
(at most 0.5 % symbol errors), SPAN 6 and 9, the commit rule and shift changes
by block. The last test regenerates every case into a temporary folder and
compares it byte for byte with ``tests/cases/``, so a model change that alters
any expected output fails until the cases are regenerated and committed.

Each test was seen to fail on a broken copy of the model or of a case file: the
order taken from bit 10, a tournament that keeps the higher index on a tie,
survivors starting at symbol 1, a commit applied before the arrival latch, and
one changed line of ``workload.dec.hex``.

Test cases
==========

Every file in ``tests/cases/`` is written by the generator and must not be
edited by hand. The hex files cannot hold a header line because they are read
by ``$readmemh``. After a change to the model or the generator the cases are
regenerated with::

    python3 tests/gen_cases.py

The generator uses fixed seeds and only integer and IEEE arithmetic, so its
output is the same on every machine. It prints the symbol error rate of each
case against the transmitted symbols and stops with a message if a case fails
one of its own checks.

Channel
-------

The samples come from a PAM4 intensity channel. The received field of symbol
``n`` is the carrier plus complex taps on the levels of symbol ``n`` and the
symbols before it. The sample is ``|field|^2 / (256 * 4^shift)`` plus noise,
rounded and clamped to 0 to 255. The noise is a sum of twelve uniform numbers,
which needs no library function whose rounding could differ between machines.
The tap set is the channel rounded to integers, so the detector sees almost
exactly the channel that made the data.

=======  ==============  ===============================  =====  ===========
Channel  Carrier         Taps                             Shift  Noise (rms)
=======  ==============  ===============================  =====  ===========
clean    228.4 + 17.3j   five, ``h0`` = 60.7 + 3.8j,      1      0.8
                         ``h1`` = 14.2 + 21.6j
strong   402.6 - 31.2j   ten, ``h0`` = 88.3 + 12.1j,      2      6.0
                         older taps of 23 to 60 in size
=======  ==============  ===============================  =====  ===========

Top-level cases
---------------

Each top-level case has ``NAME.stim.hex``, ``NAME.cfg.hex`` (the shift that is
programmed through the ring before traffic) and ``NAME.dec.hex``. Unless stated
otherwise the tap set is written in cycles 0 to 3 and the sample words start in
cycle 4, three in every four cycles, so block ``k`` arrives in cycle ``32k+45``.

============  ======  =====  ================================================
Case          Blocks  Shift  Content
============  ======  =====  ================================================
workload      70      1      clean channel, one tap set, 6 samples per cycle
noisy         8       2      strong channel with noise
taps_change   16      1      tap sets changed in mid-traffic, two discarded
shift_update  16      1      clean channel, shift changed to 2 by a ring
                             update
============  ======  =====  ================================================

In noisy, the survivors have not merged by step 32. The generator checks that
each of these wrong step-0 states changes the output of at least two blocks:
survivors of symbol 1, 2 or 3, and the path metrics, survivors or both carried
over from the previous block. Note that right after the core reset a slot may
already hold the step-0 state, so the carried state is only caught when the
blocks land in slots that held earlier blocks.

In taps_change the samples start in cycle 8, and idle cycles are inserted so
that the tap events fall as follows. The tap words carry random bits in 63:60,
which the port must ignore.

=================================================  =========  ==============
Event                                              Cycle      Set used from
=================================================  =========  ==============
set 0 committed                                    3          block 0
set 5 committed one cycle before block 1 arrives   80         block 1
set 1 committed as block 3 arrives (phase 0)       148        block 4
short set (words 0, 1, 3), discarded               185 - 187
set 2 committed as block 6 arrives (phase 1)       245        block 7
set 6 committed one cycle after block 7 arrives    278        block 8
set 3 committed as block 9 arrives (phase 2)       342        block 10
out-of-order set (words 0, 1, 3, 2), discarded     379 - 382
set 4 committed as block 12 arrives (phase 3)      439        block 13
word 0 written, then words 1, 0, 2, 3              483 - 487  block 14
=================================================  =========  ==============

The phase is the arrival cycle modulo 4, which is the bank phase of the sample
buffer. The discard count at the end is 2. The word 2 left by the out-of-order
set is overwritten by the next full set. For each commit in an arrival cycle,
the generator checks that the new set would change that block's output, so a
commit that lands one block early fails.

shift_update has ``shift_update.upd.hex`` with the new shift (2) and one
expected output for each block that may first use it:
``shift_update_at_8.dec.hex`` to ``shift_update_at_11.dec.hex``. Blocks 8 to
11 arrive in cycles 301, 333, 365 and 397, so the new image must reach the
core after cycle 269 and no later than cycle 397. The testbench reads
``image_block`` from the ring to choose the file. ``shift_update.dec.hex``
holds the output without an update.

Tile cases
----------

Each tile case has ``NAME.blocks.hex`` and ``NAME.decisions.hex`` with 8 blocks.

============  ===============================================================
Case          Content
============  ===============================================================
tile_random   random samples and random tap values over the full 10-bit range
              (values 10 and 11 included), a new set and shift for every block
tile_channel  8 overlapping blocks of one clean-channel stream, one tap set,
              shift 1
============  ===============================================================

The shifts of tile_random are 2, 5, 7, 3, 1, 5, 5 and 15. A random block whose
decision bytes are mostly zero is drawn again, because heavy saturation or a
large shift makes every branch alike. At least two blocks saturate and at least
two wrap their path metrics. The last block uses shift 15, whose fields are
near zero, and checks the top bit of the shift because shift 7 would decide it
differently.

Results
=======

Symbol error rates printed by the generator:

==================  ======  =======  ======  ======
Case                Blocks  Symbols  Errors  Rate
==================  ======  =======  ======  ======
workload            70      13440    0       0
noisy               8       1536     521     0.339
taps_change         16      3072     320     0.104
shift_update_at_8   16      3072     1010    0.329
shift_update_at_11  16      3072     641     0.209
tile_channel        8       1536     0       0
==================  ======  =======  ======  ======

The clean cases decode without error. taps_change uses sets that are scaled and
perturbed copies of the channel, and the new shift of shift_update does not
fit the channel, so their errors are expected. noisy is meant to keep the
survivors apart rather than to decode well.
