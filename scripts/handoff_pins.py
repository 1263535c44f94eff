#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py : pin table of a final DEF
# ============================================================================

import argparse
import csv
import re
import sys
from collections import OrderedDict

EDGES = ("north", "east", "south", "west")

PIN_START = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = PIN_START.match(line)
                if start:
                    direction = re.search(r"DIRECTION (\w+)", start.group(2))
                    use = re.search(r"USE (\w+)", start.group(2))
                    current = {"name": start.group(1),
                               "direction": direction.group(1).lower() if direction else "",
                               "use": use.group(1).lower() if use else "signal",
                               "shapes": []}
                    pins.append(current)
                    continue
                for layer in LAYER.finditer(line):
                    current["shapes"].append((layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]))
                placed = PLACED.search(line)
                if placed:
                    current["origin"] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None or not pins:
        sys.exit(f"{path}: no units, die area or pins")
    return units, die, pins


def pin_shape(pin):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    x0, y0 = pin["origin"]
    return layer, x0 + (x1 + x2) / 2, y0 + (y1 + y2) / 2, x2 - x1, y2 - y1


def edge_of(x, y, die):
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description="Pin table of a final DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv", help="one row a pin")
    parser.add_argument("--rst", help="one row a bus and edge, as a reStructuredText table")
    parser.add_argument("--title", default="Signal pins")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    rows = []
    for pin in pins:
        if pin["use"] in ("power", "ground") or not pin["shapes"] or "origin" not in pin:
            continue
        layer, x, y, width, height = pin_shape(pin)
        rows.append({"port": pin["name"], "direction": pin["direction"], "layer": layer,
                     "edge": edge_of(x, y, die), "x_um": x / units, "y_um": y / units,
                     "size_um": f"{width / units:.2f} x {height / units:.2f}"})

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=["port", "direction", "edge", "layer", "x_um", "y_um", "size_um"])
            writer.writeheader()
            for row in sorted(rows, key=lambda row: (EDGES.index(row["edge"]), row["port"])):
                writer.writerow(dict(row, x_um=f"{row['x_um']:.3f}", y_um=f"{row['y_um']:.3f}"))

    # Buses by edge and layer
    groups = OrderedDict()
    for row in rows:
        bit = BIT.match(row["port"])
        base = bit.group(1) if bit else row["port"]
        index = int(bit.group(2)) if bit else None
        groups.setdefault((row["edge"], base, row["layer"], row["direction"], row["size_um"]), []).append((index, row))

    table = []
    for (edge, base, layer, direction, size), members in groups.items():
        along = "x_um" if edge in ("north", "south") else "y_um"
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        positions = [member[1][along] for member in members]
        indices = [member[0] for member in members if member[0] is not None]
        if indices:
            name = f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{base}[{indices[0]}]"
        else:
            name = base
        first, last = positions[0], positions[-1]
        steps = sorted({round(abs(b - a), 3) for a, b in zip(positions, positions[1:])})
        pitch = "" if not steps else (f"{steps[0]:.2f}" if len(steps) == 1 else f"{steps[0]:.2f} to {steps[-1]:.2f}")
        span = f"{first:.2f}" if len(positions) == 1 else f"{first:.2f} to {last:.2f}"
        coordinate = "x" if along == "x_um" else "y"
        table.append((EDGES.index(edge), min(positions), edge, name, direction, str(len(members)), layer,
                      size, f"{coordinate} = {span}", pitch))
    table.sort()

    if args.rst:
        header = ("Edge", "Port", "Dir", "Bits", "Layer", "Size, um", "Position, um", "Pitch, um")
        body = [row[2:] for row in table]
        widths = [max(len(header[column]), *(len(row[column]) for row in body)) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        line = lambda cells: "   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
        with open(args.rst, "w") as handle:
            name = args.rst.split("/")[-1]
            handle.write(".. " + "=" * 74 + "\n")
            handle.write(f".. {name} : pin table, generated from the final DEF\n")
            handle.write(".. " + "=" * 74 + "\n")
            handle.write(".. Written by scripts/handoff_pins.py (make pin-table). Edit the script,\n")
            handle.write(".. not this file.\n\n")
            handle.write(f".. table:: {args.title}\n\n")
            handle.write(f"   {rule}\n{line(header)}\n   {rule}\n")
            for row in body:
                handle.write(line(row) + "\n")
            handle.write(f"   {rule}\n")

    print(f"{len(rows)} signal pins, {len(table)} groups, die {die[2] / units:.2f} x {die[3] / units:.2f} um")


if __name__ == "__main__":
    main()
