#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prepare_netlist.py : netlist copy for the equivalence check
# -----------------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def bridge_latches(text, pattern):
    """Join each scan lockup latch's output net to its input, where the
    latch drives scan inputs alone, directly or through buffers and hold
    delay cells. With the
    scan enable held at 0 the scan flops ignore those inputs, so the
    function is unchanged."""
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        pins = {}
        for connection in CONNECTION.finditer(match.group(3)):
            net = connection.group(2).strip()
            offset = match.start(3)
            pins[connection.group(1)] = (net, offset + connection.start(2), offset + connection.end(2))
            loads.setdefault(net, []).append((master, name, connection.group(1)))
        instances[name] = (master, pins, match.start(), match.end())

    latches = [name for name, (master, _, _, _) in instances.items() if re.match(pattern, master)]
    if not latches:
        raise ValueError(f"no latch of {pattern}")

    def scan_inputs_only(net, driver, seen):
        for master, name, pin in loads.get(net, []):
            if name == driver:
                continue
            if pin == "SI" and master.startswith("SDF"):
                continue
            if pin == "A" and master.startswith(("BUF", "HB")) and name not in seen:
                seen.add(name)
                if scan_inputs_only(instances[name][1]["Y"][0], name, seen):
                    continue
            return False
        return True

    edits = []
    for name in latches:
        master, pins, start, end = instances[name]
        if set(pins) != {"CLK", "D", "Q"}:
            raise ValueError(f"latch {name} has pins {sorted(pins)}")
        data, output = pins["D"][0], pins["Q"][0]
        if not scan_inputs_only(output, name, set()):
            raise ValueError(f"latch {name} drives more than scan inputs")
        edits.append((start, end, ""))
        for load_master, load_name, load_pin in loads[output]:
            if load_name == name:
                continue
            _, load_start, load_end = instances[load_name][1][load_pin]
            edits.append((load_start, load_end, data + (" " if data.startswith("\\") else "")))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text, len(latches)


def main():
    parser = argparse.ArgumentParser(description="Drop output ports and physical-only cells from a flat netlist.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-port", action="append", default=[])
    parser.add_argument("--bridge-latches", metavar="MASTER_PATTERN",
                        help="join the output of each latch of these masters to its input")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    removed, turned = 0, 0
    kept = []
    for line in lines:
        if PHYSICAL.match(line):
            removed += 1
            continue
        for port in arguments.drop_port:
            declaration = re.match(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", line)
            if declaration:
                line = f"{declaration.group(1)}wire{declaration.group(2) or ''} {port};\n"
                turned += 1
        kept.append(line)

    text = "".join(kept)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print("prepare_netlist: no module header", file=sys.stderr)
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in arguments.drop_port if port not in ports]
    if missing or turned != len(arguments.drop_port):
        print(f"prepare_netlist: ports not found as outputs: {missing or arguments.drop_port}", file=sys.stderr)
        return 1
    ports = [name for name in ports if name not in arguments.drop_port]
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]

    bridged = 0
    if arguments.bridge_latches:
        try:
            text, bridged = bridge_latches(text, arguments.bridge_latches)
        except ValueError as error:
            print(f"prepare_netlist: {error}", file=sys.stderr)
            return 1

    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"prepare_netlist: {removed} physical cells removed, ports dropped: {' '.join(arguments.drop_port) or 'none'}"
          f", {bridged} latches bridged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
