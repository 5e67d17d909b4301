# -----------------------------------------------------------------------------
# tkmu_picture.py : small picture of the routed top and its clock trunk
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
            ("trunk",  105,   0xd02020),
]
picture = db.Layout()
picture.dbu = placed.dbu
top = picture.create_cell("tkmu")
layers = {kind: picture.layer(number, 0) for kind, number, colour in kinds}

for inst in design.each_inst():
    name = inst.cell.name
    if name.startswith(("VIA", "FILLER")):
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
# Clock trunk
# =============================================================================

# Each trunk net is drawn from its driver to every load as a bent line
# 1.5 um wide, so that it shows at the picture's scale.
text = open(placed_def).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
dbu_def = int(text.split("UNITS DISTANCE MICRONS")[1].split()[0])
places = {}
for line in components.split(";"):
    fields = line.split()
    if len(fields) > 2 and fields[0] == "-" and fields[1].startswith(("clock_", "u_tile_")):
        at = fields.index("(")
        x, y = int(fields[at + 1]) / dbu_def, int(fields[at + 2]) / dbu_def
        # A tile's clock pin is at the middle of its south edge
        places[fields[1]] = (x + 14.4, y) if fields[1].startswith("u_tile_") else (x, y)
nets = text[text.index("\nNETS"):text.index("END NETS")]
trunk = picture.layer(105, 0)
half = 0.75
for block in nets.split(";"):
    fields = block.split()
    if len(fields) < 2 or not (fields[1].startswith("clock_trunk") or fields[1].startswith("clock_branch")):
        continue
    ends = [fields[index + 1] for index, field in enumerate(fields[:fields.index("+")] if "+" in fields else fields)
            if field == "(" and fields[index + 1] in places]
    if not ends:
        continue
    driver = places[ends[0]]
    for load in ends[1:]:
        x0, y0 = driver
        x1, y1 = places[load]
        for box in (db.DBox(min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half),
                    db.DBox(x1 - half, min(y0, y1) - half, x1 + half, max(y0, y1) + half)):
            top.shapes(trunk).insert(box)
for name, (x, y) in places.items():
    if name.startswith(("clock_root", "clock_node", "clock_output", "clock_south", "clock_north")):
        top.shapes(trunk).insert(db.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0))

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
