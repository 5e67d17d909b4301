# SORACTE-TKMU

SORACTE-TKMU is the track-isolated muon sorter of a Level-1 trigger
correlator ASIC in ASAP7 at 1.443 GHz (693 ps). For each bunch crossing it
matches up to 16 muons against the tracks of eight sectors, sums the pT of
the tracks in a cone around each matched track, and sends the best eight
muons with two isolation bits each to the global trigger, one event every
648 cycles. It is built as sixteen copies of one hardened tile
(`tkmu_tile`, one muon slot each) in a 543.6 x 159.8 um strip, with a top
level (`tkmu`) that holds the eight sector SRAMs, the replay controller, the
broadcast and the merge. The specification is `doc/specification.rst`.

![Routed top level: sixteen tiles (yellow), eight SRAMs (green), the clock trunk (red)](doc/tkmu_placed.png)

The tile is signed off (SIGNOFF PASS, run tkmu_tile-signoff-3). **The top
is not signed off**: its open items stand in `signoff/pending` and below.
The RTL is frozen at commit b962005.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in
`runs/runs.csv`) and the commit of that run.

| Target | Limit | Tile | Top | Runs, commits |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 693 ps | 0 ps | +4.8 ps | -34.6 ps (sector inputs), open | tkmu_tile-signoff-3 61841d4, tkmu-signoff-4 803c990 |
| Hold at SS and FF, both modes | 0 ps | +6.9 ps | +4.1 ps | same |
| Flat timing, adv and broadcast paths, SS and FF | 0 ps, no exception | | adv +73.9 ps, R2 to R3 +12.1 ps at SS | flat-timing-1 f909f6e |
| Skew across the hierarchy | 120 ps | | 78.1 ps SS, 58.3 ps FF | flat-timing-1 f909f6e |
| Static IR drop, each rail | tile 1.0%, top 2.0% | 0.22% | VDD met, VSS 2.13%, open | tkmu_tile-signoff-3, tkmu-signoff-4 |
| Router and DRC violations | none | 0, 0 | 0, 0 | tkmu_tile-signoff-3, tkmu-signoff-4 |
| SLVT share | 25% | 0% | 0% | tkmu_tile-signoff-3, tkmu-route-3 6e9f3ad |
| Tile utilization | 68% | 68% of synthesized area, 69.0% placed, 72.3% routed | | tkmu_tile-route-2 6508763 |
| Channels between tiles | 12 um | | 4.14 um | tkmu-route-3 |
| Scan chains | under 1,500 flops | 901, 902 | 40 ports, 905 to 1,276 | scan-sim-1 76a8cef |
| Latency, last track beat to first output beat | 320 cycles | | 308 (muon frame 8 cycles late), 297 | bench `workload`, 61841d4 |
| Cycles per event, back to back | 648 | | 330 | bench `throughput`, 61841d4 |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 18 of 20 | 28 of 30, 15 of 20 | tkmu_tile-signoff-3, tkmu-signoff-4 |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.3% | tkmu_tile-signoff-3, tkmu-signoff-4 |
| Placed cells, sixteen tiles and top | about 318,000 | 14,395 | 65,250; 295,570 in all | tkmu_tile-route-2, tkmu-route-3 |
| Power at the workload | | 3.86 mW | 173.8 mW | tkmu_tile-signoff-3, tkmu-signoff-4 |

`SLOTS` is 1: at 2 the design placed 437,000 cells against the 318,000
estimate, at 1 it placed 248,000, which is nearer (specification, section
1.3). The strip is therefore 3.4:1 rather than 4:1.

## Status

Closed:
- specification, interface, review table and integration notes (`doc/`)
- collection protocol model-checked before its RTL (`make model`), with
  three faults of the plan and three found by the checker fixed
- reference model and twelve generated bench cases; all pass on the RTL,
  in Verilator and in the team simulator
- both levels through clock tree, routing, GDS and hand-off views; the
  tile signed off; the top's whole run (tkmu-signoff-4) passes 26 checks
  and leaves the four items below
- scan shift through every chain of both final netlists, four-state reset
  check, flat timing and skew across the hierarchy
- RTL freeze at b962005

Open (each listed in `signoff/pending` with its figure):
- top, setup at SS on the sector inputs: -34.6 ps on 514 pin registers
  against the 280 ps input budget, from the 636 ps clock insertion
- top, port skew of the output registers (41.3 ps against 34.65 ps) and a
  clock slew of 85.8 ps at TT on the reset copies
- top, IR drop on VSS, 2.13% against 2.0%, beside SRAM 5
- top, the equivalence checker gives no verdict on the top's netlist in
  its budget (the tile's final netlist is proved in about 10 s)
- the known limits of event collection in the specification, section
  5.2.1, which need frames that break the lane rules in one cycle

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the team's synthesis, layout, simulation and equivalence tools; which
tool runs each step, and their versions, are in
[tools/README.rst](tools/README.rst). The Murphi models need Debian's
`rumur` package (`make model`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; both levels through detailed routing; early sign-off; floorplan, route, SLVT, flat timing and scan checks; equivalence |
| `make sim`, `make sim-verilator` | the twelve bench runs in the team simulator or in Verilator |
| `make cases`, `make cases-check` | regenerate the bench cases from the reference model, or check them |
| `make model` | the protocol models |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and every own check; the misses are the next work |
| `make tile-final`, `make top-final` | either level from synthesis to its routed, extracted layout |
| `make views` | hand-off views of both levels in `build/views/` |
| `make tile-views` | copy the tile's rebuilt LEF and Liberty into `views/tkmu_tile/` for commit |

`build/` holds every product.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `formal/` | Murphi model of the collection protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library and per-level scripts |
| `views/` | committed views of the tile, which the top reads |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | own checks and support scripts |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything specific to the team's tools |
