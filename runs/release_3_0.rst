===========
Release 3.0
===========

Release 3.0 is the 130 um derivative: release 1.3's function at 1.0 GHz on a
tile and a top laid out anew for a slot of 130.0 x 720 um (run records *Tile
of the 130 um derivative* and *Top of the 130 um derivative*). It is commit
432016c. That commit was cloned beside the project into a fresh folder with an
empty build folder, and ``make signoff`` was run there from 17:59:33 to
20:21:32 (142.0 min), with release runs beside it from 18:12 (below). It
builds every level of the six releases from their sources to GDS, runs the
sign-off command on the ten configurations, at most three at a time and each
top after its tile, then the project's checks on every top and on the 1.2,
2.0 and 3.0 tiles, and reads the hand-off views back.

Two earlier clean runs gave no figure used here. The first, of commit
0d34f8d, signed off the 1.1 GHz grade's tile before release 1.2's final DEF,
the start of its frozen check, had been written, so ``frozen`` failed on the
missing file; this ordering fault had been latent since release 2.0, and
commit 432016c makes the grade's tile wait for that layout. The second, of
432016c, was stopped after 52 minutes when the machine ran out of memory
while release runs and CI shared it, and the kernel ended the sign-off of
release 1.0's top. In the run below the release runs went one at a time
beside the clean run, with a raised out-of-memory score, and CI started after
it.

Verdicts
========

``make signoff`` on commit 432016c::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_g11: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_tile_h130: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r13: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_g11: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_h130: 32 passed; not applicable: frozen, antenna

The project's checks passed on every top and on the 1.2, 2.0 and 3.0 tiles,
none failed: 13 on release 1.0's top, 15 on release 1.1's, 24 on release
1.2's levels, 17 on release 1.3's top, 25 on the 1.1 GHz grade's levels and
28 on the derivative's, 122 in all. The derivative's 28 are the slot outline
and floorplan of the top with its failing case, the tile's floorplan, the
spare reach with its failing case, flat timing through the eight tiles in both
modes at SS and FF, skew at SS and FF, the SLVT share, the hop nets, the
memory pin edges, the ``scan_en`` window at SS and FF with its failing case,
the two-step proof and its NOT-EQUIVALENT case, the scan shift and four-state
reset of both levels, the tile's hold cells, spare reach and hold gap, the pin
order against release 1.2's with its failing case, and the hand-off views of
both levels read back.

The derivative's sign-off figures of this run equal those of the development
sign-off in its run records, in every figure of ``report.json`` save the RTL
simulation's run time: tile setup func SS +32.730 ps, hold func FF +10.894 ps,
power 10.626 mW, cell area 4,144.9 um², drop 0.252%; top setup func SS
+112.703 ps, hold func FF +6.001 ps, power 207.52 mW, cell area 3,273.0 um²,
drop 1.494%. The development sign-offs, run with ``--record``, passed 29 and
31 items where this run passes 30 and 32, the record check counting here.

Every final DEF is byte for byte what the development build made: release
1.0's tile and top (sha256 ``cb06a269...``, ``95c6a12e...``), release 1.1's
top (``486c2faa...``), release 1.2's tile (``47a3ec1b...``) and top
(``7e8a4654...``), release 1.3's top (``bac63146...``), the 1.1 GHz grade's
tile (``6d24bc19...``) and top (``efeb25d5...``), and the derivative's tile
(``63e725f7...``) and top (``362ee2db...``). Releases 1.0 to 2.0 therefore
build as before.

Release runs
============

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME``
ran on the same clone for each of the ten configurations, one at a time
beside the clean run and at most three after it, from 18:12:41 to 21:50:50.
Each report has ``release`` true and nothing not run::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_g11: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_tile_h130: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r13: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_g11: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_h130: 32 passed; not applicable: frozen, antenna

==============  ==========  ==========  ========
Configuration   Start       End         Seconds
==============  ==========  ==========  ========
mlsd_tile       18:12:41    18:21:34    533
mlsd_tile_r12   18:21:46    18:35:11    805
mlsd_tile_g11   19:09:40    19:27:43    1,083
mlsd_tile_h130  20:14:19    20:32:18    1,079
mlsd_top        20:14:24    21:01:16    2,812
mlsd_top_eco    20:14:29    21:01:47    2,838
mlsd_top_r12    20:32:21    21:17:15    2,694
mlsd_top_r13    21:01:30    21:45:18    2,628
mlsd_top_g11    21:01:50    21:45:43    2,633
mlsd_top_h130   21:17:26    21:50:50    2,004
==============  ==========  ==========  ========

Every figure of each release run's ``report.json`` equals the clean run's
sign-off of the same configuration, save the RTL simulation's run time
(``rtl_simulation_s``). Earlier release runs of the grade's tile (18:35) and
the derivative's tile (18:37 and 19:27), beside the clean run, were ended by
the kernel for want of memory (exit 137) and gave no verdict; they were run
again as above. The clean run's sign-offs were given priority over them.

CI
==

``.ci/run`` on a clean clone of commit 432016c with an empty ``HOME``, from
21:50:50 to 22:08:04 with nothing else running, took 1,034 s (17.2 min) and
ended with ``checks: 23 passed, 0 failed``. The top's bench took 368 s of it,
the derivative's tile through global placement 8 s and its early sign-off
59 s. A first run on another clean clone of 432016c, from 20:21:55 to
21:10:32 beside three release runs of tops, took 2,917 s with the same 23
checks passed (the top's bench 1,084 s, the derivative's targets 25 s and
157 s).
