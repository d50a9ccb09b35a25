#!/usr/bin/env python3
"""Draw a placed level as a PNG: cells, macros, pins and supply landing points."""

import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import LEVELS, PLATFORM, bbox, read_def, read_lefs  # noqa: E402

# layer, colour
LAYERS = {
    "die": (1, 0x808080),
    "cell": (2, 0x4a90d9),
    "scan": (3, 0xe8a33c),
    "macro": (4, 0x7fbf7f),
    "pin": (5, 0xe03030),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--png", type=Path, required=True)
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    lefs = [PLATFORM / "lef" / name for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_128x64.lef")] + arguments.lef
    masters = read_lefs(lefs)
    design = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(arguments.level)
    index = {name: layout.layer(number, 0) for name, (number, _) in LAYERS.items()}

    def box(rect):
        return db.DBox(*rect)

    top.shapes(index["die"]).insert(db.DPath([db.DPoint(design["die"][0], design["die"][1]),
                                              db.DPoint(design["die"][2], design["die"][1]),
                                              db.DPoint(design["die"][2], design["die"][3]),
                                              db.DPoint(design["die"][0], design["die"][3]),
                                              db.DPoint(design["die"][0], design["die"][1])], 0.5))
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            top.shapes(index["macro"]).insert(box(bbox(component, masters)))
        elif master["class"] == "CORE":
            kind = "scan" if component["master"].startswith("SDF") else "cell"
            top.shapes(index[kind]).insert(box(bbox(component, masters)))
    for name, pin in design["pins"].items():
        if pin["x"] is not None and pin["use"] not in ("POWER", "GROUND"):
            top.shapes(index["pin"]).insert(db.DBox(pin["x"] - 0.4, pin["y"] - 0.4, pin["x"] + 0.4, pin["y"] + 0.4))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for name, (number, colour) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    die_width = design["die"][2] - design["die"][0]
    die_height = design["die"][3] - design["die"][1]
    height = max(200, int(arguments.width * die_height / die_width) + 20)
    view.save_image(str(arguments.png), arguments.width, height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
