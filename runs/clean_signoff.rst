===================
Clean sign-off run
===================

``make signoff`` was run once on a fresh clone of commit 99e16b5 with an empty
build folder, starting at 06:06:22 and ending at 07:30:24 (1 h 24 min). It builds both levels
from their sources to GDS with the ECO stage, runs the sign-off command on the
tile and then on the top, and then the project's own checks. Both levels ended
with SIGNOFF PASS and all 13 project checks passed. ``signoff run
signoff/NAME.toml --release`` was then run on the same layouts for both levels,
each into its own output folder, and also passed.

Verdicts
========

Tile, ``signoff run signoff/mlsd_tile.toml``::

    PASS  slack        30 of 30 items passed, 92 s
    PASS  ir           2 of 2 items passed, 311 s
    PASS  drc          3 of 3 items passed, 312 s
            note: the deck ran on 36 of the die's 80 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 315 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: synth_cells=23565 die_area_um2=7060.6 core_area_um2=6681.3 cell_area_um2=4391.4
      wire_length_um=1.4197e+05 power_mw=11.341 period_ns=1 setup_slack_ns=0.04002
      hold_slack_ns=0.013952 timed_endpoints=19372 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/mlsd_top.toml``::

    PASS  slack        36 of 36 items passed, 76 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 433 s
    PASS  lvs          7 of 7 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 577 s
    PASS  drc          3 of 3 items passed, 1133 s
            note: the deck ran on 184 of the die's 920 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 51 s
    figures: bench_symbols_per_cycle=6 synth_cells=15669 die_area_um2=90132 power_mw=213.55
      period_ns=1 setup_slack_ns=0.036366 hold_slack_ns=0.00521 timed_endpoints=24060
      exceptions=8 excepted_endpoints=176
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna

Release, ``signoff run signoff/NAME.toml --release``::

    SIGNOFF PASS mlsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlsd_top: 32 passed; not applicable: frozen, antenna

Both release reports carry ``"release": true`` and no check left out. The
top's release run took its check of levels from the tile's run of
``make signoff``.

=========================  ===========  =========  =========  =====================
Figure                     Tile         Top        Flat       Run
=========================  ===========  =========  =========  =====================
setup, func, SS            +40.0 ps     +36.4 ps   +32.3 ps   sign-off; flat timing
hold, func, FF             +14.0 ps     +5.2 ps    +11.3 ps   sign-off; flat timing
setup, shift, SS           +4,598.6 ps  +754.4 ps  +752.8 ps  sign-off; flat timing
clock skew, SS             10.6 ps      19.7 ps    32.2 ps    sign-off; skew check
static drop, worst rail    0.32 %       1.40 %                sign-off
power, workload at TT      11.3 mW      213.5 mW              sign-off
mutants, all / control     29 / 30,     27 / 30,              sign-off
                           20 / 20      19 / 20
=========================  ===========  =========  =========  =====================

The top's slack, drop and power rest on the SRAMs' typical-only views and are
estimates. Its mutant survivors are 6, 11, 21 and 99 and the tile's is 30,
with the reasons in *bardiglio-mlsd verification*, sections Tile mutants and
Top mutants. Every figure equals the earlier whole runs of *Whole sign-off of
both levels* and the checks recorded in the run table.

Project checks
==============

=========================  =====  ======  ===========================================================
Target                     Time   Result  What it showed
=========================  =====  ======  ===========================================================
check-top                  2331   PASS    floorplan and scan of the top (20 of 20 chains, 0 flops off
                                          a chain); flat timing in all four mode and corner runs;
                                          skew over 42,015 registers 32.2 ps (SS) and 15.4 ps (FF),
                                          neighbouring tile pins at most 5.4 ps (SS) and 3.5 ps (FF),
                                          hop column against tile 0 0.7 ps and 3.4 ps; SLVT 4.8 %
                                          (top) and 12.4 % (tile); 2,080 hop nets, longest 5.52 um
check-memory-edges         87     PASS    15 memory pin-edge windows, M4.S.2 0
check-floorplan-tile       1      PASS
check-floorplan-case       1      PASS    the bad floorplan fails
netlist-sim                11     PASS    scan shift through all 20 chains, four-state reset of both
                                          levels
netlist-sim-faults         29     PASS    the cut chain and the unknown ring bit fail
check-flat-timing-case     502    PASS    the late tile's hold miss is found
check-skew-case            286    PASS    the late tile is found
check-slvt-case            2      PASS    the SLVT excess is found
check-hops-case            11     PASS    the buffered hop is found
top-freeze-equiv           4      PASS    the top's synthesized netlist equals the frozen RTL of
                                          539379a
top-freeze-equiv-case      14     PASS    the planted byte swap is found not equivalent
handoff-readback           17     PASS    both levels' LEF and Liberty read back (figures in the
                                          integration notes, section Views)
=========================  =====  ======  ===========================================================

Times are in seconds. Each case target runs the check on a bad input and
passes only when the check fails on it.

Times
=====

=======================  ========  ========  ==================================
Part                     Start     Time      Note
=======================  ========  ========  ==================================
tile layout and views    06:06:22  66 s      synthesis to GDS, 8 threads
tile sign-off            06:07:28  6.2 min
top layout               06:13:37  2.0 min   synthesis to GDS, 4 threads
top sign-off             06:15:39  19.8 min  most of it in drc (1,133 s)
project checks           06:35:29  54.9 min  one target at a time
tile release run         06:26:20  8.4 min
top release run          06:43:40  16.3 min
=======================  ========  ========  ==================================

The top's sign-off shared the machine's 15 cores with a CI run and with the
tile's release run, and its drc ran slower for it. The flat timing and skew
checks run in sta on one thread and take most of the project checks' time.

Unchecked
=========

- The DRC deck ran on a sample of windows: 36 of the tile's 80 and 184 of the
  top's 920. The memories' pin edges were checked in full by
  ``check-memory-edges``.
- Timing, power and drop with real SRAM views, which the kit does not have.
- Current density, for which the kit gives no limits.
- Equivalence with ``scan_en`` at 1. In the tile's RTL check, 536 of 14,372
  compare points rest on 20,000 random cycles and not on a proof.
- Glitch power, since the activity comes from a run without cell delays.
