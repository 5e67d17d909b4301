#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prepare_netlist.py : netlist copy for the equivalence check
# -----------------------------------------------------------------------------

import argparse
import re
import sys

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def main():
    parser = argparse.ArgumentParser(description="Drop output ports and physical-only cells from a flat netlist.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--drop-port", action="append", default=[])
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

    with open(arguments.target, "w") as handle:
        handle.write(text)
    print(f"prepare_netlist: {removed} physical cells removed, ports dropped: {' '.join(arguments.drop_port) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
