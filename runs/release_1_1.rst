===========
Release 1.1
===========

Release 1.1 adds Gray-coded decision symbols to release 1.0 as an ECO on its
routed top (run record *ECO: Gray-coded decision symbols*). It is commit
a1f9e99, whose design files are those of commit a089cb0. That commit was cloned into a fresh folder with
an empty build folder, and ``make signoff`` was run there. It builds the tile,
release 1.0's top and release 1.1's top from their sources to GDS, runs the
sign-off command on each, and then the project's checks on both tops.

Verdicts
========

``make signoff`` on commit a089cb0::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    checks: 13 passed, 0 failed
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna
    checks: 15 passed, 0 failed

The 13 checks of release 1.0's top are those of *Clean sign-off run*. The 15
of release 1.1's top are the floorplan and scan check on its final DEF (fill
and decap left out of the utilization, 54.7% against 52% within 3 points), the
four flat timing runs, skew at SS and FF, the SLVT share, the hop nets, the
memory pin edges, scan shift through all 20 chains, the four-state reset, the
proof of its netlist against the patched RTL, the same proof failing on
release 1.0's netlist, and the read-back of its hand-off views::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    Verdict: NOT-EQUIVALENT (exit 1)
    eco-equiv-case: the released netlist differs from the patched RTL

The final DEFs of release 1.0 are byte for byte those of the release 1.0 run
(``mlsd_tile.def`` sha256 ``cb06a26969c8014b...``, ``mlsd_top.def``
``95c6a12ec182b91c...``), so ``make`` still builds release 1.0. Release 1.1's
top DEF (``486c2faa150c7c36...``) is byte for byte the one of the earlier ECO
runs in the development build.

Figures
=======

=============================  ============  ============  =========================
Figure                         1.0 top       1.1 top       Source
=============================  ============  ============  =========================
setup, func, SS                +36.4 ps      +36.3 ps      sign-off
hold, func, SS                 +16.5 ps      +16.5 ps      sign-off
hold, func, FF                 +5.2 ps       +5.2 ps       sign-off
setup, shift, SS               +754.4 ps     +754.4 ps     sign-off
power at TT (est.)             213.55 mW     213.55 mW     sign-off
drop, VDD (est.)               1.402%        1.402%        sign-off
mutants                        27/30, 19/20  27/30, 19/20  sign-off
faults                         3 of 3        4 of 4        sign-off
frozen: added, removed         (none)        8, 0          sign-off
frozen: moved, rerouted nets   (none)        0, 27         sign-off
flat, func SS, setup / hold    +31.9 / +34.9 +31.9 / +34.9 flat timing
flat, func FF, setup / hold    +453.5 / +11.2 +453.5 / +11.2 flat timing
skew, SS / FF                  32.1 / 15.4   32.1 / 15.4   skew
=============================  ============  ============  =========================

The flat timing and skew now run in the layout tool's timer (*Tools*,
section Flat timing), so release 1.0's figures read 0.4 ps or less away from
those of *Clean sign-off run*. The tile's figures are those of release 1.0.

Times
=====

The machine was shared with a run of ``.ci/run`` from 13:49 to 14:00.

=======================  ========  ========  ================================
Part                     Start     Time      Note
=======================  ========  ========  ================================
tile layout and views    13:32:52  56 s      synthesis to GDS, 8 threads
tile sign-off            13:33:48  4.6 min
top layout, 1.0          13:38:26  56 s      synthesis to GDS, 4 threads
top sign-off, 1.0        13:39:22  14.7 min  drc 804 s of it
checks of the 1.0 top    13:54:03  3.2 min
ECO layout, 1.1          13:57:12  26 s      ECO stage 7 s, final, GDS, patched
                                             copy and its synthesis
top sign-off, 1.1        13:57:38  12.8 min  drc 710 s of it
checks of the 1.1 top    14:10:23  2.5 min
``make signoff``         13:32:52  40.0 min  in all
=======================  ========  ========  ================================

Release run
===========

On the release commit a1f9e99, ``make signoff`` was run again in a fresh
clone with an empty build folder, from 14:59:07 to 15:39:48 (40.7 min), with
nothing else on the machine. It gave the same five verdict lines as above. The
final DEFs of all three layouts, the tile's views, the 1.1 top's views and GDS
and both read-backs are byte for byte those of the run of a089cb0, so every
figure above holds for the release.

Then ``signoff run signoff/NAME.toml --release`` ran for the three
configurations side by side, each into its own output folder, from 15:39:48::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS mlsd_top_eco: 33 passed; not applicable: antenna

The tile's run took 12.6 min and the tops about 31 min each, since the three
shared the machine. Each report carries ``"release": true`` and no check left
out.

