#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_lockup.py : the lockup check fails on damaged netlists
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

INSTANCE = r"^\s*({master})\s+({name})\s*\((.*?)\);"


def statement(text, master, name):
    match = re.search(INSTANCE.format(master=master, name=name), text, re.S | re.M)
    if not match:
        raise ValueError(f"no instance {name} of {master}")
    return match


def connection(body, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)
    if not match:
        raise ValueError(f"no single net on pin {pin}")
    return match.group(1).strip()


def reconnect(text, match, pin, net):
    """The text with one pin of the matched instance moved to another net."""
    body = match.group(3)
    new_body = re.sub(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".{pin}({net})", body, count=1)
    return text[:match.start(3)] + new_body + text[match.end(3):]


def run(check, netlist, lefs):
    command = [sys.executable, check, "--netlist", netlist] + [word for lef in lefs for word in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run the lockup check on damaged copies of a routed netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_lockup.py")
    os.makedirs(args.work, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()

    latch = statement(text, r"DLLx\w+", r"lockup_\w+")
    latch_name = latch.group(2)
    latch_q = connection(latch.group(3), "Q")
    flop = statement(text, r"SDFHx\w+", r"\S+")
    flop_name = flop.group(2)
    flop_d = connection(flop.group(3), "D")
    gate = statement(text, r"NAND2x\w+", r"\S+")
    gate_y = connection(gate.group(3), "Y")
    end = text.rindex("endmodule")

    # A flop's D on the latch's output, directly and through an assign, then
    # the latch's D on a NAND gate
    cases = [
        ("assign joins Q to a flop's D", text[:end] + f"assign {flop_d} = {latch_q};\n" + text[end:],
         f"FAIL  {latch_name}/Q reaches {flop_name}/D"),
        ("Q reaches a flop's D", reconnect(text, flop, "D", latch_q),
         f"FAIL  {latch_name}/Q reaches {flop_name}/D"),
        ("D driven from a NAND gate", reconnect(text, latch, "D", gate_y),
         f"FAIL  {latch_name}/D is driven from {gate.group(2)}/Y"),
    ]
    failures = 0
    for label, damaged, expected in cases:
        path = os.path.join(args.work, re.sub(r"\W+", "_", label).strip("_") + ".v")
        with open(path, "w") as handle:
            handle.write(damaged)
        status, output = run(check, path, args.lef)
        with open(path[:-2] + ".log", "w") as handle:
            handle.write(output)
        if status != 0 and expected in output and "LOCKUP CHECK FAIL" in output:
            print(f"pass  {label}: {expected[6:]}")
        else:
            print(output)
            print(f"TEST FAIL: {label} was not caught")
            failures += 1
        os.remove(path)
    print(f"LOCKUP TEST {'FAIL' if failures else 'PASS'}: {len(cases) - failures} of {len(cases)} damaged netlists fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
