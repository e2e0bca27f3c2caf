# bardiglio-mlsd

bardiglio-mlsd is the reduced-state maximum-likelihood sequence detector of a
metro direct-detect optical receiver. It takes 8-bit intensity samples of
single-sideband PAM4 from the dispersion compensator, runs a four-state trellis
on the previous symbol with per-survivor field hypotheses, and delivers 6
decided symbols per core cycle to the FEC decoder, Gray-coded from release 1.1.
It is built on ASAP7 at 1.0 GHz as one top level (`mlsd_top`, with all 15
SRAMs) and eight instances of one hardened tile (`mlsd_tile`), about 256,000
placed cells in a strip of 919.62 x 98.01 um.

![routed top level of release 1.1: the top region with its SRAM rows at the west end, the eight tiles east of it](runs/eco_route.png)

## Status

This is release 1.1, and every level is signed off. Release 1.1 sends each
decided symbol as its Gray code. The change was made as an ECO on release
1.0's routed top: eight gates were added in fill and 27 nets rerouted, with no
cell moved or removed. The tile and release 1.0's top are unchanged, and
`make` still builds release 1.0 byte for byte.

One `make signoff` from a clean checkout of commit a089cb0, with an empty
build folder, ended with `SIGNOFF PASS mlsd_tile: 28 passed`, `SIGNOFF PASS
mlsd_top: 32 passed` (release 1.0's top) and `SIGNOFF PASS mlsd_top_eco: 33
passed` (release 1.1's top), and all 28 project checks passed (run
record *Release 1.1*, [runs/release_1_1.rst](runs/release_1_1.rst)). All
figures below come from that run, the top's from release 1.1's layout. Release
1.1 is commit a1f9e99, which differs from a089cb0 only in documents and run
records. On it, `make signoff` from a clean checkout gave the same verdicts
and byte-identical layouts, and `signoff run --release` passed for all three
configurations. Release 1.0 is commit 3a591db ([runs/release.rst](runs/release.rst)).
Figures that involve the SRAMs rest on their typical-only views and are
estimates (est.).

| Target | Limit | Tile | Top |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +40.0 ps | +36.3 ps (est.) |
| Hold at FF | 8 ps uncertainty | +14.0 ps | +5.2 ps (est.) |
| Shift mode, 100 MHz, setup / hold | met | +4,598.6 / +14.0 ps | +754.4 / +5.2 ps (est.) |
| Flat timing through all eight tiles, register to register | met | | setup / hold: func SS +31.9 / +34.9 ps, func FF +453.5 / +11.2 ps, shift SS +752.8 / +34.9 ps, shift FF +885.1 / +11.2 ps (est.) |
| Skew over every register | 100 ps | 10.6 ps | 19.7 ps own; flat over 42,015 registers 32.1 ps at SS, 15.4 ps at FF |
| Skew between neighbouring tile clock pins, and tile 0 against the hop column | 20 ps | | 5.4 ps at SS, 3.5 ps at FF; 0.6 ps and 3.4 ps |
| Port budgets from the mean clock arrival | 450 / 500 / 400 ps, ring and shift 5 ns | met (hop budgets 500 ps in, -51 ps hold) | met |
| SLVT share of cells | at most 25% | 12.4% | 4.8% |
| Inter-tile nets | unbuffered, under 15 um | | 2,080 nets, unbuffered, longest 5.52 um |
| Static IR drop per rail | 0.5% tile, 2.5% top | 0.32% | 1.40% VDD, 0.99% VSS (est.) |
| Power on the workload at TT | | 11.3 mW | 213.6 mW, tiles included (est.) |
| Throughput | 6 symbols per cycle | | 6.0 |
| Decisions against the model | bit for bit | 5 runs pass | 12 runs pass |
| Coverage | 90% of lines and branches | 100% / 100% | 100% / 100% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 27 of 30, 19 of 20 |
| DRC and LVS | no error beyond a stock block's | pass | pass |
| Outline | fixed at RTL freeze | 76.248 x 92.6 um (7,060.6 um²) | 919.62 x 98.01 um (90,132 um²) |
| ECO on release 1.0's top | ports, pins, outline, clock tree and placement kept; at most 32 cells added, 64 nets rerouted, none moved or removed | | kept; 8 added, 27 rerouted, 0 moved, 0 removed |
| ECO netlist against the patched RTL | equivalent; release 1.0's netlist must fail | | equivalent; release 1.0's fails |

Open and unchecked:

- The SRAMs have typical-only timing and power views and no layout. The GDS
  draws each memory as its LEF pins, with the supply straps pulled back from
  the signal pins ([runs/top_drc.rst](runs/top_drc.rst)).
- The DRC deck runs on a sample of windows (184 of the top's 920, 36 of the
  tile's 80), and the window of the ECO's gates is not known to be in it. The
  memories' pin edges are checked in full by `make check-memory-edges` and
  `make eco-check-memory-edges`.
- Current density in the grid is not judged. The kit gives no limits.
- The sign-off's equivalence of each netlist with its RTL holds `scan_en` at 0.
  In the tile, 536 of its 14,372 compare points rest on 20,000 random cycles
  and not on a proof.
- Surviving mutants (tile 1, top 4, the same in both releases) are explained
  in [doc/verification.rst](doc/verification.rst).

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst), integration
notes in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the verification plan in
[doc/verification.rst](doc/verification.rst). Layout runs are recorded in
[runs/](runs/README.rst), the ECO in [runs/eco_gray.rst](runs/eco_gray.rst).

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools named with their
versions in [tools/README.rst](tools/README.rst). Python 3 with numpy and
pytest runs the reference model. `build/` holds every output and may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: model tests, both benches with coverage and mutants, release 1.1's bench, both levels through placement with their checks, equivalence, early sign-off; ends with `checks: N passed, N failed` |
| `make` | both levels of both releases to GDS, with the tile's views |
| `make signoff` | the tile, release 1.0's top and release 1.1's top from their sources to GDS, the sign-off command on each, then the project's own checks on both tops |
| `make eco-final` | release 1.1's top: the patched copy of the sources, its synthesis, and the ECO on release 1.0's final top database, in `build/mlsd_top_eco` |
| `make eco-checks`, `make eco-equiv` | the project's checks on release 1.1's layout, and its proof against the patched RTL |
| `make handoff` | each level's GDS, LEF, Liberty, netlist, SPEF, SDC and database in `build/handoff/`, release 1.1's top in `build/handoff/mlsd_top_eco` |
| `make tile-eco`, `make top-eco` | the ECO stage on each level's routed database |

## Repository

| Folder | Content |
|---|---|
| `rtl/`, `models/` | RTL, one module per file, and the SRAM models |
| `model/`, `tests/` | reference model, case generator and cases, planted faults |
| `tb/` | testbenches of the top and the tile |
| `constraints/` | SDC of both levels |
| `flow/` | layout scripts by level and stage |
| `scripts/` | the project's own checks, CI and sign-off make fragments |
| `tools/` | all that is specific to the four tools |
| `eco/` | release 1.1's patch, its make rules and its layout script |
| `signoff/` | limits, sign-off configuration of each level and of release 1.1's top |
| `doc/`, `runs/` | documents, run records and pictures |
