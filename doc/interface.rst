==================================
bardiglio-mlsd ports and registers
==================================

The host sees two groups of ports. The sample, tap and decision ports run on
``clk`` and carry one transfer per cycle without back-pressure. The
configuration ring runs on ``ring_clk`` and gives access to the shift amount
and the status. Inputs are taken by registers at the rising edge of their
clock, and outputs are driven by registers and change only after a rising
edge. Port names and widths are given in *bardiglio-mlsd detector
specification*, section Top ports. Sections named below without a document
title are sections of that specification.

Cycle numbers follow the convention of Tile interface timing, on ``clk`` or on
``ring_clk`` as the port's clock.

Core ports
==========

================================  ==============================================
Port                              Transfer
================================  ==============================================
``smp_valid``, ``smp_data``       one sample word in each cycle with
                                  ``smp_valid`` high, numbered as in Sample
                                  stream and blocks
``tap_valid``, ``tap_word``,      one tap word in each cycle with ``tap_valid``
``tap_data``                      high, handled as in Tap sets
``dec_valid``, ``dec_data``       one decision word in each cycle with
                                  ``dec_valid`` high, as in Traceback and
                                  output. From release 1.3 ``dec_data`` is 0
                                  in each cycle with ``dec_valid`` low
================================  ==============================================

The sample and tap ports are independent, and a sample word and a tap word in
the same cycle are both taken. Neither port can refuse a word. A sample word
that finds the buffer full is dropped and counted, as described under Where
requests meet.

The decision port gives 24 words per block, blocks in order. From release 1.1
each symbol of a word is Gray-coded, as in Traceback and output. The last word
of each block is on ``dec_data`` 1,437 cycles after the cycle in which its
slot's window starts (Block schedule), so the latency from arrival depends only on the wait for a window.
At the sustained input of 0.75 sample words per cycle the port gives 0.75
decision words per cycle.

Configuration ring
==================

The ring's chain, fields and defaults are given in Configuration ring. At the
pins, ``ring_in``, ``ring_en`` and ``ring_upd`` pass through a port register,
so the chain acts on the values of cycle ``n`` at edge ``n + 1``. ``ring_out``
is chain bit 0, with no further register. A read of the status and a write of
the shift are one sequence:

===============  ===========  ============  ==================  ==================
Cycle            ``ring_en``  ``ring_upd``  ``ring_in``         ``ring_out``
===============  ===========  ============  ==================  ==================
``n``            0            0             any
``n+1``          1            0             new bit 0
``n+2`` to       1            0             new bits 1 to 35    loaded bits 0 to
``n+36``                                                        34
``n+37``         0            1             any                 loaded bit 35
===============  ===========  ============  ==================  ==================

The low ``ring_en`` of cycle ``n`` loads the status into bits 35:4 and holds
bits 3:0. The ``ring_upd`` of cycle ``n+37`` puts the new bits 3:0 into the
update register.

Bits 3:0 read out are the shift field of the chain, which is the value last
shifted in, not necessarily the core's image. The bits shifted in over 35:4 are
replaced by the status at the next cycle with ``ring_en`` low. The update may
also come in any later cycle with ``ring_en`` low, since bits 3:0 hold while
``ring_en`` is low. The image then crosses to the core, and the first block
that uses it is reported in ``image_block``.

Status fields
=============

The status fields are bits 35:4 of the chain, with the defaults given in
Configuration ring. All three describe the core and count from the core reset.
After power-up, and after the ``shift`` mode, they are undefined until the first
snapshot after the end of the core reset has reached the ring. That section
bounds this time, counted from the later end of the two resets. The ring's copy
follows the core with the delay stated there, and each load of the chain gives
one snapshot.

===============  ==============================================================
Field            Changes on
===============  ==============================================================
``drops``        a sample word that finds the buffer full (Sample buffer)
``discards``     word 3 of a set in which a word is missing (Tap sets)
``image_block``  a new image reaching the core, including the first after a
                 core reset. Every update that reaches the core is a new
                 image, even with an unchanged shift
===============  ==============================================================

A ring reset alone does not change the core's status.

After reset
===========

No port takes a transfer while the logic behind it is in reset. At the first
rising edge after a reset falls, its domain still works as before the reset,
and a transfer taken at that edge belongs to the state that the reset ends.

===================================  =========================================
Ports                                First transfer after the reset
===================================  =========================================
``smp_*``, ``tap_*``                 the word present at the third rising
                                     ``clk`` edge after ``rst_n`` rises
``dec_*``                            ``dec_valid`` is low from the second
                                     rising ``clk`` edge after ``rst_n`` falls
                                     until the first block after the reset has
                                     been traced back, and from release 1.3
                                     ``dec_data`` is 0 over the same cycles
``ring_in``, ``ring_en``,            the values present at the third rising
``ring_upd``                         ``ring_clk`` edge after ``ring_rst_n``
                                     rises
``ring_out``                         0, the default bit 0, from the second
                                     rising ``ring_clk`` edge after
                                     ``ring_rst_n`` falls until the chain first
                                     moves after the reset
===================================  =========================================

A core reset leaves the ring free to shift, but the image waits for the end of
the reset (Configuration ring). A ring reset leaves the core ports running and
the core's image unchanged. To count edges exactly, a reset should not rise
within the setup or hold window of a rising edge of its clock, or the first
transfer may come one cycle later.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address,
register or memory, or states that their order is free. Outcomes inside the
block are visible at the ports only where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Sample write and sample read on one bank
     - The read goes first. The word waits exactly one cycle in the hold
       register and is written in the next cycle. Not visible at the ports,
       because a block arrives in the port cycle that accepts its last word.
   * - Capture write and traceback read on one decision memory
     - The write goes first and the read waits one cycle. The engine reads up
       to four words ahead, so the walk stalls only when that queue is empty.
       Not visible at the ports, because each block leaves at a fixed time
       (Core ports above).
   * - Writes of two traceback engines to one reorder bank
     - The lower-numbered lane is written first and the other engine waits,
       holding its walk while its output word is full. The output read of
       that bank goes ahead of both. Not visible at the ports, because each
       block leaves at a fixed time (Core ports above).
   * - Traceback writes and output read on one reorder bank
     - The order is free. A block is read only after its six words are
       written, and its place is written again only after it has been read,
       so the order is not visible at the ports.
   * - Tap ring write of block ``k`` and tap ring read
     - The order is free, provided that entry ``k mod 64`` is written before
       block ``k`` reads it. With 64 entries an entry is not rewritten while
       its block can still read it.
   * - Tap set committed in the cycle that block ``k`` arrives
     - The set applies to block ``k + 1`` and later. Block ``k`` uses the set
       that was current before (Tap sets).
   * - Two writes of one tap word before word 3
     - The later write replaces the earlier one (Tap sets).
   * - Word 3 while a word of the set is missing
     - The set is discarded, ``discards`` goes up by one, and the current set
       stays (Tap sets).
   * - Ring update against traffic
     - The image lands between two blocks, within the time given in
       Configuration ring. Each block uses one shift, and ``image_block`` names
       the first block that used the new image. Which block that is within
       that time depends on the synchronizers and is not predictable from the
       ports.
   * - Two or more ring updates during one open transfer
     - The last one takes effect. The ones between may not reach the core,
       and the core never sees a mixture (Configuration ring).
   * - ``ring_upd`` with ``ring_en`` high
     - Ignored.
   * - ``ring_upd`` while ``rst_n`` is low
     - The update takes effect after the core reset (Configuration ring),
       unless ``ring_rst_n`` falls after the update and 2 or more
       ``ring_clk`` cycles before ``rst_n`` rises, which cancels it. A later
       fall may or may not cancel it.
   * - ``rst_n`` falling while an image transfer is open
     - The order is free. The update may or may not take effect, and the
       host repeats it after the reset if it needs it (Configuration ring).
   * - ``ring_rst_n`` falling while an image transfer is open
     - The core keeps its image, which is either the one it had or the
       update, never a mixture.
   * - Status load while a status transfer is open
     - The chain loads the last copy that was completed, which is one
       snapshot.
   * - Sample word when the buffer is full
     - The word is dropped and ``drops`` goes up by one. The next accepted
       word takes its number, so the blocks that follow are shifted. The host
       treats a non-zero count as a fault and resets the core.
