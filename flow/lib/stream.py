# -----------------------------------------------------------------------------
# stream.py : routed DEF to GDS with the kit's cell layouts
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# =============================================================================
# Cell layouts
# =============================================================================

libraries = []
for path in arguments.cells:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

# =============================================================================
# Routed design
# =============================================================================

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
config = options.lefdef_config
# The technology file names its LEF relative to the DEF's folder, and a
# LEF that is not found only costs the vias, with a warning. Absolute
# paths are given instead.
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
config.macro_layouts = libraries
# Cells come from their GDS and stay instances.
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# =============================================================================
# Checks and output
# =============================================================================

placed = {inst.cell.name for inst in top.each_inst()}
empty = sorted(name for name in placed if layout.cell(name).bbox().empty() and not name.startswith("VIA"))
if empty:
    sys.exit(f"stream: cells without layout: {' '.join(empty[:10])}")

layout.write(arguments.out)
print(f"stream: {arguments.out}, top {top.name}, {len(placed)} cell kinds, {top.child_instances()} instances")
