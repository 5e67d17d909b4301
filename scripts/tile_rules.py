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
    "T2up": ("tile_rule_word", ["RULE=2", "SETTLE=1"],
             "a result word without its present bit is all zero from the first res_done"),
    "T3up": ("tile_rule_word", ["RULE=3", "SETTLE=1"],
             "a word changes only with res_done at 1 or after rst_n at 0, from the cycle after the first res_done"),
    "T4": ("tile_rule_word", ["RULE=4"], "res_done pulses at least 32 cycles apart"),
    "load": ("tile_rule_load", [], "outputs equal when ld_data differs in cycles without ld_we or ld_cfg"),
    "shared": ("tkmu", [], "the top gives every tile the same rst_n, adv and grp_last"),
}

# Rules whose tile registers without reset power up at any value. The
# others start every register at 0.
POWER_UP_FREE = {"T2up", "T3up"}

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
    # tile 12 leaves reset one cycle before the others (a top damage)
    "early_reset": ("tile_rst_n   <= {TILES{centre_rst_n}};",
                    "tile_rst_n   <= {{3{centre_rst_n}}, pin_rst_n, {12{centre_rst_n}}};"),
}


# Frames of bounded model checking after an open step of the load rule
DEPTH = 40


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


# Wrapper flattened, clock gates turned into enables, written as an AIG.
# With a free power-up, a copy of the flattened wrapper in which Yosys has
# found the synchronous resets tells which tile registers have none.
def build(folder, rule, damage, free=False):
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
         f"hierarchy -top {top}; proc; flatten; memory -nomap; memory_map; opt_clean; "
         + (f"design -save plain; opt_dff -nodffe; write_json {folder / 'resets.json'}; design -load plain; "
            if free else "")
         + f"dffunmap; setundef -undriven -zero; setundef -zero; opt_clean; write_json {flat}"],
        folder / "flat.log")
    run([sys.executable, SCRIPTS / "mutate_miter.py", flat, ready], folder / "ready.log")
    count = None
    if free:
        from mutate_prove import free_start, reset_bits
        count = free_start(ready, reset_bits(folder / "resets.json"), "u_tile")
        (folder / "ready.log").open("a").write(f"{count} tile register bits without reset start free\n")
        (folder / "resets.json").unlink()
    if rule == "load":
        cut_multipliers(ready, folder / "cut.log")
    run(["yosys", "-q", "-p",
         f"read_json {ready}; hierarchy -top {top}; techmap; setundef -zero; setundef -zero -init; "
         f"opt_expr; opt_clean; write_json {folder / 'gates.json'}; aigmap; opt_clean; "
         f"write_aiger -zinit -map {folder / 'rule.map'} {folder / 'rule.aig'}"],
        folder / "aig.log")
    flat.unlink()
    return count


# Multipliers of the load rule cut into free values. A product of the first
# tile becomes a free input, and its partner in the second tile takes the
# first tile's value where both operands are equal and another free input
# elsewhere. Every pair of real products is one choice of
# the two inputs, so the cut design has every behaviour of the RTL and a
# proof on it holds for the RTL. The flattened netlist keeps no instance
# names on cells, so a pair is found by the source line of the product and
# the names of the nets on its pins, with the tile's instance taken off.
def cut_multipliers(ready, log):
    import json
    design = json.load(open(ready))
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    ports = module["ports"]
    names = {}
    for name, net in module["netnames"].items():
        if not name.startswith("$"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names.setdefault(bit, set()).add(name)
    # mutate_miter.py adds nets without names, so cell pins count as well
    used = [bits for net in module["netnames"].values() for bits in [net["bits"]]]
    used += [bits for cell in cells.values() for bits in cell["connections"].values()]
    next_bit = 1 + max(bit for bits in used for bit in bits if isinstance(bit, int))

    def new_bits(width):
        nonlocal next_bit
        next_bit += width
        return list(range(next_bit - width, next_bit))

    def add_cell(name, kind, parameters, connections):
        directions = {pin: "output" if pin == "Y" else "input" for pin in connections}
        cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                       "port_directions": directions, "connections": connections}

    products = {"u_tile_a": {}, "u_tile_b": {}}
    for name, cell in cells.items():
        if cell["type"] != "$mul":
            continue
        nets = set()
        for bits in cell["connections"].values():
            for bit in bits:
                nets |= names.get(bit, set())
        tiles = {net.split(".")[0] for net in nets if "." in net}
        if len(tiles) != 1 or not tiles <= set(products):
            sys.exit(f"tile_rules.py: product {name} belongs to no single tile ({sorted(tiles)})")
        tile = tiles.pop()
        signature = (cell["attributes"].get("src", ""),
                     frozenset(net.split(".", 1)[1] for net in nets if net.startswith(tile + ".")))
        if signature in products[tile]:
            sys.exit(f"tile_rules.py: products {products[tile][signature]} and {name} cannot be told apart")
        products[tile][signature] = name
    if not products["u_tile_a"] or set(products["u_tile_a"]) != set(products["u_tile_b"]):
        sys.exit("tile_rules.py: the products of the two tiles do not pair up")

    lines = []
    for number, (signature, first) in enumerate(sorted(products["u_tile_a"].items(), key=lambda item: item[1])):
        second = products["u_tile_b"][signature]
        a, b = cells.pop(first), cells.pop(second)
        pins_a, pins_b = a["connections"], b["connections"]
        width = len(pins_a["Y"])
        ports[f"cut_{number}_first"] = {"direction": "input", "bits": pins_a["Y"]}
        free = new_bits(width)
        ports[f"cut_{number}_second"] = {"direction": "input", "bits": free}
        same_a, same_b, same = new_bits(1), new_bits(1), new_bits(1)
        for pin, result in (("A", same_a), ("B", same_b)):
            add_cell(f"cut_{number}.same_{pin}", "$eq",
                     {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(pins_a[pin]), "B_WIDTH": len(pins_b[pin]),
                      "Y_WIDTH": 1}, {"A": pins_a[pin], "B": pins_b[pin], "Y": result})
        add_cell(f"cut_{number}.same", "$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1,
                                                "Y_WIDTH": 1}, {"A": same_a, "B": same_b, "Y": same})
        add_cell(f"cut_{number}.pick", "$mux", {"WIDTH": width},
                 {"A": free, "B": pins_a["Y"], "S": same, "Y": pins_b["Y"]})
        lines.append(f"cut_{number}: {first} and {second}, {width} bits, {signature[0]}")
    for name, port in ports.items():
        module["netnames"].setdefault(name, {"hide_name": 0, "bits": port["bits"], "attributes": {}})
    json.dump(design, open(ready, "w"))
    Path(log).write_text("\n".join(lines) + f"\n{len(lines)} pairs of products cut\n")


# The two sides of T1 or of the ld_data rule as separate gate netlists with
# the same ports, for a check of two designs from reset
def sides(folder, rule):
    (folder / "in").mkdir(parents=True, exist_ok=True)
    (folder / "stubs.v").write_text(STUBS)
    sources = [ROOT / "rtl" / name for name in TILE_SOURCES] + [ROOT / "formal" / "tile_rules.sv"]
    for side in (0, 1):
        flat = folder / f"side{side}.json"
        ready = folder / f"side{side}.ready.json"
        run(["yosys", "-q", "-p",
             f"read_verilog -sv -lib {folder / 'stubs.v'}; "
             f"read_slang --top tile_rule_side -G RULE={1 if rule == 'T1' else 2} -G SIDE={side} "
             f"--ignore-assertions {' '.join(str(path) for path in sources)}; "
             "hierarchy -top tile_rule_side; proc; flatten; memory -nomap; memory_map; opt_clean; dffunmap; "
             f"setundef -undriven -zero; setundef -zero; opt_clean; write_json {flat}"],
            folder / f"side{side}.flat.log")
        run([sys.executable, SCRIPTS / "mutate_miter.py", flat, ready], folder / f"side{side}.ready.log")
        run(["yosys", "-q", "-p",
             f"read_json {ready}; hierarchy -top tile_rule_side; techmap; setundef -zero; opt_expr; opt_clean; "
             f"rename -enumerate; write_verilog -noattr -noexpr {folder / 'in' / f'design{side + 1}.v'}"],
            folder / f"side{side}.write.log")
        flat.unlink()
        ready.unlink()


# The top with its tiles as boxes: every tile gets the same rst_n, adv and
# grp_last in every cycle. Box pins become ports of the flattened top.
SRAM_STUB = """\
(* blackbox *) module fakeregfile_128x64(output [63:0] rdata_out, input [6:0] raddr_in, input ren_in,
  input rclk, input [63:0] wdata_in, input [6:0] waddr_in, input wen_in, input wclk, input [63:0] wmask_in);
endmodule
"""


def shared(folder, damage):
    import json
    (folder / "stubs.v").write_text(STUBS + SRAM_STUB)
    sources = [ROOT / "rtl" / "tkmu_pkg.sv"] + sorted(
        path for path in (ROOT / "rtl").glob("*.sv") if path.name != "tkmu_pkg.sv")
    if damage:
        original, replacement = DAMAGES[damage]
        copy = folder / "tkmu_reset_pipe.sv"
        text = (ROOT / "rtl" / copy.name).read_text()
        if original not in text:
            sys.exit(f"tile_rules.py: damage {damage} does not apply to the reset pipe")
        copy.write_text(text.replace(original, replacement))
        sources = [copy if path.name == copy.name else path for path in sources]
    flat = folder / "flat.json"
    ready = folder / "ready.json"
    run(["yosys", "-q", "-p",
         f"read_verilog -sv -lib {folder / 'stubs.v'}; "
         "read_slang --top tkmu --ignore-assertions --blackboxed-module tkmu_tile "
         f"{' '.join(str(path) for path in sources)}; "
         "hierarchy -top tkmu; proc; flatten; memory -nomap; memory_map; opt_clean; dffunmap; "
         f"setundef -undriven -zero; setundef -zero; opt_clean; write_json {flat}"],
        folder / "flat.log")
    run([sys.executable, SCRIPTS / "mutate_miter.py", flat, ready, "--zero", "scan_en", "--zero", "scan_in"],
        folder / "ready.log")
    flat.unlink()
    ports = json.load(open(ready))["modules"]["tkmu"]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items() if port["direction"] == "input"]
    pins = []
    for tile in range(16):
        for pin in ("rst_n", "adv", "grp_last"):
            name = f"box_u_tile_{tile}_{pin}"
            if name not in ports:
                sys.exit(f"tile_rules.py: no port {name} on the flattened top")
            pins.append((tile, pin))
    wires = "\n".join(f"  logic box_u_tile_{tile}_{pin};" for tile, pin in pins)
    compare = " ||\n    ".join(f"box_u_tile_{tile}_{pin} != box_u_tile_0_{pin}" for tile, pin in pins if tile)
    (folder / "shared.sv").write_text(
        "module top_shared (\n"
        + "".join(f"  input  logic [{width - 1}:0] {name},\n" for name, width in inputs)
        + "  output logic bad\n);\n\n" + wires + "\n\n  tkmu u_top (\n"
        + "".join(f"    .{name} ({name}),\n" for name, _ in inputs)
        + ",\n".join(f"    .box_u_tile_{tile}_{pin} (box_u_tile_{tile}_{pin})" for tile, pin in pins)
        + "\n  );\n\n  assign bad =\n    " + compare + ";\n\nendmodule\n")
    run(["yosys", "-q", "-p",
         f"read_json {ready}; read_verilog -sv {folder / 'shared.sv'}; hierarchy -top top_shared; proc; flatten; "
         "techmap; setundef -zero; setundef -zero -init; opt_expr; opt_clean; aigmap; opt_clean; "
         f"write_aiger -zinit -map {folder / 'rule.map'} {folder / 'rule.aig'}"],
        folder / "aig.log")
    ready.unlink()


# Each output in turn, from a free state in which every output is 0. The
# init attributes are taken off, or the SAT pass starts from them. The
# outputs are split over two processes.
def induction_steps(folder, wall):
    outputs = re.search(r"i/o =\s*\d+/\s*(\d+)", (folder / "abc.log").read_text())
    count = int(outputs.group(1))
    jobs = []
    for part in range(2):
        steps = [f"tee -o {folder / f'step_{output}.log'} sat -seq 2 -set-at 1 bad 0 -prove-skip 1 "
                 f"-prove bad[{output}] 0 -timeout {wall};" for output in range(part, count, 2)]
        script = folder / f"steps_{part}.ys"
        script.write_text("read_json gates.json; hierarchy -top tile_rule_load; setattr -unset init w:*;\n"
                          + "\n".join(steps) + "\n")
        log = open(folder / f"steps_{part}.log", "w")
        jobs.append((subprocess.Popen(["yosys", "-s", script.name], cwd=folder, stdout=log,
                                      stderr=subprocess.STDOUT), log))
    for job, log in jobs:
        job.wait()
        log.close()
    proved = [output for output in range(count) if (folder / f"step_{output}.log").exists()
              and "SUCCESS" in (folder / f"step_{output}.log").read_text(errors="replace")]
    if len(proved) == count:
        return f"\nProperty proved: base of 2 frames, and {count} outputs each inductive in one step.\n"
    missing = sorted(set(range(count)) - set(proved))
    return f"\nSteps of induction not proved for outputs {missing}.\n"


def main():
    parser = argparse.ArgumentParser(description="Prove a tile rule from reset, with the tile's input rules.")
    parser.add_argument("rule", choices=sorted(RULES))
    parser.add_argument("--damage", choices=sorted(DAMAGES), help="damage the second tile")
    parser.add_argument("--power-up", choices=("zero", "free"),
                        help="tile registers without reset at power-up, instead of the rule's own setting")
    parser.add_argument("--build", default="build/mutants/rules")
    parser.add_argument("--wall", type=int, default=600, help="seconds for the search")
    parser.add_argument("--sides", action="store_true",
                        help="only write the two sides of T1 or load as netlists in BUILD/RULE_sides/in")
    args = parser.parse_args()

    if args.sides:
        if args.rule not in ("T1", "load"):
            sys.exit("tile_rules.py: only T1 and load have two sides")
        sides(Path(args.build).resolve() / f"{args.rule}_sides", args.rule)
        return 0

    own = "free" if args.rule in POWER_UP_FREE else "zero"
    power_up = args.power_up or own
    if args.rule == "shared" and power_up == "free":
        sys.exit("tile_rules.py: shared has no tile registers to start free")

    begin = time.time()
    name = args.rule + (f"_{args.damage}" if args.damage else "") + (f"_{power_up}" if power_up != own else "")
    folder = Path(args.build).resolve() / name
    folder.mkdir(parents=True, exist_ok=True)
    freed = None
    if args.rule == "shared":
        shared(folder, args.damage)
    else:
        freed = build(folder, args.rule, args.damage, power_up == "free")

    # Signal correspondence, then property directed reachability
    search = time.time()
    abc = (f"read_aiger {folder / 'rule.aig'}; print_stats; &get -n; &scl; &lcorr; &scorr; &put; "
           f"print_stats; pdr -T {args.wall}; print_status")

    # The invariants of the load rule make its claim inductive. Two frames
    # from reset give the base case, and each output takes one step of
    # induction from a free state in which every output is 0. ABC's ind
    # takes one output only, and on the whole claim it gave no answer.
    if args.rule == "load":
        abc = abc.replace(f"pdr -T {args.wall}", "bmc3 -F 2")
    try:
        run(["yosys-abc", "-c", abc], folder / "abc.log", timeout=args.wall + 300)
    except subprocess.TimeoutExpired:
        pass
    text = (folder / "abc.log").read_text()
    if args.rule == "load" and "No output asserted in 2 frames" in text:
        text += induction_steps(folder, args.wall)

    # A step that does not close may still come from a reachable failure,
    # which bounded model checking from reset then finds
    if args.rule == "load" and "Steps of induction not proved" in text:
        try:
            run(["yosys-abc", "-c", abc.replace("bmc3 -F 2", f"bmc3 -F {DEPTH} -T {args.wall}")],
                folder / "abc_bmc.log", timeout=args.wall + 300)
        except subprocess.TimeoutExpired:
            pass
        text += (folder / "abc_bmc.log").read_text()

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
    claim = RULES[args.rule][2] + (f", damaged copy ({args.damage})" if args.damage else "") + (
        f", {freed} tile register bits without reset free at power-up" if power_up == "free" else "")

    if "Property proved" in text or ("Networks are equivalent" in text and "was asserted" not in text):
        print(f"{name}: PROVED, {claim}, search {search:.0f} s, whole run {total:.0f} s")
        return 0
    match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if match:
        print(f"{name}: FAILED, {claim}, broken in cycle {match.group(2)} of the counterexample, "
              f"see {folder / 'abc.log'}")
        return 1
    steps = re.search(r"Steps of induction not proved for outputs \[(.*)\]", text)
    detail = f", steps of outputs {steps.group(1)} not proved" if steps else ""
    print(f"{name}: UNDECIDED after {search:.0f} s of search{detail}, {claim}, see {folder / 'abc.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
