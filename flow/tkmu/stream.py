# -----------------------------------------------------------------------------
# stream.py : GDS of the top from its DEF and the cell layouts
# -----------------------------------------------------------------------------

# klayout -zz -rd tech=LYT -rd lefs=... -rd layout_def=DEF -rd layouts=...
#     -rd black_boxes=REGEX -rd top=NAME -rd gds=OUT -r stream.py

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = True

layout = pya.Layout()
layout.read(layout_def, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"stream: no cell {top} in the DEF")

# Cells keep only the layouts read from GDS; vias from the LEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(black_boxes) if black_boxes else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

result.write(gds)
print(f"stream: wrote {gds} with {result.cells()} cells")
