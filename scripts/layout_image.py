#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG picture of a GDS layout
# ============================================================================

import argparse

import klayout.db as db
import klayout.lay as lay


def read_places(path):
    """Lower left corners of the placed components of a DEF, in um."""
    places = {}
    scale = 1000.0
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            fields = line.split()
            if "(" in fields:
                at = fields.index("(")
                places[fields[1]] = (float(fields[at + 1]) / scale, float(fields[at + 2]) / scale)
    return places


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS layout into a PNG file.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", required=True, help="LAYER/DATATYPE=RRGGBB entries by commas, lowest first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--box", help="X0,Y0,X1,Y1 in um: draw only this window")
    parser.add_argument("--def", dest="def_file", help="DEF of the layout, for the places of marked cells")
    parser.add_argument("--mark", action="append", default=[],
                        help="RECORD=LAYER/DATATYPE: a square on that layer at each cell that an ECO record adds")
    arguments = parser.parse_args()

    view = lay.LayoutView()
    index = view.load_layout(arguments.gds, False)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell

    # Markers of ECO cells, 6 um wide so that they read at this scale
    if arguments.mark:
        places = read_places(arguments.def_file)
        for entry in arguments.mark:
            record, target = entry.split("=")
            layer_number, datatype = (int(part) for part in target.split("/"))
            shapes = top.shapes(layout.layer(layer_number, datatype))
            for line in open(record):
                fields = line.split()
                if len(fields) == 3 and fields[0] == "added" and fields[1] in places:
                    x, y = places[fields[1]]
                    shapes.insert(db.DBox(x - 1.0, y - 1.0, x + 5.0, y + 5.0))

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

    box = db.DBox(*(float(value) for value in arguments.box.split(","))) if arguments.box else top.dbbox()
    height = int(arguments.width * box.height() / box.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, box, False)


if __name__ == "__main__":
    main()
