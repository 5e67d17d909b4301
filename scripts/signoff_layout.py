#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# signoff_layout.py : sign-off run against the layout it must describe
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("layout", type=Path)
    args = parser.parse_args()

    if not args.report.is_file():
        sys.exit(f"signoff_layout: {args.report} is missing")
    inputs = json.loads(args.report.read_text()).get("inputs", {})
    suffix = "/".join(args.layout.parts[-2:])
    recorded = [digest for name, digest in inputs.items() if name.endswith(suffix)]
    if len(recorded) != 1:
        sys.exit(f"signoff_layout: {args.report} lists {len(recorded)} inputs named {suffix}")

    digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
    if digest != recorded[0]:
        sys.exit(f"signoff_layout: {args.report} was run on another {suffix} "
                 f"({recorded[0][:12]}, this one is {digest[:12]})")
    print(f"signoff_layout: {args.report.parent.name} was run on this {suffix} ({digest[:12]})")


if __name__ == "__main__":
    main()
