# -----------------------------------------------------------------------------
# tkmu_picture.py : small picture of the placed top
# -----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

# placed_def and picture_png are given on the command line (klayout -rd)

# =============================================================================
# Placed design
# =============================================================================

options = db.LoadLayoutOptions()
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder
lefs = [os.environ["KIT_TECH_LEF"]] + os.environ["KIT_CELL_LEFS"].split() + os.environ["TKMU_MACRO_LEFS"].split()
config.lef_files = [os.path.abspath(lef) for lef in lefs]
config.read_lef_with_def = False
# The kit's cell LEFs name a GDS view; their LEF outlines are enough here.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
placed = db.Layout()
placed.read(placed_def, options)
design = placed.top_cell()

# =============================================================================
# One box per instance, by kind
# =============================================================================

#           kind      layer  colour
kinds = [
            ("taps",   101,   0xc8ccd4),
            ("tiles",  102,   0xf0c870),
            ("srams",  103,   0x40a060),
            ("cells",  104,   0x2850a0),
]
picture = db.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("tkmu")
layers = {kind: picture.layer(number, 0) for kind, number, colour in kinds}

for inst in design.each_inst():
    name = inst.cell.name
    if name.startswith("VIA"):
        continue
    if name == "tkmu_tile":
        kind = "tiles"
    elif name.startswith("fakeregfile"):
        kind = "srams"
    elif name.startswith("TAPCELL"):
        kind = "taps"
    else:
        kind = "cells"
    if inst.bbox().empty():
        raise RuntimeError(f"{name} has no outline in the LEF files")
    top.shapes(layers[kind]).insert(inst.bbox())


# =============================================================================
# Drawing
# =============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for kind, number, colour in kinds:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = design.dbbox()
width = 1280
view.zoom_box(box)
view.save_image(picture_png, width, round(width * box.height() / box.width()) + 8)
