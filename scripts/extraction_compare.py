#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# extraction_compare.py : flow against sign-off extraction, by layer
# -----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
CLOCK_NET = re.compile(r"^(clock_|clk)")


def plain(name):
    return name.replace("\\", "")


# =============================================================================
# SPEF totals
# =============================================================================

def elmore(pins, caps, resistors):
    """Sum over the loads of the Elmore delay (ohm fF) from the driver."""
    drivers = [pin for pin, direction in pins if direction == "O"]
    loads = [pin for pin, direction in pins if direction == "I"]
    if len(drivers) != 1 or not loads or not resistors:
        return 0.0
    neighbours = {}
    for first, second, value in resistors:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    parent = {drivers[0]: (None, 0.0)}
    order = [drivers[0]]
    for node in order:
        for other, value in neighbours.get(node, ()):
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    below = {node: caps.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node][0]] += below[node]
    delay = {drivers[0]: 0.0}
    for node in order[1:]:
        upper, value = parent[node]
        delay[node] = delay[upper] + value * below[node]
    return sum(delay.get(load, 0.0) for load in loads)


def read_spef(path):
    """Total resistance (ohm), capacitance (fF) and Elmore sum (ohm fF)
    of every net. A coupling is put on whichever of its nodes is the
    net's own, as the sign-off writes some with the other net first."""
    names = {}
    totals = {}
    net = None
    section = None
    scale = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map":
                if line.startswith("*D_NET") or line.startswith("*PORTS"):
                    section = None
                elif line.startswith("*"):
                    key, name = line.split(maxsplit=1)
                    names[key] = plain(name.strip())
            if line.startswith("*D_NET"):
                key = line.split()[1]
                net = names.get(key, plain(key))
                section = None
                pins, caps, resistors, pin_names = [], {}, [], set()
                resistance = capacitance = 0.0
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
                pin_names = {pin for pin, _ in pins}
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                totals[net] = (resistance, capacitance * scale, elmore(pins, caps, resistors) * scale)
                net = None
            else:
                words = line.split()
                if section == "conn" and len(words) >= 3 and words[0] in ("*I", "*P"):
                    pins.append((words[1], words[2]))
                elif section == "res" and len(words) >= 4:
                    resistance += float(words[3])
                    resistors.append((words[1], words[2], float(words[3])))
                elif section == "cap" and len(words) >= 3:
                    value = float(words[-1])
                    capacitance += value
                    node = words[1]
                    if len(words) == 4 and not (node.startswith(key + ":") or node in pin_names):
                        node = words[2]
                    caps[node] = caps.get(node, 0.0) + value
    if scale is None:
        sys.exit(f"extraction_compare: {path} has no *C_UNIT line")
    if not totals:
        sys.exit(f"extraction_compare: no net read from {path}")
    return totals


# =============================================================================
# Routed lengths from the DEF
# =============================================================================

def via_cut(name):
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        return None
    return f"V{match.group(1)}"


def read_def(path):
    """Per net: length in um by layer and width class, cuts by layer, kind."""
    nets = {}
    units = 1000.0
    in_nets = False
    current = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
                continue
            elif words[:2] == ["END", "NETS"]:
                break
            if not in_nets:
                continue
            if words[0] == "-":
                name = plain(words[1])
                current = {"narrow": dict.fromkeys(LAYERS, 0.0), "wide": dict.fromkeys(LAYERS, 0.0),
                           "cuts": dict.fromkeys(CUTS, 0), "ndr": "NONDEFAULTRULE" in line,
                           "clock": "USE CLOCK" in line}
                nets[name] = current
                continue
            if current is None:
                continue
            if "NONDEFAULTRULE" in line:
                current["ndr"] = True
            if "USE CLOCK" in line:
                current["clock"] = True
            if words[0] not in ("+", "NEW") or len(words) < 3:
                continue
            start = 2 if words[0] == "NEW" else 3
            if words[0] == "+" and words[1] != "ROUTED":
                continue
            layer = words[start - 1]
            if layer not in LAYERS:
                continue
            if "RECT" in words:
                continue
            taper = "TAPER" in words
            points = point.findall(line)
            previous = None
            for x, y in points:
                if previous is not None:
                    px, py = previous
                    x = px if x == "*" else x
                    y = py if y == "*" else y
                    length = (abs(float(x) - float(px)) + abs(float(y) - float(py))) / units
                    kind = "wide" if current["ndr"] and not taper else "narrow"
                    current[kind][layer] += length
                previous = (x, y)
            for word in words[start:]:
                cut = via_cut(word)
                if cut in current["cuts"]:
                    current["cuts"][cut] += 1
    if not nets:
        sys.exit(f"extraction_compare: no NETS section in {path}")
    return nets


# =============================================================================
# Fits
# =============================================================================

def columns(nets, names):
    labels = [f"{layer}" for layer in LAYERS] + [f"{layer}w" for layer in LAYERS] + CUTS
    rows = []
    for name in names:
        net = nets[name]
        rows.append([net["narrow"][layer] for layer in LAYERS] + [net["wide"][layer] for layer in LAYERS]
                    + [net["cuts"][cut] for cut in CUTS])
    return labels, np.array(rows)


def fit(matrix, values, labels, least_length):
    """Least squares per unit length, on the columns with enough wire."""
    used = [index for index, label in enumerate(labels)
            if matrix[:, index].sum() >= (least_length if label.startswith("M") else 200)]
    solution, *_ = np.linalg.lstsq(matrix[:, used], values, rcond=None)
    return {labels[index]: value for index, value in zip(used, solution)}


def share_ratio(flow, signoff, matrix, labels, label):
    """Ratio of the sign-off's total to the flow's over nets whose wire is
    at least 90% on this layer and width class."""
    index = labels.index(label)
    length = matrix[:, :2 * len(LAYERS)].sum(axis=1)
    alone = (matrix[:, index] >= 0.9 * length) & (length > 2.0)
    if alone.sum() < 20:
        return None, int(alone.sum())
    return float(signoff[alone].sum() / flow[alone].sum()), int(alone.sum())


def main():
    parser = argparse.ArgumentParser(description="flow against sign-off extraction, by layer")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True, help="the flow's SPEF")
    parser.add_argument("--signoff", required=True, help="the sign-off's SPEF")
    parser.add_argument("--out", required=True, help="result table")
    parser.add_argument("--least-length", type=float, default=500.0,
                        help="um of wire a layer needs in a group to be fitted")
    args = parser.parse_args()

    flow = read_spef(args.flow)
    signoff = read_spef(args.signoff)
    nets = read_def(args.def_file)
    common = sorted(set(flow) & set(signoff) & set(nets))
    if len(common) < 0.9 * len(nets):
        sys.exit(f"extraction_compare: only {len(common)} of {len(nets)} routed nets are in both SPEFs")

    groups = {
        "signal": [n for n in common if not nets[n]["clock"] and not CLOCK_NET.match(n)],
        "clock": [n for n in common if nets[n]["clock"] or CLOCK_NET.match(n)],
    }
    lines = [
        "# Generated by scripts/extraction_compare.py; do not edit.",
        f"# def      {args.def_file}",
        f"# flow     {args.flow}",
        f"# signoff  {args.signoff}",
        f"# nets in both SPEFs and the DEF: {len(common)}",
        "#",
        "# Per net totals: R in ohm, C (ground and coupling) in fF. Fits are",
        "# least squares of each net's total against its wire per layer (um),",
        "# narrow (Mn) and wide, non-default (Mnw), and its cuts (Vn, ohm each).",
        "# ratio is sign-off over flow; alone is the ratio of totals over nets",
        "# with 90% of their wire on the layer.",
        "",
        "%-8s %-10s %8s %8s %8s %10s %12s %12s %8s %8s %7s" % (
            "group", "quantity", "nets", "flow", "signoff", "ratio", "", "", "", "", ""),
    ]
    for group, names in groups.items():
        flow_r = np.array([flow[n][0] for n in names])
        flow_c = np.array([flow[n][1] for n in names])
        sign_r = np.array([signoff[n][0] for n in names])
        sign_c = np.array([signoff[n][1] for n in names])
        for quantity, a, b in (("R_total", flow_r, sign_r), ("C_total", flow_c, sign_c)):
            lines.append("%-8s %-10s %8d %8.4g %8.4g %10.4f" % (group, quantity, len(names), a.sum(), b.sum(),
                                                                  b.sum() / a.sum()))
    lines.append("")
    lines.append("%-8s %-6s %-4s %10s %12s %12s %8s %8s %7s" % (
        "group", "column", "qty", "wire_um", "flow", "signoff", "ratio", "alone", "nets"))
    for group, names in groups.items():
        labels, matrix = columns(nets, names)
        for quantity, index in (("R", 0), ("C", 1)):
            a = np.array([flow[n][index] for n in names])
            b = np.array([signoff[n][index] for n in names])
            fa = fit(matrix, a, labels, args.least_length)
            fb = fit(matrix, b, labels, args.least_length)
            for label in labels:
                if label not in fa:
                    continue
                if label.startswith("V") and quantity == "C":
                    continue
                wire = matrix[:, labels.index(label)].sum()
                ratio = fb[label] / fa[label] if fa[label] else float("nan")
                alone, count = (None, 0)
                if label.startswith("M"):
                    alone, count = share_ratio(a, b, matrix, labels, label)
                lines.append("%-8s %-6s %-4s %10.1f %12.5g %12.5g %8.4f %8s %7d" % (
                    group, label, quantity, wire, fa[label], fb[label], ratio,
                    "-" if alone is None else "%.4f" % alone, count))
    lines.append("")
    lines.append("# Elmore delay summed over each net's loads, over the nets with 60% of")
    lines.append("# their wire on the layer; ratio is sign-off over flow.")
    lines.append("%-8s %-6s %7s %10s %12s %12s %8s" % ("group", "layer", "nets", "wire_um", "flow_ps", "signoff_ps",
                                                      "ratio"))
    for group, names in groups.items():
        labels, matrix = columns(nets, names)
        length = matrix[:, :2 * len(LAYERS)].sum(axis=1)
        flow_delay = np.array([flow[n][2] for n in names]) * 1e-3
        sign_delay = np.array([signoff[n][2] for n in names]) * 1e-3
        for layer in LAYERS:
            on_layer = matrix[:, labels.index(layer)] + matrix[:, labels.index(layer + "w")]
            chosen = (on_layer >= 0.6 * length) & (length > 2.0) & (flow_delay > 0) & (sign_delay > 0)
            if chosen.sum() < 5:
                continue
            lines.append("%-8s %-6s %7d %10.1f %12.1f %12.1f %8.4f" % (
                group, layer, chosen.sum(), length[chosen].sum(), flow_delay[chosen].sum(),
                sign_delay[chosen].sum(), sign_delay[chosen].sum() / flow_delay[chosen].sum()))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
