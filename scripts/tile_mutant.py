#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tile_mutant.py : tile mutant proved equal to the frozen tile
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutate import MUTANTS, add_tile_parameter, replace_once  # noqa: E402
from tile_rules import ROOT, SCRIPTS, STUBS, TILE_SOURCES, run  # noqa: E402

# Damages applied to both tile copies, each a list of text changes that
# the proof must catch: (original, replacement)
DAMAGES = {
    # the result words are also written while the last pass marker is set,
    # so the marker is declared ahead of the gates
    "marker_write": [(".enable      (adv & result_last),",
                      ".enable      (adv & (result_last | pass_marker[TILE_R3_TO_LOOP-2])),"),
                     ("  logic [TILE_R3_TO_LOOP-2:0] pass_marker;\n", ""),
                     ("  logic [CFG_ADDRESS_WIDTH-1:0] cfg_address;\n",
                      "  logic [CFG_ADDRESS_WIDTH-1:0] cfg_address;\n  logic [TILE_R3_TO_LOOP-2:0] pass_marker;\n")],
}


# Frozen and mutated tile, the mutated one as tkmu_tile_mutated
def tile_copies(folder, mutant, damage):
    frozen = (ROOT / "rtl" / "tkmu_tile.sv").read_text()
    if damage:
        for original, replacement in DAMAGES[damage]:
            frozen = replace_once(frozen, original, replacement, f"damage {damage}")
    mutated = frozen
    for name, anchor, replacement in MUTANTS[mutant]["edits"]:
        if name != "tkmu_tile.sv":
            sys.exit(f"tile_mutant.py: mutant {mutant} edits {name}, not the tile")
        mutated = replace_once(mutated, anchor, replacement, name)
    mutated = add_tile_parameter(mutated, "tkmu_tile.sv")
    mutated = replace_once(mutated, "parameter bit MUTATED = 1'b0", "parameter bit MUTATED = 1'b1", "tkmu_tile.sv")
    mutated = replace_once(mutated, "module tkmu_tile\n", "module tkmu_tile_mutated\n", "tkmu_tile.sv")
    paths = [folder / "tkmu_tile.sv", folder / "tkmu_tile_mutated.sv"]
    paths[0].write_text(frozen)
    paths[1].write_text(mutated)
    return paths


def sources(folder, mutant, damage):
    (folder / "stubs.v").write_text(STUBS)
    return ([ROOT / "rtl" / name for name in TILE_SOURCES if name != "tkmu_tile.sv"]
            + tile_copies(folder, mutant, damage) + [ROOT / "formal" / "tile_mutant.sv"])


def flatten(folder, top, parameters, files, name):
    flat = folder / f"{name}.json"
    ready = folder / f"{name}.ready.json"
    run(["yosys", "-q", "-p",
         f"read_verilog -sv -lib {folder / 'stubs.v'}; "
         f"read_slang --top {top} {' '.join('-G ' + setting for setting in parameters)} "
         f"--ignore-assertions {' '.join(str(path) for path in files)}; "
         f"hierarchy -top {top}; proc; flatten; memory -nomap; memory_map; opt_clean; dffunmap; "
         f"setundef -undriven -zero; setundef -zero; opt_clean; write_json {flat}"],
        folder / f"{name}.flat.log")
    run([sys.executable, SCRIPTS / "mutate_miter.py", flat, ready], folder / f"{name}.ready.log")
    flat.unlink()
    return ready


# Miter flattened, clock gates turned into enables, written as an AIG
def build(folder, mutant, damage, min_reset, claim):
    name = f"miter{claim}"
    ready = flatten(folder, "tile_mutant_miter", [f"MIN_RESET={min_reset}", f"CLAIM={claim}"],
                    sources(folder, mutant, damage), name)
    run(["yosys", "-q", "-p",
         f"read_json {ready}; hierarchy -top tile_mutant_miter; techmap; setundef -zero; setundef -zero -init; "
         f"opt_expr; opt_clean; aigmap; opt_clean; "
         f"write_aiger -zinit -map {folder / (name + '.map')} {folder / (name + '.aig')}"],
        folder / f"{name}.aig.log")
    ready.unlink()


# The two sides as gate netlists with the same ports, for a check of two
# designs from reset
def sides(folder, mutant, min_reset):
    (folder / "in").mkdir(parents=True, exist_ok=True)
    files = sources(folder, mutant, None)
    for side in (0, 1):
        ready = flatten(folder, "tile_mutant_side", [f"SIDE={side}", f"MIN_RESET={min_reset}"], files,
                        f"side{side}")
        run(["yosys", "-q", "-p",
             f"read_json {ready}; hierarchy -top tile_mutant_side; techmap; setundef -zero; opt_expr; opt_clean; "
             f"rename -enumerate; write_verilog -noattr -noexpr {folder / 'in' / f'design{side + 1}.v'}"],
            folder / f"side{side}.write.log")
        ready.unlink()


def main():
    parser = argparse.ArgumentParser(description="Prove a tile mutant equal to the frozen tile under the reset rules.")
    parser.add_argument("mutant", type=int)
    parser.add_argument("--damage", choices=sorted(DAMAGES), help="damage both tile copies")
    parser.add_argument("--min-reset", type=int, default=16, help="shortest tile reset, boot included, in cycles")
    parser.add_argument("--build", default="build/mutants/tiles")
    parser.add_argument("--wall", type=int, default=600, help="seconds for the search")
    parser.add_argument("--sides", action="store_true",
                        help="only write the two sides as netlists in BUILD/NAME_sides/in")
    args = parser.parse_args()
    if args.mutant not in MUTANTS or "tile" not in MUTANTS[args.mutant]:
        sys.exit(f"tile_mutant.py: mutant {args.mutant} is no tile mutant of scripts/mutate.py")

    name = f"tile_{args.mutant}" + (f"_{args.damage}" if args.damage else "") + (
        f"_reset{args.min_reset}" if args.min_reset != 16 else "")
    folder = Path(args.build).resolve() / name
    if args.sides:
        sides(folder.with_name(name + "_sides"), args.mutant, args.min_reset)
        return 0

    begin = time.time()
    folder.mkdir(parents=True, exist_ok=True)
    build(folder, args.mutant, args.damage, args.min_reset, 1)
    build(folder, args.mutant, args.damage, args.min_reset, 0)
    claim = (f"res_word and res_done of the mutated tile equal to the frozen tile, resets of {args.min_reset} "
             "cycles or more with adv at 1 after their first cycle"
             + (f", damaged copies ({args.damage})" if args.damage else ""))

    # The invariant of the pass markers alone, by signal correspondence and
    # property directed reachability
    steps = {
        "invariant": (f"read_aiger {folder / 'miter1.aig'}; print_stats; &get -n; &scl; &lcorr; &scorr; &put; "
                      f"print_stats; pdr -T {args.wall}; print_status"),
        # Then the claim, with the proved invariant as a constraint in signal
        # correspondence, which merges the two tiles but for the markers and
        # the isolation loop, and folded into the property for PDR
        "claim": (f"read_aiger {folder / 'miter0.aig'}; print_stats; constr -N 1; scorr -c; print_stats; fold; "
                  f"&get -n; &scl; &lcorr; &scorr; &put; print_stats; pdr -T {args.wall}; print_status"),
    }
    times = []
    for step, abc in steps.items():
        search = time.time()
        log = folder / f"abc_{step}.log"
        try:
            run(["yosys-abc", "-c", abc], log, timeout=args.wall + 300)
        except subprocess.TimeoutExpired:
            pass
        text = log.read_text()
        times.append(f"{step} {time.time() - search:.0f} s")
        if "Property proved" in text:
            continue
        match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
        if match:
            print(f"{name}: FAILED, {claim}, {step} broken in cycle {match.group(2)} of the counterexample, "
                  f"see {log}")
            return 1
        print(f"{name}: UNDECIDED in the {step} after {time.time() - search:.0f} s of search, {claim}, see {log}")
        return 2
    print(f"{name}: PROVED, {claim}, search {', '.join(times)}, whole run {time.time() - begin:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
