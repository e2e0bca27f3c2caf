============================
bardiglio-mlsd design review
============================

The plan was reviewed against the requirements before design work started, by
working concrete cases through it: areas and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each fault that could be shown with a failing case is
listed below, with the fix taken into the plan and the run that covers it. Rows
R1 to R11 come from the first review. Rows S1 to S4 come from a second review of
the fixed plan, and their fixes are rules of *bardiglio-mlsd detector
specification* in the section named. Row D1 was found later, by reasoning while
the clock plan was written into the specification, and changes the plan's clock
structure. Rows G1 to G5 come from a review of the 1.1 GHz grade's plan against
release 1.2's tile and release 1.3's top timed at 909 ps (run record "1.1 GHz
grade: release 1.2's tile and release 1.3's top at 909 ps"). Rows H1 to H3
concern the 130 um derivative: H1 came from deriving its outline, H2 from the
spare reach check on its first top layout, and H3 from deriving the tile's hop
hold budget again for the shorter strip. Rows P1 to P6 come from a review of
release 2.1's plan (Ring stage clock gates) by one reviewer who was given only
the specification's requirements and that plan, before the plan was laid out;
P1's fix was found by the layouts that its case predicted. Row F1 was found
after release, on a stream whose first word is at the first transfer edge after
a core reset, and is fixed in releases 1.4, 2.2 and 3.1.

Bench runs are named as ``mlsd_top bench, run test=NAME``. The state gives the
result of the covering run in the whole sign-off runs and project checks named
in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - The four slots of a tile all started 31 + R cycles after windows at
       multiples of 4, so they shared one pipeline phase. At step 64 slot 1
       found the head stage held by slot 0, and word 31 reached the tile with
       no margin.
     - serious
     - Local slot ``j`` starts 32 + R + ``j`` cycles after its window, so the
       four slots step in four phases. Each slot keeps three sample words.
     - ``mlsd_top`` bench, run test=directed (all 32 slots busy at the full
       rate, with an assertion that each sample word is at the tile a cycle
       before its first use), and the ``mlsd_tile`` bench
     - passes (``mlsd_top`` bench and ``mlsd_tile`` bench, every run)
   * - R2
     - A decision memory port carried 32 writes and 224 traceback reads in 256
       cycles. One stall per block left traceback further behind with each
       block, until it read decisions that had been overwritten.
     - serious
     - A memory word holds two steps of each slot and is read once, so the
       port is busy at most 144 of 256 cycles.
     - run test=workload (at least 64 blocks at 6 symbols per cycle, with a
       check that no engine's backlog grows)
     - passes (6.0000 symbols per cycle over 64 blocks)
   * - R3
     - A core reset alone during a status handshake left a stale acknowledge
       high. The next transfer then completed at once, and the ring kept an
       old drop count. After a ring reset alone, status was never sent again.
     - serious
     - Requesters leave reset only with their synchronized acknowledge low,
       synchronizer flops have no reset, and status crosses continuously. A
       core reset returns the core's image to its default and a ring reset
       leaves it.
     - runs test=reset_core, test=reset_ring and test=ring_cycles (each reset
       in every cycle of both handshakes, checking the ring's status copy and
       the core's image)
     - passes
   * - R4
     - A block's last word could wait a cycle in the write hold register, so a
       tap set committed in the same port cycle reached that block or not
       depending on the bank phase. No model could predict which.
     - serious
     - A block arrives in the port cycle that accepts its last word. Its set
       and shift are latched then, and a commit in that cycle applies to the
       next block.
     - run test=directed (a commit in the cycle of a block's last word, in
       each of the four bank phases), run test=taps_change
     - passes
   * - R5
     - A synchronous reset did not reach registers behind a clock gate whose
       enable was low, so a packing counter left reset with its old value, or
       with X after power-up.
     - serious
     - The synchronized reset is ORed into the enable of every clock gate.
     - run test=reset_core (a core reset in mid-traffic, then a match with the
       model), and the four-state simulation after reset with no unknown
       control output
     - passes, and the four-state reset simulation of both routed netlists passes (run record *Netlist simulations*)
   * - R6
     - With 2% of the drop at the top, a 2 x 4 cluster of decision memories
       drawing 40 mW could not stay within limit, while the tile needed far
       less than 1%.
     - serious
     - The shares are 2.5% at the top and 0.5% in the tile. The decision
       memories are split between the north and south rows.
     - the ir check of both levels, with the top fed at bump sites (layout)
     - tile passes at 0.32%; the top passes in every release, 1.40% to 1.67%
       in the sign-off runs of releases 1.4, 2.2 and 3.1
   * - R7
     - The tile's input hold budget left out the OCV on the top tree below its
       first split (about 25 ps) and the loss of flat against block timing
       (about 6 ps). Flat hold between tiles 3 and 4 would have failed by up
       to 55 ps.
     - serious
     - A tile input hold budget of about 60 ps. Views written without a
       driving cell, one corner per session. Tile 0 and the top's hop column
       held to the same 20 ps as neighbouring tiles. The clock pin moved to
       the middle of the strip.
     - flat timing through all eight tiles at the slow and fast corners
     - passes between registers at SS and FF in both modes (``make check-flat-timing``); port paths are judged by each level's sign-off
   * - R8
     - The outline did not add up. 251 + 8 x 69 + 8 x 5.4 is 846 um, not the
       884 um stated, and tile 7's tied inputs had no room.
     - minor
     - An outline of 866 x 98 um with a 265 um top region and a 5.4 um east
       margin for the tie cells.
     - the floorplan check in CI
     - passes; the outline grew to 919.6 x 98.0 um because the tile is 76.2 um wide (Outline at RTL freeze)
   * - R9
     - About 1,300 SRAM input pins with 50 ps of hold could take thousands of
       hold buffers, for which neither the top's area nor its pin channels
       had room.
     - minor
     - SRAM clock pins are hung on the register tree at a fixed offset from
       the registers that write them. Pin channels are at least 10 um wide.
     - the top's placement and clock tree run, with the count of hold buffers
       in its run record
     - 11 of 15 memories lead their writers by 33 to 87 ps at FF, the other four are held by repair (run record *Top level: clock tree, routing and GDS merge*)
   * - R10
     - A shift update during traffic reached block ``k`` or ``k + 1``
       depending on synchronizer timing, which the bench cannot predict.
     - minor
     - Status reports ``image_block``, the first block that used the current
       image.
     - run test=shift_update (an update in mid-traffic, with the model
       aligned by ``image_block``)
     - passes
   * - R11
     - Tap words 0, 1, 3 and then 2 committed a set mixed from two writes.
     - minor
     - A presence mask. Word 3 commits only a complete set, and otherwise the
       set is discarded and counted.
     - run test=directed (a short set and an out-of-order set), run
       test=taps_change
     - passes
   * - S1
     - The top's drop analysis had no current for the eight tiles, so it could
       pass with most of the block's load missing.
     - serious
     - Each tile's own measured workload power is a load on its supply pins,
       and a tile without a power figure fails the analysis (Power).
     - the top's ir check with each tile's power as a load (layout, not run
       yet)
     - the top's ir check loads each tile with its own run's power; the top
       passes, 1.40% to 1.67% in the sign-off runs of releases 1.4, 2.2 and 3.1
   * - S2
     - The trellis state at the start of a block was undefined, so a slot
       could carry metrics and survivors over from its previous block.
     - serious
     - At step 0 every path metric is 0 and every older decision is symbol 0
       (Detection).
     - run test=noisy in the ``mlsd_top`` and the ``mlsd_tile`` bench
     - passes at both levels
   * - S3
     - A second ring update during an open transfer was lost, or changed the
       crossing register under the core and gave it a mixed image.
     - serious
     - The crossing register is loaded only while the handshake is idle. An
       update during a transfer is remembered and the latest is sent once the
       handshake is idle. An update during a core reset takes effect after it
       (Configuration ring).
     - run test=ring_update
     - passes
   * - S4
     - No minimum reset length was given, and a short core reset left the
       status crossing broken.
     - serious
     - Minimum low times for both resets, derived from what each must clear,
       and a held status register that does not change while its request is
       high or the core is in reset (Resets, Configuration ring).
     - runs test=reset_min and test=ring_cycles
     - passes
   * - D1
     - The plan hung each SRAM clock pin a fixed delay after the registers that
       write it. A later clock at the macro makes its 50 ps input hold worse by
       that delay, so the fix would have added hold buffers instead of
       removing them. Found while the clock plan was written into the
       specification.
     - serious
     - Each SRAM is clocked a fixed delay before its writers (Clocks). The
       write paths lose that delay from their setup budget and the read paths
       gain it.
     - the top's clock tree run, with each memory's lead over its writers in
       its record, and the sign-off's hold check at FF
     - 11 of 15 memories lead by 33 to 87 ps; top hold passes at FF
   * - G1
     - At 909 ps the four stages of the recursion lose 91 ps each, and in
       release 1.2's tile their slacks sum to -174.8 ps (-213.1 ps flat).
       Clock offsets cancel around the loop and retiming only moves slack
       between its stages, so neither can close it.
     - serious
     - The grade's tile is synthesized at 909 ps and laid out anew, with
       setup repair to 20 ps after the tree and SLVT within the 25% share
       (1.1 GHz grade, in *bardiglio-mlsd detector specification*).
     - the grade's tile sign-off (setup at SS) and the project's class report
       of its four stages
     - the four stages sum to +158.3 ps; tile setup +18.5 ps at SS
   * - G2
     - Releases 1.0 to 1.2 lost 8.1 to 8.2 ps of setup in flat timing against
       the tile's own sign-off, so a tile that signs off with less would fail
       flat at the top.
     - serious
     - The tile's configuration holds ``setup_slack_ns`` at 10 ps or more as a
       goal, and its routed ECO repairs to that margin.
     - the tile sign-off's goals, and flat timing through the eight tiles
       (func SS)
     - tile +18.5 ps; flat +24.9 ps
   * - G3
     - The core scan port paths cross the strip: ``scan_in[15]`` reaches tile
       7's ``scan_in[1]`` over about 850 um of wire under a 50 ps input budget,
       which missed by 73.2 ps at 909 ps. The tile placed four hold cells
       (about 250 ps) on each scan input, sized for the hop budget, though a
       scan input never comes from a neighbour.
     - serious
     - The tile's scan inputs keep no hold margin in the grade's constraints,
       since they come from top ports over at least the top region's width of
       buffered wire; flat hold through the tiles covers them.
     - the grade's top sign-off (setup at SS) and flat hold at FF
     - worst core scan input +74.0 ps, top setup +70.6 ps; flat hold +7.8 ps
       at FF
   * - G4
     - The power bound at TT (12.4 mW for the tile) cannot show the leakage of
       added SLVT, which is under 1% of the total at TT.
     - minor
     - The tile's record gives leakage on its own at TT and at SS (100 C)
       against release 1.2's.
     - ``make tile-g11-leakage``
     - TT 0.034 to 0.054 mW, SS 0.248 to 0.373 mW
   * - G5
     - The crossing bounds (``set_max_delay`` on the resets and between
       ``clk`` and ``ring_clk``) were written as 1000 ps, which at 909 ps is
       more than the one core period that their reason gives.
     - minor
     - The grade's top constraints write them as one functional core period,
       909 ps.
     - the grade's top sign-off (sdc, exceptions)
     - bounded at 909 ps
   * - H1
     - At 130 um the top region's width is set by its memory rows (203.8 um)
       and not by its area (196.7 um at 52%). A south row of the tap ring,
       the four sample banks and three decision memories spans 196.8 um and
       needs a region of 220.5 um, so the strip would be about 724.8 um long
       and 94,130 um², over both the 720 um slot and the 93,600 um² goal.
     - serious
     - The south row keeps two decision memories, and the north row stacks
       the two reorder banks in one place beside six decision memories, which
       also splits the locked SRAM draw 34 and 36 mW between the rows (130 um
       derivative, Floorplan).
     - ``make top-h130-check-floorplan`` (slot outline, utilization, pin
       channels) with its failing case, and the derivative's top sign-off
       (outline goal)
     - die 708.102 x 129.87 um, 91,961 um²
   * - H2
     - Release 1.2's spare placement, a group at the logic's centre in each
       cell of a grid, left cells of the derivative's top 42.0 um from a group
       (a repair buffer deep in a sample bank's pin channel), because the pin
       channels run 42 to 47 um from the die edge to the middle band and
       collect hold and repair buffers.
     - serious
     - The top places its groups after repair, each where it reaches the most
       cells not yet within reach, then one at any cell still out of reach
       (130 um derivative, Spare cells). The corridor's clock buffers and the
       east margin's tie cells carry none.
     - ``make top-h130-check-spares``, whose failing case is release 1.0's
       top without spare groups
     - 37 groups, every cell of the top region within 18.5 um of one
   * - H3
     - The tile's hop hold budget of 51 ps holds 25 ps of OCV on about 250 ps
       of the top's tree below its first split. The derivative's shorter
       corridor changes that tree, so the budget no longer followed from it.
     - minor
     - The tree below the first split was measured on both tops
       (``make top-tree-split``, ``make top-h130-tree-split``), 259.8 to
       267.8 ps in release 1.0's and 196.4 to 199.8 ps in the derivative's,
       and the derivative's tile takes 20 + 20 + 6 = 46 ps (130 um derivative,
       Tile input hold).
     - flat hold through the eight derivative tiles at FF and SS
     - flat hold +6.2 ps at FF, +24.9 ps at SS
   * - P1
     - A clock gate in front of each ring stage's data registers adds its
       delay to those registers' clock paths, and the tree balances all
       registers to the latest, so the tile's clock arrives later. The top's
       hop column is balanced to release 2.0's tile; a tile 15 ps later puts
       the column over 20 ps from tile 0, and the flat setup through the
       eight tiles loses what the tile's own sign-off shows.
     - serious
     - The gates are sized to ``ICGx4`` before the tree is built, so that the
       tile's clock arrives close to release 2.0's (Ring stage clock gates);
       the signed-off tile's mean arrival is 5.2 ps earlier at SS. A first layout with ``ICGx1`` gates and threshold swaps to
       15 ps had the hop column 31.6 ps from tile 0 at SS and flat setup at
       -2.8 ps (run record *Tile of release 2.1*).
     - ``make top-r21-check-skew-SS``, ``-FF`` and
       ``top-r21-check-flat-func_SS`` on release 2.0's top with the new tile
     - hop column 9.1 ps (SS) and 11.4 ps (FF) from tile 0; flat setup
       +13.3 ps
   * - P2
     - Each gate's enable is the valid bit of the stage before, so the enable
       is a timed path into the gate's latch, which closes half a period
       earlier than a register's D would; a stage whose valid bit comes from
       deep logic would lose its budget.
     - minor
     - The enables of the levels, energies and add-compare-select are the
       ``valid`` register of the stage before, ORed with ``rst`` and, for the
       histories, ``clear``. The field stage's is its next ``valid`` bit, a
       start or a valid step below the last, one 8-bit compare. None passes
       through a stage's arithmetic.
     - the tile's sign-off (timing, setup at SS on the gates' enable pins)
     - setup func SS of the tile met (figure in the run record)
   * - P3
     - A gated register keeps a value that release 2.0 overwrote. A slot that
       starts after an empty ring slot reads the survivor history, the path
       metrics and the last decisions of the stage before; if any of them is
       read as held, the new slot starts from stale state.
     - serious
     - The history registers have their own gate, which also opens on
       ``clear``, so a starting slot reads zeros as before. The field stage
       replaces the metrics and decisions by 0 on ``start`` at its input, so
       they are not read at a start (Ring stage clock gates).
     - ``make r21-lockstep`` (the tile's bench on release 2.0's RTL and on
       the patched copy, every port compared at every clock edge on five
       runs) and its failing case ``make r21-lockstep-case`` (the history
       gate without ``clear`` differs at cycle 61 of the channel run)
     - no port differs on any run; the case is found
   * - P4
     - The gated registers no longer match release 1.0's cycle by cycle, so
       the RTL cannot be proved against release 1.0's by register
       correspondence.
     - minor
     - No such proof is made. The tile's locked bench, the port lockstep of
       P3 and the sign-off's proof of the netlist against the patched RTL
       stand for it, as the specification says.
     - the tile's bench and mutants in the tile's sign-off; ``make
       r21-lockstep``; the sign-off's equivalence
     - pass
   * - P5
     - In shift mode a closed gate would stop the scan chain through the
       stage's registers.
     - serious
     - ``scan_en`` is taken to the four stages, and each gate passes the
       clock while it is high, as every other gate of the tile.
     - ``make scan-sim-tile-r21`` and ``scan-sim-top-r21`` (shift through
       every chain of the netlists), the sign-off's scan checks
     - pass
   * - P6
     - The saving depends on how often the ring is empty; at the full rate of
       6 symbols per cycle every slot is busy and the gates save nothing, so
       the bound holds on the workload and not at every traffic.
     - minor
     - The specification states the occupancy of the tile's and the top's
       workloads and that the full rate saves nothing; the power bound is
       judged on the workload, as for every release.
     - the tile's and the top's sign-off (power on the workload at TT)
     - figures in the run record *Tile of release 2.1*
   * - F1
     - After a core reset the sample reader's offsets leave reset at 0, so the
       bank select reads bank 0 at frame counts 0 to 2. A stream with a word
       at the first transfer edge and in every cycle after it sends every
       write through the hold register onto the bank being read, each read
       from cycle 66 is lost until the first gap, blocks decode from stale
       words and ``drops`` stays 0.
     - serious
     - The offsets leave reset at 31 and 30, their values at count 0 of every
       later frame (specification, Sample reader after a core reset), by an
       ECO on each released top.
     - ``mlsd_top bench, run test=first_edge,reset_core``, with ``make
       frame-bench-case-rtl`` failing on release 1.3's RTL; ``make
       frame-scheduler`` with its case
     - pass
