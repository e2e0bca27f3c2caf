=====================================
bardiglio-mlsd detector specification
=====================================

bardiglio-mlsd is the reduced-state maximum-likelihood sequence detector of the
metro direct-detect receiver. It takes 8-bit unsigned intensity samples from the
dispersion compensator, runs a four-state trellis on the previous PAM4 symbol
with per-survivor field hypotheses, and delivers 6 decided symbols per core
cycle to the FEC decoder. The design is one top level (``mlsd_top``) and eight
instances of one hardened tile (``mlsd_tile``) on ASAP7 at 1.0 GHz.

This document is the contract between the RTL, the reference model and the
testbenches. Every number that verification needs is given here once.

Symbols and arithmetic
======================

A PAM4 symbol is a 2-bit code. The trellis uses its level ``x``.

======  =====
Symbol  x
======  =====
0       -3
1       -1
2       +1
3       +3
======  =====

All tap components are 10-bit two's complement. Sums are exact (17 bits signed
is enough for every ``SPAN`` from 6 to 9). A right shift is arithmetic, so it
rounds towards minus infinity. Saturation to 9 bits clamps to the range -256 to
+255.

Parameters
==========

=========  =======  ==========================================================
Name       Value    Meaning
=========  =======  ==========================================================
SPAN       8        taps on a survivor's older decisions (6 to 9 accepted)
TILES      8        tile instances
SLOTS      4        blocks interleaved in one tile
BLOCK      256      trellis steps per block
WARMUP     32       leading steps that are not decided
DECIDED    192      decided steps per block (steps 32 to 223)
TAIL       32       trailing steps that are not decided
D_TILE     6        cycles from a step's head cycle to its decisions on lane 0
=========  =======  ==========================================================

Sample stream and blocks
========================

Sample words are numbered from 0 in the order in which the sample port accepts
them after the core reset. Word ``w`` holds samples ``8w`` to ``8w+7``, sample
``8w`` in bits 7:0 and sample ``8w+7`` in bits 63:56.

Block ``k`` covers samples ``192k`` to ``192k+255``, that is words ``24k`` to
``24k+31``. Its step ``n`` (0 to 255) uses sample ``192k+n``. Steps 32 to 223
are decided, so the decided ranges of successive blocks are contiguous and
samples 0 to 31 are never decided. Block ``k`` has arrived in the port cycle
that accepts word ``24k+31``.

Tap sets
========

A tap set is a carrier ``c`` and ``SPAN+2`` taps ``h0`` to ``h(SPAN+1)``, each a
complex value with 10-bit real and imaginary parts. Value number ``v`` is the
carrier for ``v = 0`` and tap ``h(v-1)`` otherwise. Values ``SPAN+3`` to 11 are
written and stored but never used.

A tap word carries three values. Word ``q`` (0 to 3) holds values ``3q``,
``3q+1`` and ``3q+2``, value ``3q+m`` in bits ``20m+19 : 20m``, with the real
part in the low 10 bits and the imaginary part in the high 10 bits. Bits 63:60
of ``tap_data`` are ignored.

The tap port writes ``tap_data`` into staging word ``tap_word`` when
``tap_valid`` is high, and sets that word's bit in a four-bit presence mask. A
write of word 3 ends the set. If all four mask bits are set at that write
(counting the word 3 being written), the staged set becomes the current set;
otherwise the staged set is discarded and the discard count increments. Either
way the mask clears. A write of words 0 to 2 that is already present overwrites
it.

In the cycle that block ``k`` arrives, the current set and the current shift
amount are latched for block ``k``. A set that is committed in that same cycle
applies to block ``k+1`` and later. After a core reset the current set is all
zero and the shift amount is the image default (0).

Detection
=========

Each block is decoded on its own. A state ``s`` (0 to 3) is the symbol decided
at the previous step. Every state keeps a path metric ``pm[s]`` (12 bits,
modulo 4096) and the older decisions of its survivor ``d[s][i]`` for ``i = 2``
to ``SPAN+1``, where ``d[s][2]`` is the symbol two steps back.

At step 0 every ``pm[s]`` is 0 and every ``d[s][i]`` is symbol 0, whatever the
slot held before.

At step ``n`` with sample ``y`` (8 bits unsigned), for each previous state ``s``
and new symbol ``a`` (16 branches), and separately for the real and imaginary
parts:

- field ``f = c + h0 * x(a) + h1 * x(s) + sum(i = 2 .. SPAN+1) h(i) * x(d[s][i])``
- ``g = saturate9(f >>> shift)``
- ``e = (g_re * g_re + g_im * g_im)`` (18 bits unsigned), and ``q = e[17:8]``
- branch metric ``bm = |q - y|`` (0 to 512)
- candidate ``cand(s, a) = (pm[s] + bm) mod 4096``

A candidate ``A`` is less than ``B`` when bit 11 of ``(A - B) mod 4096`` is set.
Because the spread of the four path metrics never exceeds 512 and a branch
metric is at most 512, this order is consistent over every set of candidates.
For each new state ``a``, the predecessor ``p(a)`` is the lowest ``s`` whose
candidate is not greater than any other candidate of ``a``. The implementation
may use the tournament ``(0 against 1)``, ``(2 against 3)`` then the two
winners, each keeping the lower index on a tie, which gives the same result.

After the step, ``pm[a] = cand(p(a), a)``, ``d[a][2] = p(a)`` and
``d[a][i] = d[p(a)][i-1]`` for ``i = 3`` to ``SPAN+1``. The step's decision
byte holds ``p(a)`` in bits ``2a+1 : 2a``.

After step 255 the best end state is the lowest state whose path metric is not
greater than any other, by the same order.

Traceback and output
====================

Let ``a(255)`` be the best end state of block ``k``, and
``a(n-1) = p_n(a(n))`` for ``n = 255`` down to 33, where ``p_n`` is the
decision byte of step ``n``. The decided symbol for sample ``192k+n`` is
``a(n)`` for ``n = 32`` to 223.

The output sends the decided symbols in sample order on ``dec_data``, eight
per word, the earliest in bits 1:0 and the latest in bits 15:14, one word in
each cycle that ``dec_valid`` is high. Block ``k`` gives exactly 24 words, and
blocks leave strictly in order. Gaps between words carry no meaning.

Block schedule
==============

The core keeps a frame counter that counts cycles modulo 1024 from the end of
the core reset. Global slot ``g`` (0 to 31) belongs to tile ``g mod 8`` as local
slot ``j = g div 8``, and its window starts at frame count ``32g``. At that
count the slot takes the oldest block that has arrived and has no slot yet, and
keeps it for 1024 cycles. If no block is ready, the slot stays idle for that
period and no decision is lost.

In cycle offset ``i`` (0 to 31) of every 32-cycle window the sample reader reads
word ``i`` of the block in the slot whose window started ``i`` windows earlier.
So word ``i`` of a block is read ``33i`` cycles after its word 0, and the bank
read in any cycle is the frame count modulo 4.

Tile interface timing
=====================

Cycle ``c`` means the clock period in which a pin carries a value, sampled at
the rising edge that ends it. Let ``c0`` be the cycle in which word 0 of a block
for local slot ``j`` is on the tile's west sample pins with ``w_smp_first``
high.

================================  ============================================
Event                             Cycle
================================  ============================================
word ``i`` of the block           ``c0 + 33i`` (``i`` = 0 to 31), on ``w_smp_*``
its four tap words                ``c0 + 1`` to ``c0 + 16``, on ``w_tap_*``, in any order
head cycle of step ``n``          ``c0 + 32 + j + 4n``
decisions of step ``n``           ``c0 + 32 + j + 4n + D_TILE``, on ``w_dec`` lane 0
================================  ============================================

A tile takes a bus word when ``sel[0]`` is high, and forwards every bus to the
other edge through exactly one register, with ``sel`` rotated by one place
(east ``sel[i]`` is west ``sel[i+1]``, east ``sel[7]`` is west ``sel[0]``), so
that tile ``t`` is selected by bit ``t`` at the top. Decision lanes 0 to 6 on
the east inputs leave on lanes 1 to 7 of the west outputs one cycle later. Lane
0 of the west outputs carries the tile's own decisions through one register.

The tap words are stored in one shared shadow set, tagged with ``w_tap_slot``.
At the head cycle of step 0 of local slot ``j``, a shadow tagged ``j`` is copied
into slot ``j``'s active set. The shift amount travels in bits 63:60 of tap word
0 on the tile bus.

Each decision lane carries ``valid`` (a step's decisions are present),
``last`` (the step is step 255), ``best`` (the best end state, meaningful with
``last``) and ``bits`` (the decision byte). A slot that has no block gives no
valid lane word.

Top ports
=========

======================  ===  ====  ===========  ========================================
Port                    Dir  Bits  Clock        Use
======================  ===  ====  ===========  ========================================
clk                     in   1                  core clock, 1.0 GHz
rst_n                   in   1     async        core reset, active low
smp_valid, smp_data     in   1+64  clk          one sample word in each valid cycle
tap_valid, tap_word,    in   1+2   clk          one tap word in each valid cycle
tap_data                in   64    clk
dec_valid, dec_data     out  1+16  clk          eight decided symbols per valid cycle
ring_clk                in   1                  configuration ring clock, 100 MHz
ring_rst_n              in   1     async        ring reset, active low
ring_in, ring_en,       in   1     ring_clk     serial data, shift enable, update strobe
ring_upd
ring_out                out  1     ring_clk     serial data
scan_en                 in   1                  scan shift enable
scan_in, scan_out       in,  20    clk or       scan chains 0 to 15 (tile t has 2t and
                        out        ring_clk     2t+1), 16 to 18 (top core), 19 (ring)
======================  ===  ====  ===========  ========================================

Inputs are registered at the port and outputs leave from registers.

Sample buffer
=============

Accepted words go into a circular buffer of 1024 words over four 256x64 banks,
word ``w`` in bank ``w mod 4`` at row ``(w div 4) mod 256``. A word may be
written only while the oldest block that still needs its location has been
fully read. A word that finds the buffer full is dropped and the drop count
increments. Dropped words take no place in the numbering of the stream, so the
blocks that follow are shifted. The host treats a non-zero drop count as a fault
and resets the core. At the sustained rate of 0.75 words per cycle the buffer
never fills.

Configuration ring
==================

The ring is a 36-bit shift chain on ``ring_clk``. In each ``ring_clk`` cycle with
``ring_en`` high it shifts towards ``ring_out``: bit 35 takes ``ring_in``, bit
``b`` takes bit ``b+1``, and ``ring_out`` is bit 0. In each cycle with
``ring_en`` low, bits 35:4 load the ring's copy of the status and bits 3:0 hold.
A cycle with ``ring_upd`` high and ``ring_en`` low copies bits 3:0 into the
update register. ``ring_upd`` is ignored while ``ring_en`` is high.

====  ==========  ========  ================================================
Bits  Field       Default   Meaning
====  ==========  ========  ================================================
3:0   shift       0         right shift of both field components (image)
11:4  drops       0         sample words dropped, saturating at 255 (status)
19:12 discards    0         tap sets discarded, saturating at 255 (status)
35:20 image_block 0         number of the first block that used the core's
                            current image, modulo 65536 (status)
====  ==========  ========  ================================================

The image crosses to ``clk`` by a four-phase request and acknowledge with held
data. The update register is copied into a separate crossing register only while
the handshake is idle. An update that comes while a transfer is open is
remembered, and the latest update register is sent when the handshake returns to
idle, so the last update always takes effect and the core never sees a mixture.

Status crosses from ``clk`` to ``ring_clk`` the same way, continuously: the core
loads a held status register, raises its request, and loads the next snapshot
once its acknowledge has fallen. The ring's copy is therefore at most one round
trip old. The held status register has no reset and never changes while its
request is high or while the core is in reset.

The drop and discard counts and the image block number count from the core
reset. After a core reset the core's image is the default and ``image_block`` is
0. When a new image reaches the core, ``image_block`` becomes the number of the
next block to arrive, which is the first to latch the new shift.

Resets
======

Both resets are active low and asynchronous at the pins, and each enters its own
domain through a two-flop synchronizer. Every flip-flop has a synchronous reset
or none. The synchronized reset is ORed into the enable of every clock gate.

============  =================================================  ===========================================
Reset         Minimum low time                                   Effect
============  =================================================  ===========================================
rst_n         64 ``clk`` cycles and 6 ``ring_clk`` cycles         the whole core domain and every tile; the
                                                                 image returns to its default; the ring and
                                                                 its copies of image and status are kept
ring_rst_n    6 ``ring_clk`` cycles and 4 ``clk`` cycles           the ring chain, update and crossing
                                                                 registers return to defaults; the core's
                                                                 image and the traffic are kept
============  =================================================  ===========================================

The core reset must clear the reset synchronizer, the nine reset hops to tile 7,
the four-stage recursion and both handshakes: the ring takes up to three
``ring_clk`` cycles to see a request fall and the core up to three ``clk`` cycles
to see the acknowledge fall, so six ``ring_clk`` cycles leave a full margin.
A requester leaves reset only when its synchronized acknowledge is low.

The first sample or tap word accepted after ``rst_n`` rises is the one present at
the third rising ``clk`` edge after the rise. The ring shifts from the third
rising ``ring_clk`` edge after ``ring_rst_n`` rises. ``dec_valid`` is low
throughout the core reset and until the first block has been traced back.

Tile ports
==========

Lane ``l`` (0 to 7) of a decision bus uses ``valid[l]``, ``last[l]``,
``best[2l+1:2l]`` and ``bits[8l+7:8l]``.

==================  ===  ====  =====  ==========================================
Port                Dir  Bits  Edge   Use
==================  ===  ====  =====  ==========================================
clk                 in   1     north  core clock
scan_en             in   1     north  scan shift enable
scan_in             in   2     north  scan chain inputs
scan_out            out  2     north  scan chain outputs (tied low in the RTL)
w_rst_n             in   1     west   synchronous core reset, active low
e_rst_n             out  1     east   reset to the next tile
w_smp_data          in   64    west   sample word
w_smp_sel           in   8     west   one-hot tile select
w_smp_slot          in   2     west   local slot
w_smp_first         in   1     west   word 0 of a block
e_smp_*             out        east   the same bus, one register later
w_tap_data          in   64    west   tap word (shift amount in bits 63:60 of word 0)
w_tap_sel           in   8     west   one-hot tile select
w_tap_slot          in   2     west   local slot
w_tap_word          in   2     west   tap word number
e_tap_*             out        east   the same bus, one register later
w_dec_valid         out  8     west   lane valid
w_dec_last          out  8     west   lane carries step 255
w_dec_best          out  16    west   best end state, with last
w_dec_bits          out  64    west   decision byte
e_dec_*             in         east   the same lanes from the next tile
==================  ===  ====  =====  ==========================================

The tile's own reset is ``w_rst_n`` after its hop register, so tile ``t`` leaves
reset ``t+1`` cycles after the top's synchronized reset reaches the bus.
