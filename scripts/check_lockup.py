#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lockup.py : lockup latches carry scan data alone
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict

# =============================================================================
# Cell classes
# =============================================================================

LATCH_NAME = "lockup_*"
LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
TILE = "tkmu_tile"
TILE_SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
TILE_SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")

# Hold repair may chain several buffers; a longer chain is taken as a loop.
MAX_DEPTH = 64


# =============================================================================
# LEF pin directions
# =============================================================================

def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = "INOUT"
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def bus_bits(pins, name):
    """Bit indices of a bus pin of a macro, highest first; empty for a scalar."""
    found = []
    for pin in pins:
        match = re.match(re.escape(name) + r"\[(\d+)\]$", pin)
        if match:
            found.append(int(match.group(1)))
    return sorted(found, reverse=True)


# =============================================================================
# Verilog netlist
# =============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhd][0-9a-fA-FxzXZ_]+|[{},]")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def parse_expression(text):
    """Nets of a connection, most significant first; constants as None."""
    nets = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        nets.append(None if "'" in token else net_name(token))
    return nets


def split_connections(text):
    """(pin, expression) of every .PIN(expr) in an instance body."""
    connections = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return connections
        open_at = text.index("(", start)
        pin = text[start + 1:open_at].strip()
        depth = 0
        for index in range(open_at, len(text)):
            char = text[index]
            if char == "\\":
                while index < len(text) and not text[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
                if depth == 0:
                    break
        connections.append((pin, text[open_at + 1:index]))
        position = index + 1


class Netlist:
    def __init__(self, path, lef_pins):
        self.masters = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.unknown = set()
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise ValueError(f"{path}: {len(modules)} modules, one flat module expected")
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        aliases = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.add_port(words[0], words[1])
            elif words[0] in ("wire", "tri"):
                continue
            elif words[0] == "assign":
                aliases.append(self.read_assign(path, statement))
            else:
                self.add_instance(statement, lef_pins)
        for target, source in aliases:
            self.join(target, source)

    @staticmethod
    def read_assign(path, statement):
        """(target, source) of an assign that joins one net to another."""
        match = re.match(r"assign\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)\s*=\s*"
                         r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)\s*$", statement)
        if not match:
            raise ValueError(f"{path}: assign that joins no two nets: {statement[:80]}")
        return net_name(match.group(1)), net_name(match.group(2))

    def join(self, target, source):
        """Net target becomes part of net source."""
        self.drivers[source].extend(self.drivers.pop(target, []))
        self.loads[source].extend(self.loads.pop(target, []))
        for pins in list(self.inputs.values()) + list(self.outputs.values()):
            for pin, net in pins.items():
                if net == target:
                    pins[pin] = source

    def add_port(self, direction, text):
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", text)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names, bits = text, [""]
        for name in names.split(","):
            for bit in bits:
                net = name.strip() + bit
                if direction == "input":
                    self.drivers[net].append(("port", net))
                else:
                    self.loads[net].append(("port", net))

    def add_instance(self, statement, lef_pins):
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        if master not in lef_pins:
            raise ValueError(f"{name}: master {master} is in no LEF")
        self.masters[name] = master
        pins = lef_pins[master]
        self.inputs[name] = {}
        self.outputs[name] = {}
        for pin, expression in split_connections(connections):
            nets = parse_expression(expression)
            bits = bus_bits(pins, pin)
            if bits:
                if len(nets) != len(bits):
                    raise ValueError(f"{name}/{pin}: {len(nets)} nets on {len(bits)} bits")
                pairs = [(f"{pin}[{bit}]", net) for bit, net in zip(bits, nets)]
            elif pin in pins and len(nets) == 1:
                pairs = [(pin, nets[0])]
            else:
                raise ValueError(f"{name}/{pin}: no such pin of {master}, or a bus on a scalar pin")
            for pin_bit, net in pairs:
                if net is None:
                    continue
                if pins[pin_bit] == "OUTPUT":
                    self.drivers[net].append((name, pin_bit))
                    self.outputs[name][pin_bit] = net
                elif pins[pin_bit] == "INPUT":
                    self.loads[net].append((name, pin_bit))
                    self.inputs[name][pin_bit] = net
                else:
                    self.drivers[net].append((name, pin_bit))
                    self.loads[net].append((name, pin_bit))


# =============================================================================
# Tracing
# =============================================================================

def is_scan_input(netlist, instance, pin):
    if instance == "port":
        return False
    master = netlist.masters[instance]
    if SCAN_FLOP.match(master):
        return pin == "SI"
    return master == TILE and TILE_SCAN_IN.match(pin) is not None


def is_scan_output(netlist, instance, pin):
    if instance == "port":
        return False
    master = netlist.masters[instance]
    if SCAN_FLOP.match(master):
        return pin in ("Q", "QN")
    return master == TILE and TILE_SCAN_OUT.match(pin) is not None


def is_buffer(netlist, instance):
    return instance != "port" and BUFFER.match(netlist.masters[instance]) is not None


def trace_output(netlist, latch):
    """Problems with the loads reached from the latch's Q, the scan inputs
    reached and the buffers passed."""
    problems = []
    reached = []
    passed = []
    net = netlist.outputs[latch].get("Q")
    if net is None:
        return [f"{latch}/Q drives no net"], reached, passed
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, depth = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if depth > MAX_DEPTH:
            problems.append(f"{latch}/Q: more than {MAX_DEPTH} buffers deep at net {net}")
            continue
        if len(netlist.drivers[net]) != 1:
            problems.append(f"{latch}/Q: net {net} has {len(netlist.drivers[net])} drivers")
        for instance, pin in netlist.loads[net]:
            if is_scan_input(netlist, instance, pin):
                reached.append(f"{instance}/{pin}")
            elif is_buffer(netlist, instance):
                passed.append(instance)
                for output in netlist.outputs[instance].values():
                    frontier.append((output, depth + 1))
            else:
                where = "port" if instance == "port" else netlist.masters[instance]
                problems.append(f"{latch}/Q reaches {pin if instance == 'port' else instance + '/' + pin} ({where})")
    if not reached and not problems:
        problems.append(f"{latch}/Q reaches no scan input")
    return problems, reached, passed


def trace_input(netlist, latch):
    """Problems with the source of the latch's D, the source pin and the
    buffers passed."""
    passed = []
    net = netlist.inputs[latch].get("D")
    if net is None:
        return [f"{latch}/D is not connected"], None, passed
    for depth in range(MAX_DEPTH + 1):
        drivers = netlist.drivers[net]
        if len(drivers) != 1:
            return [f"{latch}/D: net {net} has {len(drivers)} drivers"], None, passed
        instance, pin = drivers[0]
        if is_scan_output(netlist, instance, pin):
            return [], f"{instance}/{pin}", passed
        if not is_buffer(netlist, instance):
            where = "port" if instance == "port" else netlist.masters[instance]
            return [f"{latch}/D is driven from {pin if instance == 'port' else instance + '/' + pin} ({where})"], None, passed
        passed.append(instance)
        net = netlist.inputs[instance].get("A")
        if net is None:
            return [f"{latch}/D: buffer {instance} has no input net"], None, passed
    return [f"{latch}/D: more than {MAX_DEPTH} buffers deep"], None, passed


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the input and output of every lockup latch of a routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, read_lef_pins(args.lef))
    except (OSError, ValueError) as error:
        print(f"LOCKUP CHECK FAIL: {error}")
        return 1

    latches = sorted(name for name in netlist.masters if fnmatch.fnmatchcase(name, LATCH_NAME))
    problems = []
    figures = Counter()
    buffer_masters = Counter()
    for latch in latches:
        if not LATCH.match(netlist.masters[latch]):
            problems.append(f"{latch} is a {netlist.masters[latch]}, not a latch")
            continue
        output_problems, reached, output_buffers = trace_output(netlist, latch)
        input_problems, source, input_buffers = trace_input(netlist, latch)
        problems += output_problems + input_problems
        if source:
            kind = "tile" if netlist.masters[source.split("/")[0]] == TILE else "flop"
            figures[f"sources_{kind}"] += 1
        figures["scan_inputs"] += len(reached)
        figures["buffered_inputs"] += bool(input_buffers)
        figures["buffered_outputs"] += bool(output_buffers)
        for instance in input_buffers + output_buffers:
            buffer_masters[re.sub(r"_ASAP7_75t_\w+$", "", netlist.masters[instance])] += 1

    if not latches:
        problems.append(f"no instance matches {LATCH_NAME}")
    print(f"latches             {len(latches)}")
    print(f"from scan flops     {figures['sources_flop']}")
    print(f"from tile scan_out  {figures['sources_tile']}")
    print(f"scan inputs reached {figures['scan_inputs']}")
    print(f"buffered D          {figures['buffered_inputs']}")
    print(f"buffered Q          {figures['buffered_outputs']}")
    print(f"buffers passed      {' '.join(f'{name} {count}' for name, count in sorted(buffer_masters.items())) or 'none'}")
    for problem in problems[:40]:
        print(f"FAIL  {problem}")
    if len(problems) > 40:
        print(f"FAIL  ... and {len(problems) - 40} more")
    print(f"LOCKUP CHECK {'FAIL' if problems else 'PASS'}: {len(latches)} latches, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
