# SORACTE-TKMU

SORACTE-TKMU is the track-isolated muon sorter of a Level-1 trigger
correlator ASIC in ASAP7 at 1.443 GHz (693 ps). For each bunch crossing it
matches up to 16 muons against the tracks of eight sectors, sums the pT of
the tracks in a cone around each matched track, and sends the best eight
muons with two isolation bits each to the global trigger, one event every
648 cycles. It is built as sixteen copies of one hardened tile
(`tkmu_tile`, one muon slot each) in a 639.36 x 159.84 um strip (4:1),
with a top level (`tkmu`) that holds the eight sector SRAMs, the replay
controller, the broadcast and the merge. The specification is
`doc/specification.rst`, and the integration notes for the chip are
`doc/integration.rst`.

![Routed top level of release 1.2 (layout of tkmu-signoff-17, drawn at 5ea456b): sixteen tiles (yellow), eight SRAMs (green), the clock trunk (red)](doc/tkmu_placed.png)

Release 1.2 is commit 5ea456b. It changes the clock structure, flow and
constraints of release 1.1 (271c642), with the RTL frozen at c73d7ea and
the outline, pins and port contract unchanged. The top's hold buffers and
clock delay cells fell from 9,598 to 2,750 at their causes: hold is
repaired once, on the routed and extracted layout, at the ends that miss
its margin, the leaves are balanced again after routing, and the chains are
ordered by clock tap after the tree (tkmu-route-16). The trunk runs on M6
and M7 without its repeater, and the tile's tree is two cells shorter
(tkmu_tile-clock-1). The flow's extraction is fitted to the sign-off's
(extraction-1), and the lockup latches are cut in `func`, so the reports
show the setup slack between flip-flops (latch-cut-1).

A clean checkout of release 1.2, with an empty build folder, was rebuilt
and judged by `make signoff` once, and then by `signoff run --release` on
each level (runs/release-1.2.rst). The tile (tkmu_tile-signoff-11) and the
top with the tile as a hardened block (tkmu-signoff-17) give SIGNOFF PASS,
and so do both release runs (tkmu_tile-release-3, tkmu-release-3). Every
own check that `make signoff` runs passes, and `signoff/pending` is empty.
Two clock targets of the release are missed and listed under Open. The
five mutants of the top that the sign-off's mutation check leaves
alive are each proved to change no output (`make mutant-proofs`,
mutants-8), which `make signoff` does not run.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in
`runs/runs.csv`) and the commit of that run. The tile's figures come from
tkmu_tile-signoff-11 and the top's from tkmu-signoff-17, both runs of
release 1.2 at 5ea456b, unless the row says otherwise. Release 1.1's figure follows in
brackets where it moved.

| Target | Limit | Tile | Top | Runs, commits |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 693 ps, between flip-flops | 0 ps | +13.7 ps (+95.0 at FF) (+4.8) | +14.2 ps (+201.8 at FF) (+5.3 with the latches cut, latch-cut-1) | tkmu_tile-signoff-11, tkmu-signoff-17, 5ea456b |
| Hold at SS and FF, both modes | 0 ps | +3.0 ps (FF), +4.5 ps (SS) (+6.9, +27.2) | +0.7 ps (FF), +23.8 ps (SS), in both modes (+3.3 shift and +11.1 function at FF) | same |
| Port registers from the mean clock arrival | 34.65 ps | 21.1 ps (4.3) | 18.1 ps (28.0) | same |
| Clock slew at TT | 60 ps | 31.4 ps (41.8) | 26.2 ps (57.5) | same |
| Hold buffers and clock delay cells at the top | 3,000 | 656 hold cells (688) | 1,889 hold and 861 delay cells, 2,750 in all (9,598) | `make hold-cells`, tkmu-route-16 5ea456b |
| Top registers, earliest to latest at SS, flow's timing | 50 ps | | 59.9 ps (105.4), missed | tkmu-route-16 |
| Tile registers' mean clock insertion at SS, flow's timing | 480 ps | 116 ps behind the pin (157) | 541.6 ps (529.8 with the kit's rules, about 7% optimistic), missed | tkmu-route-16, tkmu_tile-clock-1 |
| Skew across the hierarchy at SS and FF | 80 ps | | 71.2 ps SS, 60.2 ps FF (105.1, 86.4) | release-1.2 5ea456b |
| Flat timing, adv and broadcast paths, SS and FF | 0 ps, no exception | | adv +174.2 ps, R2 to R3 +19.7 ps at SS (+143.8, +12.0); +409.2 and +317.6 ps at FF | release-1.2 |
| Flat timing, all paths at SS and FF | 0 ps | | setup +12.5 ps at SS, +180.6 ps at FF; hold +27.1 ps SS, +5.1 ps FF (+29.0, +4.6) | release-1.2 |
| Static IR drop, each rail | tile 1.0%, top 2.0% | 0.27% (0.22%) | 1.56% (1.41%) | tkmu_tile-signoff-11, tkmu-signoff-17 |
| Router and DRC violations | none | 0, 0 | 0, 0 | same |
| Equivalence of the final netlist with the RTL | proved | proved by the own check and the sign-off | proved by the own check (`make equiv-top`) and the sign-off | release-1.2 |
| Die area | 2,775 to 2,830 um2; 101,900 to 102,300 um2 | 2,802.9 um2 | 102,195 um2 (639.36 x 159.84 um, 4:1) | same |
| Channels between tiles | 12 um | | 10.476 um, even | tkmu-route-16 |
| SLVT share | 25% | 0% | 0% | `make check-vt`, release-1.2 |
| Scan chains | under 1,500 flops | 901, 902 | 40 ports, 905 to 1,274, 141 lockup latches (934) | `make scan-sim`, release-1.2 |
| Latency, last track beat to first output beat | 320 cycles | | 308 (muon frame 8 cycles late), 297 | bench `workload` |
| Cycles per event, back to back | 648 | | 330 | bench `throughput` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 18 of 20 | 28 of 30, 17 of 20; the five survivors proved to change no output | tkmu_tile-signoff-11, tkmu-signoff-17, mutants-8 |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.7% | tkmu_tile-signoff-11, tkmu-signoff-17 |
| Placed cells, sixteen tiles and top | about 318,000 | 14,230 | 45,562 (54,124); 273,242 in all | same |
| Power at the workload | | 3.85 mW | 164.8 mW with the tiles and the SRAMs' estimate of 75.3 mW (165.2); the top's own 27.9 mW, of which the clock 10.4 mW (7.4) | same |
| Liberty views against the layout, most optimistic slack | 5 ps | 2.7 ps (hold, against flat timing) | 0.5 ps (input hold, against the sign-off), 0.6 ps setup | release-1.2 |

The clock figures in the flow's timing come from its calibrated extraction
(extraction-1). On the layout of release 1.2 it reads the mean clock
arrival within 0.2% of the sign-off's, but the worst setup path between
flip-flops at SS 7.4 ps better (release-1.2).
The specification derives the clock budget from the trunk's stages in
section 8.1.

## Status

Closed:
- specification, interface, review table and integration notes (`doc/`)
- collection protocol model-checked before its RTL (`make model`), now
  with frame starts of one cycle taken in lane order; the known limits K1
  to K3 are fixed in the RTL (91f54c0) and covered by the bench cases
  `restart_back`, `restart_overtaken`, `restart_overtaken_owner` and
  `lane_order`, each followed by legal events with no reset
- reference model and sixteen generated bench cases in twelve runs; all
  pass on the RTL, in Verilator and in the team simulator
- the top on the 4:1 strip with evenly spread tiles
- release 1.2: both levels rebuilt from a clean checkout and signed off
  (release-1.2); every own check passing
- the top's hold cells recovered at their causes (tkmu-route-16): hold
  repaired once on the routed and extracted layout, only at ends that miss
  its margin and with the kit's delay cells, the leaves balanced again on
  the extracted wires, the SRAMs clocked with the lanes that write them,
  the chains ordered by clock tap and leaf after the tree; 2,750 hold and
  delay cells against 9,598, a census of both levels in `make signoff`
  (`make hold-cells`, hold-cells-1 for release 1.1)
- the tile's clock tree two cells shorter (tkmu_tile-clock-1)
- the flow's extraction fitted to the sign-off's per layer (extraction-1)
- the lockup latches cut in `func`, with a structural proof on the routed
  netlist (`make lockup-check`), so the reports show the setup slack
  between flip-flops (latch-cut-1)
- flat timing of every path, the adv and broadcast paths and the skew
  across the hierarchy
- equivalence of both final netlists with the RTL by the own checks
- the tile's LEF held to its outline at its abstract stage, read by the
  top as committed; hand-off views of both levels (`make views`) and their
  checks
- the five surviving mutants of the top (2, 22, 95, 100, 102), each proved
  to change no output of the frozen RTL under the input rules that the
  specification gives and the top is proved to keep (`make
  mutant-proofs`, mutants-8)
- a scripted ECO stage on both levels and the post-freeze ECO procedure
  with a worked example (eco-1, integration notes section 10)
- scan shift through every chain of both final netlists; four-state reset
  check

Open:
- two clock targets of release 1.2 are missed (tkmu-route-16). The tiles'
  registers sit at 541.6 ps at SS against 480: the trunk reaches its
  column nodes at 385 ps, and the balance delays the tiles to the top's
  leaves, which lie three or four cells behind those nodes. The top's
  registers lie 59.9 ps apart against 50, set by the far leaves of one
  clock gate whose 170 registers spread over 322 um. A wider trunk wire,
  which the flow's extraction read as a third of the resistance, met both
  in the flow but failed hold in the sign-off, which reads it as thin
  (tkmu-route-15, tkmu-signoff-16), and a repeater on the root wire made
  the tiles 16 ps later (tkmu-route-16).
- the flow's setup slack at SS lies 7.4 ps above the sign-off's on
  `u_collect.bank_tag[1]` to `u_fifo.head_entry[12]` (+21.6 against
  +14.2 ps), against the 3 ps that the calibration aimed at, and its input
  hold at FF up to 8 ps above, through the choice of port reference; the
  ECO stage keeps 8 ps on input hold at FF for that (release-1.2).
- thin margins: hold at FF is +0.7 ps (an input, `sec1_data[57]`) at the
  top's sign-off and +3.0 ps at the tile's, since hold is no longer padded
  past its margin; IR drop at the top is 1.56% of 2.0%; the slew at the
  trunk's centre node is 310 ps at SS against the cells' 320 ps.
- the mutant proofs take `scan_en` at 0, resets of 16 cycles as the
  specification gives them (95 needs 8, 102 needs 7), and registers with a
  reset, the reset pipe among them, at 0 at power-up. With the reset pipe
  free, a tile can run out of reset in its first cycles, which no tile
  rule covers (mutants-7). The proofs of 2 and 22 start the registers
  without reset at any value, but the load rule of 95 and the tile proof
  of 102 start them at 0. The steps that join the parts of 95 and 102 into
  a claim on the top are written arguments from the RTL (mutants-5,
  mutants-6), not proofs on the whole top. The equivalence checker gave no
  verdict on any of the mutant miters, so the proofs are made with the
  open tools. The sign-off's mutation check still counts the five as
  survivors, because it takes only its own proofs.

## Use

The project needs the installed `signoff` command, which is its sign-off,
and the team's synthesis, layout, simulation and equivalence tools; which
tool runs each step, and their versions, are in
[tools/README.rst](tools/README.rst). The Murphi models need Debian's
`rumur` package (`make model`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutants and coverage; both levels through detailed routing; early sign-off; floorplan, route, SLVT, lockup, flat timing and scan checks; equivalence of both final netlists |
| `make sim`, `make sim-verilator` | the sixteen bench cases in the team simulator or in Verilator |
| `make cases`, `make cases-check` | regenerate the bench cases from the reference model, or check them |
| `make model` | the protocol models |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then the hand-off views, their checks and every own check; an own check that fails counts only while `signoff/pending` lists it; `SIGNOFF_RECORD=--record` has both sign-off runs write their figures to `runs/signoff.csv`, for commit after a change that moves them |
| `make tile-final`, `make top-final` | either level from synthesis to its routed, extracted layout, through the ECO stage |
| `make tile-eco`, `make top-eco` | the ECO stage alone on the routed layout, with its report in `reports/eco.rpt` |
| `make eco ECO=NAME LEVEL=tkmu_tile`, `make eco-signoff ECO=NAME` | a change after the freeze: the patch in `eco/NAME/` applied to a copy of the frozen layout, and its own sign-off (integration notes, section 10) |
| `make top-clock-paths` | the clock path to the tiles, an output register and two SRAMs, stage by stage |
| `make lockup-check`, `make lockup-check-test` | the lockup latches of the routed top take scan data alone (the proof of their cut in `func`), and the check fails on three damaged netlists |
| `make flat-timing`, `make scan-sim`, `make equiv-top` | the own checks of the layout: flat timing and skew across the hierarchy, scan shift through every chain, equivalence of the top's final netlist |
| `make hold-cells` | census of the hold buffers of both routed levels (`make top-hold-cells`, `make tile-hold-cells`): each chain of `hold*` cells traced from its driver to its loads, sorted into classes, and the scene that calls for it, in `reports/hold_cells.txt` and `hold_cells.figures` of each level's build folder; fails only when it cannot run or a hold cell cannot be traced |
| `make hold-cells-test` | the census on copies of the tile with one hold cell cut off, each of which must fail |
| `make mutant-proofs` | the tile's input rules, boot and result-bus rule on the top (`make input-rules`, `make tile-boot`, `make request-rule`), the tile rules (`make tile-rules`), then the proofs that the top's five surviving mutants change no output; fails when a proof fails or gives no verdict, and is not part of `make signoff` |
| `make views` | hand-off views of both levels in `build/views/`; the top's Liberty and SPEF need a sign-off run of the same layout |
| `make tile-views` | copy the tile's rebuilt LEF and Liberty into `views/tkmu_tile/` for commit |
| `make check-views` | the hand-off views against the layouts: LEF of each level, the tile's Liberty against flat timing, the top's Liberty against its sign-off |
| `make check-views-test` | the same checks on damaged views, each of which must fail |

`build/` holds every product.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated cases |
| `formal/` | Murphi model of the collection protocol, wrappers of the mutant and tile-rule proofs |
| `constraints/` | SDC by level and mode |
| `flow/` | flow library and per-level scripts |
| `views/` | committed views of the tile, which the top reads |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list |
| `scripts/` | own checks and support scripts |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |
| `tools/` | everything specific to the team's tools |
