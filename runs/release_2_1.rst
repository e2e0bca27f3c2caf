===========
Release 2.1
===========

Release 2.1 is the 1.1 GHz grade's tile with its ring stages' data registers
held by clock gates, on release 2.0's top unchanged (run record *Tile of
release 2.1*). It is commit b498086. That commit was cloned beside the project
into a fresh folder with an empty build folder (a link to a new cache
folder), and ``make signoff SIGNOFF_FLAGS=--release`` was run there from
02:06:56 to 04:25:43 (138.8 min), with nothing else running. It builds every level of the seven releases
from their sources to GDS, runs ``signoff run signoff/NAME.toml --release`` on
each of the twelve configurations, at most three at a time and each top after
its tile, then the project's checks on every top and on the 1.2, 2.0, 2.1 and
3.0 tiles, and reads the hand-off views back. Each configuration's sign-off in
this run is therefore its release run on the release commit.

A first clean run of the same commit, started at 01:41:22 in a clone under
the cache folder, was stopped after 25 minutes: from there the sign-off could
not reach the locked files beside the project, and reported its lock check as
not applicable. It gave no figure used here.

Verdicts
========

``make signoff SIGNOFF_FLAGS=--release`` on commit b498086::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_r12: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_tile_g11: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_tile_h130: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_tile_r21: 30 passed; not applicable: macros, antenna, rebuilt, levels
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_r12: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_h130: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_r21: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_r13: 33 passed; not applicable: antenna
    SIGNOFF PASS mlsd_top_g11: 33 passed; not applicable: antenna

Every report has ``release`` true and nothing not run. The project's
checks passed 151 of 152: 13 on release 1.0's top, 15 on release 1.1's, 24
on release 1.2's levels, 17 on release 1.3's top, 25 on release 2.0's levels,
28 on the derivative's and 29 of 30 on release 2.1's. The one that failed is
``r21-handoff-readback``: the rule that copies release 2.1's top database
into the hand-off folder did not name that database, which the same file
copies from release 2.0's, as its prerequisite, so it ran before the copy was
made and stopped on the missing file (``build/mlsd_top_r21/final.odb``), and
make ended with exit 2. This is a listed miss of the release commit.
Commit b06d6ce makes the rule wait for the copy; on the same build, checked
out at b06d6ce with that database removed, ``scripts/run_checks.sh
r21-handoff-readback`` passed, writing and reading back both levels' views.
No clean run of b06d6ce was made.

Every final DEF is byte for byte what the development build made: release
1.0's tile and top (sha256 ``cb06a269...``, ``95c6a12e...``), release 1.1's
top (``486c2faa...``), release 1.2's tile (``47a3ec1b...``) and top
(``7e8a4654...``), release 1.3's top (``bac63146...``), release 2.0's tile
(``6d24bc19...``) and top (``efeb25d5...``), the derivative's tile
(``63e725f7...``) and top (``362ee2db...``), and release 2.1's tile
(``5207da19...``) and top (``efeb25d5...``, release 2.0's). Releases 1.0 to
3.0 therefore build as before. Release 2.1's sign-off figures in this run
equal those of the development sign-offs in the run record, in every figure
of ``report.json`` save the RTL simulation's run time.

Release 2.1's figures
=====================

================================  ====================  ====================
Figure                            Tile                  Top
================================  ====================  ====================
setup func SS / hold func FF      +28.8 / +10.7 ps      +70.6 / +7.3 ps
power on the workload at TT       8.178 mW              199.51 mW (est.)
energy per decided symbol         1.239 pJ              30.23 pJ (est.)
cell area                         4,193.1 um²           3,051.1 um²
static drop                       0.27%                 1.67% (est.)
================================  ====================  ====================

Flat through the eight tiles: setup func SS +13.3 ps, hold func FF +7.8 ps;
hop column 9.1 ps (SS) and 11.4 ps (FF) from tile 0; loop sum +121.2 ps
(``make measure-r21-loop`` on the development sign-off).

Memory stayed above 8 GB free with three sign-offs of tops side by side
(47 GB in all, at most 30 GB used), so no run was ended by the kernel.

CI
==

``.ci/run`` on a clean clone of commit e0c70eb, whose tree differs from the
release commit in the README and the verification plan alone, with an empty
``HOME`` and nothing else running, took 1,056 s (17.6 min) and ended with
``checks: 26 passed, 0 failed``; release 2.1's three targets took 13, 15 and
52 s. A second run on a clean
clone of commit 6a53159, which adds this record and the rule of b06d6ce,
with an empty ``HOME`` and nothing else running, took 964 s (16.1 min) and
ended with ``checks: 26 passed, 0 failed``.
