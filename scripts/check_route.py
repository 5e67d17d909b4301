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


def listed(keys, level, check, item):
    wanted = [f"{level}:{check}", f"{level}:{check}:{item}"]
    return any(fnmatch.fnmatchcase(name, key) or fnmatch.fnmatchcase(key, name) for key in keys for name in wanted)


def main():
    parser = argparse.ArgumentParser(description="Fail on router markers or negative slack that the pending list lacks.")
    parser.add_argument("--level", action="append", required=True, help="NAME=BUILD_FOLDER")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    keys = read_pending(arguments.pending)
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
