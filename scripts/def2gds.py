#!/usr/bin/env python3
# ============================================================================
# def2gds.py : routed DEF merged with cell layouts into GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and blocks")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells and blocks")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--copy-datatype", action="append", default=[],
                        help="LAYER/FROM:TO, or FROM:TO for every layer: copy shapes to a second datatype")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(os.path.abspath(arguments.lyt))
    options = technology.load_layout_options
    config = options.lefdef_config
    # Every path is given absolute, because the technology's own paths count
    # from the DEF's folder and a wrong one only warns and drops the vias.
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.map_file = os.path.abspath(arguments.map_file)
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def top_cell_of(layout):
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"def2gds: the DEF gives {len(tops)} top cells")
    return tops[0]


# ----------------------------------------------------------------------------
# Cell layouts in place of the abstracts
# ----------------------------------------------------------------------------
def merge_cells(layout, top, gds_files, allow_empty):
    sources = []
    for path in gds_files:
        source = db.Layout()
        source.read(path)
        sources.append((path, source))

    missing = []
    replaced = 0
    kit_names = set()
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        found = None
        for _, source in sources:
            if source.has_cell(cell.name):
                found = source.cell(cell.name)
                break
        if found is None:
            if allow_empty and re.fullmatch(allow_empty, cell.name):
                continue
            missing.append(cell.name)
            continue
        # The copy brings its own subcells, renamed where a name is taken,
        # so blocks streamed from another DEF keep their own vias.
        cell.clear()
        cell.copy_tree(found)
        replaced += 1
        kit_names.add(cell.name)

    if missing:
        sys.exit("def2gds: no layout for " + " ".join(sorted(missing)))
    return replaced, kit_names


# A block's own copies of the kit's cells come back with a numbered name.
# Their instances go to the one copy of the top, so that every kit cell is
# found under its own name.
def join_kit_copies(layout, kit_names):
    joined = 0
    for cell in list(layout.each_cell()):
        match = re.fullmatch(r"(.+)\$\d+", cell.name)
        if not match or match.group(1) not in kit_names:
            continue
        target = layout.cell(match.group(1))
        for parent in list(cell.each_parent_inst()):
            parent.child_inst().cell_index = target.cell_index()
        layout.prune_cell(cell.cell_index(), -1)
        joined += 1
    return joined


def copy_datatypes(layout, rules):
    for rule in rules:
        match = re.fullmatch(r"(?:(\d+)/)?(\d+):(\d+)", rule)
        if not match:
            sys.exit(f"def2gds: cannot read --copy-datatype {rule}")
        number, source_type, target_type = match.groups()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != int(source_type):
                continue
            if number is not None and info.layer != int(number):
                continue
            target = layout.layer(info.layer, int(target_type))
            for cell in layout.each_cell():
                cell.shapes(target).insert(cell.shapes(index))


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    top = top_cell_of(layout)
    replaced, kit_names = merge_cells(layout, top, arguments.gds, arguments.allow_empty)
    joined = join_kit_copies(layout, kit_names)
    copy_datatypes(layout, arguments.copy_datatype)
    # No write time in the file, so the same layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"def2gds: {arguments.out}, top cell {top.name}, {replaced} cells from GDS, {joined} copies joined")


if __name__ == "__main__":
    main()
