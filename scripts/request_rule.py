#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# request_rule.py : result bus request only after a res_done
# -----------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from mutate import OUTSIDE_SORT  # noqa: E402
from mutate_prove import ROOT, SCRIPTS, STUBS, design_aig, run  # noqa: E402

CLAIM = ("request of the result bus only after a res_done of tile 0 since the tile's last reset, "
         "every top register without reset free at power-up")

# Damaged copies of the top: (file, original, replacement)
DAMAGES = {
    # request keeps its value in reset, so it has no reset at all
    "no_reset": ("tkmu_output.sv", "      request      <= 1'b0;", "      request      <= request;"),
}

TILE_RST_N = "box_u_block_u_tile_0_rst_n"
RES_DONE = "box_u_block_u_tile_0_res_done"
REQUEST = "probe_u_block_request"


def rtl_copy(folder, damage):
    if not damage:
        return ROOT / "rtl"
    copy = folder / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    name, original, replacement = DAMAGES[damage]
    text = (copy / name).read_text()
    if text.count(original) != 1:
        sys.exit(f"request_rule.py: damage {damage} does not apply to {name}")
    (copy / name).write_text(text.replace(original, replacement))
    return copy


# The proof wrapper of the mutant miters with the sort path open and every
# other unit a box, its registers without reset started free as in the
# proofs of mutants 2 and 22, and the monitor on tile 0
def build(folder, damage):
    (folder / "stubs.v").write_text(STUBS)
    run([sys.executable, SCRIPTS / "mutate.py", "--rtl", rtl_copy(folder, damage), "--out", folder / "golden",
         "--wrap", "--hold", "0"], folder / "copy.log")
    ready = design_aig(folder, "golden", boxes=OUTSIDE_SORT, keep=True, probes=["u_block.request"], free=True)

    ports = json.load(open(ready))["modules"]["tkmu_proof"]["ports"]
    for name, direction in ((TILE_RST_N, "output"), (RES_DONE, "input"), (REQUEST, "output")):
        if ports.get(name, {}).get("direction") != direction:
            sys.exit(f"request_rule.py: no {direction} {name} on the proof wrapper")
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    (folder / "top.sv").write_text(
        "module request_rule_top (\n"
        + "".join(f"  input  logic [{width - 1}:0] {name},\n" for name, width in inputs)
        + "  output logic bad\n);\n\n  logic tile_rst_n;\n  logic request;\n\n  tkmu_proof u_top (\n"
        + "".join(f"    .{name} ({name}),\n" for name, _ in inputs)
        + f"    .{TILE_RST_N} (tile_rst_n),\n    .{REQUEST} (request)\n  );\n\n"
        + "  request_rule u_rule (\n    .clk        (clk),\n    .tile_rst_n (tile_rst_n),\n"
        + f"    .res_done   ({RES_DONE}),\n    .request    (request),\n    .bad        (bad)\n  );\n\nendmodule\n")
    run(["yosys", "-q", "-p",
         f"read_json {ready}; read_verilog -sv {ROOT / 'formal' / 'request_rule.sv'} {folder / 'top.sv'}; "
         "hierarchy -top request_rule_top; proc; flatten; opt_clean; techmap; setundef -zero; setundef -zero -init; "
         f"opt_expr; opt_clean; aigmap; opt_clean; write_aiger -zinit -map {folder / 'rule.map'} {folder / 'rule.aig'}"],
        folder / "aig.log")
    ready.unlink()


def main():
    parser = argparse.ArgumentParser(description="Prove on the top that the result bus requests a word only "
                                                 "after a res_done since the last tile reset.")
    parser.add_argument("--damage", choices=sorted(DAMAGES), help="damage a copy of the top RTL")
    parser.add_argument("--build", default="build/mutants/request")
    parser.add_argument("--wall", type=int, default=600, help="seconds for the search")
    args = parser.parse_args()

    begin = time.time()
    name = "request" + (f"_{args.damage}" if args.damage else "")
    folder = Path(args.build).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    build(folder, args.damage)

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
    claim = CLAIM + (f", damaged copy ({args.damage})" if args.damage else "")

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
