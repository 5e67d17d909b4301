#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate_prove.py : open-tool proof that a mutant changes no output
# -----------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))
from mutate import MUTANTS  # noqa: E402

STUBS = """\
(* blackbox *) module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK); endmodule
(* blackbox *) module fakeregfile_128x64(output [63:0] rdata_out, input [6:0] raddr_in, input ren_in,
  input rclk, input [63:0] wdata_in, input [6:0] waddr_in, input wen_in, input wclk, input [63:0] wmask_in);
endmodule
"""


def run(command, log, timeout=None):
    with open(log, "w") as output:
        result = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                timeout=timeout)
    if result.returncode != 0:
        print("\n".join(Path(log).read_text().splitlines()[-15:]))
        sys.exit(f"mutate_prove.py: {command[0]} failed, see {log}")


# Flattened design with every tile but the open ones and every SRAM as a
# box, prepared and written as an AIG, or kept as JSON for a miter with
# legal tile results
def design_aig(folder, name, implies=None, boxes=(), keep=False, probes=(), free=False):
    sources = [folder / name / "tkmu_pkg.sv"] + sorted(
        path for path in (folder / name).glob("*.sv") if path.name != "tkmu_pkg.sv")
    flat = folder / f"{name}.json"
    ready = folder / f"{name}.ready.json"
    resets = folder / f"{name}.resets.json"
    run(["yosys", "-q", "-p",
         f"read_verilog -sv -lib {folder / 'stubs.v'}; "
         "read_slang --top tkmu_proof --ignore-assertions --blackboxed-module tkmu_tile "
         f"{' '.join('--blackboxed-module ' + box for box in boxes)} "
         f"{' '.join(str(path) for path in sources)}; "
         "hierarchy -top tkmu_proof; proc; flatten; memory -nomap; memory_map; opt_clean; "
         + (f"design -save plain; opt_dff -nodffe; write_json {resets}; design -load plain; " if free else "")
         + f"dffunmap; setundef -undriven -zero; setundef -zero; opt_clean; write_json {flat}"],
        folder / f"{name}.flat.log")
    run([sys.executable, SCRIPTS / "mutate_miter.py", flat, ready, "--zero", "scan_en", "--zero", "scan_in"]
        + (["--implies", *implies] if implies else []) + [word for net in probes for word in ("--probe", net)],
        folder / f"{name}.ready.log")
    flat.unlink()
    if free:
        count = free_start(ready, reset_bits(resets), "u_block.")
        (folder / f"{name}.ready.log").open("a").write(f"{count} register bits without reset start free\n")
        resets.unlink()
    if keep:
        return ready
    run(["yosys", "-q", "-p",
         f"read_json {ready}; hierarchy -top tkmu_proof; techmap; setundef -zero; setundef -zero -init; "
         f"opt_expr; opt_clean; aigmap; opt_clean; write_aiger -zinit {folder / (name + '.aig')}"],
        folder / f"{name}.aig.log")
    ready.unlink()


# =============================================================================
# Registers without reset
# =============================================================================

# Register bits whose synchronous reset comes from a net named rst_n, read
# from a copy of the flattened design in which Yosys has found the resets
def reset_bits(path):
    module = next(module for module in json.load(open(path))["modules"].values()
                  if module.get("attributes", {}).get("top"))
    names = {}
    for name, net in module["netnames"].items():
        for place, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((name, place))
    found = set()
    for cell in module["cells"].values():
        if not cell["type"].startswith("$sdff"):
            continue
        reset = cell["connections"]["SRST"][0]
        if any(name.split(".")[-1].endswith("rst_n") for name, _ in names.get(reset, [])):
            found.update(pair for bit in cell["connections"]["Q"] for pair in names.get(bit, []))
    return found


# Every register under PREFIX without a reset takes its value in the first
# cycle from a new input start_NAME, so it may power up at any value. Two
# designs with the same registers then share that value through the miter.
def free_start(path, resets, prefix):
    data = json.load(open(path))
    module = next(iter(data["modules"].values()))
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for place, bit in enumerate(net["bits"]):
                names.setdefault(bit, []).append((name, place))
    used = [bit for net in module["netnames"].values() for bit in net["bits"]]
    used += [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    next_bit = 1 + max(bit for bit in used if isinstance(bit, int))
    clock = module["ports"]["clk"]["bits"]
    started = [next_bit]
    next_bit += 1
    freed = 0
    for cell_name, cell in sorted(cells.items()):
        if cell["type"] != "$dff":
            continue
        q = cell["connections"]["Q"]
        free = [place for place, bit in enumerate(q)
                if any(name.startswith(prefix) for name, _ in names.get(bit, []))
                and not any(pair in resets for pair in names[bit])]
        if not free:
            continue
        raw = list(range(next_bit, next_bit + len(free)))
        start = list(range(next_bit + len(free), next_bit + 2 * len(free)))
        next_bit += 2 * len(free)
        first = min(names[q[free[0]]])
        label = re.sub(r"[^A-Za-z0-9_]", "_", f"start_{first[0]}_{first[1]}_{len(free)}")
        if label in module["ports"]:
            sys.exit(f"mutate_prove.py: two registers give the port {label}")
        module["ports"][label] = {"direction": "input", "bits": start}
        module["netnames"][label] = {"hide_name": 0, "bits": start, "attributes": {}}
        output = [q[place] for place in free]
        for place, bit in zip(free, raw):
            q[place] = bit
        cells[f"{cell_name}.start"] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": len(free)}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": start, "B": raw, "S": started, "Y": output}}
        freed += len(free)
    cells["power_up.started"] = {
        "hide_name": 1, "type": "$dff", "parameters": {"WIDTH": 1, "CLK_POLARITY": 1}, "attributes": {},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": clock, "D": ["1"], "Q": started}}
    json.dump(data, open(path, "w"))
    return freed


# =============================================================================
# Legal tile results
# =============================================================================

# The tiles stay boxes, but their result pins take only what a tile can
# give. The wrapper watches the shared box outputs of the miter, and the
# miter fails only while every cycle so far has kept the rules below.
#   - All tiles raise res_done in the same cycles, because one adv moves
#     the whole array and every tile leaves reset on the same edge.
#   - A result word without its present bit is all zero (an empty slot).
#   - A word changes only in a cycle with res_done at 1, or in the cycle
#     after its tile's rst_n was 0 (the word has no reset).
#   - With free words, the two rules above hold only from the tile's first
#     res_done on. res_word has no reset, so it may hold any value after
#     power-up, and only the write that raises res_done replaces it.
#   - Two res_done pulses are at least QUIET cycles apart. A replay takes
#     272 cycles from its first match read to res_done.
ENTRY = 23
KEY = 19
INDEX = 4
LIST = 8
STAGE = "u_block.g_chain[{}].u_stage."
PROBES = ([STAGE.format(tile) + net for tile in range(16) for net in ("keys", "list_out", "wins_out", "mark_out")]
          + [STAGE.format(tile) + "g_end.start" for tile in (0, 15)]
          + ["u_block.u_merge." + net for net in ("west_held", "east_held", "east_wins", "held_mark", "best", "mark_out")]
          + ["u_block.u_output." + net for net in ("queue", "request_present", "request_index", "request_tile",
                                                  "request_slot", "beat_present", "beat_index", "formatted")]
          + ["u_block.u_result_bus." + net for net in ("hit", "half_word")]
          + [f"u_block.u_result_bus.g_pair[{pair}].held" for pair in range(8)])


def probe(side, net):
    return f"{side}_" + re.sub(r"[^A-Za-z0-9_]", "_", f"probe_{net}")


def key(signal, entry):
    return f"{signal}[{entry * ENTRY + INDEX} +: {KEY}]"


def index(signal, entry):
    return f"{signal}[{entry * ENTRY} +: {INDEX}]"


def sorted_list(signal):
    return " && ".join(f"({key(signal, entry - 1)} >= {key(signal, entry)})" for entry in range(1, LIST))


def present_bit(signal, entry):
    return f"{signal}[{entry * ENTRY + ENTRY - 1}]"


# Present entries first and in order, entries without present in any order
def sorted_present(signal):
    return " && ".join(f"(!{present_bit(signal, entry)} || ({present_bit(signal, entry - 1)} && "
                       f"{key(signal, entry - 1)} >= {key(signal, entry)}))" for entry in range(1, LIST))


# Invariants of the sort path in both designs, and the relation between
# them. A list entry may differ in its index only where its key is 0, and a
# request or beat only where it carries no present bit. With loose_west, an
# entry of the west chain may differ in any bit where neither design has
# its present bit, and the west lists need only keep their present entries
# in order.
def invariants(quiet, loose_west=False, free=False):
    rules = []
    for side in ("gold", "gate"):
        def net(name):
            return probe(side, name)

        # With free registers a rule on one design's keys or lists holds
        # only once they have been loaded since power-up
        def loaded(place, mark, rule):
            return f"!({side}_filled[{place}] || {mark}) || ({rule})" if free else rule
        for tile in range(16):
            stage = STAGE.format(tile)
            east = tile >= 8
            keys = net(stage + "keys")
            rule = f"{keys}[{ENTRY - 1}] || {keys}[{ENTRY - 1}:{INDEX}] == '0"
            rules.append(f"!settled[{tile}] || ({rule})" if free else rule)
            if tile in (0, 15):
                rules.append(f"!{net(stage + 'g_end.start')} || quiet == 9'd{quiet - 1}")
            mark = net(stage + "mark_out")
            bound = quiet - 17 + tile if east else quiet - 2 - tile
            rules.append(f"!{mark} || quiet >= 9'd{bound}")
            if loose_west and not east:
                rules.append(f"!{mark} || ({sorted_present(net(stage + 'list_out'))})")
                rules += [loaded(tile, mark, f"!{present_bit(net(stage + 'list_out'), entry)}")
                          for entry in range(tile + 1, LIST)]
            else:
                rules.append(f"!{mark} || ({sorted_list(net(stage + 'list_out'))})")
            # A list holds no more entries than the keys before it, which
            # zero registers give from the start. The mutant of a loose west
            # chain may set bits in such an entry.
            if free and (east or not loose_west or side == "gold"):
                count = LIST - (tile - 8) if east else tile + 1
                rules += [loaded(tile, mark, f"{net(stage + 'list_out')}[{entry * ENTRY} +: {ENTRY}] == '0")
                          for entry in range(count, LIST)]
            if (loose_west and east) or (free and not loose_west):
                rules += [loaded(tile, mark, f"{present_bit(net(stage + 'list_out'), entry)} || "
                                             f"{key(net(stage + 'list_out'), entry)} == '0") for entry in range(LIST)]
            if tile not in (7, 8):
                after = STAGE.format(tile - 1 if east else tile + 1)
                ties = "1'b1" if east else "1'b0"
                for entry in range(LIST):
                    rules.append(f"!{mark} || {net(stage + 'wins_out')}[{entry}] == "
                                 f"ahead({net(after + 'keys')}[{ENTRY - 1}:{INDEX}], {key(net(stage + 'list_out'), entry)}, {ties})")
                for entry in range(1, LIST):
                    rules.append(f"!{mark} || !{net(stage + 'wins_out')}[{entry - 1}] || {net(stage + 'wins_out')}[{entry}]")
        held = net("u_block.u_merge.held_mark")
        west = net("u_block.u_merge.west_held")
        east = net("u_block.u_merge.east_held")
        rules.append(f"!{held} || ({(sorted_present if loose_west else sorted_list)(west)})")
        rules.append(f"!{held} || ({sorted_list(east)})")
        if loose_west or free:
            rules += [loaded(16, held, f"{present_bit(east, entry)} || {key(east, entry)} == '0") for entry in range(LIST)]
        if free and not loose_west:
            rules += [loaded(16, held, f"{present_bit(west, entry)} || {key(west, entry)} == '0") for entry in range(LIST)]
        wins = net("u_block.u_merge.east_wins")
        for first in range(LIST):
            for second in range(LIST):
                bit = first * LIST + second
                rules.append(f"!{held} || {wins}[{bit}] == ({key(east, second)} > {key(west, first)})")
                # The wins form a staircase, which makes the ranks distinct
                # without counting
                if second > 0:
                    rules.append(f"!{held} || !{wins}[{bit}] || {wins}[{bit - 1}]")
                if first < LIST - 1:
                    rules.append(f"!{held} || !{wins}[{bit}] || {wins}[{bit + LIST}]")

    def same(name):
        return f"{probe('gold', name)} == {probe('gate', name)}"

    def lists(name):
        gold, gate = probe("gold", name), probe("gate", name)
        return [f"{key(gold, entry)} == {key(gate, entry)} && "
                f"({index(gold, entry)} == {index(gate, entry)} || {key(gold, entry)} == '0)" for entry in range(LIST)]

    def empty_or_same(name):
        gold, gate = probe("gold", name), probe("gate", name)
        return [f"{gold}[{entry * ENTRY} +: {ENTRY}] == {gate}[{entry * ENTRY} +: {ENTRY}] || "
                f"(!{present_bit(gold, entry)} && !{present_bit(gate, entry)})" for entry in range(LIST)]

    for tile in range(16):
        stage = STAGE.format(tile)
        rules += [same(stage + name) for name in ("keys", "wins_out", "mark_out")]
        rules += (empty_or_same if loose_west and tile < 8 else lists)(stage + "list_out")
        if tile in (0, 15):
            rules.append(same(stage + "g_end.start"))
    rules += [same("u_block.u_merge." + name) for name in ("east_wins", "held_mark", "mark_out")]
    rules += (empty_or_same if loose_west else lists)("u_block.u_merge.west_held")
    rules += lists("u_block.u_merge.east_held")
    rules += (empty_or_same if loose_west else lists)("u_block.u_merge.best")

    output = "u_block.u_output."
    for place in range(LIST - 1):
        gold, gate = probe("gold", output + "queue"), probe("gate", output + "queue")
        rules.append(f"{gold}[{place * 5 + 4}] == {gate}[{place * 5 + 4}] && "
                     f"({gold}[{place * 5} +: 5] == {gate}[{place * 5} +: 5] || !{gold}[{place * 5 + 4}])")
    present = probe("gold", output + "request_present")
    rules.append(same(output + "request_present"))
    rules += [f"!{present} || {same(output + name)}" for name in ("request_index", "request_tile", "request_slot")]
    beat = probe("gold", output + "beat_present")
    rules.append(same(output + "beat_present"))
    for stage in range(2):
        gold, gate = probe("gold", output + "beat_index"), probe("gate", output + "beat_index")
        rules.append(f"!{beat}[{stage}] || {gold}[{stage * 4} +: 4] == {gate}[{stage * 4} +: 4]")
    hit = probe("gold", "u_block.u_result_bus.hit")
    rules.append(f"!{beat}[0] || {same('u_block.u_result_bus.hit')}")
    for pair in range(8):
        rules.append(f"!{beat}[0] || !{hit}[{pair}] || {same(f'u_block.u_result_bus.g_pair[{pair}].held')}")
    rules.append(f"!{beat}[1] || {same('u_block.u_result_bus.half_word')}")
    rules.append(same(output + "formatted"))
    # The reset pipe may power up with its copies apart, and they agree from
    # the second cycle on. In cycle 0 every mark is still at its reset value.
    if free:
        north = probe("gold", "u_block.north_rst_n")
        marks = [probe(side, STAGE.format(tile) + "mark_out") for side in ("gold", "gate") for tile in range(16)]
        marks += [probe(side, STAGE.format(tile) + "g_end.start") for side in ("gold", "gate") for tile in (0, 15)]
        marks += [probe(side, "u_block.u_merge." + name) for side in ("gold", "gate") for name in ("held_mark", "mark_out")]
        rules += ["settled == '0 || settled == '1", "quiet == '0 || settled[0]",
                  f"!powered || (({north} == '0 || {north} == '1) && (tile_rst_n == '0 || tile_rst_n == '1) "
                  f"&& tile_rst_n[0] == {north}[0])",
                  same("u_block.north_rst_n"),
                  f"powered || (quiet == '0 && settled == '0 && gold_filled == '0 && gate_filled == '0 && "
                  f"!({' || '.join(marks)}))"]
    return rules


# Past cycle 0, and a stage's list or the merge's held lists loaded since
# power-up
def filled(free):
    if not free:
        return ""
    lines = ["  logic powered;\n\n  always_ff @(posedge in_clk) begin\n    powered <= 1'b1;\n  end\n"]
    for side in ("gold", "gate"):
        marks = [probe(side, STAGE.format(tile) + "mark_out") for tile in range(16)]
        marks.append(probe(side, "u_block.u_merge.held_mark"))
        lines.append(f"  logic [16:0] {side}_filled;\n\n  always_ff @(posedge in_clk) begin\n"
                     f"    {side}_filled <= {side}_filled | {{{', '.join(reversed(marks))}}};\n  end\n")
    return "\n".join(lines)


LEGAL = """\
module tkmu_legal (
{ports}
  output logic bad
);

  localparam int QUIET = {quiet};
  localparam bit FREE  = {free};

  function automatic ahead(input [{key}:0] a, input [{key}:0] b, input ties);
    ahead = a > b || (ties && a == b);
  endfunction

{wires}

  logic [15:0]       done;
  logic [15:0]       tile_rst_n;
  logic [15:0][47:0] word;

{assigns}

  miter u_miter (
{connections}
  );

  logic [15:0][47:0] word_before;
  logic [15:0]       rst_before;
  logic [8:0]        quiet;
  logic [15:0]       settled;
  logic              broken;
  logic              legal;
  logic              differ;
  logic [{last}:0]   holds;

  always_comb begin
    legal = (done == '0 || done == '1) && !(done[0] && quiet != '0);
    for (int tile = 0; tile < 16; tile++) begin
      if ((!FREE || settled[tile] || done[tile]) && !word[tile][47] && word[tile] != '0) legal = 1'b0;
      if ((!FREE || settled[tile]) && word[tile] != word_before[tile] && !done[tile] && rst_before[tile]) legal = 1'b0;
    end
  end

  assign differ = {differ};

{filled}
{holds}

  always_ff @(posedge in_clk) begin
    word_before <= word;
    rst_before  <= tile_rst_n;
    quiet       <= done[0] ? 9'(QUIET - 1) : (quiet != '0 ? quiet - 9'd1 : '0);
    settled     <= settled | done;
    broken      <= broken | !legal;
  end

  assign bad = (differ || !(&holds)) && legal && !broken;

endmodule
"""


def legal_miter(folder, golden, mutated, quiet, strengthen, free_words=True, free_registers=False):
    module = json.load(open(golden))["modules"]["tkmu_proof"]
    ports = []
    wires = []
    connections = []
    compared = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if port["direction"] == "input":
            ports.append(f"  input  logic [{width - 1}:0] in_{name},")
            connections.append(f"    .in_{name} (in_{name}),")
        else:
            wires.append(f"  logic [{width - 1}:0] gold_{name};\n  logic [{width - 1}:0] gate_{name};")
            connections.append(f"    .gold_{name} (gold_{name}),\n    .gate_{name} (gate_{name}),")
            if not name.startswith("probe_"):
                compared.append(f"(gold_{name} != gate_{name})")
    for tile in range(16):
        for pin in ("res_done", "res_word", "rst_n"):
            name = f"box_u_block_u_tile_{tile}_{pin}"
            if name not in module["ports"]:
                sys.exit(f"mutate_prove.py: tile {tile} is no box, {name} missing")
    assigns = "\n".join(
        f"  assign done[{tile}] = in_box_u_block_u_tile_{tile}_res_done;\n"
        f"  assign word[{tile}] = in_box_u_block_u_tile_{tile}_res_word;\n"
        f"  assign tile_rst_n[{tile}] = gold_box_u_block_u_tile_{tile}_rst_n;" for tile in range(16))
    connections.append("    .trigger ()")
    rules = invariants(quiet, strengthen == "loose_west", free_registers) if strengthen else ["1'b1"]
    holds = "\n".join(f"  assign holds[{number}] = {rule};" for number, rule in enumerate(rules))
    (folder / "legal.sv").write_text(LEGAL.format(
        ports="\n".join(ports), quiet=quiet, free=int(free_words), key=KEY - 1, wires="\n".join(wires), assigns=assigns,
        connections="\n".join(connections), last=len(rules) - 1, differ=" || ".join(compared), holds=holds,
        filled=filled(free_registers and bool(strengthen))))
    run(["yosys", "-q", "-p",
         f"read_json {golden}; rename tkmu_proof gold; read_json {mutated}; rename tkmu_proof gate; "
         "miter -equiv -make_outputs -ignore_gold_x -flatten gold gate miter; "
         f"read_verilog -sv {folder / 'legal.sv'}; hierarchy -top tkmu_legal; proc; flatten; "
         "opt_clean; techmap; setundef -zero; setundef -zero -init; opt_expr; opt_clean; aigmap; opt_clean; "
         f"write_aiger -zinit -map {folder / 'legal.map'} {folder / 'legal.aig'}"],
        folder / "legal.log")
    return len(rules)


# Each part is a script of its own that prints one verdict line and exits
# 0 when proved, 1 when it fails and 2 when it stays undecided
def prove_parts(mutant, parts, build, wall):
    begin = time.time()
    folder = build / f"proof_{mutant}"
    folder.mkdir(parents=True, exist_ok=True)
    failed = undecided = 0
    for script, arguments in parts:
        part = " ".join([Path(script).stem] + arguments)
        result = subprocess.run([sys.executable, SCRIPTS / script, *arguments, "--build", folder / Path(script).stem,
                                 "--wall", str(wall)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (folder / f"{part.replace(' ', '_')}.log").write_text(result.stdout)
        lines = result.stdout.strip().splitlines()
        print(f"mutant {mutant}, {part}: {lines[-1] if lines else 'no verdict'}")
        failed += result.returncode == 1
        undecided += result.returncode not in (0, 1)
    total = time.time() - begin
    if failed:
        print(f"mutant {mutant}: FAILED, {failed} of {len(parts)} parts fail, whole run {total:.0f} s")
        return 1
    if undecided:
        print(f"mutant {mutant}: UNDECIDED, {undecided} of {len(parts)} parts without a verdict, "
              f"whole run {total:.0f} s")
        return 2
    print(f"mutant {mutant}: PROVED in {len(parts)} parts, whole run {total:.0f} s")
    return 0


# A tile mutant is proved in two parts. The mutated tile is equal to the
# frozen tile under masks of its reset and adv, and the top is shown to
# drive every tile with sequences that the masks pass unchanged, from the
# boot of the proof wrapper and with its shortest reset.
def tile_proof(mutant, settings, build, wall, begin):
    tile_reset = settings["tile_reset"]
    hold = settings.get("hold", 0)
    parts = [[sys.executable, SCRIPTS / "tile_mutant.py", mutant, "--min-reset", tile_reset,
              "--build", build / "tiles", "--wall", wall]]
    parts += [[sys.executable, SCRIPTS / "input_rules.py", rule, "--min-reset", hold or 1,
               "--tile-reset", tile_reset, "--build", build / "inputs", "--wall", wall]
              for rule in settings["input_rules"]]
    codes = []
    for command in parts:
        result = subprocess.run([str(word) for word in command], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True)
        print(result.stdout.rstrip())
        codes.append(result.returncode)
    terms = (f"tile resets of at least {tile_reset} cycles, input rules {' '.join(settings['input_rules'])} "
             f"on the top with resets of at least {hold or 1} cycles")
    total = time.time() - begin
    if codes == [0] * len(codes):
        print(f"mutant {mutant}: PROVED, outputs of the tile equal to the frozen tile under rules that the top "
              f"keeps ({terms}), whole run {total:.0f} s")
        return 0
    verdict = "NOT PROVED, a part failed" if 1 in codes else "UNDECIDED, a part gave no verdict"
    print(f"mutant {mutant}: {verdict} ({terms}), whole run {total:.0f} s")
    return 1 if 1 in codes else 2


def main():
    parser = argparse.ArgumentParser(description="Prove a mutant of the top equal to the frozen RTL.")
    parser.add_argument("mutant", type=int)
    parser.add_argument("--build", default="build/mutants")
    parser.add_argument("--wall", type=int, default=1800, help="seconds for the search")
    parser.add_argument("--words", choices=("free", "zero"), default="free",
                        help="result words of the boxed tiles at power-up: free until the first res_done, or zero")
    parser.add_argument("--registers", choices=("zero", "free"), default="free",
                        help="top registers without reset at power-up: zero, or any value equal in both designs")
    args = parser.parse_args()
    if args.mutant not in MUTANTS:
        sys.exit(f"mutate_prove.py: mutant {args.mutant} is not in the table of scripts/mutate.py")
    settings = MUTANTS[args.mutant].get("proof", {})
    if settings.get("parts"):
        return prove_parts(args.mutant, settings["parts"], Path(args.build).resolve(), args.wall)
    hold = settings.get("hold", 0)
    tiles = settings.get("open_tiles", "")
    implies = settings.get("implies")
    boxes = settings.get("boxes", ())
    quiet = settings.get("legal_tiles")
    strengthen = settings.get("strengthen", False)

    begin = time.time()
    build = Path(args.build).resolve()
    if settings.get("input_rules"):
        return tile_proof(args.mutant, settings, build, args.wall, begin)
    wrap = ["--wrap", "--hold", hold] + (["--open-tiles", tiles] if tiles else [])
    folder = build / f"proof_{args.mutant}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stubs.v").write_text(STUBS)

    # A mutant that only changes an enable is proved by the implication that
    # makes both enables agree in every reachable state of the frozen design
    if implies:
        run([sys.executable, SCRIPTS / "mutate.py", "--rtl", ROOT / "rtl", "--out", folder / "golden"] + wrap,
            folder / "copy.log")
        design_aig(folder, "golden", implies)
        abc = (f"read_aiger {folder / 'golden.aig'}; print_stats; &get -n; &scl; &lcorr; &scorr; &put; "
               f"print_stats; pdr -T {args.wall}; print_status")
        claim = f"{implies[0]} implies {implies[1]} in the frozen RTL"

    # Miter with the result pins of the boxed tiles held to what a tile gives
    elif quiet:
        for name, extra in (("golden", []), ("mutated", ["--mutant", args.mutant])):
            run([sys.executable, SCRIPTS / "mutate.py", "--rtl", ROOT / "rtl", "--out", folder / name] + wrap + extra,
                folder / f"copy_{name}.log")
        free = args.registers == "free"
        probes = (PROBES + (["u_block.north_rst_n"] if free else [])) if strengthen else ()
        golden = design_aig(folder, "golden", boxes=boxes, keep=True, probes=probes, free=free)
        mutated = design_aig(folder, "mutated", boxes=boxes, keep=True, probes=probes, free=free)
        rules = legal_miter(folder, golden, mutated, quiet, strengthen, args.words == "free", free)
        # With the invariants the claim should be inductive in one step, so
        # a base case of two frames and the step of induction close it
        if strengthen:
            abc = (f"read_aiger {folder / 'legal.aig'}; print_stats; &get -n; &scl; &lcorr; &scorr; &put; "
                   f"print_stats; bmc3 -F 2; ind -F 2 -T {args.wall}; print_status")
        else:
            abc = (f"read_aiger {folder / 'legal.aig'}; print_stats; &get -n; &scl; &lcorr; &scorr; &put; "
                   f"print_stats; pdr -T {args.wall}; print_status")
        claim = (f"outputs and box pins equal to the frozen RTL under legal tile results (pulses {quiet} apart"
                 + (", words free until the first res_done" if args.words == "free" else "")
                 + (", registers without reset free" if args.registers == "free" else "") + ")"
                 + (f", {rules} invariants" if strengthen else ""))

    # Otherwise a sequential miter of the frozen and the mutated design
    else:
        reference = build / f"golden_hold{hold}_tiles{tiles.replace(',', '_') or 'none'}_boxes{len(boxes)}"
        if not (reference / "golden.aig").exists():
            reference.mkdir(parents=True, exist_ok=True)
            (reference / "stubs.v").write_text(STUBS)
            run([sys.executable, SCRIPTS / "mutate.py", "--rtl", ROOT / "rtl", "--out", reference / "golden"] + wrap,
                reference / "copy.log")
            design_aig(reference, "golden", boxes=boxes)
        run([sys.executable, SCRIPTS / "mutate.py", "--rtl", ROOT / "rtl", "--out", folder / "mutated",
             "--mutant", args.mutant] + wrap, folder / "copy.log")
        design_aig(folder, "mutated", boxes=boxes)
        abc = (f"miter -m {reference / 'golden.aig'} {folder / 'mutated.aig'}; print_stats; "
               f"&get -n; &scl; &lcorr; &scorr; &put; print_stats; pdr -T {args.wall}; print_status")
        claim = "outputs and box pins equal to the frozen RTL"

    # Signal correspondence, then property directed reachability
    search = time.time()
    try:
        run(["yosys-abc", "-c", abc], folder / "abc.log", timeout=args.wall + 600)
    except subprocess.TimeoutExpired:
        pass
    text = (folder / "abc.log").read_text()
    search = time.time() - search
    total = time.time() - begin
    terms = (f"tiles kept {tiles or 'none'}, resets of at least {hold} cycles" if hold
             else f"tiles kept {tiles or 'none'}, any reset")

    if "Property proved" in text or ("Networks are equivalent" in text and "was asserted" not in text):
        print(f"mutant {args.mutant}: PROVED, {claim} ({terms}), search {search:.0f} s, whole run {total:.0f} s")
        return 0
    match = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if match:
        print(f"mutant {args.mutant}: NOT EQUAL, output {match.group(1)} of the miter differs in cycle "
              f"{match.group(2)} of the counterexample ({terms}), see {folder / 'abc.log'}")
        return 1
    print(f"mutant {args.mutant}: UNDECIDED after {search:.0f} s of search ({terms}), see {folder / 'abc.log'}")
    return 2


if __name__ == "__main__":
    sys.exit(main())
