# -----------------------------------------------------------------------------
# tkmu_picture.py : small picture of the placed top
# -----------------------------------------------------------------------------

import os

import klayout.db as db
import klayout.lay as lay

# =============================================================================
# Placed design
# =============================================================================

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["KIT_TECH_LEF"]] \
    + os.environ["KIT_CELL_LEFS"].split() \
    + os.environ["TKMU_MACRO_LEFS"].split()
config.read_lef_with_def = False
# The kit's cell LEFs name a GDS view; their LEF outlines are enough here.
config.macro_resolution_mode = 1
placed = db.Layout()
placed.read("build/tkmu/place.def", options)
design = placed.top_cell()

# =============================================================================
# One box per instance, by kind
# =============================================================================

colours = {
    "die": 0xffffff,
    "taps": 0xc8ccd4,
    "tiles": 0xf0c870,
    "srams": 0x40a060,
    "cells": 0x2850a0,
}
picture = db.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("tkmu")
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(colours)}

top.shapes(layers["die"]).insert(design.bbox())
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
    top.shapes(layers[kind]).insert(inst.bbox())

# =============================================================================
# Drawing
# =============================================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for number, (kind, colour) in enumerate(colours.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0@1"
    node.fill_color = colour
    node.frame_color = 0x404040 if kind == "die" else colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(design.dbbox())
view.save_image("doc/tkmu_placed.png", 1280, 330)
