#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_bench.py : scan chain table and shift testbench
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Def  # noqa: E402

SCAN_IN = re.compile(r"scan_in\[(\d+)\]")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]")

SHIFT_PERIOD_NS = 10
LEADING_ZEROS = 16
ALTERNATING_BITS = 32
TRAILING_BITS = 64

# =============================================================================
# Chain table
# =============================================================================


class Chain:
    def __init__(self, index, start):
        self.index = index
        self.start = start
        self.end = None
        self.flops = 0
        self.inverters = 0
        self.inversions = 0
        self.members = []
        self.fault = None


def read_table(path):
    design, chains = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "design":
                design = words[1]
            elif words[0].isdigit():
                chain = Chain(int(words[0]), words[1])
                chain.end = words[2]
                chain.flops, chain.inverters, chain.inversions = (int(word) for word in words[3:6])
                chains.append(chain)
    if design is None or not chains:
        raise ValueError(f"{path}: no design line or no chains")
    return design, chains


def write_table(path, design, chains):
    with open(path, "w") as handle:
        handle.write(f"design {design}\n")
        handle.write(f"{'chain':<7}{'scan_in':<14}{'scan_out':<14}{'flops':>7}{'inverters':>11}{'inversions':>12}\n")
        for chain in chains:
            handle.write(f"{chain.index:<7}{chain.start:<14}{chain.end:<14}{chain.flops:>7}"
                         f"{chain.inverters:>11}{chain.inversions:>12}\n")


class Tracer:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.sinks = {}
        for net, members in design.nets.items():
            self.sinks[net] = members

    def master(self, component):
        return self.design.components.get(component, {}).get("master", "")

    def stops(self, net):
        """Scan stops behind buffers, inverters and lockup latches, each with the inverters and latches passed."""
        found, pending, visited = [], [(net, 0, ())], {net}
        while pending:
            current, inverters, latches = pending.pop()
            for component, pin in self.sinks.get(current, []):
                kind = self.master(component)
                if component == "PIN" and SCAN_OUT.fullmatch(pin):
                    found.append(("end", pin, inverters, latches))
                elif pin == "SI" and kind.startswith("SDF"):
                    found.append(("flop", component, inverters, latches))
                elif kind in self.macros and SCAN_IN.fullmatch(pin):
                    found.append(("macro", (component, pin), inverters, latches))
                elif pin == "D" and kind.startswith("DLL"):
                    output = self.design.pin_net.get((component, "Q"))
                    if output and output not in visited:
                        visited.add(output)
                        pending.append((output, inverters, latches + (component,)))
                elif pin == "A" and re.match(r"(BUF|HB|INV)", kind):
                    output = self.design.pin_net.get((component, "Y"))
                    if output and output not in visited:
                        visited.add(output)
                        pending.append((output, inverters + kind.startswith("INV"), latches))
        return found

    def trace(self, index, port):
        chain = Chain(index, port)
        net = self.design.pins[port]["net"]
        seen = set()
        while chain.end is None and chain.fault is None:
            if net is None or net in seen:
                chain.fault = f"chain stops at net {net} after {chain.flops} flops"
                break
            seen.add(net)
            found = self.stops(net)
            if len(found) != 1:
                chain.fault = f"net {net} reaches {len(found)} scan stops after {chain.flops} flops"
                break
            kind, stop, inverters, latches = found[0]
            for latch in latches:
                chain.members.append(("latch", chain.flops, latch))
            chain.inverters += inverters
            chain.inversions += inverters
            if kind == "end":
                chain.end = stop
            elif kind == "flop":
                chain.flops += 1
                chain.members.append(("flop", chain.flops, stop))
                if (stop, "QN") in self.design.pin_net:
                    chain.inversions += 1
                    net = self.design.pin_net[(stop, "QN")]
                else:
                    net = self.design.pin_net.get((stop, "Q"))
            else:
                component, pin = stop
                inner = self.macros[self.master(component)][int(SCAN_IN.fullmatch(pin).group(1))]
                chain.flops += inner.flops
                chain.inverters += inner.inverters
                chain.inversions += inner.inversions
                chain.members.append(("macro", chain.flops, f"{component}/{pin}"))
                net = self.design.pin_net.get((component, inner.end))
        return chain


def command_chains(arguments):
    macros = {}
    for entry in arguments.macro:
        master, path = entry.split("=", 1)
        _, inner = read_table(path)
        macros[master] = {chain.index: chain for chain in inner}

    design = Def(arguments.def_file)
    name = re.search(r"^DESIGN\s+(\S+)\s*;", open(arguments.def_file).read(4096), re.M)
    ports = sorted((pin for pin in design.pins if SCAN_IN.fullmatch(pin)),
                   key=lambda pin: int(SCAN_IN.fullmatch(pin).group(1)))
    tracer = Tracer(design, macros)
    chains = [tracer.trace(int(SCAN_IN.fullmatch(port).group(1)), port) for port in ports]

    faults = [chain for chain in chains if chain.fault]
    ends = [chain.end for chain in chains if chain.end]
    for chain in faults:
        print(f"chain {chain.index}: {chain.fault}")
    if not chains or faults or len(set(ends)) != len(ends):
        print(f"scan_bench: {len(faults)} chains not traced, {len(ends) - len(set(ends))} shared ends")
        return 1

    write_table(arguments.out, name.group(1) if name else "unknown", chains)
    if arguments.members:
        with open(arguments.members, "w") as handle:
            for chain in chains:
                for kind, position, instance in chain.members:
                    handle.write(f"{chain.index} {position} {kind} {instance.replace(chr(92), '')}\n")
    longest = max(chain.flops for chain in chains)
    print(f"scan_bench: {len(chains)} chains, {min(chain.flops for chain in chains)} to {longest} flops")
    return 0


# =============================================================================
# Testbench
# =============================================================================

def read_ports(path, module):
    """Directions and widths of a netlist module's ports."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                                             match.group(2), re.M):
        ports[name] = (direction, width.strip() if width else "")
    return ports


def bench_text(design, chains, ports):
    count = len(chains)
    longest = max(chain.flops for chain in chains)
    pattern = LEADING_ZEROS * 2 + ALTERNATING_BITS + longest + TRAILING_BITS
    cycles = pattern + longest + 1
    width = int(re.match(r"\[(\d+):", ports["scan_in"][1]).group(1)) + 1 if ports["scan_in"][1] else 1

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    rule = "// " + "-" * 75
    lines = [
        rule,
        f"// {design}_scan_tb.sv : scan shift of {design}, written by scan_bench.py",
        rule,
        "",
        "`timescale 1ns/1ps",
        "",
        f"module {design}_scan_tb;",
        "",
        f"  localparam int CHAINS   = {count};",
        f"  localparam int PATTERN  = {pattern};",
        f"  localparam int CYCLES   = {cycles};",
        f"  localparam int LENGTH   [CHAINS] = {array(chain.flops for chain in chains)};",
        f"  localparam int INVERTS  [CHAINS] = {array(chain.inversions for chain in chains)};",
        f"  localparam int SOURCE   [CHAINS] = {array(SCAN_IN.fullmatch(chain.start).group(1) for chain in chains)};",
        f"  localparam int SINK     [CHAINS] = {array(SCAN_OUT.fullmatch(chain.end).group(1) for chain in chains)};",
        "",
        "  logic clk = 1'b0;",
        "  logic rst_n = 1'b0;",
        "  logic scan_en = 1'b1;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        "",
        "  bit   stream   [CHAINS][PATTERN];",
        "  logic observed [CHAINS][CYCLES];",
        "",
    ]

    # Design under test
    connections = []
    for name, (direction, _) in sorted(ports.items()):
        if name in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {design} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines += [
        "  // Walking one, alternating bits, then a sequence of each chain's own",
        "  function automatic void fill();",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      logic [15:0] state;",
        "      state = 16'hace1 ^ 16'(chain * 40503);",
        "      if (state == 0) state = 16'h1;",
        "      for (int t = 0; t < PATTERN; t++) begin",
        f"        if (t < {LEADING_ZEROS * 2}) begin",
        f"          stream[chain][t] = (t == {LEADING_ZEROS});",
        f"        end else if (t < {LEADING_ZEROS * 2 + ALTERNATING_BITS}) begin",
        "          stream[chain][t] = t[0];",
        "        end else begin",
        "          stream[chain][t] = state[0];",
        "          state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};",
        "        end",
        "      end",
        "    end",
        "  endfunction",
        "",
        "  // Cycle at which the walking one left a chain, in either polarity",
        "  function automatic int walking_one(int chain, output bit inverted);",
        f"    for (int cycle = {LEADING_ZEROS}; cycle < CYCLES - {LEADING_ZEROS}; cycle++) begin",
        "      for (int level = 0; level < 2; level++) begin",
        "        bit alone = (observed[chain][cycle] === 1'(level ^ 1));",
        f"        for (int near = 1; near < {LEADING_ZEROS} && alone; near++) begin",
        "          alone = (observed[chain][cycle - near] === 1'(level))",
        "                  && (observed[chain][cycle + near] === 1'(level));",
        "        end",
        "        if (alone) begin",
        "          inverted = level;",
        "          return cycle;",
        "        end",
        "      end",
        "    end",
        "    return -1;",
        "  endfunction",
        "",
        "  initial begin",
        "    automatic int failed = 0;",
        "    fill();",
        "",
        "    // Shift",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        scan_in[SOURCE[chain]] = (cycle < PATTERN) ? stream[chain][cycle] : 1'b0;",
        "      end",
        f"      #{SHIFT_PERIOD_NS // 2} clk = 1'b1;",
        f"      #{SHIFT_PERIOD_NS // 2 - 1};",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        observed[chain][cycle] = scan_out[SINK[chain]];",
        "      end",
        "      #1 clk = 1'b0;",
        "    end",
        "",
        "    // Compare every bit after exactly the chain's length",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      automatic int wrong = 0;",
        "      automatic int first = -1;",
        "      automatic int seen;",
        "      automatic bit inverted;",
        "      for (int t = 0; t < PATTERN; t++) begin",
        "        automatic int cycle = t + LENGTH[chain] - 1;",
        "        automatic logic expected = stream[chain][t] ^ INVERTS[chain][0];",
        "        if (observed[chain][cycle] !== expected) begin",
        "          wrong++;",
        "          if (first < 0) first = cycle;",
        "        end",
        "      end",
        "      seen = walking_one(chain, inverted);",
        "      $display(\"chain %3d  %-12s -> %-13s  flops %5d  inversions %5d  %s  walking one %5s  bits %5d  wrong %5d  %s\",",
        "               chain, $sformatf(\"scan_in[%0d]\", SOURCE[chain]), $sformatf(\"scan_out[%0d]\", SINK[chain]),",
        "               LENGTH[chain], INVERTS[chain],",
        "               INVERTS[chain][0] ? \"inverting\" : \"true     \",",
        f"               seen < 0 ? \"none\" : $sformatf(\"%0d%s\", seen - {LEADING_ZEROS} + 1, inverted != INVERTS[chain][0] ? \"i\" : \"\"),",
        "               PATTERN, wrong, wrong == 0 ? \"pass\" : $sformatf(\"FAIL from cycle %0d\", first));",
        "      if (wrong != 0) failed++;",
        "    end",
        "",
        "    $display(\"FIGURE scan_cycles %0d\", CYCLES);",
        "    if (failed == 0) begin",
        "      $display(\"SCAN PASS: %0d chains\", CHAINS);",
        "    end else begin",
        "      $display(\"SCAN FAIL: %0d of %0d chains\", failed, CHAINS);",
        "      $error(\"scan shift failed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def command_bench(arguments):
    design, chains = read_table(arguments.table)
    ports = read_ports(arguments.netlist, design)
    missing = [name for name in ("clk", "scan_en", "scan_in", "scan_out") if name not in ports]
    if missing:
        print(f"scan_bench: {design} has no port {' '.join(missing)}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(bench_text(design, chains, ports))
    return 0


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in a DEF and write a shift testbench.")
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="chain table of a DEF")
    chains.add_argument("--def", dest="def_file", required=True)
    chains.add_argument("--macro", action="append", default=[], help="MASTER=TABLE of a hardened block")
    chains.add_argument("--out", required=True)
    chains.add_argument("--members", help="flops and blocks of every chain, in order")

    bench = commands.add_parser("bench", help="testbench of a netlist and its chain table")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--table", required=True)
    bench.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        return command_chains(arguments) if arguments.command == "chains" else command_bench(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"scan_bench: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
