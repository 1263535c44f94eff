#!/usr/bin/env python3
# ============================================================================
# antenna_report.py : verdict and gate names of a strict antenna run
# ============================================================================
# Reads the report database of the kit's antenna deck, run in its strict form
# (a driver or diode protects a gate only from the layer whose metal joins
# them), and names each flagged gate by cell instance, pin and net. A ratio at
# or over the technology LEF's cumulative limit fails; lower ratios that the
# run was asked to report are listed as notes, highest first.
#
# Needs the klayout Python module, for the gates of the standard cells.

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

# Cumulative ratio of each item's category, as the deck names it
LAYER_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
BUCKET = 20.0  # um, grid of the instance index
NOTES_LISTED = 20  # gates below the limit that are named, highest first


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Report database
# ----------------------------------------------------------------------------
def read_items(path):
    """Each item: category, cell, first polygon's points (um), values."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"antenna: report {path} can't be read ({error})")
    if root.find("categories") is None:
        fail(f"antenna: report {path} has no categories")
    items = []
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        points, values = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("polygon:") and points is None:
                points = [tuple(map(float, pair.split(",")))
                          for pair in re.findall(r"[-\d.]+,[-\d.]+", text)]
            match = re.match(r"\[#?(\w+)\]\s+float:\s+(\S+)", text)
            if match:
                values[match.group(1)] = float(match.group(2))
        if points is None:
            fail(f"antenna: an item of {category} in {path} has no polygon")
        items.append({"category": category, "cell": cell, "points": points, "values": values})
    return items


def item_ratio(item):
    """The ratio that the item's rule compares, or None if it has none."""
    rule, _, layer = item["category"].partition("_")
    key = LAYER_KEYS.get(layer) if rule in ("Ant.b", "Ant.d", "Ant.e", "Ant.f") else "ratio"
    return item["values"].get(key)


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
def read_limit(tech_lef):
    """The cumulative metal limit without a diode, equal on every metal."""
    text = open(tech_lef).read()
    values = set()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\b", body, re.M):
            continue
        match = re.search(r"^\s*ANTENNACUMAREARATIO\s+([\d.]+)\s*;", body, re.M)
        if not match:
            fail(f"antenna: {tech_lef} gives {name} no ANTENNACUMAREARATIO")
        values.add(float(match.group(1)))
    if len(values) != 1:
        fail(f"antenna: {tech_lef} gives its metals no single cumulative limit ({sorted(values)})")
    return values.pop()


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes.setdefault(name, (float(width), float(height)))
    return sizes


def read_def(path):
    """Instances (name, master, x, y, orient in um) and each pin's net."""
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"antenna: {path} has no UNITS")
    scale = float(units.group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not nets:
        fail(f"antenna: {path} has no COMPONENTS or NETS")
    instances = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components.group(1), re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            x, y, orient = place.groups()
            instances[name] = (master, int(x) / scale, int(y) / scale, orient)
    pins = {}
    for entry in re.split(r"^\s*-\s+", nets.group(1), flags=re.M)[1:]:
        header = entry.split("+", 1)[0].split(";", 1)[0]
        net = header.split()[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
            pins[(inst, pin)] = net
    return instances, pins


def to_local(point, place, size):
    """A point of the layout in the frame of a cell placed as in the DEF."""
    x, y = point[0] - place[0], point[1] - place[1]
    width, height = size
    orient = place[2]
    if orient == "N":
        return x, y
    if orient == "FS":
        return x, height - y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    return None


class Placement:
    """Instances of one DEF, found by a point."""

    def __init__(self, def_path, sizes):
        self.instances, self.pins = read_def(def_path)
        self.sizes = sizes
        self.grid = defaultdict(list)
        for name, (master, x, y, orient) in self.instances.items():
            if master not in sizes:
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            for gx in range(int(x // BUCKET), int((x + width) // BUCKET) + 1):
                for gy in range(int(y // BUCKET), int((y + height) // BUCKET) + 1):
                    self.grid[(gx, gy)].append(name)

    def find(self, point):
        """The smallest instance whose outline holds the point."""
        best = None
        for name in self.grid.get((int(point[0] // BUCKET), int(point[1] // BUCKET)), []):
            master, x, y, orient = self.instances[name]
            width, height = self.sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if x <= point[0] <= x + width and y <= point[1] <= y + height:
                if best is None or width * height < best[1]:
                    best = (name, width * height)
        return best[0] if best else None


# ----------------------------------------------------------------------------
# Gates of the standard cells' inputs
# ----------------------------------------------------------------------------
def cell_gates(cells_gds, cells_lef, masters):
    """For each master, its input pins' gate regions in the cell's frame."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(cells_gds)
    activ, poly, cont, metal1 = (layout.layer(number, 0) for number in (1, 5, 6, 8))
    labels = [layout.layer(8, 25), layout.layer(8, 2)]
    text = open(cells_lef).read()
    gates = {}
    for master in masters:
        cell = layout.cell(master)
        body = re.search(rf"^MACRO\s+{re.escape(master)}\s*$(.*?)^END\s+{re.escape(master)}", text, re.M | re.S)
        if cell is None or body is None:
            continue
        region = lambda layer: kdb.Region(cell.begin_shapes_rec(layer))
        active, gatpoly, contacts, m1 = region(activ), region(poly), region(cont), region(metal1)
        points = defaultdict(list)
        for layer in labels:
            shapes = cell.begin_shapes_rec(layer)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_text():
                    points[shape.text_string].append(shapes.trans() * shape.text.trans.disp)
                shapes.next()
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.M | re.S):
            if "DIRECTION INPUT" not in pin_body or pin not in points:
                continue
            probe = kdb.Region([kdb.Box(p.x - 1, p.y - 1, p.x + 1, p.y + 1) for p in points[pin]])
            reached = contacts.interacting(m1.interacting(probe))
            pins[pin] = (gatpoly.interacting(reached) & active)
        gates[master] = (pins, layout.dbu)
    return gates


def name_pin(master, local, gates):
    if master not in gates:
        return None
    import klayout.db as kdb

    pins, dbu = gates[master]
    spot = kdb.Region(kdb.Box(round(local[0] / dbu) - 5, round(local[1] / dbu) - 5,
                              round(local[0] / dbu) + 5, round(local[1] / dbu) + 5))
    for pin, region in pins.items():
        if not (region & spot).is_empty():
            return pin
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True, help="top cell of the run")
    parser.add_argument("--def", dest="def_path", help="DEF of the run's top cell, to name its gates")
    parser.add_argument("--partition", action="append", default=[], metavar="MASTER=DEF",
                        help="DEF of a hardened block, for gates inside it")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cells-gds", required=True)
    parser.add_argument("--cells-lef", required=True)
    parser.add_argument("--report-from", type=float, required=True,
                        help="the lowest ratio that the run reports")
    args = parser.parse_args()

    limit = read_limit(args.tech_lef)
    items = read_items(args.lyrdb)
    sizes = read_sizes([args.cells_lef] + args.lef)
    top = Placement(args.def_path, sizes) if args.def_path else None
    partitions = {}
    for entry in args.partition:
        master, _, path = entry.partition("=")
        partitions[master] = Placement(path, sizes)
    places = ([top] if top else []) + list(partitions.values())
    masters = {inst[0] for place in places for inst in place.instances.values()}
    gates = cell_gates(args.cells_gds, args.cells_lef, masters)

    # One line for each gate and rule, with its worst layer. Only the
    # cumulative metal rule (Ant.b) is reported below its limit; an item of
    # any other rule is a violation of the deck's own bar.
    found = {}
    for item in items:
        ratio = item_ratio(item)
        rule, _, layer = item["category"].partition("_")
        xs = [p[0] for p in item["points"]]
        ys = [p[1] for p in item["points"]]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        where = f"{item['cell']} at ({centre[0]:.2f}, {centre[1]:.2f})"
        start = None
        if item["cell"] == args.top and top:
            start = (top, "")
        elif item["cell"] in partitions:
            start = (partitions[item["cell"]], f"{item['cell']} (each copy)/")
        if start:
            (place, prefix), point = start, centre
            inst = place.find(point)
            while inst is not None and place.instances[inst][0] in partitions:
                master, x, y, orient = place.instances[inst]
                local = to_local(point, (x, y, orient), sizes[master])
                place, prefix, point = partitions[master], f"{prefix}{inst}/", local
                inst = place.find(point)
            if inst is not None:
                master, x, y, orient = place.instances[inst]
                local = to_local(point, (x, y, orient), sizes[master])
                pin = name_pin(master, local, gates) if local else None
                if pin:
                    net = place.pins.get((inst, pin), "?")
                    where = f"{prefix}{inst}/{pin} ({master}, net {prefix}{net})"
                else:
                    where = f"a gate inside {prefix}{inst} ({master}) at ({centre[0]:.2f}, {centre[1]:.2f})"
        key = (where, rule)
        value = -1.0 if ratio is None else ratio
        if key not in found or value > found[key][0]:
            found[key] = (value, layer or rule)

    over, under = [], []
    for (where, rule), (ratio, layer) in found.items():
        if rule == "Ant.b" and 0 <= ratio < limit:
            under.append((ratio, layer, where))
        else:
            over.append((ratio, rule, layer, where))
    over.sort(reverse=True)
    under.sort(reverse=True)
    for ratio, rule, layer, where in over:
        figure = "no ratio" if ratio < 0 else f"{ratio:.1f}"
        bar = f"against {limit:.0f}" if rule == "Ant.b" else f"over the bar of {rule}"
        print(f"FAIL  antenna {args.level}: {where}: {figure} on {layer}, {bar}")
    for ratio, layer, where in under[:NOTES_LISTED]:
        print(f"NOTE  antenna {args.level}: {where}: {ratio:.1f} on {layer}")
    if len(under) > NOTES_LISTED:
        print(f"NOTE  antenna {args.level}: {len(under) - NOTES_LISTED} more gates from "
              f"{args.report_from:.0f} to {under[NOTES_LISTED][0]:.1f}")
    if over:
        print(f"FAIL  antenna {args.level}: {len(over)} gates over a bar, "
              f"{sum(1 for entry in over if entry[1] == 'Ant.b')} of them at or over {limit:.0f}")
        return 1
    highest = f", highest {under[0][0]:.1f}" if under else ""
    print(f"PASS  antenna {args.level}: no gate at or over {limit:.0f} "
          f"({len(under)} reported from {args.report_from:.0f}{highest})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
