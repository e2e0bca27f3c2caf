===========
Release 2.0
===========

Release 2.0 is the 1.1 GHz grade: release 1.3's function on a tile and a top
laid out anew at 909 ps (run records *Tile of the 1.1 GHz grade at 909 ps* and
*Top of the 1.1 GHz grade at 909 ps*). It is commit 040294e. That commit was
cloned beside the project into a fresh folder with an empty build folder, and
``make signoff`` was run there from 07:52:57 to 09:58:37 (125.7 min; ``.ci/run`` shared the machine for its first 38 minutes, and the release runs below from 09:09). It builds
every level of the five releases from their sources to GDS, runs the sign-off
command on the eight configurations, at most three at a time and each top
after its tile, then the project's checks on every top and on the 1.2 and 2.0
tiles, and reads the hand-off views back.

An earlier clean run of commit 9d6223c stopped after 56 min: the grade's top
was signed off before release 1.3's layout, the start of its frozen check, had
been built, and ``frozen`` failed on the missing file while every other item
of the grade passed. Commit 040294e makes the grade's top wait for that layout
and lets the tops' runs go side by side. A first clean run of 040294e had
signed off the three tiles and release 1.0's and 1.1's tops when the machine
was shut down, which ended it; it gave no figure used here. The run below
started again from a new clone and an empty build folder.

Verdicts
========

``make signoff`` on commit 040294e::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_g11: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r13: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_g11: 33 passed; not applicable: antenna

The project's checks passed on every top and on the 1.2 and 2.0 tiles, none
failed: 13 on release 1.0's top, 15 on release 1.1's, 24 on release 1.2's
levels, 17 on release 1.3's top and 25 on the grade's levels, 94 in all. The
grade's 25 include flat timing through the eight tiles in both modes at SS
and FF, skew at SS and FF, the ``scan_en`` window at SS and FF with its
failing case, the two-step proof and its NOT-EQUIVALENT case, the scan shift
and four-state reset of both levels, the LEF against release 1.2's with its
failing case, the tile's hold cells, hold gap and leakage, and the hand-off
views of both grade levels read back.

The grade's sign-off figures of this run equal those of the development
sign-off in the run records, to the last digit of ``report.json``: tile setup
func SS +18.464 ps, hold func FF +12.739 ps, power 12.388 mW, cell area
4,257.9 um², drop 0.288%; top setup func SS +70.560 ps, hold func FF +7.345
ps, shift SS +668.6 ps, power 233.18 mW, cell area 3,051.1 um², drop 1.669%.
The development sign-offs, run with ``--record``, passed 29 and 32 items
where this run passes 30 and 33; the ``--record`` runs of releases 1.2 and
1.3 counted one item fewer in the same way (28 and 32 against 29 and 33 in
their clean runs). The grade's ``frozen`` check against release 1.3's final
DEF passes here with 0 changes in ports, pins, pin order and outline.

Every final DEF is byte for byte what earlier runs built: release 1.0's tile
and top (sha256 ``cb06a269...``, ``95c6a12e...``), release 1.1's top
(``486c2faa...``), release 1.2's tile (``47a3ec1b...``) and top
(``7e8a4654...``), release 1.3's top (``bac63146...``), and the grade's tile
(``6d24bc19...``) and top (``efeb25d5...``), those of the development build
that the grade's run records describe.

Release runs
============

``signoff run signoff/NAME.toml --release --out build/signoff_release/NAME``
ran on the same clone for each of the eight configurations, at most three at
a time, from 09:09:31 to 10:44:06 (the first three beside the end of the
clean run). Each report has ``release`` true and nothing not run::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_g11: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r13: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_g11: 33 passed; not applicable: antenna

=============  ==========  ==========  ========
Configuration  Start       End         Seconds
=============  ==========  ==========  ========
mlsd_tile      09:09:31    09:22:39    789
mlsd_tile_r12  09:22:39    09:30:23    464
mlsd_tile_g11  09:30:23    09:47:34    1,031
mlsd_top       09:30:07    10:03:15    1,988
mlsd_top_eco   09:33:30    10:05:17    1,907
mlsd_top_r12   10:03:15    10:42:51    2,376
mlsd_top_g11   10:03:24    10:43:02    2,378
mlsd_top_r13   10:05:17    10:44:06    2,329
=============  ==========  ==========  ========

Every figure of each release run's ``report.json`` equals the clean run's
sign-off of the same configuration, save the RTL simulation's run time
(``rtl_simulation_s``).

CI
==

``.ci/run`` on a clean clone of commit 040294e with an empty ``HOME`` took
2,297 s, 07:53:02 to 08:31:19, and ended with ``checks: 21 passed, 0
failed``. The clean ``make signoff`` above shared the machine for all of it
(load average 40 to 59 on 15 cores), and the top's bench took 920 s of it.
The grade's tile through placement took 71 s and its early sign-off 189 s.
A second run on a new clean clone of 040294e with an empty ``HOME``, from
10:55:44 to 11:12:05 with nothing else running, took 981 s and ended with
``checks: 21 passed, 0 failed``: the top's bench 381 s, the grade's tile
through placement 26 s and its early sign-off 76 s. An earlier run on commit
9d6223c, which shared the machine with the first clean run, took 1,805 s
with the same 21 checks passed.
