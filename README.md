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

![routed top level of release 2.0, the 1.1 GHz grade: the top region with its SRAM rows at the west end, the eight tiles east of it](runs/top_g11_route.png)

## Status

This is release 3.0, the 130 um derivative, commit 432016c
([runs/release_3_0.rst](runs/release_3_0.rst), [runs/tile_h130.rst](runs/tile_h130.rst),
[runs/top_h130.rst](runs/top_h130.rst)). Its clean `make signoff` on a fresh
checkout ended with `SIGNOFF PASS` for all ten configurations of the six
releases and 122 project checks passed, and `signoff run --release` passed on
every configuration. It is release 1.3's function at 1.0 GHz (Gray-coded decisions, and `dec_data`
at 0 while `dec_valid` is low), laid out anew for a second chip's slot of
130.0 um from north to south and at most 720 um long, between the same
neighbours. Both levels are new layouts from unchanged RTL: the tile is
release 1.0's netlist in a 56.916 x 124.46 um outline with release 1.2's
method, its pins in release 1.2's order and sides, and the top is release
1.3's synthesis in a 708.102 x 129.87 um strip, its top region set by the
memory rows, with the reorder banks stacked in the north row. The derivative
is its own tile and top pair and is never mixed with another release's tile
(specification, section 130 um derivative). Releases 1.0 to 2.0 still build
as before: the 1.0 GHz grade stays release 1.3 (commit 52f1185) and the
1.1 GHz grade release 2.0 (commit 040294e).

The figures of the derivative below come from the clean run of release 3.0
(commit 432016c: its sign-off of `signoff/mlsd_tile_h130.toml` and
`signoff/mlsd_top_h130.toml` and the project's checks in the same run), which
built the layouts of the derivative's run records byte for byte and gave the
same figures. Those of the 1.0 GHz grade come from the
clean run of release 1.3 ([runs/release_1_3.rst](runs/release_1_3.rst)) and
those of the 1.1 GHz grade from the clean run of release 2.0
([runs/release_2_0.rst](runs/release_2_0.rst)). Figures that involve the SRAMs
rest on their typical-only views and are estimates (est.).

| Target | Limit | 1.0 GHz, tile 1.2 | 1.0 GHz, top 1.3 | 1.1 GHz, tile 2.0 | 1.1 GHz, top 2.0 | 130 um, tile 3.0 | 130 um, top 3.0 |
|---|---|---|---|---|---|---|---|
| Outline | tile 7,150, top 93,600 um² for 3.0 | 76.248 x 92.6 um | 919.62 x 98.01 um | 76.248 x 92.6 um | 919.62 x 98.01 um | 56.916 x 124.46 um (7,083.8 um²) | 708.102 x 129.87 um (91,961 um²) |
| Core clock, setup at SS | 30 ps uncertainty, 5% OCV | +34.8 ps | +17.8 ps (est.) | +18.5 ps (at least +10 ps) | +70.6 ps (est.) | +32.7 ps | +112.7 ps (est.) |
| Hold at FF | 8 ps uncertainty | +12.0 ps | +5.2 ps (est.) | +12.7 ps | +7.3 ps (est.) | +10.9 ps | +6.0 ps (est.) |
| Shift mode, 100 MHz, setup at SS | met | +4,562.0 ps | +754.4 ps | +4,564.0 ps | +668.6 ps | +4,555.3 ps | +780.3 ps |
| Recursion, sum of the four stage slacks | 0 or more | +189.2 ps | | +158.3 ps | | | |
| Flat through all eight tiles, register to register, func SS setup / FF hold | met | | +26.6 / +11.2 ps | | +24.9 / +7.8 ps | | +26.5 / +6.2 ps |
| Flat, func FF setup; shift SS / FF setup | met | | +446.2; +752.8 / +885.1 ps | | +397.2; +662.0 / +795.6 ps | | +441.1; +777.5 / +897.2 ps |
| Skew over every register, flat, SS / FF | 100 ps | | 31.8 / 15.1 ps | | 36.4 / 23.3 ps | | 39.0 / 15.3 ps |
| Neighbouring tile clock pins; tile 0 against the hop column, SS / FF | 20 ps | | 5.4 / 3.5; 0.5 / 3.9 ps | | 2.3 / 1.2; 15.7 / 13.2 ps | | 1.2 / 0.9; 11.5 / 8.2 ps |
| Port budgets from the mean clock arrival | 450 / 500 / 400 ps, ring and shift 5 ns | met (hops 500 ps) | met | met (hops 454.5 ps) | met | met (hops 500 ps) | met |
| SLVT share of cells | at most 25% | 13.9% | 4.7% | 22.5% | 2.8% | 14.7% | 3.4% |
| Inter-tile nets | unbuffered, under 15 um | | 2,080, longest 5.52 um | | 2,080, longest 5.52 um | | 2,080, longest 5.56 um |
| Hold cells | tile at most 1,000 | 810 | 1,145 | 794 | 914 | 710 | 948 |
| Cell area | reported | 4,153.0 um² | 3,222.1 um² | 4,257.9 um² | 3,051.1 um² | 4,144.9 um² | 3,273.0 um² |
| Spare cells | every cell within 20 um of a group | 20 groups, 260 cells | 18 groups, 234 cells | 20 groups, 260 cells | 18 groups, 234 cells | 21 groups, 273 cells | 37 groups, 481 cells, within 18.5 um |
| Static IR drop per rail | 0.5% tile, 2.5% top | 0.31% | 1.40% (est.) | 0.29% | 1.67% (est.) | 0.25% | 1.49% (est.) |
| Power on the workload at TT | grade 2.0: 12.4 / 241 mW; 3.0: 11.0 / 214 mW | 10.76 mW | 208.9 mW (est.) | 12.39 mW | 233.2 mW (est.) | 10.63 mW | 207.5 mW (est.) |
| Leakage at TT; at SS 100 C (own count) | reported | 0.043; 0.248 mW | | 0.071; 0.373 mW | | 0.046 mW; not counted | |
| Throughput | 6 symbols per cycle | | 6.0 | | 6.0 | | 6.0 |
| Decisions against the model | bit for bit | 5 runs pass | 12 runs pass | 5 runs pass | 12 runs pass | 5 runs pass | 12 runs pass |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 |
| Proof of the layout | equivalent | sign-off | two steps, EQUIVALENT | sign-off | two steps, EQUIVALENT; release 1.2 NOT-EQUIVALENT | sign-off | two steps, EQUIVALENT; release 1.2 NOT-EQUIVALENT |
| DRC and LVS | no error beyond a stock block's | pass | pass | pass | pass | pass | pass |
| Pins and pin order | release 1.0's | kept | kept | kept (frozen against 1.2) | kept (frozen against 1.3) | order and sides of 1.2 (frozen pin order) | new, in the slot |

Earlier releases: 2.0 is commit 040294e ([runs/release_2_0.rst](runs/release_2_0.rst)),
1.3 commit 52f1185 ([runs/release_1_3.rst](runs/release_1_3.rst)),
1.2 commit 84c9a03 ([runs/release_1_2.rst](runs/release_1_2.rst)), 1.1 commit
a1f9e99 ([runs/release_1_1.rst](runs/release_1_1.rst)) and 1.0 commit 3a591db
([runs/release.rst](runs/release.rst)).

Open and unchecked:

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
- The grade's tile meets its power bound by 0.012 mW, and the grade's hop
  column stands 15.7 ps from tile 0 at SS against the 20 ps limit.
- The derivative's hop column stands 11.5 ps from tile 0 at SS against the
  20 ps limit. Its tile's hold margin of 10 ps was derived on its first
  layout, and on the final layout the gap behind it reaches 10.2 ps on one
  endpoint (sign-off hold at FF +10.9 ps). Its top needs 37 spare groups to
  reach every cell of the top region within 20 um, and fewer were not
  searched for. Its top has no frozen check, since its outline and pins are
  new, and its leakage at SS was not counted.
- The project's timing class script agrees with the sign-off on output ports
  since the cause of the earlier difference was traced (run record *1.1 GHz
  grade: release 1.2's tile and release 1.3's top at 909 ps*, section Output
  ports). It still classifies setup at SS in the functional mode alone.
- Surviving mutants (tile 1, top 4, the same in all releases) are explained
  in [doc/verification.rst](doc/verification.rst).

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
[runs/tile_g11.rst](runs/tile_g11.rst) and [runs/top_g11.rst](runs/top_g11.rst), and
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
| `make ci` | the test command that `.ci/run` calls: model tests, both benches with coverage and mutants, the benches of release 1.1's, 1.2's and 1.3's configurations, both levels through placement, release 1.2's tile through its clock tree, the 1.1 GHz grade's tile through placement and the derivative's tile through global placement, with their checks, equivalence and early sign-off; ends with `checks: N passed, N failed` |
| `make` | every level of every release to GDS, with the tiles' views |
| `make signoff` | every level of every release from its sources to GDS, the sign-off command on each of the ten configurations, at most three at a time and each top after its tile, the project's own checks on the 1.1, 1.2, 1.3, 2.0 and 3.0 tops and the 1.2, 2.0 and 3.0 tiles, and the hand-off views read back |
| `make eco-final` | release 1.1's top: the patched copy of the sources, its synthesis, and the ECO on release 1.0's final top database, in `build/mlsd_top_eco` |
| `make tile-r12-final`, `make top-r12-final` | release 1.2's tile in `build/mlsd_tile_r12` and its top, with spare cells, in `build/mlsd_top_r12` |
| `make top-r13-final` | release 1.3's top, changed in metal alone from release 1.2's, in `build/mlsd_top_r13` |
| `make tile-g11-final`, `make top-g11-final` | the 1.1 GHz grade's tile in `build/mlsd_tile_g11` and its top in `build/mlsd_top_g11` |
| `make tile-h130-final`, `make top-h130-final` | the 130 um derivative's tile in `build/mlsd_tile_h130` and its top in `build/mlsd_top_h130` |
| `make eco-checks`, `make top-r12-checks`, `make top-r13-checks`, `make top-g11-checks`, `make top-h130-checks` | the project's checks on release 1.1's, 1.2's, 1.3's, 2.0's and 3.0's top layouts |
| `make measure-g11-tile`, `-top`, `-flat` | worst setup paths by class at 909 ps of release 1.2's tile and release 1.3's top |
| `make mask-list-r13` | the layers on which release 1.3's top GDS differs from release 1.2's, against `runs/top_r13_masks.txt` |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF, SDC and database in `build/handoff/`, release 1.1's top in `mlsd_top_eco`, release 1.2's levels in `mlsd_tile_r12` and `mlsd_top_r12`, release 1.3's top and mask list in `mlsd_top_r13`, the 1.1 GHz grade's levels in `mlsd_tile_g11` and `mlsd_top_g11`, the derivative's in `mlsd_tile_h130` and `mlsd_top_h130` |
| `make tile-eco`, `make top-eco` | the ECO stage on each level's routed database |

## Repository

| Folder | Content |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the SRAM models |
| `model/`, `tests/` | reference model, case generator and cases, planted faults |
| `tb/` | testbenches of the top and the tile |
| `constraints/` | SDC of both levels, for each grade, and the derivative's tile |
| `flow/` | layout scripts by level and stage, release 1.2's tile in `flow/tile_r12`, the 1.1 GHz grade's levels in `flow/tile_g11` and `flow/top_g11`, the 130 um derivative's in `flow/tile_h130` and `flow/top_h130` |
| `scripts/` | the project's own checks, CI and sign-off make fragments |
| `tools/` | all that is specific to the four tools |
| `eco/` | release 1.1's and 1.3's patches, their make rules and layout scripts, and release 1.2's spare-cell stage on the top |
| `signoff/` | limits, and the sign-off configuration of each level of each release |
| `doc/`, `runs/` | documents, run records and pictures |
