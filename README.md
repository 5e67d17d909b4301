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

![Routed top level of release 1.5 (layout of tkmu-signoff-27, drawn at bd3e967): sixteen tiles (yellow), eight SRAMs (green), the clock trunk (red)](doc/tkmu_placed.png)

Release 1.5 is commit bd3e967. It keeps the RTL, the outlines, the pins,
the port contract, the tile's layout and the spare plan of release 1.4
(2e1e7d2), and lays the top out again with a clock trunk that the router
keeps on its rule. Up to release 1.4 that rule asked for twice the
default width, which the kit's width table does not allow on M6 and M7,
so the router tapered every trunk wire to the default rule and signal
wires ran on the next track beside it. The trunk then read 10 to 60 ps
apart between layouts that differed only in their neighbours, and the
tree of release 1.4 came out about 60 ps late (clock-rule-1). The rule
now keeps the default width and three times the spacing, and the route
check fails on a tapered run of the trunk. The column nodes' loads are
reached 82 ps earlier than in release 1.4, the top's registers average
520.5 ps at SS (605.1 ps), and the skew across the hierarchy is 77.6 and
73.6 ps (86.8 and 89.5 ps). Leaves that run more than 50 um along the
strip are cut, which cured a clock slew of 66.6 ps at TT in the first
sign-off of the new trunk, and the output registers are aimed 5 ps
behind the registers' mean, where the tapered trunk had needed 35 ps.

A clean checkout of release 1.5, with an empty build folder, was rebuilt
and judged by `make signoff` once (runs/release-1.5.rst). The tile
(tkmu_tile-signoff-20) and the top with the tile as a hardened block
(tkmu-signoff-27) give SIGNOFF PASS, and so do both release runs
(tkmu_tile-release-8, tkmu-release-8). Every own check passes, and
`signoff/pending` is empty. The RTL is that of release 1.4, so the proofs
of mutants-9 stand for the five mutants of the top that the sign-off's
mutation check leaves alive. Two of the project's own targets, which the
sign-off does not judge, are missed on this layout: the spread of the
top's registers (71.6 ps against 50, and against the 60 ps budget of the
specification, section 8.1), set by the leaf of the merge's compare gate
56 ps behind the mean, and the tiles' 480 ps insertion target (530.5 ps).

The change folders of earlier ECOs stay in `eco/`, outside the build and
CI: `eco/input_upsize` runs on the tile at 662f78a (eco-1), and the
metal-only dry runs `eco/spare_inv_tile` and `eco/spare_inv_top` on the
release 1.3 layouts at dd617cf (eco-metal-1). The tile's layout of
release 1.5 is the same as there. The top's is new, and neither top change
was tried on it.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in
`runs/runs.csv`) and the commit of that run. The tile's figures come from
tkmu_tile-signoff-20 and the top's from tkmu-signoff-27, both runs of
release 1.5 at bd3e967, and the flow's from its build tkmu-route-26,
unless the row says otherwise. Release 1.4's figure follows in brackets
where it moved.

| Target | Limit | Tile | Top | Runs, commits |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 693 ps | 0 ps | +13.7 ps (+95.0 at FF) | +10.2 ps (+11.9), on an input path; +194.5 at FF (+189.0) | tkmu_tile-signoff-20, tkmu-signoff-27, bd3e967 |
| Hold at SS and FF, both modes | 0 ps | +2.6 ps (FF), +5.3 ps (SS) | +6.3 ps (FF) (+3.2), +17.1 ps (SS) (+10.7) | same |
| Setup in shift, 10 ns, SS and FF | 0 ps | 6.61 and 6.78 ns | 3.71 and 4.35 ns (3.83 and 4.38) | same |
| Port registers from the mean clock arrival, `func` | 34.65 ps | 22.2 ps | 17.3 ps (28.0) | same |
| Clock slew at TT | 60 ps | 31.3 ps | 34.9 ps (58.7) | same |
| Hold buffers and clock delay cells at the top | 3,000 | 667 hold cells | 1,949 hold and 843 delay cells, 2,792 in all (3,012) | `make hold-cells`, release-1.5 |
| Top registers, earliest to latest at SS, flow's timing | 50 ps | | 71.6 ps (83.7), missed | tkmu-route-26 |
| Top registers' mean clock insertion at SS, flow's timing | 550 ps | | 520.5 ps (605.1) | tkmu-route-26 |
| Tile registers' mean clock insertion at SS, flow's timing | 480 ps | 141 ps behind the pin | 530.5 ps (612.1), missed | tkmu-route-26 |
| Skew across the hierarchy at SS and FF, flow's timing | 80 ps | | 77.6 ps SS, 73.6 ps FF (86.8, 89.5) | tkmu-route-26 |
| Spare groups, register within reach of a complete group | tile 15 um, top 20 um | 18 groups, 13.99 um | 82 groups, 18.20 um (18.17) | `make spare-check`, release-1.5 |
| Spare area, share of the standard-cell area | 1% | 39.1 um2, 1.93% | 177.4 um2, 2.30% (2.27%) | same |
| Static IR drop, each rail | tile 1.0%, top 2.0% | 0.34% | 1.41% (1.56%) | tkmu_tile-signoff-20, tkmu-signoff-27 |
| Flat timing, adv and broadcast paths, SS and FF | 0 ps, no exception | | adv +235.3 ps, R2 to R3 +27.8 ps at SS (+237.2, +29.7); +444.4 and +299.7 ps at FF (+442.3, +320.8) | release-1.5 |
| Flat timing, all paths at SS and FF | 0 ps | | setup +6.6 ps at SS (+7.9), +175.7 ps at FF (+169.5); hold +17.9 ps SS, +8.2 ps FF (+9.1, +6.3) | release-1.5 |
| Flat timing, skew across the hierarchy | 80 ps | | 74.4 ps SS, 73.6 ps FF (84.0, 89.7) | release-1.5 |
| Router and DRC violations | none | 0, 0 | 0, 0 | same |
| Equivalence of the final netlist with the RTL | proved | proved by the own check and the sign-off | proved by the own check (`make equiv-top`) and the sign-off | release-1.5 |
| Die area | 2,775 to 2,830 um2; 101,900 to 102,300 um2 | 2,802.9 um2 | 102,195 um2 (639.36 x 159.84 um, 4:1) | same |
| Channels between tiles | 12 um | | 10.476 um, even | tkmu-route-26 |
| SLVT share | 25% | 0% | 0% | `make check-vt`, release-1.5 |
| Scan chains | under 1,500 flops | 2 chains, longest 920 | 40 ports, longest 1,290, 153 lockup latches | `make floorplan-check`, `make lockup-check`, release-1.5 |
| Latency, last track beat to first output beat | 320 cycles | | 308 (muon frame 8 cycles late), 297 | bench `workload` |
| Cycles per event, back to back | 648 | | 330 | bench `throughput` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 18 of 20 | 28 of 30, 17 of 20; the five survivors proved to change no output | tkmu_tile-signoff-20, tkmu-signoff-27, mutants-9 |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.7% | tkmu_tile-signoff-20, tkmu-signoff-27 |
| Placed cells, sixteen tiles and top | about 318,000 | 14,554 | 47,074 (47,023); 279,938 in all (279,887) | same |
| Power at the workload | | 3.89 mW | 165.7 mW with the tiles and the SRAMs' estimate of 75.3 mW (166.5); the top's own 28.2 mW (29.0), of which the clock 9.9 mW (10.4) | same |

The flow's clock figures come from its calibrated extraction
(extraction-1). The clock budgets are derived in the specification,
section 8.1. Up to release 1.4 the trunk read 10 to 60 ps apart between
layouts that differed only in their neighbours, because the router had
tapered it to the default rule (clock-rule-1).

## Status

Closed:
- specification, interface, review table and integration notes (`doc/`)
- collection protocol model-checked before its RTL (`make model`), now
  with frame starts of one cycle taken in lane order; the known limits K1
  to K3 are fixed in the RTL (91f54c0) and covered by the bench cases
  `restart_back`, `restart_overtaken`, `restart_overtaken_owner` and
  `lane_order`, each followed by legal events with no reset
- reference model and nineteen generated bench cases in twelve runs; all
  pass on the RTL, in Verilator and in the team simulator
- stress runs of random traffic that breaks the lane rules (`make
  stress`), which hold the muon FIFO to one whole frame and one word and
  pass the RTL's assertions (muon-fifo-1)
- the top on the 4:1 strip with evenly spread tiles
- release 1.5: both levels rebuilt from a clean checkout and signed off,
  every own check passing (release-1.5)
- the top's clock trunk routed to its rule, three times the spacing at
  the default width, with the route check failing on a tapered trunk run;
  the top's mean insertion (520.5 ps against 550), the skew across the
  hierarchy (77.6 and 73.6 ps against 80, 74.4 and 73.6 ps flat) and the
  top's hold and delay cells (2,792 against 3,000) met again, and wide
  clock leaves cut at 50 um (clock-rule-1, release-1.5)
- the muon FIFO held to one whole frame and one word (the bound of rule
  C6, argued there and held by the stress runs), and the late-frame bit
  kept off a restarted bank; the bench cases
  `fifo_overlong`, `fifo_redrop` and `late_restart` fail on the release
  1.3 RTL and pass on this one (muon-fifo-1)
- `scan_en` timed in the shift mode of both levels, with its setup and
  hold arcs in the tile's views and its budget and slack in the
  integration notes, section 7 (`make scan-enable-timing`,
  scan-enable-1)
- spare cell groups in both levels, placed over the registers, tied off,
  held against repair, with their flops on clock leaves and in the scan
  chains; their check in `make signoff` (`make spare-check`, failing on
  eight damaged copies in `make spare-check-test`), their area, leakage
  and clock power (`make spare-power`) and the spare lists in the hand-off
  views (spares-1)
- the metal-only change procedure (`make eco` on a folder with
  `metal_only`, integration notes section 10.4), tried on both levels of
  the release layouts with a spare inverter pair; both changes give
  SIGNOFF PASS with the base layers kept, the top's once the tile's own
  run on the change's build had ended before the top's began (eco-metal-1,
  sections 7 and 8)
- the spare reach at the top: the setup repair after the tree moved
  registers and held spare flops up to 28 um; it now moves no cell, and
  the worst register lies 18.20 um from a complete group (spare-reach-1,
  release-1.5)
- the routed repair and the ECO stage one corner a session; the input
  hold margin of release 1.2 replaced by a 12 ps target on input paths at
  FF, whose cause is the sign-off's slower clock in the west half at FF
  (input-hold-1)
- release 1.2's top hold cells recovered at their causes (tkmu-route-16): hold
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
  to change no output of the RTL under the input rules that the
  specification gives and the top is proved to keep (`make
  mutant-proofs`, mutants-8, and mutants-9 on the RTL of release 1.4)
- a scripted ECO stage on both levels and the post-freeze ECO procedure
  with a worked example (eco-1, integration notes section 10)
- scan shift through every chain of both final netlists; four-state reset
  check

Open:
- two clock targets on the layout of release 1.5 (tkmu-route-26): the
  top's registers spread over 71.6 ps (504.8 to 576.4 ps) against 50, and
  against the 60 ps budget of the specification, section 8.1, and the
  tiles' registers sit at 530.5 ps against the 480 ps target, missed
  since release 1.2. The latest registers are those of the merge's
  compare gate (`u_merge.west_held`), 55.9 ps behind the mean. That
  gate's 170 registers spread over 322 um behind one gate, and its enable
  had 38.4 ps of setup slack in tkmu-route-24, so it cannot take an
  earlier clock. Copies of the gate nearer its registers were not tried
  (clock-rule-1).
- the flow reads input hold at FF better than the sign-off in the west
  half of the strip; the ECO stage repairs input paths to 12 ps for that
  (input-hold-1), and the sign-off's worst hold at FF is +6.3 ps on
  `sec5_data[14]`, an input path.
- figures that moved against release 1.4 (release-1.5, section 3): top
  setup at SS +10.2 ps (+11.9), on a muon lane input, and flat setup at
  SS +6.6 ps (+7.9). The record gives a reason where one was traced.
- thin margins: hold at FF is +6.3 ps at the top's sign-off and +2.6 ps
  at the tile's, since hold is repaired only to its margin.
- the top's own Liberty views give `scan_en` a capacitance and no arc;
  the integration notes give the chip its budget and slack instead.
- the muon FIFO's bound of rule C6 is argued from the bank rules and held
  by the stress runs, not proved; the Murphi model leaves out overlong
  frames and the loader's cycle timing.
- a level's GDS is streamed again when its DEF or the stream script is
  newer, not when their content changes, and the stream differs in bytes
  from run to run; a top change's sign-off therefore needs the tile judged
  again in its own build first (integration notes, section 10.4).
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
| `make ci` | the test command: lock, design, bench, mutants and coverage; the stress runs; both levels through detailed routing; early sign-off; floorplan, route, SLVT, lockup, spare, flat timing and scan checks; equivalence of both final netlists |
| `make sim`, `make sim-verilator` | the nineteen bench cases in the team simulator or in Verilator |
| `make stress` | five runs of 200,000 cycles of random traffic that breaks the lane rules, judged by the RTL's assertions and the muon FIFO's bound of one whole frame and one word |
| `make cases`, `make cases-check` | regenerate the bench cases from the reference model, or check them |
| `make model` | the protocol models |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then the hand-off views, their checks and every own check; an own check that fails counts only while `signoff/pending` lists it; `SIGNOFF_RECORD=--record` has both sign-off runs write their figures to `runs/signoff.csv`, for commit after a change that moves them |
| `make tile-final`, `make top-final` | either level from synthesis to its routed, extracted layout, through the ECO stage |
| `make tile-eco`, `make top-eco` | the ECO stage alone on the routed layout, with its report in `reports/eco.rpt` |
| `make eco ECO=NAME LEVEL=tkmu_tile`, `make eco-signoff ECO=NAME` | a change after the freeze: the patch in `eco/NAME/` applied to a copy of the frozen layout, and its own sign-off (integration notes, section 10) |
| `make top-clock-paths` | the clock path to the tiles, an output register and two SRAMs, stage by stage |
| `make lockup-check`, `make lockup-check-test` | the lockup latches of the routed top take scan data alone (the proof of their cut in `func`), and the check fails on three damaged netlists |
| `make flat-timing`, `make scan-sim`, `make equiv-top` | the own checks of the layout: flat timing and skew across the hierarchy, scan shift through every chain, equivalence of the top's final netlist |
| `make scan-enable-timing` | slack from `scan_en` to the scan flops and clock gates of the top and the tiles in `shift`, read flat at SS and FF (integration notes, section 7) |
| `make hold-cells` | census of the hold buffers of both routed levels (`make top-hold-cells`, `make tile-hold-cells`): each chain of `hold*` cells traced from its driver to its loads, sorted into classes, and the scene that calls for it, in `reports/hold_cells.txt` and `hold_cells.figures` of each level's build folder; fails only when it cannot run or a hold cell cannot be traced |
| `make hold-cells-test` | the census on copies of the tile with one hold cell cut off, each of which must fail |
| `make spare-check` | the spare groups of both final layouts against their plan (`make tile-spare-check`, `make top-spare-check`): kinds, masters, bands, tie nets, free outputs, flops on clock leaves, the scan enable and the chains, complete groups and the reach of every register, with the census; a level's missed reach is open while `signoff/pending` lists it |
| `make spare-check-test` | the spare check on eight damaged copies of the tile, each of which must fail with its own reason, and on a listed reach |
| `make spare-power` | area, leakage and clock power of each level's spares at TT |
| `make eco ECO=NAME LEVEL=LEVEL` with `eco/NAME/metal_only` | a metal-only change: spares taken in the edit list, touched nets routed again, no cell added, moved or resized, every scene timed alone before and after (integration notes, section 10.4) |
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
