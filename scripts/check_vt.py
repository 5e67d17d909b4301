#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_vt.py : SLVT share of the standard cells of each level
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# =============================================================================
# Targets of the specification
# =============================================================================

SLVT_MAX_PCT = 25.0

KIT_CELL = re.compile(r"^\\?(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# =============================================================================
# Netlist and DEF reading
# =============================================================================

def masters_of_netlist(path):
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s", text, re.M):
        raise ValueError(f"{path}: no module")
    body = re.sub(r"//[^\n]*", "", text)
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    return [match.group(1) for match in instance.finditer(body) if match.group(1) != "module"]


def masters_of_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def count_flavours(masters):
    flavours = Counter()
    others = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        match = KIT_CELL.match(master)
        if match:
            flavours[FLAVOURS[match.group(2)]] += 1
        else:
            others[master] += 1
    return flavours, others


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold each level's SLVT share of cells to its limit.")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "VIEW"),
                        help="level name and its netlist (.v) or DEF")
    arguments = parser.parse_args()

    lines, failures = [], 0
    for name, view in arguments.level:
        try:
            masters = masters_of_def(view) if view.endswith(".def") else masters_of_netlist(view)
        except (OSError, ValueError) as error:
            print(f"FAIL  cannot run: {error}")
            return 1
        flavours, others = count_flavours(masters)
        cells = sum(flavours.values())
        share = 100.0 * flavours["SLVT"] / cells if cells else 0.0
        passed = cells > 0 and share <= SLVT_MAX_PCT
        failures += not passed
        counts = ", ".join(f"{flavours[flavour]} {flavour}" for flavour in ("RVT", "LVT", "SLVT"))
        lines.append(f"{'pass' if passed else 'FAIL'}  slvt/{name:12s} {share:.1f}% of {cells} cells "
                     f"(limit {SLVT_MAX_PCT}%): {counts}, from {view}")
        if others:
            lines.append(f"      {'':17s} not counted: {sum(others.values())} instances of "
                         f"{', '.join(sorted(others)[:4])}")

    print("\n".join(lines))
    if failures:
        print(f"VT FAIL: {failures} of {len(arguments.level)} levels over the SLVT limit")
        return 1
    print(f"VT PASS: {len(arguments.level)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
