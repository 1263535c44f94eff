#!/usr/bin/env python3
# ============================================================================
# antenna_case.py : small layouts for the test of the strict antenna check
# ============================================================================
# One transistor gate whose Metal1 wire, 100 um long and 0.5 um wide, holds
# about 385 times the gate's area, and a protection diode of 1 um2 of
# n-diffusion at the wire's far end:
#   high  the diode is joined through Via1 and Metal2 only, so that it
#         protects the gate from Metal2 up and the wire counts in full;
#         the strict check must fail it, where the kit's deck passes it
#   low   the diode is joined on Metal1, so that it protects every layer;
#         the strict check must pass it
# Layer numbers are the kit's: Activ 1, GatPoly 5, Cont 6, Metal1 8,
# Via1 19, Metal2 10.

import argparse

import klayout.db as kdb

LAYERS = {"activ": (1, 0), "poly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0), "metal2": (10, 0)}


def build(kind, path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    index = {name: layout.layer(*numbers) for name, numbers in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        cell.shapes(index[layer]).insert(kdb.DBox(x1, y1, x2, y2))

    # Transistor: 0.13 um by 1 um of gate, contacted on a poly pad
    box("activ", 0.0, 0.0, 2.0, 1.0)
    box("poly", 0.935, -0.3, 1.065, 1.6)
    box("poly", 0.75, 1.6, 1.25, 2.1)
    box("cont", 0.92, 1.77, 1.08, 1.93)
    box("metal1", 0.8, 1.7, 1.2, 2.0)
    # The long wire
    box("metal1", 1.0, 1.7, 101.0, 2.2)
    # Diode: 1 um2 of n-diffusion with a contact and a Metal1 pad
    box("activ", 102.0, 0.0, 103.0, 1.0)
    box("cont", 102.42, 0.42, 102.58, 0.58)
    box("metal1", 102.3, 0.3, 102.7, 0.7)
    if kind == "high":
        box("via1", 100.41, 1.86, 100.59, 2.04)
        box("via1", 102.41, 0.41, 102.59, 0.59)
        box("metal2", 100.3, 0.3, 102.7, 2.1)
    else:
        box("metal1", 100.5, 0.3, 102.7, 2.2)
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=("high", "low"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build(args.kind, args.out)


if __name__ == "__main__":
    main()
