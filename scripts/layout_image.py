#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG picture of a GDS layout
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS layout into a PNG file.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", required=True, help="LAYER/DATATYPE=RRGGBB entries by commas, lowest first")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    view = lay.LayoutView()
    view.load_layout(arguments.gds, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Only the listed layers are drawn, so that the routing reads at this scale.
    view.clear_layers()
    for entry in arguments.layers.split(","):
        source, colour = entry.split("=")
        node = lay.LayerPropertiesNode()
        node.source = source + "@1"
        node.fill_color = int(colour, 16)
        node.frame_color = int(colour, 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)

    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, db.DBox(), False)


if __name__ == "__main__":
    main()
