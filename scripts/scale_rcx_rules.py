#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scale_rcx_rules.py : extraction rules scaled by layer
# -----------------------------------------------------------------------------

import argparse
import re
import sys

METAL = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
NUMBER = re.compile(r"^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")


def read_factors(path):
    """{metal number: (resistance, capacitance)} from the factor table."""
    factors = {}
    with open(path) as table:
        for line in table:
            words = line.split(maxsplit=3)
            if not words or words[0].startswith("#") or words[0] == "layer":
                continue
            match = re.match(r"^M(\d+)$", words[0])
            if not match:
                continue
            if len(words) < 4:
                sys.exit(f"scale_rcx_rules: {path}: {words[0]} needs both factors and a reason")
            resistance, capacitance = float(words[1]), float(words[2])
            if not (0.5 <= resistance <= 2.0 and 0.5 <= capacitance <= 2.0):
                sys.exit(f"scale_rcx_rules: {path}: factors of {words[0]} out of 0.5 to 2.0")
            factors[int(match.group(1))] = (resistance, capacitance)
    if not factors:
        sys.exit(f"scale_rcx_rules: no layer factor in {path}")
    return factors


def scale_value(text, factor):
    if factor == 1.0:
        return text
    return "%.6g" % (float(text) * factor)


def scale(lines, factors):
    """Each DIST row of a resistance table (RESOVER) is 'spacing spacing
    width resistance'; of a capacitance table 'spacing coupling fringe
    resistance'. Only the resistance and the two capacitances are scaled."""
    out = []
    layer = None
    table = None
    in_dist = False
    seen = set()
    counts = {"resistance": 0, "capacitance": 0}
    for number, line in enumerate(lines, 1):
        words = line.split()
        match = METAL.match(line)
        if match:
            layer = int(match.group(1))
            table = "res" if match.group(2) == "RESOVER" else "cap"
            out.append(line)
            continue
        if words[:1] == ["DIST"]:
            in_dist = True
            out.append(line)
            continue
        if words[:2] == ["END", "DIST"]:
            in_dist = False
            out.append(line)
            continue
        if not in_dist:
            out.append(line)
            continue
        if len(words) != 4 or not all(NUMBER.match(word) for word in words):
            sys.exit(f"scale_rcx_rules: line {number} is no row of four numbers: {line.rstrip()}")
        if layer not in factors:
            out.append(line)
            continue
        seen.add(layer)
        resistance, capacitance = factors[layer]
        if table == "res":
            words[3] = scale_value(words[3], resistance)
            counts["resistance"] += 1
        else:
            words[1] = scale_value(words[1], capacitance)
            words[2] = scale_value(words[2], capacitance)
            words[3] = scale_value(words[3], resistance)
            counts["capacitance"] += 1
        out.append(" ".join(words) + "\n")
    missing = set(factors) - seen
    if missing:
        sys.exit("scale_rcx_rules: no table of layer %s in the rules" % ", ".join(f"M{m}" for m in sorted(missing)))
    if in_dist:
        sys.exit("scale_rcx_rules: the rules end inside a DIST table")
    return out, counts


def main():
    parser = argparse.ArgumentParser(description="extraction rules scaled by layer")
    parser.add_argument("--rules", required=True, help="the kit's rules file")
    parser.add_argument("--factors", required=True, help="factor table, layer resistance capacitance reason")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rules) as rules:
        lines = rules.readlines()
    if not lines or not lines[0].startswith("Extraction Rules"):
        sys.exit(f"scale_rcx_rules: {args.rules} does not start as extraction rules")
    factors = read_factors(args.factors)
    out, counts = scale(lines, factors)
    with open(args.out, "w") as rules:
        rules.writelines(out)
    print("scale_rcx_rules: %s, %d resistance rows and %d capacitance rows scaled on %s" % (
        args.out, counts["resistance"], counts["capacitance"],
        " ".join("M%d %.3f/%.3f" % (m, *factors[m]) for m in sorted(factors))))


if __name__ == "__main__":
    main()
