#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# box_variants.py : black boxes of a flat reference with their parameters
# -----------------------------------------------------------------------------

import argparse
import re
import sys

BOX = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\(")
NAMED = re.compile(r"^//\s*([A-Za-z_][A-Za-z0-9_$]*):\s*([A-Za-z_][A-Za-z0-9_$]*)\s*#\((.*)\)\s*$")
SETTING = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(
        description="Print one line for each black box: its name, its module and NAME=VALUE for each parameter.")
    parser.add_argument("boxes")
    parser.add_argument("--skip", action="append", default=[], help="module left out, with all its variants")
    arguments = parser.parse_args()

    with open(arguments.boxes) as handle:
        lines = handle.readlines()

    # Boxes built with parameters carry a comment that names their module
    variants = {}
    for line in lines:
        named = NAMED.match(line)
        if named:
            settings = [f"{name}={value.strip()}" for name, value in SETTING.findall(named.group(3))]
            variants[named.group(1)] = (named.group(2), settings)

    for line in lines:
        box = BOX.match(line)
        if not box:
            continue
        name = box.group(1)
        module, settings = variants.get(name, (name, []))
        if module in arguments.skip:
            continue
        if any(" " in setting for setting in settings):
            print(f"box_variants: parameter with a blank in {name}: {settings}", file=sys.stderr)
            return 1
        print(" ".join([name, module] + settings))
    return 0


if __name__ == "__main__":
    sys.exit(main())
