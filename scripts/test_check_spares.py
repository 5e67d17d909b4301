#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_check_spares.py : DEF reader and spare plan on small inputs
# -----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import CheckError, Plan  # noqa: E402
from layout_reader import LayoutError, read_def, read_lef  # noqa: E402

LEF = """VERSION 5.8 ;
SITE core
  SIZE 0.054 BY 0.27 ;
END core
MACRO INVx2_TEST
  CLASS CORE ;
  SIZE 0.162 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END INVx2_TEST
MACRO NAND2x1_TEST
  CLASS CORE ;
  SIZE 0.27 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2x1_TEST
MACRO TIELOx1_TEST
  CLASS CORE TIELOW ;
  SIZE 0.108 BY 0.27 ;
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_TEST
MACRO FLOP_TEST
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
  PIN CLK
    USE CLOCK ;
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END FLOP_TEST
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS {units} ;
DIEAREA ( 0 0 ) ( {die_x} {die_y} ) ;
ROW ROW_0 core 0 0 N DO 100 BY 1 STEP {site} 0 ;
ROW ROW_1 core 0 {row} FS DO 100 BY 1 STEP {site} 0 ;
COMPONENTS 3 ;
    - inv0 INVx2_TEST + PLACED ( {inv_x} 0 ) N ;
    - inv1 INVx2_TEST + SOURCE DIST + PLACED ( {inv_x} {row} ) E ;
    - tie0 TIELOx1_TEST + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 1 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -10 -10 ) ( 10 10 )
        + PLACED ( 0 100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) ( inv0 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( * 300 ) ;
    - t ( tie0 L ) ( inv1 A ) + USE SIGNAL ;
END NETS
END DESIGN
"""


def small_def(units):
    scale = units / 1000
    return DEF.format(units=units, die_x=int(5400 * scale), die_y=int(540 * scale), site=int(54 * scale),
                      row=int(270 * scale), inv_x=int(1080 * scale))


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def refused(reader, path):
    try:
        reader(path)
    except (LayoutError, CheckError):
        return True
    return False


def main():
    folder = tempfile.mkdtemp()
    lef = write(folder, "cells.lef", LEF)
    macros = read_lef([lef])
    failures = []

    # Units: the same layout in two database units reads the same
    places = []
    for units in (1000, 2000):
        design = read_def(write(folder, f"small_{units}.def", small_def(units)))
        turned = design.components["inv1"]
        places.append((design.die, design.centre(design.components["inv0"], macros),
                       design.centre(turned, macros), design.net_of("inv1", "A"), design.port_net.get("a")))
    if places[0] != places[1]:
        failures.append(f"the layout reads differently at 1000 and 2000 units: {places}")
    if places[0][2] != (1.08 + 0.27 / 2, 0.27 + 0.162 / 2):
        failures.append(f"an E cell's centre reads {places[0][2]}, its size not turned")
    if places[0][3] != "t" or places[0][4] != "a":
        failures.append("net connections or the port net were not read")

    # Inputs that the reader must refuse
    text = small_def(1000)
    broken = {
        "an unknown statement": text.replace("DIEAREA", "FLOORPLAN ( 0 0 ) ;\nDIEAREA"),
        "a component count that disagrees": text.replace("COMPONENTS 3 ;", "COMPONENTS 4 ;"),
        "a component without its orientation": text.replace("( 0 0 ) N ;\nEND", "( 0 0 ) ;\nEND"),
        "a connection cut short": text.replace("( tie0 L ) ( inv1 A )", "( tie0 L ) ( inv1 )"),
        "a net on every component": text.replace("- t ( tie0 L )", "- t ( * L )"),
        "no UNITS": text.replace("UNITS DISTANCE MICRONS 1000 ;\n", ""),
        "no END DESIGN": text.replace("END DESIGN\n", ""),
    }
    for label, damaged in broken.items():
        if not refused(read_def, write(folder, "broken.def", damaged)):
            failures.append(f"the DEF reader took {label}")
    if not refused(lambda path: read_lef([path]), write(folder, "broken.lef", LEF.replace("  SIZE 0.27 BY 0.27 ;\n", ""))):
        failures.append("the LEF reader took a macro without SIZE")

    # Plan: one tie for every eight tied pins, the gate in every fourth group
    plan_path = write(folder, "plan.tsv", "# kind\tmaster\tcount\tgroups\nflop\tFLOP_TEST\t2\tall\n"
                      "nand\tNAND2x1_TEST\t3\tall\ninv\tINVx2_TEST\t1\tfourth\ntie\tTIELOx1_TEST\t8\tinputs\n")
    plan = Plan(plan_path)
    counts = (plan.counts(0, macros), plan.counts(1, macros))
    if counts != ({"flop": 2, "nand": 3, "inv": 1, "tie": 2}, {"flop": 2, "nand": 3, "tie": 1}):
        failures.append(f"plan counts read {counts}")
    if not refused(Plan, write(folder, "broken.tsv", "nand\tNAND2x1_TEST\t3\n")):
        failures.append("the plan reader took a row of three fields")
    if not refused(Plan, write(folder, "broken.tsv", "flop\tFLOP_TEST\t2\tall\n")):
        failures.append("the plan reader took a plan without a tie row")

    # A check that cannot read its input fails
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.py"),
                             "--level", "tkmu_tile", "--def", os.path.join(folder, "missing.def"), "--lef", lef,
                             "--plan", plan_path, "--sites", os.path.join(folder, "missing.txt"), "--reach", "15"],
                            capture_output=True, text=True)
    if result.returncode == 0 or "SPARE CHECK FAIL: cannot run" not in result.stdout:
        failures.append(f"a missing DEF did not fail the check: {result.stdout.strip()}")

    for failure in failures:
        print(f"TEST FAIL: {failure}")
    if failures:
        return 1
    print("TEST PASS: the DEF reader is unit-free and refuses broken input, plan counts hold, a missing DEF fails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
