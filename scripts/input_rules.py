#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# input_rules.py : tile input rules proved on the top
# -----------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tile_rules import ROOT, SCRIPTS, SRAM_STUB, STUBS, run  # noqa: E402

# Units that do not drive the replay path, kept as boxes whose outputs are free
BOXES = ["tkmu_tile", "tkmu_collect", "tkmu_sector_lane", "tkmu_muon_lane", "tkmu_muon_fifo",
         "tkmu_config_store", "tkmu_insert_stage", "tkmu_merge", "tkmu_result_bus", "tkmu_output", "tkmu_status"]

RULES = {
    "I2": (2, "grp_last at least 31 cycles with adv apart"),
    "I3": (3, "ld_swap only with adv at 0 and after a drain of 8"),
    "I4": (4, "no valid match group from an isolation group to the next swap"),
    "I5": (5, "a valid isolation group at least 5 cycles with adv after the last valid match group"),
    "I6": (6, "every tile reset, the first included, at least {tile_reset} cycles long"),
    "I7": (7, "adv at 1 in every cycle of a tile reset but its first"),
    "boot": (8, "every tile's rst_n at 0 in its first 16 cycles"),
}

# Damaged copies of the replay path: (file, original, replacement)
DAMAGES = {
    # grp_last on the last two isolation groups
    "double_last": ("tkmu_replay.sv", "in_iso & (pass_slot == 7'(PASS_SLOTS - 1));",
                    "in_iso & (pass_slot >= 7'(PASS_SLOTS - 2));"),
    # swap three steps late, after adv has risen
    "late_swap": ("tkmu_replay.sv", "command_swap <= running & (step == 10'(SWAP_STEP));",
                  "command_swap <= running & (step == 10'(SWAP_STEP + 3));"),
    # one isolation group sent as a match group
    "lost_pass": ("tkmu_replay.sv", "group_pass  <= in_iso;", "group_pass  <= in_iso & (pass_slot != 7'd6);"),
    # gap of four groups between the passes
    "short_gap": ("tkmu_replay.sv", "localparam int GAP_SLOTS    = TILE_R3_TO_LOOP - 1;",
                  "localparam int GAP_SLOTS    = TILE_R3_TO_LOOP - 2;"),
    # adv at 0 in the second cycle of a reset that comes while groups are
    # on their way to the tiles
    "adv_drop": ("tkmu_replay.sv", "      adv       <= '1;", "      adv       <= {TILES{!adv_delay}};"),
    # the tiles leave each reset one cycle early
    "short_tile_reset": ("tkmu_reset_pipe.sv", "tile_rst_n   <= {TILES{centre_rst_n}};",
                         "tile_rst_n   <= {TILES{centre_rst_n | pin_rst_n}};"),
    # tile 12 takes its reset copy inverted
    "inverted_tile": ("tkmu_reset_pipe.sv", "tile_rst_n   <= {TILES{centre_rst_n}};",
                      "tile_rst_n   <= {{3{centre_rst_n}}, !centre_rst_n, {12{centre_rst_n}}};"),
}


def build(folder, rule, damage, min_reset, boot, tile_reset, free=False):
    (folder / "stubs.v").write_text(STUBS + SRAM_STUB)
    sources = [ROOT / "rtl" / "tkmu_pkg.sv"] + sorted(
        path for path in (ROOT / "rtl").glob("*.sv") if path.name != "tkmu_pkg.sv")
    if damage:
        name, original, replacement = DAMAGES[damage]
        copy = folder / name
        text = (ROOT / "rtl" / copy.name).read_text()
        if original not in text:
            sys.exit(f"input_rules.py: damage {damage} does not apply to {name}")
        copy.write_text(text.replace(original, replacement))
        sources = [copy if path.name == copy.name else path for path in sources]
    sources += [ROOT / "formal" / name for name in ("tile_rules.sv", "tile_mutant.sv", "input_rules.sv")]

    flat = folder / "flat.json"
    ready = folder / "ready.json"
    run(["yosys", "-q", "-p",
         f"read_verilog -sv -lib {folder / 'stubs.v'}; "
         f"read_slang --top top_input_rules -G RULE={RULES[rule][0]} -G BOOT={boot} -G MIN_RESET={min_reset} "
         f"-G TILE_RESET={tile_reset} "
         f"--ignore-assertions {' '.join('--blackboxed-module ' + box for box in BOXES)} "
         f"{' '.join(str(path) for path in sources)}; "
         "hierarchy -top top_input_rules; proc; flatten; memory -nomap; memory_map; opt_clean; "
         + (f"design -save plain; opt_dff -nodffe; write_json {folder / 'resets.json'}; design -load plain; "
            if free else "")
         + f"dffunmap; setundef -undriven -zero; setundef -zero; opt_clean; write_json {flat}"],
        folder / "flat.log")
    run([sys.executable, SCRIPTS / "mutate_miter.py", flat, ready], folder / "ready.log")
    flat.unlink()
    if free:
        from mutate_prove import free_start, reset_bits
        count = free_start(ready, reset_bits(folder / "resets.json"), "u_top.")
        (folder / "ready.log").open("a").write(f"{count} top register bits without reset start free\n")
        (folder / "resets.json").unlink()

    # Box inputs came out as outputs, and only bad is a property
    design = json.load(open(ready))
    module = design["modules"]["top_input_rules"]
    for name in [name for name, port in module["ports"].items()
                 if port["direction"] == "output" and name != "bad"]:
        del module["ports"][name]
    json.dump(design, open(ready, "w"))

    run(["yosys", "-q", "-p",
         f"read_json {ready}; hierarchy -top top_input_rules; techmap; setundef -zero; setundef -zero -init; "
         f"opt_expr; opt_clean; write_json {folder / 'gates.json'}; aigmap; opt_clean; "
         f"write_aiger -zinit -map {folder / 'rule.map'} {folder / 'rule.aig'}"],
        folder / "aig.log")
    ready.unlink()


# Shortest counterexample by bounded model checking in ABC, replayed in
# Yosys's simulator on the netlist of the AIG, as a table of the cycles in
# which one of the signals below changes
TRACE = ["top_rst_n", "u_top.adv", "u_top.command_swap", "u_top.ld_swap", "u_top.grp_pass",
         "g_tile[0].u_inputs.any_valid", "g_tile[0].u_inputs.since_valid", "g_tile[0].legal_swap",
         "g_tile[0].u_inputs.iso_seen", "bad"]


def trace(folder, frames):
    run(["yosys-abc", "-c", f"read_aiger {folder / 'rule.aig'}; bmc3 -F {frames}; write_cex -a {folder / 'cex.txt'}"],
        folder / "trace_abc.log")
    latches = 1 + max(int(line.split()[1]) for line in open(folder / "rule.map") if line.startswith("latch"))
    lines = [line for line in (folder / "cex.txt").read_text().splitlines() if line and set(line) <= {"0", "1"}]
    if len(lines) < 2 or len(lines[0]) != latches:
        return "no counterexample from bounded model checking"
    (folder / "cex.aiw").write_text("1\nb0\n" + "\n".join(lines) + "\n.\n")
    run(["yosys", "-q", "-p",
         f"read_json {folder / 'gates.json'}; hierarchy -top top_input_rules; "
         f"sim -clock clk -zinit -r {folder / 'cex.aiw'} -map {folder / 'rule.map'} -scope top_input_rules "
         f"-vcd {folder / 'trace.vcd'}"],
        folder / "trace_sim.log")

    codes = {}
    scope = []
    values = {}
    rows = []
    time_now = None
    for line in (folder / "trace.vcd").read_text().splitlines():
        words = line.split()
        if line.startswith("$scope"):
            scope.append(words[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            name = ".".join(scope[1:] + [words[4]]).replace("\\", "")
            if name in TRACE:
                codes.setdefault(words[3], name)
        elif line.startswith("#"):
            if time_now is not None:
                rows.append((time_now, dict(values)))
            time_now = int(line[1:])
        elif line[:1] in "01" and line[1:] in codes:
            values[codes[line[1:]]] = line[0]
        elif line.startswith("b") and len(words) == 2 and words[1] in codes:
            values[codes[words[1]]] = words[0][1:]
    rows.append((time_now, dict(values)))

    table = ["cycle " + " ".join(signal.split(".")[-1] for signal in TRACE)]
    before = None
    for stamp, row in rows:
        cells = [row.get(signal, "?") for signal in TRACE]
        if cells != before:
            table.append(f"{stamp // 10} " + " ".join(cells))
        before = cells
    (folder / "trace.txt").write_text("\n".join(table) + "\n")
    return f"trace in {folder / 'trace.txt'}"


def main():
    parser = argparse.ArgumentParser(description="Prove a tile input rule on the top from reset.")
    parser.add_argument("rule", choices=sorted(RULES))
    parser.add_argument("--damage", choices=sorted(DAMAGES), help="damage a copy of the replay path RTL")
    parser.add_argument("--boot", type=int, default=16, help="reset at the pin from the start, in cycles")
    parser.add_argument("--min-reset", type=int, default=16, help="shortest reset after boot, in cycles")
    parser.add_argument("--tile-reset", type=int, default=16,
                        help="shortest tile reset in the masks of I6 and I7, in cycles")
    parser.add_argument("--power-up", choices=("zero", "free"), default="zero",
                        help="top registers without reset at power-up")
    parser.add_argument("--build", default="build/mutants/inputs")
    parser.add_argument("--wall", type=int, default=600, help="seconds for the search")
    parser.add_argument("--trace", action="store_true", help="write the shortest counterexample as a table")
    args = parser.parse_args()

    begin = time.time()
    name = args.rule + (f"_{args.damage}" if args.damage else "") + (
        f"_reset{args.min_reset}" if args.min_reset != 16 else "") + (
        f"_boot{args.boot}" if args.boot != 16 else "") + (
        f"_tile{args.tile_reset}" if args.tile_reset != 16 else "") + (
        "_free" if args.power_up == "free" else "")
    folder = Path(args.build).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    build(folder, args.rule, args.damage, args.min_reset, args.boot, args.tile_reset, args.power_up == "free")

    # Signal correspondence, then property directed reachability
    search = time.time()
    abc = (f"read_aiger {folder / 'rule.aig'}; print_stats; &get -n; &scl; &lcorr; &scorr; &put; "
           f"print_stats; pdr -T {args.wall}; print_status")
    try:
        run(["yosys-abc", "-c", abc], folder / "abc.log", timeout=args.wall + 300)
    except subprocess.TimeoutExpired:
        pass
    text = (folder / "abc.log").read_text()
    search = time.time() - search
    total = time.time() - begin
    claim = RULES[args.rule][1].format(tile_reset=args.tile_reset) + (
        f", damaged copy ({args.damage})" if args.damage else "") + (
        f", resets of {args.min_reset} cycles or more" if args.min_reset != 16 else "") + (
        f", boot of {args.boot} cycles" if args.boot != 16 else "") + (
        f", tile resets of {args.tile_reset} cycles" if args.tile_reset != 16 else "") + (
        ", top registers without reset free at power-up" if args.power_up == "free" else "")

    if "Property proved" in text:
        print(f"{name}: PROVED, {claim}, search {search:.0f} s, whole run {total:.0f} s")
        return 0
    match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if match:
        print(f"{name}: FAILED, {claim}, broken in cycle {match.group(2)} of the counterexample, "
              f"see {folder / 'abc.log'}")
        if args.trace:
            print(f"{name}: {trace(folder, int(match.group(2)) + 1)}")
        return 1
    print(f"{name}: UNDECIDED after {search:.0f} s of search, {claim}, see {folder / 'abc.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
