# bardiglio-mlsd

bardiglio-mlsd is the reduced-state maximum-likelihood sequence detector of a
metro direct-detect optical receiver. It takes 8-bit intensity samples of
single-sideband PAM4 from the dispersion compensator, runs a four-state trellis
on the previous symbol with per-survivor field hypotheses, and delivers 6
decided symbols per core cycle to the FEC decoder. It is built on ASAP7 at
1.0 GHz as one top level (`mlsd_top`, with all 15 SRAMs) and eight instances of
one hardened tile (`mlsd_tile`), about 256,000 placed cells in a strip of
919.6 x 98.0 um.

![routed top level: the top region with its SRAM rows at the west end, the eight tiles east of it](runs/top_route.png)

The specification is [doc/specification.rst](doc/specification.rst), with the
ports and registers in [doc/interface.rst](doc/interface.rst), integration notes
in [doc/integration.rst](doc/integration.rst), the design review in
[doc/design_review.rst](doc/design_review.rst) and the test plan in
[doc/verification.rst](doc/verification.rst). Layout runs are recorded in
[runs/](runs/README.rst).

## Status

The figures below come from the layouts and sign-off runs of commit ab16bf3,
whose RTL has been frozen since commit 539379a, with the outline. Later commits
change documents, records and checks only.

Closed: the tile is signed off, since `signoff run signoff/mlsd_tile.toml` ends
with `SIGNOFF PASS mlsd_tile: 27 passed`. Open: the top level is not signed off.
Its whole run ends with `SIGNOFF OPEN mlsd_top (not signed off): 30 passed; open:
mutants`, and the one open item is listed in [signoff/pending](signoff/pending).

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 1.0 GHz, 30 ps uncertainty, 5% OCV | +40.0 ps | +36.4 ps | whole sign-off of each level (runs/signoff.rst) |
| Hold at SS and FF | 8 ps uncertainty | +14.0 ps (FF) | +5.2 ps (FF) | whole sign-off of each level |
| Shift mode, 100 MHz | setup and hold | +4,598.6 / +14.0 ps | +754.4 / +5.2 ps | whole sign-off of each level |
| Flat timing through all eight tiles | setup and hold, register to register | | setup / hold: func SS +32.3 / +34.8 ps, func FF +453.5 / +11.3 ps, shift SS +752.8 / +36.7 ps, shift FF +885.1 / +13.0 ps | `make check-flat-timing` on the final layout |
| Skew over every register, tiles and top | 100 ps | 10.6 ps (own) | 19.7 ps (own); flat over 42,015 registers 32.2 ps at SS, 15.4 ps at FF | sign-off; `make check-skew` on the final layout |
| Skew between neighbouring tile clock pins, and tile 0 against the hop column | 20 ps | | 5.4 ps (SS), 3.5 ps (FF); 0.7 ps (SS), 3.4 ps (FF) | `make check-skew` on the final layout |
| Port budgets | 450 / 500 / 400 ps, ring 5 ns, shift 5 ns, from the mean clock arrival | hop budgets 500 ps, -51 ps hold | met | sdc and slack checks of the whole sign-off |
| SLVT share | at most 25% | 12.4% | 4.8% | `make check-slvt` on the final layout |
| Starting utilization | tile 58%, top region 52% | 58% (66.2% placed) | 52% (54.1% placed) | floorplan logs, `make check-floorplan` |
| Channels between tiles | at most 10 um | | 5.4 um | `make check-floorplan` |
| Inter-tile nets | unbuffered, under 15 um | | 2,080 nets, none buffered, longest 5.52 um | `make check-hops` on the final layout |
| Static IR drop per rail | 0.5% tile, 2.5% top | 0.32% | 1.40% VDD, 0.99% VSS | whole sign-off (runs/top_ir.rst) |
| Throughput | 6 symbols per cycle | | 6.0000 | bench run test=workload |
| Decisions against the model | bit for bit | 5 runs pass | 12 runs pass | bench of each level |
| Coverage | 90% lines and branches | 100% / 100% | 100% / 100% | whole sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | not run (tool fault, pending) | whole sign-off |
| DRC and LVS | no error beyond a stock block's | pass | pass | whole sign-off; `make check-memory-edges` |
| Outline | fixed at RTL freeze | 76.248 x 92.6 um | 919.62 x 98.01 um | specification, Outline at RTL freeze |

Open items:

- The top's mutant check cannot run on this RTL (a fault of the sign-off
  command, so its pending row starts with `tool:`). The check writes the
  decision lanes' byte write back as a part-select with a negative start, which
  Verilator 5.046 reads as bits 7:0, so the bench fails before any mutant is
  drawn although it passes on the RTL. Three faults planted in the top's own
  units (`tests/faults/`, the `faults` check) stand in for it, and all three are
  caught. The top's logic therefore has no mutant score.
- The tile keeps one surviving mutant (a sample-store clock-gate enable) that
  legal tile traffic cannot reach, as *bardiglio-mlsd verification* explains.
- The SRAMs have typical-only timing and power views and no layout. Every figure
  that rests on them (memory paths, power, drop) is an estimate, and the GDS
  draws each memory as its LEF pins, with the supply straps pulled back from the
  signal pins as runs/top_drc.rst explains.
- The DRC deck samples a fifth of the top's windows. The memories' pin edges are
  checked in full by `make check-memory-edges`, and the rest only in the sample.
- Current density in the grid is not judged, and the top's drop rests on
  typical-only memory power.
