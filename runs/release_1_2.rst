===========
Release 1.2
===========

Release 1.2 lays the tile out again with its hold cells repaired at their
cause, and adds spare cells to the tile and to release 1.1's routed top (run
records *Tile 1.2: hold repair and spares* and *Top 1.2: spare cells*). It is
commit 84c9a03. That commit was cloned beside the project into a fresh folder
with an empty build folder, and ``make signoff`` was run there from 18:31:08
to 19:44:54 (73.8 min). It builds every level of the three releases from
their sources to GDS, runs the sign-off command on the five configurations,
then the project's checks on the 1.1 and 1.2 tops and on the 1.2 tile, and
reads the hand-off views back. For about the first seven minutes it shared
the machine with ``.ci/run``.

Verdicts
========

``make signoff`` on commit 84c9a03::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    checks: 13 passed, 0 failed
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    checks: 15 passed, 0 failed
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna
    checks: 24 passed, 0 failed

The 13 and 15 checks of releases 1.0 and 1.1 are those of *Release 1.1*. The
24 of release 1.2 are the tile's spare reach and hold cells and their failing
case on release 1.0's tile, the hold gap behind the tile's margin, the LEF
against release 1.0's and its two failing copies, and on the top the
floorplan and scan check, the four flat timing runs, skew at SS and FF, the
SLVT share, the hop nets, the memory pin edges, the ``scan_en`` window at SS
and FF and its failing case, the proof against the patched RTL, scan shift
and four-state reset on both 1.2 levels, and the read-back of both levels'
hand-off views::

    pass  spares: every cell within 20.0 um of a group
    pass  hold cells: 810, at most 1000
    pass  lef build/mlsd_tile_r12/views/mlsd_tile.lef against build/mlsd_tile/views/mlsd_tile.lef: 504 pins, 12 obstructions, 12 layers
    pass  scan: 0 flops on no chain, 18 spare flops with a tied clock left out
    pass  scan_en SS: window 3000 to 7000 ps leaves 2550.0 ps after the last clock edge and 2061.8 ps before the next
    Verdict: EQUIVALENT (exit 0)
    scan: PASS, 20 chains return their pattern over 2866 cycles

Every final DEF is byte for byte what earlier runs built: release 1.0's tile
and top (sha256 ``cb06a26969c8014b...``, ``95c6a12ec182b91c...``), release
1.1's top (``486c2faa150c7c36...``), and release 1.2's tile
(``47a3ec1bb53ef3c1...``) and top (``7e8a4654c8c2c44d...``), which are those of
the development build that the two 1.2 run records describe, with the same
views and GDS. So ``make`` still builds releases 1.0 and 1.1.

Times
=====

=======================  ========  ========  ================================
Step                     Start     Time      Note
=======================  ========  ========  ================================
tile, 1.0                18:31:08  1.2 min   synthesis to views, 8 threads
tile sign-off, 1.0       18:32:21  5.3 min  
top layout, 1.0          18:37:37  1 min     4 threads
top sign-off, 1.0        18:38:32  15.1 min 
checks of the 1.0 top    18:53:40  3.9 min  
ECO layout, 1.1          18:57:35  < 1 min  
top sign-off, 1.1        18:57:35  14.7 min 
checks of the 1.1 top    19:12:19  2.6 min  
tile layout, 1.2         19:14:50  < 1 min   tree to views, 8 threads
tile sign-off, 1.2       19:15:38  6.7 min  
top layout, 1.2          19:22:22  1.4 min   spare-cell stage to GDS
top sign-off, 1.2        19:23:46  17.5 min 
checks of release 1.2    19:41:13  3.7 min  
``make signoff``         18:31:08  73.8 min  in all
=======================  ========  ========  ================================

Release runs
============

Then ``signoff run signoff/NAME.toml --release`` ran on the same clone for
each of the five configurations, each into its own output folder, from
19:46:08. The first try started all five side by side, and the machine ran out
of memory: the runs of ``mlsd_top``, ``mlsd_tile_r12`` and ``mlsd_top_eco``
were killed without a verdict, and the router of ``mlsd_tile``'s routing check
ended with signal 9, which that run reported as a failed check. Each was run
again, at most three at a time. The first rerun of ``mlsd_top`` failed its
levels check, because the tile's release report beside it was still the one
of the killed run, and it passed once the tile's own rerun had passed::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna

Each report has ``release`` true and nothing left unrun. With up to three runs
side by side a tile took 8.5 to 13.2 minutes and a top 24.5 to 31.4 minutes,
and the last run of ``mlsd_top``, alone, 15.4 minutes. It ended at 20:56.
