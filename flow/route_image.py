#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# route_image.py  Layout picture of the routed block
# ----------------------------------------------------------------------------

import argparse
import os

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the seven-metal stack, datatype 0
LAYERS = [
    (30, "#4f81bd", 2),   # M3
    (40, "#c0504d", 2),   # M4
    (50, "#9bbb59", 2),   # M5
    (60, "#8064a2", 1),   # M6
    (70, "#f79646", 1),   # M7
]
BOUNDARY = (235, 5)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed GDS as a small PNG")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--height", type=int, default=620)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(arguments.gds, False)
    view.clear_layers()

    # Stippled fills, so that the lower layers show through the upper ones.
    for number, colour, pattern in LAYERS:
        node = lay.LayerProperties()
        node.source = "%d/0" % number
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = 0
        view.insert_layer(view.end_layers(), node)

    # Macro outlines in black
    outline = lay.LayerProperties()
    outline.source = "%d/%d" % BOUNDARY
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    outline.width = 1
    view.insert_layer(view.end_layers(), outline)

    view.max_hier()
    view.zoom_fit()
    view.save_image(arguments.png, arguments.width, arguments.height)
    print("route_image: wrote %s (%d bytes)" % (arguments.png, os.path.getsize(arguments.png)))


if __name__ == "__main__":
    main()
