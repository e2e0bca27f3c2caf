# bardiglio-mlsd

bardiglio-mlsd is the reduced-state maximum-likelihood sequence detector of a
metro direct-detect optical receiver. It takes 8-bit intensity samples of
single-sideband PAM4 from the dispersion compensator, runs a four-state trellis
on the previous symbol with per-survivor field hypotheses, and delivers 6
decided symbols per core cycle to the FEC decoder, Gray-coded from release 1.1.
It is built on ASAP7 at 1.0 GHz as one top level (`mlsd_top`, with all 15
SRAMs) and eight instances of one hardened tile (`mlsd_tile`), about 235,000
placed cells in a strip of 919.62 x 98.01 um.

![routed top level of release 1.3: the top region with its SRAM rows at the west end, the eight tiles east of it](runs/top_r13_route.png)

## Status

This is release 1.3. From it, `dec_data` is 0 in every cycle in which
`dec_valid` is low, so that a decoder input that samples in every cycle sees no
stale word. The change is made as it would be on a built chip: release 1.2's
routed top is changed in metal alone, and only the masks M2, M3, M4, V2 and V3
differ from release 1.2's. The output stage's hold term moves to the tie cell
of spare group 12, no cell is added, moved or resized, and the tile is release
1.2's. `make` still builds releases 1.0, 1.1 and 1.2 byte for byte.

Release 1.3 is commit 52f1185. One `make signoff` from a clean checkout of
it, with an empty build folder, ended with `SIGNOFF PASS` for all six
configurations: `mlsd_tile: 28 passed` and `mlsd_top: 32 passed` (release
1.0), `mlsd_top_eco: 33 passed` (release 1.1), `mlsd_tile_r12: 29 passed` and
`mlsd_top_r12: 33 passed` (release 1.2) and `mlsd_top_r13: 33 passed` (release
1.3), and all 69 project checks passed (run record *Release 1.3*,
[runs/release_1_3.rst](runs/release_1_3.rst)). Every final DEF of that run is
byte for byte that of the development build that
[runs/top_r13.rst](runs/top_r13.rst) describes, and `signoff run --release`
then passed for all six configurations on the same checkout. The figures of
release 1.3 below come from that run record and the run record *Top 1.3:
decision word at zero, metal only*.

| Release 1.3 target | Limit | Top 1.3 |
|---|---|---|
| Frozen against release 1.2's final DEF | ports, pins, pin order, outline, clock tree, placement and base layers kept; M1, V1 and M5 to M9 with V4 to V9 unchanged | kept, 0 changes on every item |
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 |
| Nets rerouted | the 17 named plus at most 32 | 17 (16 output nets, 1 tie net) |
| Masks that differ from release 1.2's (GDS XOR) | M2 to M4, V1 to V3 | M2, M3, M4, V2, V3 |
| Setup at SS / hold at FF, `func` (sign-off) | met | +17.8 / +5.2 ps, as release 1.2 |
| Worst functional path, register to register, flat SS / FF hold | met | +26.6 / +11.2 ps, as release 1.2 |
| Power on the workload at TT, static drop | | 208.88 mW (208.87), 1.402% (est.) |
| `dec_data` at 0 while `dec_valid` is low | every cycle | checked in every cycle of the 12 runs; the check fails on release 1.2's RTL and netlist |

Release 1.2 is commit 84c9a03, and the rest of this section and the table
below are release 1.2's. One `make signoff` from a clean checkout of it, with an empty build folder, ended with `SIGNOFF PASS` for all five
configurations: `mlsd_tile: 28 passed` and `mlsd_top: 32 passed` (release
1.0), `mlsd_top_eco: 33 passed` (release 1.1), `mlsd_tile_r12: 29 passed` and
`mlsd_top_r12: 33 passed` (release 1.2), and all 52 project checks passed (run
record *Release 1.2*, [runs/release_1_2.rst](runs/release_1_2.rst)). Every
final DEF of that run is byte for byte the one of the development build that
the run records [runs/tile_r12.rst](runs/tile_r12.rst) and
[runs/top_r12.rst](runs/top_r12.rst) describe. `signoff run --release` then passed for all
five configurations on the same checkout. All figures below come from the
`make signoff` run, the top's from release 1.2's layout. Release 1.1 is commit a1f9e99
([runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0 commit 3a591db
([runs/release.rst](runs/release.rst)). Figures that involve the SRAMs rest on
their typical-only views and are estimates (est.).

| Target | Limit | Tile | Top |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +34.8 ps | +17.8 ps (est.) |
| Hold at FF | 8 ps uncertainty | +12.0 ps | +5.2 ps (est.) |
| Shift mode, 100 MHz, setup / hold | met | +4,562.0 / +12.0 ps | +754.4 / +5.2 ps (est.) |
| Flat timing through all eight tiles, register to register | met | | setup / hold: func SS +26.6 / +29.6 ps, func FF +446.2 / +11.2 ps, shift SS +752.8 / +29.6 ps, shift FF +885.1 / +11.2 ps (est.) |
| Skew over every register | 100 ps | 10.6 ps | 19.7 ps own; flat over 42,015 registers 31.8 ps at SS, 15.1 ps at FF |
| Skew between neighbouring tile clock pins, and tile 0 against the hop column | 20 ps | | 5.4 ps at SS, 3.5 ps at FF; 0.5 ps and 3.9 ps |
| Tile's mean clock arrival against release 1.0's | within 5 ps | 197.0 / 142.1 / 112.1 ps at SS / TT / FF, against 196.0 / 141.3 / 111.3 | |
| Port budgets from the mean clock arrival | 450 / 500 / 400 ps, ring and shift 5 ns | met (hop budgets 500 ps in, -51 ps hold) | met |
| SLVT share of cells | at most 25% | 13.9% | 4.7% |
| Inter-tile nets | unbuffered, under 15 um | | 2,080 nets, unbuffered, longest 5.52 um |
| Hold cells in the tile | at most 1,000 | 810 (3,758 in release 1.0) | |
| Cell area, spare cells included | tile at most 4,250 um² | 4,153.0 um² (4,391.4 in release 1.0) | 3,222.1 um² |
| Spare cells | about 1% of the cells, every tile cell within 20 um of a group | 20 groups, 260 cells; farthest cell 11.42 um | 18 groups, 234 cells |
| Static IR drop per rail | 0.5% tile, 2.5% top | 0.31% | 1.40% (est.) |
| Power on the workload at TT | tile at most 11.2 mW | 10.76 mW (11.34 in release 1.0) | 208.9 mW, tiles included (est.) |
| Throughput | 6 symbols per cycle | | 6.0 |
| Decisions against the model | bit for bit | 5 runs pass | 12 runs pass |
| Coverage | 90% of lines and branches | 100% / 100% | 100% / 100% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 |
| DRC and LVS | no error beyond a stock block's | pass | pass |
| Outline | fixed at RTL freeze | 76.248 x 92.6 um (7,060.6 um²) | 919.62 x 98.01 um (90,132 um²) |
| Tile 1.2 against release 1.0's | ports, pins, pin order, outline and LEF kept | kept; LEF equal | |
| Spare-cell ECO on release 1.1's top | ports, pins, outline, clock tree and placement kept; spare and tie cells plus at most 32 added, none moved or removed | | kept; 234 added, 0 moved, 0 removed |

Open and unchecked:

- The SRAMs have typical-only timing and power views and no layout. The GDS
  draws each memory as its LEF pins, with the supply straps pulled back from
  the signal pins ([runs/top_drc.rst](runs/top_drc.rst)).
- The DRC deck runs on a sample of windows (184 of the top's 920, 36 of the
  tile's 80), and the windows of the ECOs' cells are not known to be in it. The
  memories' pin edges are checked in full by `make check-memory-edges`,
  `make eco-check-memory-edges` and `make top-r12-check-memory-edges`.
  Release 1.3's change was checked with the platform's deck on a window of
  its own, against the same window of release 1.2, with no more markers in any
  rule (`make top-r13-check-eco-drc`).
- Current density in the grid is not judged. The kit gives no limits.
- The sign-off's equivalence of each netlist with its RTL holds `scan_en` at 0.
  In the tile, 536 of its 14,372 compare points rest on 20,000 random cycles
  and not on a proof.
- The tile's hold margin is derived at FF alone.
- Release 1.3's proof of its layout against the patched RTL runs in two steps
  through the synthesis, since the one-step proof gave no answer. Its Liberty
  views were not compared arc by arc with release 1.2's.
- Surviving mutants (tile 1, top 4, the same in all releases) are explained
  in [doc/verification.rst](doc/verification.rst).

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan in
[doc/verification.rst](doc/verification.rst). Layout runs are recorded in
[runs/](runs/README.rst), the ECO of release 1.1 in
[runs/eco_gray.rst](runs/eco_gray.rst), and release 1.2's tile and top in
[runs/tile_r12.rst](runs/tile_r12.rst) and [runs/top_r12.rst](runs/top_r12.rst),
and release 1.3's top in [runs/top_r13.rst](runs/top_r13.rst).

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named with their
versions in [tools/README.rst](tools/README.rst). Python 3 with numpy and
pytest runs the reference model. `build/` holds every output and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, both benches with coverage and mutants, the benches of release 1.1's, 1.2's and 1.3's configurations, both levels through placement and release 1.2's tile through its clock tree, with their checks, equivalence and early sign-off; ends with `checks: N passed, N failed` |
| `make` | every level of every release to GDS, with the tiles' views |
| `make signoff` | every level of every release from its sources to GDS, the sign-off command on each of the six configurations, one at a time, then the project's own checks on the 1.1, 1.2 and 1.3 tops and the 1.2 tile, and the hand-off views read back |
| `make eco-final` | release 1.1's top: the patched copy of the sources, its synthesis, and the ECO on release 1.0's final top database, in `build/mlsd_top_eco` |
| `make tile-r12-final`, `make top-r12-final` | release 1.2's tile in `build/mlsd_tile_r12` and its top, with spare cells, in `build/mlsd_top_r12` |
| `make top-r13-final` | release 1.3's top, changed in metal alone from release 1.2's, in `build/mlsd_top_r13` |
| `make eco-checks`, `make top-r12-checks`, `make top-r13-checks` | the project's checks on release 1.1's, 1.2's and 1.3's top layouts |
| `make mask-list-r13` | the layers on which release 1.3's top GDS differs from release 1.2's, against `runs/top_r13_masks.txt` |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF, SDC and database in `build/handoff/`, release 1.1's top in `mlsd_top_eco`, release 1.2's levels in `mlsd_tile_r12` and `mlsd_top_r12`, release 1.3's top and mask list in `mlsd_top_r13` |
| `make tile-eco`, `make top-eco` | the ECO stage on each level's routed database |

## Repository

| Folder | Content |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the SRAM models |
| `model/`, `tests/` | reference model, case generator and cases, planted faults |
| `tb/` | testbenches of the top and the tile |
| `constraints/` | SDC of both levels |
| `flow/` | layout scripts by level and stage, release 1.2's tile in `flow/tile_r12` |
| `scripts/` | the project's own checks, CI and sign-off make fragments |
| `tools/` | all that is specific to the four tools |
| `eco/` | release 1.1's and 1.3's patches, their make rules and layout scripts, and release 1.2's spare-cell stage on the top |
| `signoff/` | limits, and the sign-off configuration of each level of each release |
| `doc/`, `runs/` | documents, run records and pictures |
