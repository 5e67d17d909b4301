#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_route.py : routed levels against router markers and slack
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import os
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
        for name in ("router_violations", "antenna_violations"):
            if name not in route:
                items.append(("routing", name, None, f"{name} missing from route.figures"))
            elif route[name] > 0:
                items.append(("routing", name, route[name], f"{int(route[name])} {name.replace('_', ' ')}"))
        for mode, figures in modes.items():
            for corner in ("ss", "ff"):
                for name, check in ((f"wns_ps_{corner}", "setup"), (f"worst_hold_ps_{corner}", "hold")):
                    if name not in figures:
                        items.append(("slack", f"{check}/{mode}/{corner.upper()}", None, f"{name} missing from final_{mode}.figures"))
                    elif figures[name] < 0:
                        items.append(("slack", f"{check}/{mode}/{corner.upper()}", figures[name], f"{check} {figures[name]:.1f} ps in {mode} at {corner.upper()}"))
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
