#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_scale_rcx_rules.py : scaled rules checked, damaged inputs refused
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scale_rcx_rules import METAL, read_factors  # noqa: E402


def scale(rules, factors, out):
    return subprocess.run([sys.executable, "scripts/scale_rcx_rules.py", "--rules", rules, "--factors", factors,
                           "--out", out], capture_output=True, text=True)


def compare(kit_path, scaled_path, factors):
    """Every number of the scaled copy against the kit's: spacings and
    widths as they were, resistance and capacitance by the layer's factor."""
    faults = []
    kit = open(kit_path).readlines()
    scaled = open(scaled_path).readlines()
    if len(kit) != len(scaled):
        return [f"{len(scaled)} lines against the kit's {len(kit)}"]
    layer = table = None
    in_dist = False
    rows = 0
    for number, (old, new) in enumerate(zip(kit, scaled), 1):
        match = METAL.match(old)
        if match:
            layer, table = int(match.group(1)), match.group(2)
        words = old.split()
        if words[:1] == ["DIST"]:
            in_dist = True
        elif words[:2] == ["END", "DIST"]:
            in_dist = False
        if not in_dist or words[:1] == ["DIST"]:
            if old != new:
                faults.append(f"line {number} changed outside a table row")
            continue
        resistance, capacitance = factors.get(layer, (1.0, 1.0))
        expected = [1.0, 1.0, 1.0, resistance] if table == "RESOVER" else [1.0, capacitance, capacitance, resistance]
        for column, (a, b, factor) in enumerate(zip(words, new.split(), expected)):
            a, b = float(a), float(b)
            if abs(b - a * factor) > 1e-5 * abs(a * factor) + 1e-30:
                faults.append(f"line {number} column {column}: {b} for {a} x {factor}")
        rows += 1
    if rows < 100:
        faults.append(f"only {rows} table rows compared")
    return faults


def main():
    parser = argparse.ArgumentParser(description="scaled rules checked, damaged inputs refused")
    parser.add_argument("--rules", required=True, help="the kit's rules file")
    parser.add_argument("--factors", required=True)
    args = parser.parse_args()

    work = tempfile.mkdtemp()
    out = os.path.join(work, "scaled.rules")
    passed = failed = 0

    def verdict(name, good, detail=""):
        nonlocal passed, failed
        if good:
            passed += 1
            print(f"pass  {name}")
        else:
            failed += 1
            print(f"FAIL  {name} {detail}")

    # The committed factors
    result = scale(args.rules, args.factors, out)
    faults = compare(args.rules, out, read_factors(args.factors)) if result.returncode == 0 else [result.stderr]
    verdict("committed factors scale exactly the resistance and capacitance columns", not faults,
            "; ".join(faults[:5]))

    # A check that passes everything is no check: a copy with its
    # capacitance scaled twice must be found out.
    doubled = {layer: (r, c * c) for layer, (r, c) in read_factors(args.factors).items()}
    verdict("comparison finds a copy scaled by other factors", bool(compare(args.rules, out, doubled)))

    # Damaged inputs, each of which must be refused
    lines = open(args.rules).readlines()
    row = next(index for index, line in enumerate(lines) if line.startswith("0.018 "))
    damaged = os.path.join(work, "damaged.rules")
    with open(damaged, "w") as file:
        file.writelines(lines[:row] + [" ".join(lines[row].split()[:3]) + "\n"] + lines[row + 1:])
    verdict("a table row of three numbers is refused", scale(damaged, args.factors, out).returncode != 0)

    unknown = os.path.join(work, "unknown.tsv")
    with open(unknown, "w") as file:
        file.write("layer resistance capacitance reason\nM12 1.0 1.1 no such layer\n")
    verdict("a factor of a layer the rules lack is refused", scale(args.rules, unknown, out).returncode != 0)

    wild = os.path.join(work, "wild.tsv")
    with open(wild, "w") as file:
        file.write("layer resistance capacitance reason\nM4 1.0 11.0 a decimal point lost\n")
    verdict("a factor out of range is refused", scale(args.rules, wild, out).returncode != 0)

    bare = os.path.join(work, "bare.tsv")
    with open(bare, "w") as file:
        file.write("layer resistance capacitance reason\nM4 1.0 0.95\n")
    verdict("a factor without a reason is refused", scale(args.rules, bare, out).returncode != 0)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
