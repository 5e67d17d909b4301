#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# load_stage.py : load stage of mutant 95 against the frozen stage
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))
from mutate import MUTANTS  # noqa: E402

MUTANT = 95
STUBS = "(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule\n"
CLAIM = "ld_data equal in cycles with ld_we or ld_cfg, all other outputs equal, any inputs and resets"

# Damaged stages, each a list of text changes made to the frozen and the
# mutated copy alike
DAMAGES = {
    # ld_we one cycle after ld_data
    "late_we": [
        ("  logic data_clk;\n", "  logic data_clk;\n  logic [1:0][SLOTS-1:0] we_early;\n"),
        ("ld_we[tile][slot] <= bus_load", "we_early[tile][slot] <= bus_load"),
        ("      ld_cfg  <= bus_cfg;", "      ld_we   <= we_early;\n      ld_cfg  <= bus_cfg;"),
    ],
}


def run(command, log, timeout=None, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                timeout=timeout, cwd=cwd)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        sys.exit(f"load_stage.py: {command[0]} failed, see {log}")


def edit(text, original, replacement, where):
    if text.count(original) != 1:
        sys.exit(f"load_stage.py: {where} does not apply to rtl/tkmu_load_stage.sv")
    return text.replace(original, replacement)


# Frozen and mutated stage, with the damage in both
def copies(folder, damage):
    frozen = (ROOT / "rtl" / "tkmu_load_stage.sv").read_text()
    for original, replacement in DAMAGES.get(damage, []):
        frozen = edit(frozen, original, replacement, f"damage {damage}")
    mutated = frozen
    for name, original, replacement in MUTANTS[MUTANT]["edits"]:
        if name != "tkmu_load_stage.sv":
            sys.exit(f"load_stage.py: mutant {MUTANT} edits {name}, not the load stage")
        mutated = edit(mutated, original, replacement, f"mutant {MUTANT}")
    mutated = edit(mutated, "module tkmu_load_stage\n", "module tkmu_load_stage_mutated\n", "the renaming")
    (folder / "tkmu_load_stage.sv").write_text(frozen)
    (folder / "tkmu_load_stage_mutated.sv").write_text(mutated)
    (folder / "stubs.v").write_text(STUBS)
    return [ROOT / "rtl" / "tkmu_pkg.sv", ROOT / "rtl" / "tkmu_clock_gate.sv", folder / "tkmu_load_stage.sv",
            folder / "tkmu_load_stage_mutated.sv", ROOT / "formal" / "load_stage.sv"]


# Flattened, clock gates read as enables, as the other proofs do
def flatten(folder, top, parameters, sources, name):
    flat = folder / f"{name}.flat.json"
    ready = folder / f"{name}.ready.json"
    run(["yosys", "-q", "-p",
         f"read_verilog -sv -lib {folder / 'stubs.v'}; "
         f"read_slang --top {top} {' '.join('-G ' + setting for setting in parameters)} "
         f"--ignore-assertions {' '.join(str(path) for path in sources)}; "
         f"hierarchy -top {top}; proc; flatten; opt_clean; dffunmap; "
         f"setundef -undriven -zero; setundef -zero; opt_clean; write_json {flat}"],
        folder / f"{name}.flat.log")
    run([sys.executable, SCRIPTS / "mutate_miter.py", flat, ready], folder / f"{name}.ready.log")
    flat.unlink()
    return ready


# The two sides as gate netlists with the same ports, for a check of two
# designs
def sides(folder, damage):
    (folder / "in").mkdir(parents=True, exist_ok=True)
    sources = copies(folder, damage)
    for side in (0, 1):
        ready = flatten(folder, "load_stage_side", [f"SIDE={side}"], sources, f"side{side}")
        run(["yosys", "-q", "-p",
             f"read_json {ready}; hierarchy -top load_stage_side; techmap; setundef -zero; opt_expr; opt_clean; "
             f"rename -enumerate; write_verilog -noattr -noexpr {folder / 'in' / f'design{side + 1}.v'}"],
            folder / f"side{side}.write.log")
        ready.unlink()


def main():
    parser = argparse.ArgumentParser(description="Prove the load stage of mutant 95 equal to the frozen one on loads.")
    parser.add_argument("--damage", choices=sorted(DAMAGES), help="damage both stages")
    parser.add_argument("--build", default="build/mutants/load_stage")
    parser.add_argument("--wall", type=int, default=300, help="seconds for the search")
    parser.add_argument("--sides", action="store_true", help="only write the two sides as netlists in BUILD/sides/in")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    name = "lemma" + (f"_{args.damage}" if args.damage else "")
    if args.sides:
        sides(build / ("sides" + (f"_{args.damage}" if args.damage else "")), args.damage)
        return 0

    begin = time.time()
    folder = build / name
    folder.mkdir(parents=True, exist_ok=True)
    ready = flatten(folder, "load_stage_lemma", [], copies(folder, args.damage), "lemma")
    run(["yosys", "-q", "-p",
         f"read_json {ready}; hierarchy -top load_stage_lemma; techmap; setundef -zero; setundef -zero -init; "
         f"opt_expr; opt_clean; aigmap; opt_clean; write_aiger -zinit -map {folder / 'lemma.map'} "
         f"{folder / 'lemma.aig'}"],
        folder / "aig.log")

    # Signal correspondence, then property directed reachability
    search = time.time()
    abc = (f"read_aiger {folder / 'lemma.aig'}; print_stats; &get -n; &scl; &lcorr; &scorr; &put; "
           f"print_stats; pdr -T {args.wall}; print_status")
    try:
        run(["yosys-abc", "-c", abc], folder / "abc.log", timeout=args.wall + 120)
    except subprocess.TimeoutExpired:
        pass
    text = (folder / "abc.log").read_text()

    # Signal correspondence may leave no register, and the outputs are then
    # a function of the inputs alone
    if "The network is combinational" in text:
        run(["yosys-abc", "-c", abc.replace(f"pdr -T {args.wall}", "sat -v")], folder / "abc_sat.log",
            timeout=args.wall)
        text = (folder / "abc_sat.log").read_text()
        if "UNSATISFIABLE" in text:
            text += "\nProperty proved by SAT after signal correspondence.\n"
    search = time.time() - search
    total = time.time() - begin
    claim = CLAIM + (f", damaged copy ({args.damage})" if args.damage else "")

    if "Property proved" in text or ("Networks are equivalent" in text and "was asserted" not in text):
        print(f"{name}: PROVED, {claim}, search {search:.0f} s, whole run {total:.0f} s")
        return 0
    match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if match:
        print(f"{name}: FAILED, {claim}, output {match.group(1)} broken in cycle {match.group(2)} of the "
              f"counterexample, see {folder / 'abc.log'}")
        return 1
    print(f"{name}: UNDECIDED after {search:.0f} s of search, {claim}, see {folder / 'abc.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
