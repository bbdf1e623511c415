#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# image.py  Layout picture of the placed block
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from check_floorplan import core_of, is_tap, read_def, read_sizes, size_of  # noqa: E402

COLOURS = {
    "cells": "#9aa5b1",
    "fakeram_256x128": "#2f6db5",
    "fakeram7_64x256": "#d9822b",
    "fakeram7_128x64": "#e8b04a",
    "fakeregfile_64x64": "#3c9a5f",
    "pins": "#c0392b",
    "outline": "#000000",
}


def main():
    parser = argparse.ArgumentParser(description="Draw the placed DEF as a small PNG")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = read_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef"))
    layout_data = read_def(arguments.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("bgc")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

    # Outline, core, cells, macros and pins
    die = layout_data["die"]
    core = core_of(layout_data)
    top.shapes(layers["outline"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]), db.DPoint(die[2], die[3]),
                                                   db.DPoint(die[0], die[3]), db.DPoint(die[0], die[1])], 0.6))
    top.shapes(layers["outline"]).insert(db.DPath([db.DPoint(core[0], core[1]), db.DPoint(core[2], core[1]), db.DPoint(core[2], core[3]),
                                                   db.DPoint(core[0], core[3]), db.DPoint(core[0], core[1])], 0.2))
    for component in layout_data["components"]:
        if not component["placed"] or is_tap(component):
            continue
        x, y, _ = component["placed"]
        width, height = size_of(component, sizes)
        box(component["master"] if component["master"] in COLOURS else "cells", x, y, x + width, y + height)
    for pin in layout_data["pins"]:
        if pin["box"] and pin["use"] not in ("POWER", "GROUND"):
            left, bottom, right, top_edge = pin["box"]
            box("pins", left - 0.6, bottom - 0.6, right + 0.6, top_edge + 0.6)

    view = lay.LayoutView()
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for name, colour in COLOURS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (list(COLOURS).index(name) + 1, index + 1)
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0
        properties.width = 2 if name == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 3, die[1] - 3, die[2] + 3, die[3] + 3))
    height = int(arguments.width * (die[3] - die[1] + 6) / (die[2] - die[0] + 6))
    view.save_image(arguments.png, arguments.width, height)
    print("wrote %s (%d x %d pixels)" % (arguments.png, arguments.width, height))


if __name__ == "__main__":
    main()
