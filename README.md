# bardiglio-mlsd

bardiglio-mlsd is the reduced-state maximum-likelihood sequence detector of a
metro direct-detect optical receiver. It takes 8-bit intensity samples of
single-sideband PAM4 from the dispersion compensator, runs a four-state trellis
on the previous symbol with per-survivor field hypotheses, and delivers 6
decided symbols per core cycle to the FEC decoder, Gray-coded from release 1.1.
It is built on ASAP7 in two speed grades, at 1.0 GHz and at 1.1 GHz, each as
one top level (`mlsd_top`, with all 15 SRAMs) and eight instances of one
hardened tile (`mlsd_tile`), about 214,000 to 235,000 placed cells in a strip of
919.62 x 98.01 um, and as a derivative at 1.0 GHz for a 130 um slot, in a strip
of 708.102 x 129.87 um.

![routed top level of release 2.0, which releases 2.1 and 2.2 keep with nine gates added in 2.2, the 1.1 GHz grade: the top region with its SRAM rows at the west end, the eight tiles east of it](runs/top_g11_route.png)

## Status

This is release 1.4 of the 1.0 GHz grade, release 2.2 of the 1.1 GHz grade and
release 3.1 of the 130 um derivative, which replace releases 1.3, 2.1 and 3.0
as the products. Each changes its grade's top alone: the scheduler's sample
reader leaves a core reset with its offsets one and two cycles behind the
frame counter, as in every later frame, so that a sample stream with a word at
the first transfer edge and in every cycle after it is decoded from its own
words (specification, section Sample reader after a core reset; run record
[runs/frame_reset.rst](runs/frame_reset.rst)). Releases 1.3, 2.1 and 3.0 lose
bank reads on such a stream and decode its first blocks from stale words.
Each new top is its released top's routed database with nine gates added by
an ECO, on the released tile of its grade (releases 1.2, 2.1 and 3.0), with
the ports, pins, outline, clock tree, placement and LEF of the released top.
The change is `eco/frame_reset.patch`, with the testbench's new test
`first_edge`, applied to a copy of release 1.3's sources. Earlier releases
still build as before: 1.3 is commit 52f1185, 2.0 commit 040294e, 2.1 commit
b498086 and 3.0 commit 432016c.

A clean `make signoff SIGNOFF_FLAGS=--release` of commit 69f45c9 on a fresh
checkout with an empty build folder (18:48 to 23:59, 311 min) gave
`SIGNOFF PASS` with `release` true for all 15 configurations: the five tiles
and the tops of releases 1.0, 1.1, 1.2, 1.3, 1.4, 2.0, 2.1, 2.2, 3.0 and 3.1,
`record` included; the project's checks passed 211 and failed none, the hand-off
views of every release read back. The final DEFs of releases 1.4, 2.2 and 3.1
in that run equal the development build's (`f956ab27...`, `d80e59da...`,
`96cca3fc...`). The figures of the new tops below come from that run
([runs/frame_reset.rst](runs/frame_reset.rst)); later commits change
documents and records alone.
The tiles' figures come from the clean runs of
releases 1.3, 2.1 and 3.0
([runs/release_1_3.rst](runs/release_1_3.rst),
[runs/release_2_1.rst](runs/release_2_1.rst),
[runs/release_3_0.rst](runs/release_3_0.rst)), whose tile layouts this
commit builds byte for byte. Energy per decided symbol is the power over 6
symbols per cycle at the grade's clock. Figures that involve the SRAMs rest
on their typical-only views and are estimates (est.).

| Target | Limit | 1.0 GHz, tile 1.2 | 1.0 GHz, top 1.4 | 1.1 GHz, tile 2.1 | 1.1 GHz, top 2.2 | 130 um, tile 3.0 | 130 um, top 3.1 |
|---|---|---|---|---|---|---|---|
| Outline | tile 7,150, top 93,600 um² for 3.0 | 76.248 x 92.6 um | 919.62 x 98.01 um | 76.248 x 92.6 um | 919.62 x 98.01 um | 56.916 x 124.46 um (7,083.8 um²) | 708.102 x 129.87 um (91,961 um²) |
| Core clock, setup at SS | 30 ps uncertainty, 5% OCV | +34.8 ps | +17.8 ps (est.) | +28.8 ps (at least +10 ps) | +70.3 ps (est.) | +32.7 ps | +112.7 ps (est.) |
| Hold at FF | 8 ps uncertainty | +12.0 ps | +5.2 ps (est.) | +10.7 ps | +7.3 ps (est.) | +10.9 ps | +6.0 ps (est.) |
| Shift mode, 100 MHz, setup at SS | met | +4,562.0 ps | +754.4 ps | +4,597.0 ps | +668.6 ps | +4,555.3 ps | +780.3 ps |
| Recursion, sum of the four stage slacks | 0 or more | +189.2 ps | | +121.2 ps | | | |
| Flat through all eight tiles, register to register, func SS setup / FF hold | met | | +26.6 / +11.2 ps | | +13.3 / +7.8 ps | | +26.5 / +6.2 ps |
| Flat, func FF setup; shift SS / FF setup | met | | +446.2; +752.8 / +885.1 ps | | +391.2; +662.0 / +795.6 ps | | +441.1; +777.5 / +897.2 ps |
| Skew over every register, flat, SS / FF | 100 ps | | 31.8 / 15.1 ps | | 26.8 / 21.6 ps | | 39.0 / 15.3 ps |
| Neighbouring tile clock pins; tile 0 against the hop column, SS / FF | 20 ps | | 5.4 / 3.5; 0.5 / 3.9 ps | | 2.3 / 1.2; 9.0 / 11.4 ps | | 1.2 / 0.9; 11.5 / 8.2 ps |
| Port budgets from the mean clock arrival | 450 / 500 / 400 ps, ring and shift 5 ns | met (hops 500 ps) | met | met (hops 454.5 ps) | met | met (hops 500 ps) | met |
| SLVT share of cells | at most 25% | 13.9% | 4.7% | 6.6% | 2.8% | 14.7% | 3.4% |
| Inter-tile nets | unbuffered, under 15 um | | 2,080, longest 5.52 um | | 2,080, longest 5.52 um | | 2,080, longest 5.56 um |
| Hold cells | tile at most 1,000 | 810 | 1,145 | 787 | 914 | 710 | 948 |
| Cell area | reported | 4,153.0 um² | 3,222.9 um² | 4,193.1 um² | 3,051.9 um² | 4,144.9 um² | 3,273.8 um² |
| Spare cells | every cell within 20 um of a group | 20 groups, 260 cells | 18 groups, 234 cells | 20 groups, 260 cells | 18 groups, 234 cells | 21 groups, 273 cells | 37 groups, 481 cells, within 18.5 um |
| Static IR drop per rail | 0.5% tile, 2.5% top | 0.31% | 1.40% (est.) | 0.27% | 1.67% (est.) | 0.25% | 1.49% (est.) |
| Power on the workload at TT | 1.1 GHz grade: 12.4 / 241 mW, from 2.1 11.8 / 229.7 mW; derivative: 11.0 / 214 mW | 10.76 mW | 208.9 mW (est.) | 8.18 mW (2.0: 12.39 mW) | 199.5 mW (est.; 2.0: 233.2 mW) | 10.63 mW | 207.5 mW (est.) |
| Energy per decided symbol, power over 6 symbols a cycle | for 2.1: release 1.2's at 1.1 GHz | 1.793 pJ | 34.81 pJ (est.) | 1.239 pJ (2.0: 1.877 pJ) | 30.23 pJ (est.; 2.0: 35.33 pJ) | 1.771 pJ | 34.59 pJ (est.) |
| Leakage at TT; at SS 100 C (own count) | reported | 0.043; 0.248 mW | | 0.032; 0.197 mW (2.0: 0.071; 0.373 mW) | | 0.046 mW; not counted | |
| Throughput | 6 symbols per cycle | | 6.0 | | 6.0 | | 6.0 |
| Decisions against the model | bit for bit | 5 runs pass | 12 runs pass, `first_edge` in one | 5 runs pass | 12 runs pass, `first_edge` in one | 5 runs pass | 12 runs pass, `first_edge` in one |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | 28 of 30, 18 of 20 | 27 of 30, 19 of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 |
| Proof of the layout | equivalent | sign-off | two steps, EQUIVALENT; release 1.3 NOT-EQUIVALENT | sign-off | two steps, EQUIVALENT; release 2.0 NOT-EQUIVALENT | sign-off | two steps, EQUIVALENT; release 3.0 NOT-EQUIVALENT |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass | pass | pass | pass |
| Pins and pin order | release 1.0's | kept | release 1.3's (frozen, with placement and tree; LEF equal) | kept (frozen against 2.0; LEF equal to 2.0's) | release 2.0's (frozen, with placement and tree; LEF equal) | order and sides of 1.2 (frozen pin order) | release 3.0's (frozen, with placement and tree; LEF equal), in the slot |

Earlier releases: 3.0 is commit 432016c ([runs/release_3_0.rst](runs/release_3_0.rst)), 2.1 commit b498086 ([runs/release_2_1.rst](runs/release_2_1.rst)), 2.0 commit 040294e ([runs/release_2_0.rst](runs/release_2_0.rst)),
1.3 commit 52f1185 ([runs/release_1_3.rst](runs/release_1_3.rst)),
1.2 commit 84c9a03 ([runs/release_1_2.rst](runs/release_1_2.rst)), 1.1 commit
a1f9e99 ([runs/release_1_1.rst](runs/release_1_1.rst)) and 1.0 commit 3a591db
([runs/release.rst](runs/release.rst)).

Open and unchecked:

- Releases 1.3, 2.1 and 3.0 keep the fault that releases 1.4, 2.2 and 3.1
  mend. A chip that keeps one of them must not send a sample word at the first
  transfer edge after a core reset (integration notes, section Releases 1.4,
  2.2 and 3.1).
- The nine gates of each change are new cells, placed in fill, so each change
  needs new base masks. A change in metal alone from the spare groups was not
  tried. The new tops' Liberty views were not compared arc by arc with the
  released tops'.
- The platform's DRC deck on the window around each change, against the
  released top's same window, finds no rule with more markers: release 2.2
  21,740 against 21,746 (`make top-r22-check-eco-drc`), release 3.1 2,464
  against 2,464. Release 2.2's change is routed with one M4 place kept free,
  where its first route ended 1 nm into a parallel run with another net's
  wire (M4.S.5), a rule that the router's technology file does not hold.
  Release 1.4's window runs along three long reset nets and takes the deck
  over an hour, so `make signoff` leaves it out (`make
  top-r14-check-eco-drc`, 26,908 markers against 26,916 on the same layout).
- The sign-off takes at most twelve bench runs and the top's bench has
  twelve, so the new test `first_edge` runs at the start of the `reset_core`
  run (`+test=first_edge,reset_core`) and not as a run of its own.
- The SRAMs have typical-only timing and power views and no layout. The GDS
  draws each memory as its LEF pins, with the supply straps pulled back from
  the signal pins ([runs/top_drc.rst](runs/top_drc.rst)).
- The DRC deck runs on a sample of windows (184 of the top's 920, 36 of the
  tile's 80), and the windows of the ECOs' cells are not known to be in it. The
  memories' pin edges are checked in full by `make check-memory-edges` and its
  counterparts for every top, the grade's included
  (`make top-g11-check-memory-edges`). Release 1.3's change was checked with
  the platform's deck on a window of its own, against the same window of
  release 1.2 (`make top-r13-check-eco-drc`).
- Current density in the grid is not judged. The kit gives no limits.
- The sign-off's equivalence of each netlist with its RTL holds `scan_en` at 0.
  In the tile, about 560 of its 14,372 compare points rest on 20,000 random
  cycles and not on a proof.
- The tiles' hold margin is derived at FF alone.
- The tops' proofs of their layouts against the patched RTL run in two steps
  through the synthesis. Release 1.3's Liberty views were not compared arc by
  arc with release 1.2's.
- Release 2.1's clean run failed `r21-handoff-readback`, because the rule
  that copies the top database into `build/handoff/mlsd_top_r21` ran before
  that database was copied from release 2.0's. Commit b06d6ce makes it wait;
  the check then passed on the same build. No clean run of b06d6ce was made.
- tool: release 2.1's top has no `[frozen]` table against release 2.0's final
  DEF, because the sign-off refuses a start equal to the final layout
  ("frozen.start is the final layout itself", tried again at commit 69f45c9
  with signoff 1.6d and the same message). `make top-r21-unchanged` stands in: it finds the
  top's final DEF, netlist, parasitics and feed points equal to release 2.0's
  byte for byte, and fails on a copy with one cell moved. Release 2.2's top,
  which changes release 2.0's, has its frozen check.
- Release 2.1's saving rests on the workloads, in which a tile's ring holds a
  step in 35 to 56% of the cycles; with every slot busy the gates save
  nothing. The sign-off's power has no glitches: the router's timed
  simulation puts them at 1.26 mW more on release 2.1's tile (2.56 mW on
  release 2.0's), which still leaves it under 11.8 mW. The field sums' cone
  still switches on cycles without a step, and no glitch path was cut.
- Release 2.1's tile RTL is not proved against release 1.0's, since its gated
  registers no longer load as release 1.0's do. The bench, a port lockstep
  against release 2.0's RTL on the bench's five runs (`make r21-lockstep`), a
  check of the gates on the same runs (`make r21-gate-hold`) and the
  sign-off's proofs of the netlist stand for it. Flat setup through the eight
  tiles is 15.5 ps below the tile's own sign-off, more than the grade's 10 ps
  tile margin, and +13.3 ps.
- The derivative's hop column stands 11.5 ps from tile 0 at SS against the
  20 ps limit. Its tile's hold margin of 10 ps was derived on its first
  layout, and on the final layout the gap behind it reaches 10.2 ps on one
  endpoint (sign-off hold at FF +10.9 ps). Its top needs 37 spare groups to
  reach every cell of the top region within 20 um, and fewer were not
  searched for. Release 3.0's top has no frozen check, since its outline and
  pins are new, and its leakage at SS was not counted.
- The project's timing class script agrees with the sign-off on output ports
  since the cause of the earlier difference was traced (run record *1.1 GHz
  grade: release 1.2's tile and release 1.3's top at 909 ps*, section Output
  ports). It still classifies setup at SS in the functional mode alone.
- Surviving mutants (tile 1, top 4, the same in all releases; release 2.1's
  tile 4, three of them ring gates left open, which `make r21-gate-hold`
  finds) are explained in [doc/verification.rst](doc/verification.rst). In
  releases 1.4, 2.2 and 3.1 top mutant 11 leaves `read_offset_q2` at 31 in
  the first cycle after a reset, where nothing reads it.

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan in
[doc/verification.rst](doc/verification.rst). Layout runs are recorded in
[runs/](runs/README.rst): the ECO of release 1.1 in
[runs/eco_gray.rst](runs/eco_gray.rst), release 1.2's tile and top in
[runs/tile_r12.rst](runs/tile_r12.rst) and [runs/top_r12.rst](runs/top_r12.rst),
release 1.3's top in [runs/top_r13.rst](runs/top_r13.rst), and the 1.1 GHz
grade's measurement, tile and top in [runs/g11_measure.rst](runs/g11_measure.rst),
[runs/tile_g11.rst](runs/tile_g11.rst) and [runs/top_g11.rst](runs/top_g11.rst),
release 2.1's measurement, tile and top in [runs/tile_r21.rst](runs/tile_r21.rst),
the change of releases 1.4, 2.2 and 3.1 in [runs/frame_reset.rst](runs/frame_reset.rst), and
the 130 um derivative's tile and top in [runs/tile_h130.rst](runs/tile_h130.rst)
and [runs/top_h130.rst](runs/top_h130.rst).

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named with their
versions in [tools/README.rst](tools/README.rst). Python 3 with numpy and
pytest runs the reference model. `build/` holds every output and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, both benches with coverage and mutants, the benches of release 1.1's, 1.2's and 1.3's configurations, both levels through placement, release 1.2's tile through its clock tree, the 1.1 GHz grade's tile through placement, the derivative's tile through global placement, release 2.1's bench and tile through global placement, and the bench of the copy that releases 1.4, 2.2 and 3.1 share with the scheduler's check, with their checks, equivalence and early sign-off; ends with `checks: N passed, N failed` |
| `make` | every level of every release to GDS, with the tiles' views |
| `make signoff` | every level of every release from its sources to GDS, the sign-off command on each of the fifteen configurations, at most three at a time and each top after its tile, the project's own checks on the 1.1, 1.2, 1.3, 1.4, 2.0, 2.1, 2.2, 3.0 and 3.1 tops and the 1.2, 2.0, 2.1 and 3.0 tiles, and the hand-off views read back; `SIGNOFF_FLAGS=--release` runs each configuration by the release bars |
| `make eco-final` | release 1.1's top: the patched copy of the sources, its synthesis, and the ECO on release 1.0's final top database, in `build/mlsd_top_eco` |
| `make tile-r12-final`, `make top-r12-final` | release 1.2's tile in `build/mlsd_tile_r12` and its top, with spare cells, in `build/mlsd_top_r12` |
| `make top-r13-final` | release 1.3's top, changed in metal alone from release 1.2's, in `build/mlsd_top_r13` |
| `make tile-g11-final`, `make top-g11-final` | the 1.1 GHz grade's tile in `build/mlsd_tile_g11` and its top in `build/mlsd_top_g11` |
| `make tile-r21-final`, `make top-r21-final` | release 2.1's tile, from the copy patched with `eco/ring_gates.patch`, in `build/mlsd_tile_r21`, and release 2.0's top on it in `build/mlsd_top_r21` |
| `make tile-h130-final`, `make top-h130-final` | the 130 um derivative's tile in `build/mlsd_tile_h130` and its top in `build/mlsd_top_h130` |
| `make top-r14-final`, `make top-r22-final`, `make top-r31-final` | the tops of releases 1.4, 2.2 and 3.1, the ECO on the final databases of releases 1.3, 2.0 and 3.0, in `build/mlsd_top_r14`, `build/mlsd_top_r22` and `build/mlsd_top_r31`, from the copy in `build/frame_reset/src` |
| `make eco-checks`, `make top-r12-checks`, `make top-r13-checks`, `make top-g11-checks`, `make top-h130-checks`, `make top-r21-checks`, `make top-r14-checks`, `make top-r22-checks`, `make top-r31-checks` | the project's checks on release 1.1's, 1.2's, 1.3's, 2.0's, 3.0's, 2.1's, 1.4's, 2.2's and 3.1's top layouts |
| `make frame-bench-case-rtl`, `make frame-scheduler` | the new test on release 1.3's RTL, which must fail, and the scheduler's outputs from a reset, with a `-case` target on release 1.3's that must fail |
| `make measure-g11-tile`, `-top`, `-flat` | worst setup paths by class at 909 ps of release 1.2's tile and release 1.3's top |
| `make measure-r21`, `make r21-lockstep`, `make r21-gate-hold` | release 2.1's power measurement by unit, bank, cone, SLVT slack, glitch and loop sum; the port lockstep against release 2.0's RTL and the check of the ring gates, each with a `-case` target that must fail |
| `make mask-list-r13` | the layers on which release 1.3's top GDS differs from release 1.2's, against `runs/top_r13_masks.txt` |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF, SDC and database in `build/handoff/`, release 1.1's top in `mlsd_top_eco`, release 1.2's levels in `mlsd_tile_r12` and `mlsd_top_r12`, release 1.3's top and mask list in `mlsd_top_r13`, the 1.1 GHz grade's levels in `mlsd_tile_g11` and `mlsd_top_g11`, the derivative's in `mlsd_tile_h130` and `mlsd_top_h130`, release 2.1's in `mlsd_tile_r21` and `mlsd_top_r21`, and the tops of releases 1.4, 2.2 and 3.1 in `mlsd_top_r14`, `mlsd_top_r22` and `mlsd_top_r31` |
| `make tile-eco`, `make top-eco` | the ECO stage on each level's routed database |

## Repository

| Folder | Content |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the SRAM models |
| `model/`, `tests/` | reference model, case generator and cases, planted faults |
| `tb/` | testbenches of the top and the tile |
| `constraints/` | SDC of both levels, for each grade, and the derivative's tile |
| `flow/` | layout scripts by level and stage, release 1.2's tile in `flow/tile_r12`, the 1.1 GHz grade's levels in `flow/tile_g11` and `flow/top_g11`, the 130 um derivative's in `flow/tile_h130` and `flow/top_h130`, release 2.1's in `flow/tile_r21` and `flow/top_r21` |
| `scripts/` | the project's own checks, CI and sign-off make fragments |
| `tools/` | all that is specific to the four tools |
| `eco/` | the patches of releases 1.1, 1.3, 2.1 and of 1.4, 2.2 and 3.1, their make rules, checks and layout scripts, and release 1.2's spare-cell stage on the top |
| `signoff/` | limits, and the sign-off configuration of each level of each release |
| `doc/`, `runs/` | documents, run records and pictures |
