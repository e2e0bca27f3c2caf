=====================================
bardiglio-mlsd detector specification
=====================================

bardiglio-mlsd is the reduced-state maximum-likelihood sequence detector of the
metro direct-detect receiver. It takes 8-bit unsigned intensity samples from the
dispersion compensator, runs a four-state trellis on the previous PAM4 symbol
with per-survivor field hypotheses, and delivers 6 decided symbols per core
cycle to the FEC decoder. The design is one top level (``mlsd_top``) and eight
instances of one hardened tile (``mlsd_tile``) on ASAP7 at 1.0 GHz.

This document is the contract between the RTL, the reference model, the
testbenches and the layout. The ports and registers as the host sees them, and
the outcome wherever requests meet, are described in *bardiglio-mlsd ports and
registers*. The port budgets and views are in *bardiglio-mlsd integration
notes*. Every number that verification needs is given once in these three.

Areas, sizes, loads and timing margins are plan figures until the first
synthesis and layout replace them. Those that rest on a planning estimate or on
the typical-only SRAM views are marked as estimates.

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
SPAN       9        taps on a survivor's older decisions (6 to 9 accepted)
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
each cycle that ``dec_valid`` is high. From release 1.1 each symbol ``s`` is
sent as its Gray code ``{s[1], s[1] ^ s[0]}``, so the levels -3, -1, +1 and +3
read 00, 01, 11 and 10. Release 1.0 sends ``s`` itself. Block ``k`` gives exactly 24 words, and
blocks leave strictly in order. From release 1.3 ``dec_data`` is 0 in every
cycle that ``dec_valid`` is low, from the core reset on, between words, between
blocks and after the last block. Earlier releases hold the last word there.

Block schedule
==============

The core keeps a frame counter that counts cycles modulo 1024. The count is 0
in the cycle that ends at the third rising ``clk`` edge after ``rst_n`` rises.
Global slot ``g`` (0 to 31) belongs to tile ``g mod 8`` as local slot
``j = g div 8``, and its window starts at frame count ``32g``. At that count
the slot takes the oldest block that is ready and has no slot yet, and keeps it
for 1024 cycles. A block whose word 31 is taken in the cycle of count ``c`` is
ready for the windows that start at count ``c + 4`` or later. If no block is
ready, the slot stays idle for that period and no decision is lost.

In cycle offset ``i`` (0 to 31) of every 32-cycle window the sample reader reads
word ``i`` of the block in the slot whose window started ``i`` windows earlier.
So word ``i`` of a block is read ``33i`` cycles after its word 0, and the bank
read in any cycle is the frame count modulo 4.

Top-level units
===============

The top level holds all the memories, cuts the stream into blocks, feeds the
tiles, traces their decisions back and runs the configuration ring. The eight
tiles (``u_tile0`` to ``u_tile7``) run the trellis alone.

===================  ==========================================================
Unit                 Function
===================  ==========================================================
Port registers       register the input pins and drive the output pins
Reset synchronizers  bring ``rst_n`` into ``clk`` and ``ring_rst_n`` into
                     ``ring_clk``, and start the tile reset bus
Sample writer        writes accepted words into the sample buffer and counts
                     drops
Tap set stage        collects tap words, commits or discards sets, and keeps
                     each block's set and shift in the tap ring
Scheduler            keeps the frame counter, gives arrived blocks to slots and
                     drives the sample and tap buses
Sample reader        reads one buffer word per cycle for the slots in their
                     windows
Tap reader           reads a block's tap ring entry and sends its four words to
                     the slot's tile
Decision capture     aligns the eight decision lanes and writes each tile's
                     decisions into its decision memory
Traceback            eight engines, one per decision memory
Reorder              returns each block's decided symbols to sample order
Output               sends 24 words of 16 bits per block on ``dec_data``
Configuration ring   the 36-bit chain, its update register and the image
                     crossing to ``clk``
Status               drop and discard counts, ``image_block``, and the status
                     crossing to ``ring_clk``
===================  ==========================================================

Sample writer
-------------

An accepted word is written to bank ``w mod 4`` unless the sample reader reads
that bank in the same cycle. In that case the read goes first and the word
waits one cycle in a hold register. The bank that is read advances by one in
every cycle, so a held word always finds its bank free in the next cycle. The
buffer's rules are in Sample buffer.

Tap set stage
-------------

The stage follows the rules of Tap sets. In the cycle that block ``k`` arrives,
the current set and the shift of the core's image are latched into a pending
register, which is then written to entry ``k mod 64`` of the tap ring. An entry
holds the 240 used bits of the four tap words and the 4-bit shift.

Scheduler, sample reader and tap reader
---------------------------------------

The scheduler follows Block schedule. The sample reader makes at most one bank
read per cycle and puts the word on the sample bus with the slot's tile select,
its local slot and, for word 0, ``first``. The tap reader reads the block's
tap ring entry once the block has a slot and sends the four tap words in cycles
``c0 + 1`` to ``c0 + 16`` (Tile interface timing), with the shift in bits 63:60
of tap word 0.

Decision capture and traceback
------------------------------

The eight lanes are registered at tile 0's west edge, where lane ``t`` carries
tile ``t``'s decisions after ``t + 1`` hops. Capture removes that difference
and packs eight consecutive bytes of one lane into a 64-bit word. The eight
bytes are two steps of each of the tile's four slots. Each decision memory
holds two halves, so that one block of a slot is traced from one half while
the next block of that slot is written into the other.

A traceback engine starts at step 255 from the best end state that the tile
reported with ``last`` and walks back one step per cycle to step 32, giving the
decided symbols of steps 223 down to 32. It reads each memory word once and
takes the word's second step of that slot from a register. A capture write has
priority over a traceback read, which then waits one cycle. The engine reads up
to four words ahead of its walk, so such a wait stalls the walk only when that
queue is empty.

Reorder and output
------------------

The reorder keeps block ``k`` in bank ``k mod 2`` of two 128x64 memories, six
words per block. It reverses each block into sample order and releases blocks
strictly by block number to the output, which sends them as described in
Traceback and output.

Memories
========

================  ===================  =====  =============  ====================
Memory            Macro                Count  Size (um)      Use
================  ===================  =====  =============  ====================
256x64            ``fakeram_256x64``   4      16.72 x 42.0   sample buffer banks
64x256            ``fakeram7_64x256``  1      33.25 x 46.8   tap ring
256x64            ``fakeram_256x64``   8      16.72 x 42.0   decision memories,
                                                             one per tile
128x64            ``fakeram7_128x64``  2      16.72 x 21.6   reorder banks
================  ===================  =====  =============  ====================

All 15 macros are placed in the top region, and the tile has no memory. Each has
one port, gives read data one cycle after the address, and writes when
``ce_in`` and ``we_in`` are both high. The macros are instantiated through
wrappers (``mlsd_sram_256x64``, ``mlsd_sram_64x256``, ``mlsd_sram_128x64``).
The simulation models are the project's own, because the kit has none for the
two ``fakeram7`` macros, and its 256x64 model ORs a write into the old word.

The kit's Liberty views of these macros are typical only (0.7 V, 25 C). Their
clock-to-output of 218 ps and setup and hold of 50 ps are therefore estimates
at the slow and fast corners, and so are the timing and power figures that
rest on them.

Sample buffer
=============

Accepted words go into a circular buffer of 1024 words over four 256x64 banks,
word ``w`` in bank ``w mod 4`` at row ``(w div 4) mod 256``. A word may be
written only while the oldest block that still needs its location has been
fully read. The 24 words that a block frees can be taken from the cycle 1,025
cycles after its slot's window starts. A word that finds the buffer full is
dropped and the drop count increments. Dropped words take no place in the
numbering of the stream, so the blocks that follow are shifted. The host treats
a non-zero drop count as a fault and resets the core. At the sustained rate of
0.75 words per cycle the buffer never fills.

Tile
====

The tile computes one trellis step per cycle, each time for the slot at the head
of its pipeline, so each of its four blocks advances once every four cycles. The
recursion of a block takes four cycles and has four register stages, each
holding a different slot's block. It runs from survivor select through the
field sums, the shift and saturation, the squares, the branch metric and
add-compare-select to the survivor update. The partial sum of a state (the
carrier, ``h1 * x(s)`` and the ``SPAN`` older taps) is shared by its four
branches, so a step needs four sums of ``SPAN + 2`` terms per component and
sixteen final additions of ``h0 * x(a)``.

Each slot keeps its active tap set, its shift and three sample words. Word ``i``
of a block reaches the tile in cycle ``c0 + 33i`` and is first used by step
``8i``, whose head cycle is ``c0 + 32 + j + 32i``. It is therefore present
``32 + j - i`` cycles before its first use, which is at least one cycle (word
31 of local slot 0). The four slots share one shadow tap set, which is enough
because the slots of a tile start 256 cycles apart.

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

Inputs are registered at the port and outputs leave from registers, except the
scan ports. ``scan_en`` goes straight to the scan flops and clock gates, and each
scan input and output is the first or last flop of its chain. Chains 16 to 19
are built by the layout's scan insertion, so in the RTL ``scan_in[19:16]`` are
unread and ``scan_out[19:16]`` are tied low.

Configuration ring
==================

The ring is a 36-bit shift chain on ``ring_clk``. In each ``ring_clk`` cycle with
``ring_en`` high it shifts towards ``ring_out``: bit 35 takes ``ring_in``, bit
``b`` takes bit ``b+1``, and ``ring_out`` is bit 0. In each cycle with
``ring_en`` low, bits 35:4 load the ring's copy of the status and bits 3:0 hold.
A cycle with ``ring_upd`` high and ``ring_en`` low copies bits 3:0 into the
update register. ``ring_upd`` is ignored while ``ring_en`` is high.

=====  ===========  =======  ================================================
Bits   Field        Default  Meaning
=====  ===========  =======  ================================================
3:0    shift        0        right shift of both field components (image)
11:4   drops        0        sample words dropped, saturating at 255 (status)
19:12  discards     0        tap sets discarded, saturating at 255 (status)
35:20  image_block  0        number of the first block that used the core's
                             current image, modulo 65536 (status)
=====  ===========  =======  ================================================

The defaults are the values after a reset of their own domain, the shift after
a ring reset and the status fields after a core reset. Bits 35:4 of the chain
show the ring's copy of the status, which has no reset, so that a read after a
ring reset still returns the core's counts. After power-up, and after the
``shift`` mode, the copy is undefined until the first snapshot taken after the
end of the core reset has reached the ring.

The image crosses to ``clk`` by a four-phase request and acknowledge with held
data. The update register is copied into a separate crossing register only while
the handshake is idle. An update that comes while a transfer is open is
remembered, and the latest update register is sent when the handshake returns to
idle, so the last update always takes effect and the core never sees a mixture.
Outside the resets, an update reaches the core within 10 ``ring_clk`` cycles
after the cycle that carries ``ring_upd``, unless a later update takes its place
first, and every block that arrives after that uses it.

Status crosses from ``clk`` to ``ring_clk`` the same way, continuously: the core
loads a held status register, raises its request, and loads the next snapshot
once its acknowledge has fallen. The ring's copy is therefore at most one round
trip old. The held status register has no reset and never changes while its
request is high or while the core is in reset.

The drop and discard counts and the image block number count from the core
reset. After a core reset the core's image is the default and ``image_block`` is
0. When a new image reaches the core, ``image_block`` becomes the number of the
next block to arrive, which is the first to latch the new shift. Every update
that reaches the core counts as a new image, even if its shift is the one that
the core already has.

While the core is in reset it takes no image and holds its acknowledge low. A
request that is high when the core leaves reset is taken as a new image. An
image that reached the core before the reset is replaced by the default, and
an update whose transfer is still open when ``rst_n`` falls may or may not take
effect. If it does, block 0 may use its image. An update issued while ``rst_n``
is low reaches the core within 10 ``ring_clk`` cycles after ``rst_n`` rises,
unless ``ring_rst_n`` falls after the update and 2 or more ``ring_clk`` cycles
before ``rst_n`` rises, which cancels it. A later fall may or may not cancel
it. The host repeats after a core reset any update that it needs.

A change of the core's status is visible in the ring's copy within 16
``ring_clk`` cycles of the rising ``clk`` edge that takes the sample or tap word
that causes it, or, for ``image_block``, of the image reaching the core. The end
of either reset is visible there within 16 ``ring_clk`` cycles of the rise of
its pin. One round trip of the status handshake takes three ``ring_clk`` cycles
for each edge of the request to be seen and three ``clk`` cycles for each edge
of the acknowledge, about seven ``ring_clk`` cycles in all. A change therefore
waits at most one round trip for the next snapshot and three more ``ring_clk``
cycles for its transfer. During a core reset the copy keeps the last snapshot
taken before it. Within 16 ``ring_clk`` cycles after ``ring_rst_n`` rises the
copy may still hold an older snapshot. Each load of bits 35:4 gives the fields
of a single snapshot.

Resets
======

Both resets are active low and asynchronous at the pins, and each enters its own
domain through a two-flop synchronizer. Every flip-flop has a synchronous reset
or none. The synchronized reset is ORed into the enable of every clock gate.

============  ===========================================  ===========================================
Reset         Minimum low time                             Effect
============  ===========================================  ===========================================
rst_n         64 ``clk`` cycles and 6 ``ring_clk`` cycles  The whole core domain and every tile. The
                                                           image returns to its default. The ring and
                                                           its copies of image and status are kept.
ring_rst_n    6 ``ring_clk`` cycles and 4 ``clk`` cycles   The shift field (bits 3:0), the update
                                                           register and the image request return to
                                                           defaults. Bits 35:4 show the ring's status
                                                           copy from the first transfer after the
                                                           reset. The held image data, the status
                                                           copy, the core's image and the traffic
                                                           are kept.
============  ===========================================  ===========================================

The core reset must clear the reset synchronizer, the nine reset hops to tile 7,
the four-stage recursion and both handshakes: the ring takes up to three
``ring_clk`` cycles to see a request fall and the core up to three ``clk`` cycles
to see the acknowledge fall, so six ``ring_clk`` cycles leave a full margin.
A requester leaves reset only when its synchronized acknowledge is low.

Both clocks must run throughout either reset, because every register resets
synchronously and both handshakes must close. The minimum lengths are derived
in Sizes and margins. The first transfer that each port accepts after a reset is
given in *bardiglio-mlsd ports and registers*, section After reset.

Clocks and modes
================

============  ========  =========  ============================================
Clock         func      shift      Use
============  ========  =========  ============================================
``clk``       1.0 GHz   100 MHz    core of the top level and every tile
``ring_clk``  100 MHz   100 MHz    configuration ring and scan chain 19
============  ========  =========  ============================================

In the ``func`` mode ``scan_en`` is low, both clocks run at speed, and
``ring_clk`` is asynchronous to ``clk``. Outside the resets ``ring_clk`` may stop
in the ``func`` mode. The core runs on, and the status copy and a pending update
go on when ``ring_clk`` runs again. In the ``shift`` mode ``scan_en`` is
high and both clocks run at 100 MHz with their rising edges together. The only
paths between the two clocks are the image and status handshakes, which cross
through two-flop synchronizers with held data.

``scan_en`` may change only while both clocks run at 100 MHz, and only from
3 ns to 7 ns after a rising edge at the pins. The ``SE`` pins of the scan flops
and clock gates are therefore timed in neither mode and carry no hold cells.
*bardiglio-mlsd integration notes*, section Modes, gives the margins.

Setup is met at the slow corner (SS, 0.63 V, 100 C), and hold at the slow and
fast corners. Both clocks have 30 ps of setup and 8 ps of hold uncertainty, and
cells and wires carry 5% OCV. SLVT cells are at most 25% of the cells of each
level. Timing exceptions carry a written reason in the constraints. The
port budgets are given in *bardiglio-mlsd integration notes*, section Port
budgets.

1.1 GHz grade
-------------

The 1.1 GHz grade runs ``clk`` at 909 ps in the ``func`` mode and decides
6.6 Gsymbol/s at the same 6 symbols per cycle. It is its own tile and top
(release 2.0), built from release 1.3's RTL on the outline, tile slots, pins,
memories and floorplan of release 1.2. Every other figure of this section is
unchanged. The port budgets are absolute delays and stay as they are, the
tile's hop budgets are again half the period on each side of a channel
(454.5 ps), and the crossing bounds are one functional core period, 909 ps.

The recursion is a loop of four register stages, so each stage loses 91 ps
against 1.0 GHz and the loop 364 ps. Clock offsets cancel around the loop, and
logic moved across its registers leaves the loop's total delay unchanged, so
the four stage slacks must sum to zero or more by the logic alone. A stage of
the tile has this budget at the slow corner:

===================================================  ======  =======
Term                                                 909 ps  1000 ps
===================================================  ======  =======
period                                               909     1000
setup uncertainty                                    -30     -30
setup margin of the tile against flat timing         -10     -10
register clock-to-output (``SDFHx1``, QN)            -113    -113
register setup at D                                  -35     -35
OCV on the unshared tree (10% of about 60 ps)        -6      -6
logic and wire, before the 5% late derate            715     806
logic and wire                                       681     768
===================================================  ======  =======

Releases 1.0 to 1.2 lost 8.1 to 8.2 ps of setup in flat timing through the
eight tiles against the tile's own sign-off, so the grade's tile must sign off
with at least 10 ps of setup slack, and its flow repairs to that margin.

Clock tree
==========

``clk`` enters at the middle of the north edge, so that the top region's tree
and tile 7, the farthest loads on either side, are about equally far from the
pin. A trunk runs from the pin along the corridor above the tile row, and
balanced binary branches lead from it to each tile's clock pin and to the root
of the top region's tree. A tile's registers are clocked its insertion delay
after its clock pin. The top region's branch is lengthened by that delay, less
the insertion of the top region's tree, so that the top's registers are clocked
with the tiles' registers.

====================================================  ========
Skew target                                           Limit
====================================================  ========
any two registers of the block, top and tiles         100 ps
clock pins of neighbouring tiles                      20 ps
tile 0's clock pin and the top's hop register column  20 ps
====================================================  ========

The SRAM clock pins are left out of the balanced tree. Once the tree is built,
each is hung on the branch of the registers that write that macro, so that the
macro is clocked a fixed delay before them. The delay is set so that their
clock-to-output covers the macro's 50 ps input hold at the fast corner. Without
the offset, about 1,300 SRAM input pins would need several hold buffers each.
The write paths lose the same delay and the read paths gain it.

Each hop between tiles, and between the top and tile 0, is one register to one
register across a channel. Setup on a hop has several hundred picoseconds to
spare, while hold depends on the skew between neighbours. Data moves east on
three buses and west on one, so either neighbour can be the later one, and the
hold margin is placed at the tile's inputs (Tile input hold).

Floorplan
=========

The block is a strip of about 9:1 between the equalizer on its south edge and
the FEC decoder on its north edge. Its outline is estimated at 866 x 98 um
(about 84,900 um²) and is fixed at RTL freeze from the first placed
utilization. The top region is at the west end, and the eight tiles stand east
of it in one unmirrored row, tile 0 nearest the top region. All x positions
below are estimates.

============  ======================  ============  ===============================
Region        x (um)                  Size (um)     Content
============  ======================  ============  ===============================
top region    0 to 265                265 x 98      all 15 SRAMs and the top's
                                                    logic, 52% starting utilization
channel       5.4 wide, west of       5.4 x 92.6    hop wires only, filled
              each tile
tile ``t``    270.4 + 74.4t to        69 x 92.6     28,000 cells at 58% starting
              339.4 + 74.4t                         utilization
corridor      265 to 865.6,           600.6 x 5.4   clock trunk and branches,
              above the tile row                    ``scan_en`` and tile scan wiring
east margin   860.2 to 865.6          5.4 x 92.6    tie cells for tile 7's
                                                    ``e_dec_*`` inputs
============  ======================  ============  ===============================

In the top region the SRAMs stand in two rows along the north and south edges.
They are placed in pairs whose pin edges face a shared pin channel at least
10 um wide, which is kept free of cells. The tap ring and the sample banks are
at the west end of the south row, near ``smp_*`` and ``tap_*``, and the reorder
banks at the west end of the north row, near ``dec_*``. The decision memories
stand east of these, four in each row, so that no part of the region carries a
cluster of SRAM current. The logic takes the middle band and the free ends of
the rows. The bus launch and capture registers stand in a column beside tile 0's
west edge, and the ring and scan logic at the west edge. Macros are in R0 or MY
only, and the top's utilization is measured over the top region alone.

Every inter-tile net crosses its channel as a straight, unbuffered wire shorter
than 15 um, because each ``w_*`` pin faces its ``e_*`` twin at the same height
across the channel.

========================  =====  ================================================
Pins                      Edge   Position
========================  =====  ================================================
``smp_*``, ``tap_*``      south  within the top region's span
``dec_*``                 north  within the top region's span
``clk``                   north  middle of the strip
``rst_n``, ``ring_*``,    west
``scan_*``
tile ``w_*``              west   each at the height of its ``e_*`` twin
tile ``e_*``              east   each at the height of its ``w_*`` twin
tile ``clk``, ``scan_*``  north  facing the corridor
========================  =====  ================================================

=============  ===============  ==============  ===============
Level          Signal layers    Supply grid     Supply pins
=============  ===============  ==============  ===============
``mlsd_tile``  M1 to M6         M1, M2, M5, M6  M6
``mlsd_top``   M1 to M7         M7, M8, M9      M9 straps
=============  ===============  ==============  ===============

Power
=====

Each tile is fed over its M6 supply pins, on which the top's M7 straps land.
The top's grid runs on M7, M8 and M9, its M7 straps also reach the SRAMs' M4
supply pins, and its supply pins are M9 straps that the chip feeds at bump
sites.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. The top takes 2.5%, since the SRAM current and the length of
the strip are there, and the tile takes 0.5%. The decision memories are split
between the two SRAM rows so that no 2 x 4 cluster of them draws 40 mW in one
place.

================  =====  ============  ==============
Macro             Count  Load (each)   Load (all)
================  =====  ============  ==============
256x64            12     5 mW          60 mW
64x256            1      4 mW          4 mW
128x64            2      3 mW          6 mW
================  =====  ============  ==============

The top's drop analysis feeds each rail at the bump sites on its M9 straps. It
carries the SRAM loads above and, as a load on each tile's supply pins, that
tile's own measured workload power from the top's workload run. A tile without
a measured power fails the analysis, and its load is not taken as zero. The
tile's analysis is fed over its M6 pins.

Test
====

Scan is full, and the chains are kept apart by clock domain. Each tile has two
chains, the top's core logic three and the ring one, numbered as in Top ports.
Each of the top's core chains is about as long as a tile chain, so that all
chains shift in about the same time. No chain ends on the first
stage of a synchronizer. The kit's scan flops have no asynchronous reset, and
this is why every register resets synchronously.

Clock gates are the kit's ICG cells behind the wrapper ``mlsd_clock_gate``, with
SE on ``scan_en``, so that gated registers shift. Their enables also take the
synchronized reset (Resets). The RTL declares the scan ports and ties
``scan_out`` low, and the chains are stitched in the layout.

Spare cells
===========

Both levels carry spare cells for changes in metal alone. They are placed in
groups of one mix, chosen for the small fixes that this logic tends to need:
a gate of each common kind, buffers to split a load, and a flop to retime a
signal.

========  ======  ===========================================
Cell      Count   Use
========  ======  ===========================================
NAND2x1   2       logic
NOR2x1    2       logic
INVx2     2       polarity, small loads
XNOR2x1   1       symbol codes, parity
AOI22x1   1       two-way select
OAI22x1   1       two-way select
BUFx2     2       load split, hold delay
DFFHQNx1  1       retiming, no reset and no scan
TIELOx1   1       holds every input of the group low
========  ======  ===========================================

Every cell is of the R flavour and named ``spare_gNN_ROLE`` (``spare_g07_nor2_1``,
for instance), and the group's tie net ``spare_gNN_lo``. Outputs are open, and
the flop's clock is tied low with its other inputs, so the flop joins no clock
tree. The cells are fixed and marked ``dont_touch``, so scan, sizing, buffering
and hold repair leave them alone.

==============  ======  =====  ======================================
Level           Groups  Cells  Placement
==============  ======  =====  ======================================
``mlsd_tile``   20      260    4 by 5 grid over the core, every cell
                               within 20 um of a group
``mlsd_top``    18      234    at the logic of each cell of a 6 by 3
                               grid over the standard-cell region,
                               in its fill
==============  ======  =====  ======================================

Sizes and margins
=================

Throughput
----------

A tile finishes one block every 256 cycles, since each of its four slots keeps
a block for 1024 cycles. The eight tiles therefore decide
8 x 192 / 256 = 6 symbols per cycle. The matching input is 6 samples, or 0.75
words, per cycle, that is 24 new words per block every 32 cycles, and the 32
slots take one block every 32 cycles. The rate does not depend on ``SPAN``.

Survivor span
-------------

``SPAN`` sets the size of the tile more than anything else, and the rate does not
depend on it. The plan estimated 28,000 cells per tile at ``SPAN = 8``. The first
syntheses of the complete tile at the slow corner gave the counts below, so
``SPAN = 9`` is the value nearest the estimate and is the one built.

=====  =======  ==========
SPAN   Cells    Area (um2)
=====  =======  ==========
6      21,540   2,783
7      22,658   2,931
8      23,388   3,056
9      24,385   3,193
=====  =======  ==========

Decision memory port load
-------------------------

A tile puts one decision byte per cycle on its lane, so capture writes one word
every 8 cycles, 32 words in 256 cycles. The traceback of a block covers steps
255 down to 32, 224 steps in 112 words, and a tile finishes one block per 256
cycles. A port therefore carries 112 reads and 32 writes in 256 cycles, 144 of
256. An engine needs 224 cycles per block and stalls only when a write meets
one of its reads, at most 32 times in 256 cycles. It finishes a block within
256 cycles, so its backlog cannot grow. A half of 128 words holds 1024 cycles
of a lane, one block of each slot.

Sample buffer capacity
----------------------

The buffer holds 1024 words, the words of 42 blocks (42 x 24 + 8 = 1016), so
up to 42 blocks can be in flight before a word is dropped. At the sustained rate
at most 34 blocks need the buffer at once: 32 in slots, one that has arrived and
waits for its window, and one being written. They take 34 x 24 + 8 = 824 words.
The other 200 words, about 8 blocks, absorb bursts on the sample port. A block
keeps all its words for its whole period in a slot, because its word 31 is read
1023 cycles after its word 0.

Tap ring depth
--------------

The tap ring has 64 entries, more than the 42 blocks that can be in flight. An
entry is therefore not rewritten before its block has read it.

Path metric range
-----------------

The largest branch metric is 512, since ``q`` is at most
2 x 256 x 256 / 256 = 512 and ``y`` is at least 0. A new path metric is the
smallest candidate of its state, so after a step the metrics lie between the
smallest old metric and that plus 512. The spread of the four metrics is thus at
most 512, and the spread of the candidates at most 1024. The comparison by bit
11 is correct while the true difference is below 2048, so 12 bits are enough.
With 11 bits it would fail at a spread of 1024.

Field sum range
---------------

A term ``h(i) * x`` is at most 3 x 512 = 1536 in magnitude and the carrier at
most 512. With ``SPAN = 9`` there are eleven tap terms, so a field component
lies between -17,408 and +17,407. That needs 16 bits signed, and the 17 bits of
Symbols and arithmetic hold it with one to spare.

Outline
-------

The strip's length is the sum of its regions:
265 + 5.4 + 8 x 69 + 7 x 5.4 + 5.4 = 865.6 um, about 866 um. Its height is the
tile's 92.6 um and the 5.4 um corridor, 98 um. The ratio is 8.8 to 1.

Outline at RTL freeze
---------------------

The RTL is frozen at commit 539379a, the last change to ``rtl/``, and the outline with it, at the widths that the starting
utilizations gave in the first placements of the complete design (run records
*Tile: clock tree, routing and sign-off* and *Top level: clock tree, routing
and GDS merge*). The tile's cells take 3,873.5 um² once every flop is its scan
twin, which at 58% in the 90.18 um high core needs 1,372 sites of 0.054 um, a
core of 74.088 um and a die of 76.248 x 92.6 um (7,060.6 um²). The top region's
cells (2,595.3 um² with scan) and memories (10,705.3 um²) at 52% over the
98.01 um height need 260.974 um, rounded up to 260.982 um on the site grid.
The strip is then that region, eight tiles with a 5.4 um channel west of each
(each channel widened to the routing grid), and the 5.4 um east margin.

=============  ===================  ============
Level          Die (um)             Area (um²)
=============  ===================  ============
``mlsd_tile``  76.248 x 92.6        7,060.6
``mlsd_top``   919.62 x 98.01       90,132
=============  ===================  ============

The tile is 7.2 um wider than the plan's 69 um because ``SPAN`` is 9 and the
cells are larger than estimated, so the strip is 919.6 um long, a ratio of 9.4
to 1.

Changes after freeze
--------------------

One change was made to ``rtl/`` after the freeze, in the decision lane's word
packing (``rtl/mlsd_top_decision_lane.sv``). The byte write
``memory_write_data[8 * byte_position +: 8] <= bits_q`` became a loop over
the eight byte positions, each with a constant part-select that is written
when ``byte_position`` equals it. The sign-off's mutant check reads the RTL
through Yosys and writes it back as Verilog, and there the variable part-select
came out as a shift with a signed, negative start that Verilator reads as bits
7:0 only, so the check could not run. The new form has the same function.

``make top-freeze-equiv`` proves the top's synthesized netlist equal to the
RTL of the freeze commit, with the tiles and the memories as black boxes whose
sources are unchanged since then. The proof passed (EQUIVALENT, exit 0), and
``make top-freeze-equiv-case`` shows the same proof failing (NOT-EQUIVALENT)
on a netlist synthesized with the planted byte swap of the decision lanes.
Synthesis gave the same top netlist as before the change, so the layouts were
not affected.

Tile area
---------

28,000 cells at about 0.132 um² each (estimate) take 3,700 um², which is
6,380 um² at 58% utilization. With the height of 92.6 um that the strip leaves
under the corridor, the tile is 69 um wide.

Top region area
---------------

The SRAMs cover 10,705 um² (twelve of 702.2, one of 1,556.1 and two of
361.2 um²), and the top's 16,000 cells about 2,100 um² (estimate). In 265 x
98 um = 25,970 um² they fill 49%, near the 52% starting target. The south row
needs 33.25 + 8 x 16.72 = 167.0 um of macros and five pin channels, about
217 um, and the north row 6 x 16.72 = 100.3 um and three channels, about 130 um.
Where decision memories face each other the middle band is 98 - 2 x 42 = 14 um
high.

Tile input hold
---------------

=======================================================  =======
Term                                                     Margin
=======================================================  =======
clock pin skew between neighbouring tiles                20 ps
hold uncertainty                                         8 ps
OCV on the top tree below its first split (estimate)     25 ps
flat against block timing (estimate)                     6 ps
total                                                    59 ps
=======================================================  =======

The tile's input hold budget is therefore about 60 ps. The OCV term is the 10%
between the early and late derates over about 250 ps of tree below the first
split (estimate), which the neighbours on either side of that split do not
share. The flat term allows for hold inside a tile reading worse in flat timing
than in the tile alone. The tile's timing views are written one corner per
session from constraints without a driving cell, since a driving cell adds about
25 ps to every arc and hides hold at the top.

Reset lengths
-------------

=============================  ==============================================  ======  =======
Reset, counted in              Must clear (cycles)                             Needs   Minimum
=============================  ==============================================  ======  =======
``rst_n``, ``clk``             synchronizer (2), hops to tile 7 (9),           18      64
                               recursion (4), acknowledge seen low (3)
``rst_n``, ``ring_clk``        request fall seen by the ring (3), then         3.3     6
                               acknowledge fall seen by the core (3 ``clk``)
``ring_rst_n``, ``ring_clk``   synchronizer (2), acknowledge fall seen (3)     5       6
``ring_rst_n``, ``clk``        request fall seen (3), acknowledge lowered (1)  4       4
=============================  ==============================================  ======  =======

A low time must meet both rows of its reset. The ``clk`` part of ``rst_n`` is
more than three times what it must clear.

130 um derivative
=================

A second chip has a slot of 130.0 um from north to south and at most 720 um
long for the detector, between the same neighbours: the equalizer on the south
edge and the FEC decoder on the north. The derivative (release 3.0) lays out
both levels anew for that slot, at 1.0 GHz and with release 1.3's function,
from unchanged RTL. Samples and tap writes enter on the south edge and
decisions leave on the north, within the top region's span at the west end,
and the ring and scan are on the west edge. Every other target of this
specification holds, and the derivative is its own tile and top pair.

Outline
-------

The strip is 481 rows of 0.27 um, 129.87 um high. Under the 5.4 um corridor
the tile takes 124.46 um, and its core, with the 1.08 um margins, 452 rows or
122.04 um. The tile's cells take 3,873.5 um² once every flop is its scan twin,
as in release 1.0, so 58% needs 6,678 um² of core, 1,014 sites of 0.054 um. The
first placement gave a core of 54.756 x 122.04 um at 60.3% after placement and
a die of 56.916 x 124.46 um (7,083.8 um²), and these sites are fixed.

The top region must hold the SRAM rows along both long edges. Its width by
area at 52% is (2,576.3 + 10,705.3) um² / 0.52 / 129.87 um = 196.7 um, where
2,576.3 um² are release 1.3's top cells with scan. Its width by memory rows is
the west margin (8.64 um), the longer row's span, the east margin (10.8 um) and
the bus column (4.32 um). The south row spans 180.05 um and the north row
163.5 um (Floorplan below), so the rows need 203.81 um, which binds. The region
is 203.85 um on the site grid, and its starting utilization is 50.2%, inside
the floorplan check's 3 points around 52%.

=============  =====================  ============  ================================
Level          Die (um)               Area (um²)    Set by
=============  =====================  ============  ================================
``mlsd_tile``  56.916 x 124.46        7,083.8       58% starting utilization
``mlsd_top``   708.102 x 129.87       91,961        top region by its memory rows
=============  =====================  ============  ================================

The strip is the region, eight tiles with a 5.4 um channel west of each (each
channel widened to the routing grid, 5.436 um), and the 5.4 um east margin. At
5.45 to 1 it fits the slot with 11.9 um to spare, and both levels are under
their outline goals (7,150 and 93,600 um²).

Floorplan
---------

The SRAMs stand in two rows, R0 or MY, in pairs facing a 10 um pin channel, as
in release 1.0. The tap ring and the sample banks stay at the west end of the
south row, near ``smp_*`` and ``tap_*``, and the reorder banks at the west end
of the north row, near ``dec_*``. The two reorder banks are stacked one above
the other, 2.16 um apart, so that they take one place of the north row.

=====  ==================================================  ==========  ==============
Row    Places, west to east                                Span (um)   Locked draw
=====  ==================================================  ==========  ==============
south  tap ring and sample bank 0, sample banks 1 and 2,   180.05      34 mW
       sample bank 3 and decision 0, decision 1
north  reorder banks (stacked) and decision 2, decisions   163.5       36 mW
       3 and 4, decisions 5 and 6, decision 7
=====  ==================================================  ==========  ==============

A south row of the tap ring, the four sample banks and three decision memories
would span 196.8 um and need a region of 220.5 um, so the strip would be about
724.8 um long and 94,130 um², over both the slot and the area goal. The split above balances the
locked SRAM draw between the rows. The middle band is 37.7 um high where the
tap ring (46.8 um) faces the reorder stack (45.36 um), and 45.8 um where
decision memories face each other.

The clock tree, the corridor, the bus column and the tile row are built by
query as in release 1.0: ``clk`` enters at the middle of the north edge
(354.1 um), the trunk and the tile tree run in the corridor, and the bus
column stands beside tile 0's west edge. The supply grid is release 1.0's on
M1 to M9, fed at bump sites in three rows 43.3 um apart (21.6, 64.9 and
108.2 um) on every M9 strap.

Tile input hold
---------------

The hop hold budget is derived again for the shorter strip. The neighbour skew
(20 ps), the hold uncertainty (8 ps, in the constraints) and the flat term
(6 ps) are unchanged. The tree below the first split is shorter: in release
1.0's top the tile clock pins arrive 259.8 to 267.8 ps below the trunk buffer
at SS, and in the derivative's top 200.4 to 204.1 ps (``make top-tree-split``,
``make top-h130-tree-split``). Its 10% of OCV is 20 ps, so the tile's input hold
budget is 20 + 20 + 6 = 46 ps in place of 51 ps. The scan inputs carry none,
as in the 1.1 GHz grade, because they come from top ports and never from a
neighbour.

Spare cells
-----------

The tile has 21 groups on a 3 by 7 grid over its core. The top region's
memory pin channels collect hold and repair buffers next to the SRAM pins,
up to 42 um from the middle band, which a grid of groups at the logic's
centres left 42 um from a group. The derivative's top therefore places its
groups after repair, each where it reaches the most cells not yet within
reach, and a further group at any cell still out of reach, until every cell
of the top region is within 20 um of a group. The corridor's clock buffers
and the east margin's tie cells carry no group.

Changes after release
=====================

A change after release leaves the released RTL, scripts, constraints and
databases as they are, so that ``make`` still builds the release, and is made
as an ECO on the released top's routed database. *bardiglio-mlsd integration
notes*, section Changes after release, gives the procedure.

=======  =================================================
Release  Change
=======  =================================================
1.0      first release
1.1      Gray-coded symbols on ``dec_data``
1.2      tile hold repair in the sign-off modes, spare cells
1.3      ``dec_data`` at 0 while ``dec_valid`` is low
2.0      the 1.1 GHz grade, a new layout of both levels
         (Clocks and modes, 1.1 GHz grade)
3.0      the 130 um derivative, a new layout of both levels
         (130 um derivative)
2.1      the 1.1 GHz grade's tile with gated ring stages
         (Ring stage clock gates)
1.4      the sample reader's offsets after a core reset
         (Sample reader after a core reset)
2.2      the same change on the 1.1 GHz grade
3.1      the same change on the 130 um derivative
=======  =================================================

Gray-coded decisions
--------------------

The FEC decoder takes each PAM4 symbol as a Gray-coded bit pair, so from
release 1.1 bits 2i+1:2i of a decision word carry ``{s[1], s[1] ^ s[0]}`` for
the decided symbol ``s`` (Traceback and output). The ports and their timing,
``dec_valid``, the word and block order, the ring, the status and the tiles are
those of release 1.0.

The change lies in the reorder unit's output register alone. Bit ``2i`` of
``dec_data`` takes the XOR of row bits ``2i+1`` and ``2i`` where it took row
bit ``2i``, and bit ``2i+1`` is unchanged. ``eco/gray_symbols.patch`` holds the
change of ``rtl/mlsd_top_reorder.sv`` together with the same mapping in the
testbench's golden package and in the reference model, whose cases are
generated again from it.

Tile hold repair and spare cells
--------------------------------

Release 1.2 changes no RTL. The tile is laid out again from release 1.0's
netlist and legal placement, with hold repaired in the ``func`` and ``shift``
modes alone (Clocks and modes), its two scan chains stitched again after the
clock tree so that neighbours in a chain share a leaf buffer, and a hold margin
of 6 ps derived from release 1.0's layout. It keeps the outline, pins, LEF and
chains of release 1.0's tile, and its mean clock arrival stays within 5 ps of
release 1.0's, to which the top's clock tree is balanced. Both levels gain
spare cells (Spare cells). The top of release 1.2 is release 1.1's routed top
with its spare cells, on the tile of release 1.2.

Decision word between valid words
---------------------------------

Release 1.3 clears ``dec_data`` in the cycles that carry no word (Traceback
and output). The words with ``dec_valid`` high, their Gray code and timing,
the ring, the status and the tiles are those of release 1.2.

The change lies in the reorder unit's output register alone, which loads the
Gray-coded row while ``row_left`` is not zero and 0 otherwise. ``dec_valid``
is the registered ``row_left != 0``, so the word is 0 exactly when
``dec_valid`` is low. ``eco/valid_zero.patch`` is applied after
``eco/gray_symbols.patch`` and holds this change of
``rtl/mlsd_top_reorder.sv`` together with a testbench check of the rule in
every cycle once the power-up reset has acted. The reference model, the golden
package and the cases are unchanged, because no valid word changes. The top of
release 1.3 is release 1.2's routed top changed in metal alone, on the tile of
release 1.2.

Ring stage clock gates
----------------------

Release 2.1 brings the 1.1 GHz grade's tile back to release 1.2's energy per
decided symbol. Its ports, their timing, the decisions on every lane and the
tile's outline and pins are those of release 2.0, so it replaces release 2.0's
tile in the grade's top.

The recursion (Tile) is a ring of four register stages, the field sums
(``u_field``), the levels (``u_level``), the energies (``u_energy``) and
add-compare-select (``u_acs``), each with a ``valid`` bit for the slot that it
holds. A stage whose input carries no step still loads the data of the
previous stage, which is then worked through the sums, squares and compares
of the next stage as if it were a step. On the tile's power workload the ring
holds a step in 56% of the stage cycles, and its data registers load a new
value in 91%.

From release 2.1, the data registers of each ring stage are clocked through
a clock gate (Test) that opens only when the stage takes a step, so five gates
are added. The ``valid`` bits stay on the free clock, so the ring's control is
unchanged.

===========  ==========================================  =========
Stage        Gate enable (each also takes ``rst``)        Registers
===========  ==========================================  =========
field sums   the stage's ``next_valid``: a start, or a        410
             valid step below 255
levels       ``u_field.valid``                                418
energies     ``u_level.valid``                                370
ACS data     ``u_energy.valid``                                66
ACS history  ``u_energy.valid`` or ``clear``                   64
===========  ==========================================  =========

A stage's data is read downstream only while its ``valid`` bit is high, and
out of reset that bit is set exactly when its data registers were loaded, so a
held value is never taken for a step. During reset the gates are open and the
``valid`` bits are cleared. The one value read without a valid step is the
survivor history that ``clear`` sets to 0 for a slot about to start, which the
field stage reads at that start. The history registers therefore keep their
own gate, which also opens on ``clear``. The path metrics and the last
decisions are not read at a start, because the field stage replaces them by 0
on ``start`` at its input. The own decision lane (``lane_last``, ``lane_best``,
``lane_bits``) is masked by ``u_acs.valid`` as before.

The saving depends on how often the ring is empty. On the tile's power workload
a stage holds a step in 56% of the cycles, and in the top's workload each tile's
in 35 to 39%. With every slot busy, as at the full rate of 6 symbols per cycle,
the gates stay open and save nothing. Every gate is sized to ``ICGx4`` in the
layout, so that the tile's mean clock arrival stays close to release 2.0's,
to which the top's hop column is balanced; the top's skew limit of 20 ps
between tile 0's clock pin and the hop column judges the result.

The gates hold values that release 2.0 overwrote in cycles without a step, so
the registers of the four stages no longer match release 1.0's cycle by cycle,
and the RTL is not proved against release 1.0's by register correspondence.
The tile's testbench, whose checks look at the ports alone, and the sign-off's
proof of the netlist against the patched RTL stand for it. The change is
``eco/ring_gates.patch``, applied to a copy of the tile's RTL. The testbench,
model and cases are unchanged.

Sample reader after a core reset
--------------------------------

The scheduler takes the window offset through two registers on its way to the
bank select of the sample reader (``read_offset_q`` and ``read_offset_q2``),
which therefore hold the frame count less one and less two. From releases
1.4, 2.2 and 3.1 they leave the core reset at 31 and 30, the values that they
hold at frame count 0 in every later frame, so the bank that is read advances
by one in every cycle from the end of the reset. A word that waits in the
hold register then always finds its bank free in the next cycle (Sample
writer), also in a stream that has a word at the first transfer edge and in
every cycle after it. The ports, their timing, the decisions, the ring, the
status and the tiles are those of releases 1.3, 2.1 and 3.0.

``eco/frame_reset.patch`` is applied after ``eco/gray_symbols.patch`` and
``eco/valid_zero.patch``. It holds this change of
``rtl/mlsd_top_scheduler.sv`` together with the testbench's run
``first_edge``, which starts a stream at the first transfer edge after the
power-up reset and again after a core reset in mid-traffic. The reference
model, the golden package and the cases are unchanged. The tops of releases
1.4, 2.2 and 3.1 are the routed tops of releases 1.3, 2.0 and 3.0, with one
two-input OR gate of the reset into each of the nine register inputs that
leave reset at 1, on the tiles of releases 1.2, 2.1 and 3.0.

Power budget of the 1.1 GHz grade
---------------------------------

The grade's tile draws at most 11.8 mW on the tile's power workload at TT,
which is release 1.2's energy per decided symbol (10.757 mW at 6 Gsymbol/s,
0.298 pJ) at 6.6 Gsymbol/s. Its units have these budgets, which are release
1.2's power by unit times 1.1, rounded, with the hop registers at release
2.0's figure, since the hold cells that 909 ps needs at the hops stay, and the
field sums and levels trimmed so that the budgets sum to the bound. Power is
the sign-off's per-instance power, each cell counted in the unit of its
instance name; the clock tree and the hold cells are counted in the unit of
the registers that they serve.

========================================  ======
Unit                                      Budget
========================================  ======
samples                                   0.50
taps                                      0.31
schedule                                  0.08
field sums (``u_field``)                  2.33
levels (``u_level``)                      2.69
energies (``u_energy``)                   2.80
add-compare-select (``u_acs``)            1.35
hop registers                             1.25
own decision lane                         0.15
the rest (port logic)                     0.34
tile                                      11.80
========================================  ======

The grade's top draws at most 229.7 mW on the top's workload at TT, release
1.3's 208.88 mW at 1.1 GHz.

