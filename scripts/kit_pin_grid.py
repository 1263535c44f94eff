#!/usr/bin/env python3
# ============================================================================
# kit_pin_grid.py : off-grid pin markers traced to a kit macro
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GRID_NM = 5


def fail(message):
    print(f"FAIL  kit pin grid      {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Placements from DEF
# ----------------------------------------------------------------------------
def placements(path, master):
    found = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+" + re.escape(master) + r"\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found.append((match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)))
    return found


# ----------------------------------------------------------------------------
# Off-grid vertices and labels of the macro's pin layer
# ----------------------------------------------------------------------------
def off_grid_points(gds, cell_name, layer):
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(cell_name):
        fail(f"{gds} has no cell {cell_name}")
    cell = layout.cell(cell_name)
    points = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                text = shape.text.transformed(shapes.trans())
                vertices = [(text.x, text.y)]
            else:
                polygon = shape.polygon.transformed(shapes.trans())
                vertices = [(point.x, point.y) for point in polygon.each_point_hull()]
            for x, y in vertices:
                if x % GRID_NM or y % GRID_NM:
                    points.add((x, y))
            shapes.next()
    return points


# ----------------------------------------------------------------------------
# Markers of one rule
# ----------------------------------------------------------------------------
def markers(path, rule):
    root = ElementTree.parse(path).getroot()
    found = []
    for item in root.iter("item"):
        if item.findtext("category").strip("'") != rule:
            continue
        value = item.find("values")[0].text
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[1])]
        found.append((round(numbers[0] * 1000), round(numbers[1] * 1000)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block", required=True, help="block master placed in the top")
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--macro", required=True, help="kit macro placed in the block")
    parser.add_argument("--macro-gds", required=True)
    parser.add_argument("--layer", type=int, required=True, help="GDS layer of the pin shapes")
    args = parser.parse_args()

    blocks = placements(args.top_def, args.block)
    macros = placements(args.block_def, args.macro)
    if not blocks or not macros:
        fail(f"no placement of {args.block} in {args.top_def} or of {args.macro} in {args.block_def}")
    if any(orient != "N" for *_, orient in blocks + macros):
        fail("only unrotated placements are traced")

    # Kit points in top coordinates, for every copy of the block
    local = off_grid_points(args.macro_gds, args.macro, args.layer)
    if not local:
        fail(f"{args.macro_gds} has no off-grid shape on layer {args.layer}")
    expected = set()
    for _, block_x, block_y, _ in blocks:
        for _, macro_x, macro_y, _ in macros:
            expected |= {(block_x + macro_x + x, block_y + macro_y + y) for x, y in local}

    found = markers(args.lyrdb, args.rule)
    if not found:
        fail(f"no marker of {args.rule} in {args.lyrdb}")
    stray = [point for point in found if point not in expected]
    if stray:
        x, y = stray[0]
        fail(f"{len(stray)} of {len(found)} markers of {args.rule} lie on no off-grid shape of "
             f"{args.macro}, first at ({x / 1000:.3f}, {y / 1000:.3f})")
    print(f"PASS  kit pin grid      {len(found)} markers of {args.rule}, each on an off-grid pin shape "
          f"of {args.macro} as the kit draws it, in {len(blocks)} copies of {args.block}")


if __name__ == "__main__":
    main()
