#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_scan_sim.py : scan shift run on damaged netlist copies
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_bench import bench_text, read_ports, read_table  # noqa: E402

CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s.*\s(pass|FAIL)\b")


def read_members(path, wanted="flop"):
    members = {}
    with open(path) as handle:
        for line in handle:
            chain, position, kind, instance = line.split(maxsplit=3)
            if kind == wanted:
                members.setdefault(int(chain), []).append((int(position), instance.strip()))
    return members


def instance_span(text, name):
    """Start and end of one cell instance, written plain or escaped."""
    pattern = rf"^\s*\w+\s+(?:\\{re.escape(name)}|{re.escape(name)})\s+\("
    match = re.search(pattern, text, re.M)
    if not match:
        raise ValueError(f"no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.start(), end


def scan_input(text, name):
    start, end = instance_span(text, name)
    pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not pin:
        raise ValueError(f"{name} has no SI connection")
    return start + pin.start(1), start + pin.end(1), pin.group(1)


def hold_closed(text, name):
    """Tie a lockup latch's clock high, so that it never opens."""
    start, end = instance_span(text, name)
    pin = re.search(r"\.CLK\(([^()]*)\)", text[start:end])
    if not pin:
        raise ValueError(f"{name} has no CLK connection")
    return text[:start + pin.start(1)] + "1'b1" + text[start + pin.end(1):]


def cut(text, name):
    start, end, _ = scan_input(text, name)
    return text[:start] + text[end:]


def swap(text, first, second):
    edits = sorted([scan_input(text, first) + (first,), scan_input(text, second) + (second,)], reverse=True)
    nets = {edit[3]: edit[2] for edit in edits}
    for start, end, _, name in edits:
        other = second if name == first else first
        text = text[:start] + nets[other] + text[end:]
    return text


def run_case(arguments, name, text, design, chains, ports):
    folder = os.path.join(arguments.work, name)
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.v")
    bench = os.path.join(folder, "scan_tb.sv")
    files = os.path.join(folder, "files.f")
    log = os.path.join(folder, "scan.log")
    with open(netlist, "w") as handle:
        handle.write(text)
    with open(bench, "w") as handle:
        handle.write(bench_text(design, chains, ports))
    with open(arguments.models) as handle:
        models = handle.read()
    with open(files, "w") as handle:
        handle.write(models + "\n".join(arguments.link + [netlist, bench]) + "\n")

    command = shlex.split(arguments.simulator) + ["-f", files, "--top", f"{design}_scan_tb"]
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    elapsed = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = {int(match.group(1)): match.group(2) for match in map(CHAIN_LINE.match, lines) if match}
    verdict = next((line for line in reversed(lines) if line.startswith("SCAN ")), "no verdict")
    failed = {chain for chain, result in results.items() if result == "FAIL"}
    return status, verdict, results, failed, elapsed, log


def main():
    parser = argparse.ArgumentParser(description="Damage copies of a netlist and check that the scan run finds it.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--link", action="append", default=[], help="further netlists, left intact")
    parser.add_argument("--table", required=True)
    parser.add_argument("--members", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command before its file list")
    arguments = parser.parse_args()

    try:
        design, chains = read_table(arguments.table)
        ports = read_ports(arguments.netlist, design)
        members = read_members(arguments.members)
        with open(arguments.netlist) as handle:
            original = handle.read()
        first, last = chains[0].index, chains[-1].index
        if first == last or first not in members or last not in members:
            raise ValueError("two chains with flops of their own are needed")
        position, middle = members[last][len(members[last]) // 2]
        _, partner = members[first][len(members[first]) // 3]

        # Cases and the chains that must fail
        cases = [
            ("intact", original, set(), "unchanged copy"),
            ("cut", cut(original, middle), {last},
             f"SI of {middle} (chain {last}, flop {position}) left open"),
            ("swap", swap(original, middle, partner), {first, last},
             f"SI of {middle} (chain {last}) and {partner} (chain {first}) exchanged"),
        ]

        # A level with lockup latches must also fail where one never opens
        latches = read_members(arguments.members, "latch")
        if latches:
            chain = min(latches)
            position, latch = latches[chain][len(latches[chain]) // 2]
            cases.append(("closed", hold_closed(original, latch), {chain},
                          f"lockup latch {latch} (chain {chain}, after flop {position}) held closed"))
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot run: {error}")
        return 1

    failures = 0
    for name, text, expected, description in cases:
        status, verdict, results, failed, elapsed, log = run_case(arguments, name, text, design, chains, ports)
        complete = len(results) == len(chains)
        if expected:
            good = complete and status != 0 and verdict.startswith("SCAN FAIL") and failed == expected
        else:
            good = complete and status == 0 and verdict.startswith("SCAN PASS") and not failed
        failures += not good
        print(f"{'pass' if good else 'FAIL'}  {name:7s} {description}: chains failed "
              f"{sorted(failed) or 'none'}, expected {sorted(expected) or 'none'}, exit {status}, "
              f"{elapsed:.1f} s{'' if good else f' (see {log})'}")

    if failures:
        print(f"SCAN TEST FAIL: {failures} of {len(cases)} cases")
        return 1
    print(f"SCAN TEST PASS: {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
