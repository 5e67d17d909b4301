#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_route.py : routed levels against router markers and slack
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def read_pending(path):
    keys = []
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not line.startswith("#"):
                    keys.append(words[0])
    return keys


# Straight segments of the clock trunk's nets, by net: routed to the rule
# and tapered to the default rule, in um. Only runs of min_run or more
# count, since the router tapers the short pieces at the pins.
def trunk_segments(def_path, rule, min_run=5.0):
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(TAPER\s+)?\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    units = None
    segments = {}
    rules = {}
    net = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1) if re.match(r"clock_(trunk|branch)_", match.group(1)) else None
                if net:
                    segments[net] = [0.0, 0.0]
                    rules[net] = None
            if not net:
                continue
            match = re.search(r"NONDEFAULTRULE\s+(\S+)", line)
            if match:
                rules[net] = match.group(1)
            for segment in pattern.finditer(line):
                _, taper, x0, y0, x1, y1 = segment.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if units is None:
                    raise ValueError(f"{def_path} gives no distance units ahead of its nets")
                length = (abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))) / units
                if length >= min_run:
                    segments[net][1 if taper else 0] += length
    for net, rule_name in rules.items():
        if rule_name != rule:
            segments[net] = None
    return segments


def listed(keys, level, check, item):
    wanted = [f"{level}:{check}", f"{level}:{check}:{item}"]
    return any(fnmatch.fnmatchcase(name, key) or fnmatch.fnmatchcase(key, name) for key in keys for name in wanted)


def main():
    parser = argparse.ArgumentParser(description="Fail on router markers or negative slack that the pending list lacks.")
    parser.add_argument("--level", action="append", required=True, help="NAME=BUILD_FOLDER")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--trunk", action="append", default=[], help="LEVEL=RULE: the trunk nets of LEVEL are routed to RULE")
    arguments = parser.parse_args()

    keys = read_pending(arguments.pending)
    trunk_rules = dict(entry.split("=", 1) for entry in arguments.trunk)
    failures, lines = 0, []
    for entry in arguments.level:
        level, folder = entry.split("=", 1)
        reports = os.path.join(folder, "reports")
        try:
            route = read_figures(os.path.join(reports, "route.figures"))
            modes = {mode: read_figures(os.path.join(reports, f"final_{mode}.figures")) for mode in ("func", "shift")}
        except OSError as error:
            lines.append(f"FAIL  {level:10s} cannot run: {error}")
            failures += 1
            continue

        items = []
        markers = route.get("router_violations")
        if markers is None:
            drc = [os.path.join(reports, name) for name in ("route.drc.rpt", "route_drc.rpt")
                   if os.path.exists(os.path.join(reports, name))]
            if drc:
                with open(drc[0]) as handle:
                    markers = float(len(re.findall(r"^\s*violation type:", handle.read(), re.M)))
        if markers is None:
            items.append(("routing", "router_violations", None, "no router marker count and no router DRC report"))
        elif markers > 0:
            items.append(("routing", "router_violations", markers, f"{int(markers)} router violations"))
        if route.get("antenna_violations", 0) > 0:
            items.append(("routing", "antenna_violations", route["antenna_violations"],
                          f"{int(route['antenna_violations'])} antenna violations"))

        # Per corner: the tile's final_MODE.figures or the top's final.slacks
        slacks = {}
        for mode, figures in modes.items():
            for corner in ("ss", "ff"):
                slacks[(mode, corner, "setup")] = figures.get(f"wns_ps_{corner}")
                slacks[(mode, corner, "hold")] = figures.get(f"worst_hold_ps_{corner}")
        combined = os.path.join(reports, "final.slacks")
        if os.path.exists(combined):
            table = read_figures(combined)
            for mode, prefix in (("func", ""), ("shift", "shift_")):
                for corner in ("ss", "ff"):
                    for check in ("setup", "hold"):
                        value = table.get(f"{prefix}{corner}_{check}_ps")
                        if value is not None:
                            slacks[(mode, corner, check)] = min(value, 0.0) if check == "setup" else value
        for (mode, corner, check), value in sorted(slacks.items()):
            item = f"{check}/{mode}/{corner.upper()}"
            if value is None:
                items.append(("slack", item, None, f"{check} slack of {mode} at {corner.upper()} missing"))
            elif value < 0:
                items.append(("slack", item, value, f"{check} {value:.1f} ps in {mode} at {corner.upper()}"))
        # A rule whose width the kit does not allow is tapered away whole
        if level in trunk_rules:
            rule = trunk_rules[level]
            try:
                segments = trunk_segments(os.path.join(folder, "final.def"), rule)
            except (OSError, ValueError) as error:
                segments = {}
                items.append(("clock_rule", "final.def", None, f"cannot read the trunk: {error}"))
            on_rule = {net: runs for net, runs in segments.items() if runs is not None}
            if not on_rule:
                items.append(("clock_rule", rule, None, f"no trunk net carries the rule {rule}"))
            for net, runs in sorted(segments.items()):
                if runs is None:
                    items.append(("clock_rule", net, None, f"trunk net {net} has no rule {rule}"))
                elif runs[1] > 0 or runs[0] == 0:
                    items.append(("clock_rule", net, runs[1],
                                  f"trunk net {net}: {runs[0]:.1f} um on rule {rule}, {runs[1]:.1f} um tapered"))
            if on_rule and not any(item[0] == "clock_rule" for item in items):
                total = sum(runs[0] for runs in on_rule.values())
                lines.append(f"pass  {level:10s} {len(on_rule)} trunk nets on rule {rule}, {total:.1f} um, none tapered")

        if not items:
            lines.append(f"pass  {level:10s} no router markers, no negative slack")
        for check, item, value, text in items:
            known = value is not None and listed(keys, level, check, item)
            lines.append(f"{'open' if known else 'FAIL'}  {level:10s} {text}{' (listed in pending)' if known else ''}")
            failures += 0 if known else 1

    print("\n".join(lines))
    print(f"ROUTE {'FAIL' if failures else 'PASS'}: {failures} unlisted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
