===========
Release 1.3
===========

Release 1.3 holds ``dec_data`` at 0 while ``dec_valid`` is low, by a change of
release 1.2's routed top in metal alone (run record *Top 1.3: decision word at
zero, metal only*). It is commit 52f1185. That commit was cloned beside the
project into a fresh folder with an empty build folder, and ``make signoff``
was run there from 23:53:52 to 02:15:45 (141.9 min). It builds every level of the four
releases from their sources to GDS, runs the sign-off command on the six
configurations one after the other, then the project's checks on the 1.1, 1.2
and 1.3 tops and on the 1.2 tile, and reads the hand-off views back. For its
first 18 minutes it shared the machine with ``.ci/run``, and from 00:46 with
the release runs below.

Verdicts
========

``make signoff`` on commit 52f1185::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    checks: 13 passed, 0 failed
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    checks: 15 passed, 0 failed
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna
    checks: 24 passed, 0 failed
    SIGNOFF PASS mlsd_top_r13: 33 passed; not applicable: antenna
    checks: 17 passed, 0 failed

The checks of releases 1.0 to 1.2 are those of *Release 1.2*. The 17 of release
1.3 are the 1.2 top's checks on the 1.3 top (floorplan and scan, the four flat
timing runs, skew at SS and FF, SLVT, hop nets, memory pin edges, the
``scan_en`` window and its failing case), the wiring check and its failing
case, the deck on the change's window against release 1.2 and its failing
case, the paths into the output registers at 1.2 and 1.3, the two-step proof
and its failing case, scan shift and four-state reset on the 1.3 netlist, the
LEF against release 1.2's, the mask list and its failing case, the bench's zero
check on release 1.2's RTL and netlist, and the read-back of the 1.3 hand-off
views::

    pass  wiring: 0 faults in build/mlsd_top_r13/final/mlsd_top.def
    pass  eco drc: no rule of 13 with markers has more in release 1.3 (10777 markers against 10777)
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    pass  mask list build/mlsd_top_r13/final/mlsd_top.gds against build/mlsd_top_r12/final/mlsd_top.gds: the layers that differ are those of runs/top_r13_masks.txt
    r13-bench-case-netlist: the zero check fires on release 1.2's routed netlist

Every final DEF is byte for byte what earlier runs built: release 1.0's tile
and top (sha256 ``cb06a26969c8014b...``, ``95c6a12ec182b91c...``), release
1.1's top (``486c2faa150c7c36...``), release 1.2's tile
(``47a3ec1bb53ef3c1...``) and top (``7e8a4654c8c2c44d...``), and release 1.3's
top (``bac63146d3ae0e04...``, GDS ``112dd2c71f47a342...``), which is that of
the development build that the 1.3 run record describes. So ``make`` still
builds releases 1.0, 1.1 and 1.2.

Times
=====

The sign-off reports of the run were written at these times:

=======================  ========  ================================
Configuration            Report    Note
=======================  ========  ================================
``mlsd_tile``            00:01:24  with ``.ci/run`` beside it
``mlsd_top``             00:18:29
``mlsd_top_eco``         00:37:24
``mlsd_tile_r12``        00:46:53  release runs beside it from here
``mlsd_top_r12``         01:27:08
``mlsd_top_r13``         01:50:52
checks of release 1.3    02:15:45
=======================  ========  ================================

Release runs
============

``signoff run signoff/NAME.toml --release`` ran on the same clone for each of
the six configurations, each into its own folder under
``build/signoff_release``, with at most three sign-off runs on the machine at
once, the clean run's own included::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r13: 33 passed; not applicable: antenna

Each report has ``release`` true and nothing left unrun. They ran from 00:46:44
to 02:13:25: a tile took 7.7 to 9.7 minutes and a top 27.2 to 35.5 minutes.

CI
==

``.ci/run`` on a clean clone of commit 52f1185 with an empty ``HOME`` took
1,104 s and ended with ``checks: 19 passed, 0 failed``, while the clean ``make
signoff`` shared the machine. The bench of the 1.3 configuration took 48 s of
that.
