#!/usr/bin/env python3
"""Draw a GDS layout as a small PNG picture."""

import argparse

import klayout.db as db
import klayout.lay as lay

# M4 to M7 filled, the supply straps as outlines; rails, M2, M3 and cell insides would grey out the picture at this size
COLOURS = {(40, 0): 0x6fa8dc, (50, 0): 0x93c47d, (60, 0): 0x3d85c6, (70, 0): 0x38761d}
STRAPS = {(80, 0): 0xe69138, (90, 0): 0xcc0000}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()

    view.clear_layers()
    for (layer, datatype), colour in list(COLOURS.items()) + list(STRAPS.items()):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if (layer, datatype) in STRAPS else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    outline = lay.LayerPropertiesNode()
    outline.source = "235/0@1"
    outline.frame_color = 0x000000
    outline.dither_pattern = 1
    view.insert_layer(view.end_layers(), outline)
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "true")
    view.set_config("cell-box-color", "#000000")
    view.set_config("no-stipple", "false")
    view.set_config("default-text-size", "0")

    box = view.active_cellview().cell.dbbox()
    height = round(arguments.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, box, False)
    print(f"picture: {arguments.out}, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
