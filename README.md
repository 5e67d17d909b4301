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

![Routed top level of release 1.1 (layout of tkmu-signoff-15, drawn at 271c642): sixteen tiles (yellow), eight SRAMs (green), the clock trunk (red)](doc/tkmu_placed.png)

Release 1.1 is commit 271c642. A clean checkout of it, with an empty build
folder, was rebuilt and judged by `make signoff` once, and then by
`signoff run --release` on each level (runs/release-1.1.rst). The tile
(tkmu_tile-signoff-8) and the top with the tile as a hardened block
(tkmu-signoff-15) give SIGNOFF PASS, and so do both release runs
(tkmu_tile-release-2, tkmu-release-2). Every own check that `make signoff`
runs passes, and `signoff/pending` is empty. Release 1.1 differs from
release 1.0 (788d0a8, runs/release-1.0.rst) in one flow step: the top's
ECO stage moves the first buffer of every input port net over 25 um back to
its pin, so that the top's Liberty reads input hold within 0.9 ps of the
sign-off, against 6.6 ps in release 1.0 (views-4). The RTL is frozen at
commit c73d7ea. The five mutants of the top that the sign-off's mutation
check leaves alive are each proved to change no output (`make
mutant-proofs`, mutants-8), which `make signoff` does not run.

## Targets and results

Each figure names the run that made it (records in `runs/`, table in
`runs/runs.csv`) and the commit of that run. The tile's figures come from
tkmu_tile-signoff-8 and the top's from tkmu-signoff-15, both runs of
release 1.1 at 271c642, unless the row says otherwise. The tile's layout is
that of release 1.0 bit for bit (same `final.def`), and the top's differs
from it only by the ECO stage's port buffers.

| Target | Limit | Tile | Top | Runs, commits |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 693 ps | 0 ps | +4.8 ps (+88.5 at FF) | 0.0 ps (a lockup latch that borrows; +142.4 at FF); +5.3 ps (+184.1 at FF) with the latches cut in `func` | tkmu_tile-signoff-8, tkmu-signoff-15, 271c642; latch-cut-1 on the same layout |
| Hold at SS and FF, both modes | 0 ps | +6.9 ps (FF), +27.2 ps (SS) | +3.3 ps (shift, FF), +11.1 ps (function, FF), +30.7 and +35.0 ps at SS | same |
| Port registers from the mean clock arrival | 34.65 ps | 4.3 ps | 28.0 ps | same |
| Clock slew at TT | 60 ps | 41.8 ps | 57.5 ps | same |
| Balanced clock insertion at SS, flow's timing | 540 ps | 157 ps behind the pin | 513.6 ps top, 529.8 ps tiles | tkmu-route-14 2c501df, whose tree release 1.1 keeps |
| Flat timing, adv and broadcast paths, SS and FF | 0 ps, no exception | | adv +143.8 ps, R2 to R3 +12.0 ps at SS; +412.7 and +291.6 ps at FF | release-1.1 271c642 |
| Flat timing, all paths at SS and FF | 0 ps | | 0.0 ps at SS (a lockup latch that borrows), hold +4.6 ps at FF; setup +11.3 ps at SS with the latches cut | release-1.1 271c642; latch-cut-1 |
| Skew across the hierarchy | 120 ps | | 105.1 ps SS, 86.4 ps FF | release-1.1 271c642 |
| Static IR drop, each rail | tile 1.0%, top 2.0% | 0.22% | 1.41% | tkmu_tile-signoff-8, tkmu-signoff-15 |
| Router and DRC violations | none | 0, 0 | 0, 0 | same |
| Equivalence of the final netlist with the RTL | proved | proved by the own check and the sign-off | proved by the own check (`make equiv-top`) and the sign-off | release-1.1, tkmu-equiv-3 |
| Die area | 2,775 to 2,830 um2; 101,900 to 102,300 um2 | 2,802.9 um2 | 102,195 um2 (639.36 x 159.84 um, 4:1) | same |
| Channels between tiles | 12 um | | 10.476 um, even | tkmu-route-14 |
| SLVT share | 25% | 0% | 0% | `make check-vt`, release-1.1 |
| Scan chains | under 1,500 flops | 901, 902 | 40 ports, 905 to 1,270, 934 lockup latches | `make scan-sim`, release-1.1 |
| Latency, last track beat to first output beat | 320 cycles | | 308 (muon frame 8 cycles late), 297 | bench `workload` |
| Cycles per event, back to back | 648 | | 330 | bench `throughput` |
| Mutants caught, all and control | 85%, 70% | 29 of 30, 18 of 20 | 28 of 30, 17 of 20; the five survivors proved to change no output | tkmu_tile-signoff-8, tkmu-signoff-15, mutants-8 |
| Coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.7% | tkmu_tile-signoff-8, tkmu-signoff-15 |
| Placed cells, sixteen tiles and top | about 318,000 | 14,395 | 54,124; 284,444 in all | same |
| Power at the workload | | 3.86 mW | 165.2 mW, tiles included | same |
| Liberty views against the layout, most optimistic slack | 5 ps | 1.7 ps (hold, against flat timing) | 0.9 ps (input hold, against the sign-off), 0.5 ps setup | release-1.1, views-4 |

The clock insertion is the flow's own timing of the extracted layout. The
sign-off's extraction reads the tree about 7% slower (546 ps mean
over all clock sinks at SS in tkmu-signoff-15). The specification derives
the 540 ps budget from the strip in section 8.1.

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
- the top on the 4:1 strip with evenly spread tiles, and a clock structure
  whose insertion falls from 641 to 514 ps at SS (tkmu-route-4 against
  tkmu-route-14), with 413 delay cells against 4,142 and 9,179 hold
  buffers against 16,310
- release 1.1: both levels rebuilt from a clean checkout and signed off,
  every own check passing (release-1.1); the ECO stage holds the top's
  port registers to the mean clock arrival and its input buffers at their
  pins
- flat timing of every path, the adv and broadcast paths and the skew
  across the hierarchy; the flat check takes the port reference from the
  top's own registers, as the top's sign-off does
- equivalence of both final netlists with the RTL by the own checks, the
  top's included (tkmu-equiv-3)
- the tile's LEF held to its outline at its abstract stage, read by the
  top as committed; hand-off views of both levels (`make views`), the top's
  Liberty and SPEF written from the sign-off's extraction, and their LEF,
  flat Liberty and port checks (views-4)
- the five surviving mutants of the top (2, 22, 95, 100, 102), each proved
  to change no output of the frozen RTL under the input rules that the
  specification gives and the top is proved to keep: 100 by an
  implication (mutants-1), 2 and 22 with the tiles as boxes that keep
  rules proved on the tile (mutants-2 to mutants-5, mutants-7), 95 and 102
  in parts at the tile's pins (mutants-6, mutants-5); `make mutant-proofs`
  runs every rule and proof and passes (mutants-8)
- a scripted ECO stage on both levels and the post-freeze ECO procedure
  with a worked example (eco-1, integration notes section 10)
- lockup latches wherever a scan chain changes clock tap, and scan shift
  through every chain of both final netlists; four-state reset check
- the lockup latches cut in `func`, with a structural proof on the routed
  netlist (`make lockup-check`), so the top's setup slack reads the flops'
  margin (latch-cut-1)

Open:
- thin margins: with the latches cut, the sign-off reads +5.3 ps of setup
  at SS on `u_loader.bus_data[54]` to `g_load[6]` (latch-cut-1), R2 to R3
  keeps +12.0 ps of setup at SS in flat timing, the
  skew across the hierarchy is 105.1 ps at SS against 120 ps, hold in
  shift mode at FF is +3.3 ps at the top's sign-off, and flat hold at FF
  is +4.6 ps on `sec6_data[5]`.
- the mutant proofs take `scan_en` at 0, resets of 16 cycles as the
  specification gives them (95 needs 8, 102 needs 7), and registers with a
  reset, the reset pipe among them, at 0 at power-up. With the reset pipe
  free, a tile can run out of reset in its first cycles, which no tile
  rule covers (mutants-7). The proofs of 2 and 22 start the registers
  without reset at any value, but the load rule of 95 and the tile proof
  of 102 start them at 0. The steps that join
  the parts of 95 and 102 into a claim on the top are written arguments
  from the RTL (mutants-5, mutants-6), not proofs on the whole top. The
  equivalence checker gave no verdict on any of the mutant miters, so the
  proofs are made with the open tools; it passed the load stage lemma and
  the tile rule T1. The sign-off's mutation check still counts the five as
  survivors, because it takes only its own proofs.
- the latches' cut changes an input of every stage of the top, so the next
  build runs again from synthesis; the top has not been rebuilt or signed
  off as a whole with it, only timed on the layout of release 1.1
  (latch-cut-1).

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
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, then the hand-off views, their checks and every own check; an own check that fails counts only while `signoff/pending` lists it |
| `make tile-final`, `make top-final` | either level from synthesis to its routed, extracted layout, through the ECO stage |
| `make tile-eco`, `make top-eco` | the ECO stage alone on the routed layout, with its report in `reports/eco.rpt` |
| `make eco ECO=NAME LEVEL=tkmu_tile`, `make eco-signoff ECO=NAME` | a change after the freeze: the patch in `eco/NAME/` applied to a copy of the frozen layout, and its own sign-off (integration notes, section 10) |
| `make top-clock-paths` | the clock path to the tiles, an output register and two SRAMs, stage by stage |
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
