#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tile_rules.py : open-tool proofs of the tile rules
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
TILE_SOURCES = ["tkmu_pkg.sv", "tkmu_clock_gate.sv", "tkmu_slot_lane.sv", "tkmu_slot.sv", "tkmu_tile.sv"]

STUBS = "(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule\n"

# Rule: wrapper, its parameters and what it claims
RULES = {
    "T1": ("tile_rule_done", [], "res_done of two tiles equal when only clk, rst_n, adv and grp_last are shared"),
    "T2": ("tile_rule_word", ["RULE=2"], "a result word without its present bit is all zero"),
    "T3": ("tile_rule_word", ["RULE=3"], "a word changes only with res_done at 1 or after rst_n at 0"),
    "T4": ("tile_rule_word", ["RULE=4"], "res_done pulses at least 32 cycles apart"),
    "load": ("tile_rule_load", [], "outputs equal when ld_data differs in cycles without ld_we or ld_cfg"),
}

# Damaged copies of the second tile, each a text change that one rule must
# catch: (original, replacement)
DAMAGES = {
    # res_done one cycle late
    "late_done": ("res_done <= adv & result_last;",
                  "res_done <= res_done_early;\n      res_done_early <= adv & result_last;"),
    # an empty slot keeps pT bit 0
    "empty_pt": ("res_word[slot*RESULT_WIDTH +: RESULT_WIDTH] <= '0;",
                 "res_word[slot*RESULT_WIDTH +: RESULT_WIDTH] <= RESULT_WIDTH'(active_muon[slot][PT_LSB]);"),
    # result words also written on the swap
    "swap_word": (".enable      (adv & result_last),", ".enable      ((adv & result_last) | ld_swap),"),
    # res_done held for two groups
    "long_done": ("res_done <= adv & result_last;", "res_done <= adv & (result_last | loop_last);"),
    # the muon register also loads on ld_clr with its valid bit set
    "clear_loads": ("valid <= ld_we[slot];", "valid <= ld_we[slot] | ld_clr;"),
}


def run(command, log, timeout=None):
    with open(log, "w") as output:
        result = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        sys.exit(f"tile_rules.py: {command[0]} failed, see {log}")


def second_tile(folder, damage):
    text = (ROOT / "rtl" / "tkmu_tile.sv").read_text()
    text = text.replace("module tkmu_tile", "module tkmu_tile_b", 1)
    if damage:
        original, replacement = DAMAGES[damage]
        if original not in text:
            sys.exit(f"tile_rules.py: damage {damage} does not apply to the tile RTL")
        text = text.replace(original, replacement)
        if damage == "late_done":
            text = text.replace("  always_ff @(posedge done_clk) begin",
                                "  logic res_done_early;\n\n  always_ff @(posedge done_clk) begin", 1)
    path = folder / "tkmu_tile_b.sv"
    path.write_text(text)
    return path


# Wrapper flattened, clock gates turned into enables, written as an AIG
def build(folder, rule, damage):
    top, parameters, _ = RULES[rule]
    (folder / "stubs.v").write_text(STUBS)
    sources = [ROOT / "rtl" / name for name in TILE_SOURCES] + [second_tile(folder, damage),
                                                               ROOT / "formal" / "tile_rules.sv"]
    flat = folder / "flat.json"
    ready = folder / "ready.json"
    run(["yosys", "-q", "-p",
         f"read_verilog -sv -lib {folder / 'stubs.v'}; "
         f"read_slang --top {top} {' '.join('-G ' + setting for setting in parameters)} "
         f"--ignore-assertions {' '.join(str(path) for path in sources)}; "
         f"hierarchy -top {top}; proc; flatten; memory -nomap; memory_map; opt_clean; dffunmap; "
         f"setundef -undriven -zero; setundef -zero; opt_clean; write_json {flat}"],
        folder / "flat.log")
    run([sys.executable, SCRIPTS / "mutate_miter.py", flat, ready], folder / "ready.log")
    run(["yosys", "-q", "-p",
         f"read_json {ready}; hierarchy -top {top}; techmap; setundef -zero; setundef -zero -init; "
         f"opt_expr; opt_clean; write_json {folder / 'gates.json'}; aigmap; opt_clean; "
         f"write_aiger -zinit -map {folder / 'rule.map'} {folder / 'rule.aig'}"],
        folder / "aig.log")
    flat.unlink()


def main():
    parser = argparse.ArgumentParser(description="Prove a tile rule from reset, with the tile's input rules.")
    parser.add_argument("rule", choices=sorted(RULES))
    parser.add_argument("--damage", choices=sorted(DAMAGES), help="damage the second tile")
    parser.add_argument("--build", default="build/mutants/rules")
    parser.add_argument("--wall", type=int, default=600, help="seconds for the search")
    args = parser.parse_args()

    begin = time.time()
    name = args.rule + (f"_{args.damage}" if args.damage else "")
    folder = Path(args.build).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    build(folder, args.rule, args.damage)

    # Signal correspondence, then property directed reachability
    search = time.time()
    abc = (f"read_aiger {folder / 'rule.aig'}; print_stats; &get -n; &scl; &lcorr; &scorr; &put; "
           f"print_stats; pdr -T {args.wall}; print_status")
    try:
        run(["yosys-abc", "-c", abc], folder / "abc.log", timeout=args.wall + 300)
    except subprocess.TimeoutExpired:
        pass
    text = (folder / "abc.log").read_text()

    # Where signal correspondence leaves no register, the output is a
    # function of the inputs alone, and a SAT call on it decides the rule
    if "The network is combinational" in text:
        run(["yosys-abc", "-c", abc.replace(f"pdr -T {args.wall}", "sat -v")], folder / "abc_sat.log",
            timeout=args.wall)
        text = (folder / "abc_sat.log").read_text()
        if "UNSATISFIABLE" in text:
            text += "\nProperty proved by SAT after signal correspondence.\n"
    search = time.time() - search
    total = time.time() - begin
    claim = RULES[args.rule][2] + (f", second tile damaged ({args.damage})" if args.damage else "")

    if "Property proved" in text:
        print(f"{name}: PROVED, {claim}, search {search:.0f} s, whole run {total:.0f} s")
        return 0
    match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if match:
        print(f"{name}: FAILED, {claim}, broken in cycle {match.group(2)} of the counterexample, "
              f"see {folder / 'abc.log'}")
        return 1
    print(f"{name}: UNDECIDED after {search:.0f} s of search, {claim}, see {folder / 'abc.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
