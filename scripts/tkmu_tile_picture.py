# -----------------------------------------------------------------------------
# tkmu_tile_picture.py : small picture of the routed tile
# -----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--height", type=int, default=640)
arguments = parser.parse_args()

# =============================================================================
# Routed design
# =============================================================================

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in arguments.lef]
config.read_lef_with_def = False
# LEF outlines are enough for boxes, and the instance names tell the kind.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = 1
routed = db.Layout()
routed.read(arguments.def_file, options)
design = routed.top_cell()

# =============================================================================
# One box per instance, by kind
# =============================================================================

#           kind           layer  colour
kinds = [
            ("fill",        101,   0xe4e6ea),
            ("logic",       102,   0x9aa8c0),
            ("hold",        103,   0xe0b050),
            ("flops",       104,   0x2850a0),
            ("clock",       105,   0xc83030),
]
picture = db.Layout()
picture.dbu = routed.dbu
top = picture.create_cell("tkmu_tile")
layers = {kind: picture.layer(number, 0) for kind, number, colour in kinds}


def kind_of(cell_name, instance_name):
    if cell_name.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill"
    if cell_name.startswith(("ICG", "clkbuf")) or instance_name.startswith(("clkbuf", "clock_")):
        return "clock"
    if cell_name.startswith("SDF"):
        return "flops"
    if instance_name.startswith("hold"):
        return "hold"
    return "logic"


for inst in design.each_inst():
    name = inst.cell.name
    if name.startswith("VIA") or inst.bbox().empty():
        continue
    kind = kind_of(name, str(inst.property(1) or ""))
    top.shapes(layers[kind]).insert(inst.bbox())
top.shapes(layers["fill"]).insert(design.bbox())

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
view.zoom_box(box)
view.save_image(arguments.png, round(arguments.height * box.width() / box.height()) + 8, arguments.height)
