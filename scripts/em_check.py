#!/usr/bin/env python3
# ============================================================================
# em_check.py : supply currents against the LEF's current-density limits
# ============================================================================

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

# Grid of the wire index, and the distance within which a via is taken as
# the one that a current segment crosses
BUCKET_UM = 50.0
VIA_REACH_UM = 3.0


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def read_lef(path):
    """Layers in stack order: name, type, limit, minimum width."""
    layers = []
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, re.M)
        table = re.search(r"^\s*DCCURRENTDENSITY\b", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        layers.append({
            "name": name,
            "kind": kind.group(1),
            "limit": float(limit.group(1)) if limit else None,
            "table": bool(table) and not limit,
            "width": float(width.group(1)) if width else None,
        })
    return layers


# ----------------------------------------------------------------------------
# Special wiring of the DEF
# ----------------------------------------------------------------------------
def read_def(path, nets):
    """Rectangles of each net's wires by layer, and its vias with their cuts."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        body = " ".join(words)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if layers and rowcol:
            vias[words[1]] = (layers.group(1), layers.group(3), int(rowcol.group(1)) * int(rowcol.group(2)))
        elif layers:
            vias[words[1]] = (layers.group(1), layers.group(3), 1)
        else:
            cut_rects = re.findall(r"\+ RECT (\S+)", body)
            vias[words[1]] = (None, None, max(1, len(cut_rects)))

    wires = {net: defaultdict(list) for net in nets}
    placed_vias = {net: [] for net in nets}
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no SPECIALNETS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        body = " ".join(words)
        for route in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER | NEW ", body)[1:]:
            head = route.split()
            layer, width = head[0], float(head[1]) / scale
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                last = points[-1] if points else (None, None)
                px = last[0] if x == "*" else float(x) / scale
                py = last[1] if y == "*" else float(y) / scale
                points.append((px, py))
            after = route[route.rfind(")") + 1:].split()
            if after and after[0] in vias and points:
                lower, upper, cuts = vias[after[0]]
                placed_vias[net].append((lower, upper, cuts, points[-1]))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                half = width / 2
                if y0 == y1:
                    box = (min(x0, x1) - half, y0 - half, max(x0, x1) + half, y0 + half)
                else:
                    box = (x0 - half, min(y0, y1) - half, x0 + half, max(y0, y1) + half)
                wires[net][layer].append(box)
    return wires, placed_vias


def bucket_index(boxes):
    index = defaultdict(list)
    for box in boxes:
        for i in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
            for j in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                index[(i, j)].append(box)
    return index


def inside(point, box, slack=1e-3):
    return box[0] - slack <= point[0] <= box[2] + slack and box[1] - slack <= point[1] <= box[3] + slack


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Supply currents against the LEF's current-density limits")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--ir", required=True, help="folder of NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--level", required=True)
    options = parser.parse_args()

    def result(ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<34} {detail}")
        return ok

    try:
        layers = read_lef(options.lef)
        wires, vias = read_def(options.layout, options.nets)
    except (OSError, ValueError) as error:
        result(False, f"em {options.level}", str(error))
        return 1
    by_name = {layer["name"]: position for position, layer in enumerate(layers)}
    passed = True

    for net in options.nets:
        path = f"{options.ir}/{net}.current.csv"
        try:
            with open(path, newline="") as stream:
                rows = list(csv.reader(stream))
        except OSError as error:
            passed &= result(False, f"em {options.level} {net}", f"cannot read {path}: {error.strerror}")
            continue
        if len(rows) < 2:
            passed &= result(False, f"em {options.level} {net}", f"{path} holds no segment")
            continue

        index = {layer: bucket_index(boxes) for layer, boxes in wires[net].items()}
        worst = {}
        counts = defaultdict(int)
        guessed = defaultdict(int)
        in_pins = defaultdict(int)
        unread = 0
        for row in rows[1:]:
            # Each row: lower layer, x, y, upper layer, x, y, current in A
            try:
                lower, upper = row[0], row[3]
                x0, y0, x1, y1, amperes = (float(row[index]) for index in (1, 2, 4, 5, 6))
            except (IndexError, ValueError):
                unread += 1
                continue
            if lower not in by_name or upper not in by_name or math.isnan(amperes):
                unread += 1
                continue
            milliamperes = abs(amperes) * 1e3

            if lower == upper:
                # A wire: its width is across the segment, from the widest
                # shape of the net's wiring that holds both nodes. Segments
                # that no such shape holds lie in the pins of cells and
                # macros, whose metal is the library's, and are counted apart.
                start, end = (x0, y0), (x1, y1)
                horizontal = y0 == y1
                width = 0.0
                bucket = (int(x0 // BUCKET_UM), int(y0 // BUCKET_UM))
                for box in index.get(lower, {}).get(bucket, []):
                    if inside(start, box) and inside(end, box):
                        size = box[3] - box[1] if horizontal else box[2] - box[0]
                        width = max(width, size)
                if width == 0.0:
                    in_pins[lower] += 1
                    continue
                key, density = lower, milliamperes / width
            else:
                # A via: the current is shared by the cuts of the nearest
                # via between the two layers, or taken by one cut.
                low, high = sorted((by_name[lower], by_name[upper]))
                if high - low != 2 or layers[low + 1]["kind"] != "CUT":
                    unread += 1
                    continue
                cut = layers[low + 1]
                pair = {layers[low]["name"], layers[high]["name"]}
                cuts = None
                nearest = VIA_REACH_UM
                for via_lower, via_upper, via_cuts, point in vias[net]:
                    if via_lower is not None and {via_lower, via_upper} != pair:
                        continue
                    distance = min(math.dist(point, (x0, y0)), math.dist(point, (x1, y1)))
                    if distance <= nearest:
                        nearest, cuts = distance, via_cuts
                if cuts is None:
                    cuts = 1
                    guessed[cut["name"]] += 1
                key, density = cut["name"], milliamperes / cuts

            counts[key] += 1
            if key not in worst or density > worst[key][0]:
                worst[key] = (density, x0, y0)

        if unread:
            passed &= result(False, f"em {options.level} {net}", f"{unread} rows of {path} not understood")
        for name in in_pins:
            if name not in worst:
                print(f"NOTE  {'em ' + options.level + ' ' + net + ' ' + name:<34} {in_pins[name]} segments, all in cell or macro pins, not judged")
        for name in sorted(worst, key=lambda layer_name: by_name[layer_name]):
            layer = layers[by_name[name]]
            density, x, y = worst[name]
            limit = layer["limit"]
            unit = "mA/um" if layer["kind"] == "ROUTING" else "mA/cut"
            note = f", {guessed[name]} taken as one cut" if guessed[name] else ""
            if in_pins[name]:
                note += f", {in_pins[name]} in cell or macro pins not judged"
            if layer["table"] or limit is None:
                note += ", no single DCCURRENTDENSITY AVERAGE value in the LEF"
            ok = limit is not None and density <= limit
            passed &= result(ok, f"em {options.level} {net} {name}",
                             f"{density:.3f} {unit} at ({x:.2f}, {y:.2f}), limit {limit} {unit}, {counts[name]} segments{note}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
