#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_floorplan.py : the floorplan check fails on a damaged DEF
# -----------------------------------------------------------------------------

import re
import subprocess
import sys
import tempfile


def run(arguments):
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py", *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    tile_def = sys.argv[1]
    chains = sys.argv[2]
    with open(tile_def) as handle:
        text = handle.read()

    # Clean input passes
    status, output = run(["--tile", tile_def, "--tile-chains", chains])
    if status != 0:
        print(output)
        print("TEST FAIL: the check fails on the flow's own DEF")
        return 1

    # The clock pin moved to the north edge and one SI pin cut off its chain
    die = re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text)
    top = die.group(1)
    damaged = re.sub(r"(- clk \+ NET clk[^;]*?\+ (?:PLACED|FIXED) \(\s*-?\d+\s+)(-?\d+)", lambda match: match.group(1) + top, text, count=1, flags=re.S)
    damaged = re.sub(r"\(\s*(\S+)\s+SI\s*\)", "", damaged, count=1)
    if damaged.count("SI )") + damaged.count("SI)") == text.count("SI )") + text.count("SI)"):
        print("TEST FAIL: the damage was not applied")
        return 1
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.write(damaged)
    status, output = run(["--tile", handle.name, "--tile-chains", chains])
    expected = ["FAIL  pins/south/clk", "FAIL  tile/clock_pin", "FAIL  scan/stitched"]
    missing = [line for line in expected if line not in output]
    if status == 0 or missing:
        print(output)
        print(f"TEST FAIL: the damaged DEF was not caught: {missing}")
        return 1
    print("TEST PASS: clean DEF passes, damaged DEF fails on " + ", ".join(line.split()[1] for line in expected))
    return 0


if __name__ == "__main__":
    sys.exit(main())
