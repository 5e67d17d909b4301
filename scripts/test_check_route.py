#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_route.py : the route check fails on damaged figures
# -----------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys
import tempfile


def run(level_folder, pending, level="tkmu_tile", extra=()):
    result = subprocess.run([sys.executable, "scripts/check_route.py", "--level", f"{level}={level_folder}",
                             "--pending", pending, *extra], capture_output=True, text=True)
    return result.returncode, result.stdout


# The top's figures and a DEF with only the units and the trunk's nets
def trunk_copy(top_folder, work):
    copy = os.path.join(work, "tkmu")
    os.makedirs(os.path.join(copy, "reports"))
    for name in ("route.figures", "route.drc.rpt", "route_drc.rpt", "final_func.figures", "final_shift.figures",
                 "final.slacks"):
        source = os.path.join(top_folder, "reports", name)
        if os.path.exists(source):
            shutil.copy(source, os.path.join(copy, "reports", name))
    kept = []
    keep = False
    in_nets = False
    with open(os.path.join(top_folder, "final.def")) as handle:
        for line in handle:
            if line.startswith("UNITS") or line.startswith("END DESIGN"):
                kept.append(line)
            elif line.startswith("NETS"):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    keep = re.match(r"clock_(trunk|branch)_", match.group(1)) is not None
                if keep:
                    kept.append(line)
    text = "".join(kept[:1]) + "NETS 0 ;\n" + "".join(kept[1:]) + "END NETS\n"
    return copy, text


def main():
    folder = sys.argv[1]
    work = tempfile.mkdtemp()
    copy = os.path.join(work, "tkmu_tile")
    os.makedirs(os.path.join(copy, "reports"))
    for name in ("route.figures", "final_func.figures", "final_shift.figures"):
        shutil.copy(os.path.join(folder, "reports", name), os.path.join(copy, "reports", name))
    empty = os.path.join(work, "pending")
    open(empty, "w").close()

    status, output = run(copy, empty)
    if status != 0:
        print(output)
        print("TEST FAIL: the check fails on the flow's own figures")
        return 1

    # Three router markers and a setup miss at SS
    path = os.path.join(copy, "reports", "route.figures")
    text = re.sub(r"^router_violations\s+\d+", "router_violations  3", open(path).read(), flags=re.M)
    open(path, "w").write(text)
    path = os.path.join(copy, "reports", "final_func.figures")
    text = re.sub(r"^wns_ps_ss\s+\S+", "wns_ps_ss          -5.00", open(path).read(), flags=re.M)
    open(path, "w").write(text)

    status, output = run(copy, empty)
    if status == 0 or "FAIL  tkmu_tile  3 router violations" not in output or "FAIL  tkmu_tile  setup -5.0 ps in func at SS" not in output:
        print(output)
        print("TEST FAIL: the damaged figures were not caught")
        return 1

    # A pending row covers the slack but not the markers
    listed = os.path.join(work, "pending_slack")
    open(listed, "w").write("tkmu_tile:slack:setup/func/SS   a listed miss\n")
    status, output = run(copy, listed)
    if status == 0 or "open  tkmu_tile  setup -5.0 ps in func at SS (listed in pending)" not in output:
        print(output)
        print("TEST FAIL: a listed miss was not taken as open, or the markers passed")
        return 1

    # The trunk: routed to its rule, then one long run tapered and one net
    # without the rule
    if len(sys.argv) > 2:
        copy, text = trunk_copy(sys.argv[2], work)
        trunk = ["--trunk", "tkmu=clock_trunk"]
        path = os.path.join(copy, "final.def")
        open(path, "w").write(text)
        status, output = run(copy, empty, "tkmu", trunk)
        if status != 0 or "none tapered" not in output:
            print(output)
            print("TEST FAIL: the check fails on the trunk as routed")
            return 1
        lines = text.split("\n")
        start = next(index for index, line in enumerate(lines) if re.match(r"\s*-\s+clock_trunk_0\s", line))
        tapered = False
        for index in range(start, len(lines)):
            match = re.match(r"(\s*(?:\+ ROUTED|NEW) M[67] )\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", lines[index])
            if match:
                x0, y0, x1, y1 = match.group(2, 3, 4, 5)
                run_length = abs(int(x0 if x1 == "*" else x1) - int(x0)) + abs(int(y0 if y1 == "*" else y1) - int(y0))
            if match and run_length >= 20000:
                lines[index] = match.group(1) + "TAPER " + lines[index][len(match.group(1)):]
                tapered = True
                break
        rule_free = next(index for index, line in enumerate(lines) if re.match(r"\s*-\s+clock_trunk_1\s", line))
        for index in range(rule_free, len(lines)):
            if "NONDEFAULTRULE" in lines[index]:
                lines[index] = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", lines[index])
                break
        open(path, "w").write("\n".join(lines))
        status, output = run(copy, empty, "tkmu", trunk)
        if not tapered or status == 0 or "FAIL  tkmu       trunk net clock_trunk_0:" not in output \
                or "FAIL  tkmu       trunk net clock_trunk_1 has no rule clock_trunk" not in output:
            print(output)
            print("TEST FAIL: a tapered trunk run or a trunk net without its rule was not caught")
            return 1

    print("TEST PASS: clean figures pass, markers and an unlisted setup miss fail, a listed miss is open"
          + ("; a tapered trunk run and a trunk net without its rule fail" if len(sys.argv) > 2 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
