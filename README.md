# SORACTE-TKMU

SORACTE-TKMU is the track-isolated muon sorter of a Level-1 trigger
correlator ASIC in ASAP7 at 1.443 GHz (693 ps). For each bunch crossing it
matches up to 16 muons against the tracks of eight sectors, sums the pT of
the tracks in a cone around each matched track, and sends the best eight
muons with two isolation bits each to the global trigger, one event every
648 cycles. It is built as sixteen copies of one hardened tile
(`tkmu_tile`, one muon slot each) in a 543.6 x 159.8 um strip with a top
level (`tkmu`) that holds the eight sector SRAMs, the replay controller and
the merge.

![Placed top level: sixteen tiles (yellow), eight SRAMs (green), south and north bands](doc/tkmu_placed.png)

The design is **not signed off**. Both levels are placed at full size;
clock trees, routing and the whole sign-off runs are in progress and their
misses stand in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock at SS 0.63 V 100 C | 693 ps | placed WNS tile 0 ps, top -4.5 ps (ideal clock) | tkmu_tile-place-2, tkmu-place-3, 434c255 |
| Latency, last track beat to first output beat | 320 cycles | 308 (muon frame 8 cycles late), 297 otherwise | bench `workload`, 434c255 |
| Cycles per event, back to back | 648 | 330 | bench `throughput`, 434c255 |
| Tile utilization | 68% | 67.9% | tkmu_tile-place-2, 434c255 |
| Channels between tiles | 12 um | 4.1 um | tkmu-place-3, 434c255 |
| Scan chains | under 1,500 flops | tile 2 x 902, top 8 chains | tkmu_tile-place-2, tkmu-place-3 |
| Placed cells, sixteen tiles and top | about 318,000 | 248,177 (SLOTS = 1) | tkmu_tile-place-2, tkmu-place-3 |
| SLVT share | 25% | 0% (RVT and LVT only) | tkmu_tile-place-2, tkmu-place-3 |
| Setup and hold at SS and FF, routed | 0 ps | not yet run | |
| Skew across the hierarchy | 120 ps | not yet run | |
| Static IR drop, top and tile | 2.0%, 1.0% | not yet run | |

## Status

Closed:
- specification, interface, review table and integration notes (`doc/`)
- event collection protocol model-checked (`make model`, `formal/`)
- reference model and twelve generated bench cases; all pass on the RTL
- both levels synthesized and placed at full size on the designed floorplan
- the placed tile and top proved equal to the RTL by the equivalence checker

Open:
- clock trees, routing, GDS and hand-off views of both levels
- whole sign-off runs of both levels, flat timing and skew across the hierarchy
- coverage and mutant figures of the bench, the four-state reset run and the scan shift run
- RTL freeze

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the team's synthesis, layout, simulation and equivalence tools; how
each step reaches them, and their versions, is in [tools/README.rst](tools/README.rst).
The Murphi models need the Debian package `rumur` (`make model`).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, design and lock checks beside the flow at full size, early sign-off of both levels, floorplan and scan check, equivalence |
| `make sim`, `make sim-verilator` | the twelve bench runs in the simulator or in Verilator |
| `make cases`, `make cases-check` | regenerate the bench cases from the reference model, or check them |
| `make model` | the protocol models |
| `make tile-place`, `make top-place` | synthesis, floorplan, scan and placement of each level |

`build/` holds every product; make it a link to a folder outside the
checkout if space is short.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `formal/` | Murphi models of the collection protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library and per-level scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | own checks and helpers |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything specific to the team's tools |
