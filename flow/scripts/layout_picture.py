"""Picture of a routed layout, from its GDS, for the run records."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 routing layers (GDS layer, datatype 0)
METALS = {
    "M1": (19, 0x9aa0a6), "M2": (20, 0x1f77b4), "M3": (30, 0xd62728), "M4": (40, 0x2ca02c),
    "M5": (50, 0xff7f0e), "M6": (60, 0x9467bd), "M7": (70, 0x17becf), "M8": (80, 0x8c564b),
    "M9": (90, 0xe377c2),
}
BOUNDARY = 235
MACRO = 1000

NUMBER = r"-?\d+(?:\.\d+)?"


# Outline of each macro from its LEF's SIZE, with the layout's origin at its lower left corner
def read_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(rf"^\s*SIZE ({NUMBER}) BY ({NUMBER}) ;", body, re.MULTILINE)
            if not size or re.search(r"^\s*ORIGIN ", body, re.MULTILINE):
                sys.exit(f"{path}: macro {name} has no SIZE, or an ORIGIN")
            sizes[name] = (float(size[1]), float(size[2]))
    return sizes


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("picture")
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--layers", default="M1,M2,M3,M4,M5,M6,M7",
                    help="routing layers to draw, lowest first")
parser.add_argument("--macro-lef", nargs="*", default=[], help="LEFs of macros to draw as outlines")
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# later layers are drawn on top
for name in arguments.layers.split(","):
    number, colour = METALS[name]
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

outline = lay.LayerProperties()
outline.source = f"{BOUNDARY}/0@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

# The SRAMs are drawn as filled outlines of their LEF size, and cells that the GDS holds only by
# name are hidden, since KLayout's named frames for them have labels that run off the picture.
sizes = read_sizes(arguments.macro_lef)
layout = view.cellview(0).layout()
macro_layer = layout.layer(MACRO, 0)
for cell in layout.each_cell():
    for instance in cell.each_inst():
        if instance.cell.name in sizes:
            width, height = sizes[instance.cell.name]
            outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
            cell.shapes(macro_layer).insert(outline.transformed(instance.trans))
view.set_config("ghost-cells-visible", "false")
macros = lay.LayerProperties()
macros.source = f"{MACRO}/0@1"
macros.fill_color = 0x404040
macros.frame_color = 0x000000
macros.dither_pattern = 2
view.insert_layer(view.end_layers(), macros)

view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
height = max(200, int(arguments.width * box.height() / box.width()))
view.resize(arguments.width, height)
view.zoom_fit()
view.save_image(arguments.picture, arguments.width, height)
