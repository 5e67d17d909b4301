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


def run(level_folder, pending):
    result = subprocess.run([sys.executable, "scripts/check_route.py", "--level", f"tkmu_tile={level_folder}",
                             "--pending", pending], capture_output=True, text=True)
    return result.returncode, result.stdout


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
    print("TEST PASS: clean figures pass, markers and an unlisted setup miss fail, a listed miss is open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
