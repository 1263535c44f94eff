#!/usr/bin/env python3
# ============================================================================
# guard_case.py : small layouts for the test of the guard-diode check
# ============================================================================

import argparse
import re

SRAM_X = 40.0
SRAM_Y = 120.0
CELL_HEIGHT = 3.78
DIODE = "sg13g2_antennanp"


def read_macro(path):
    text = open(path).read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M).groups())
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        if rect:
            pins[match.group(1)] = tuple(float(value) for value in rect.groups())
    return name, width, height, pins


def dbu(value):
    return int(round(value * 1000))


def build(case, sram_lef, path):
    master, width, height, pins = read_macro(sram_lef)

    # Pins on the lower edge, at the lower left of their first shapes
    spots = {pin: (SRAM_X + pins[pin][0], SRAM_Y + pins[pin][1]) for pin in ("A_ADDR[0]", "A_DOUT[0]", "A_CLK", "A_BM[0]")}
    if any(y > SRAM_Y + 1.0 for x, y in spots.values()):
        raise SystemExit(f"{master}: pins not on the lower edge")
    address_x, pin_y = spots["A_ADDR[0]"]
    data_x = spots["A_DOUT[0]"][0]
    clock_x = spots["A_CLK"][0]
    bank_x = spots["A_BM[0]"][0]

    # Cells one row below the pins, the load 30 um below its pin
    row = pin_y - 2.0 - CELL_HEIGHT
    far = pin_y - 60.0 - CELL_HEIGHT
    load_y = row - 30.0
    cells = [
        ("sram", master, SRAM_X, SRAM_Y),
        ("driver", "sg13g2_buf_1", address_x + 3.0, row),
        ("load", "sg13g2_buf_1", data_x, load_y),
        ("tie", "sg13g2_tiehi", bank_x, row),
    ]

    # An input port on the lower edge of the die drives the address buffer
    port_x = address_x + 3.0

    # The bad case has its address diode and clock buffer 60 um below their
    # pins and no diode at the load or the port.
    if case == "bad":
        cells.append(("address_diode", DIODE, address_x, far))
        cells.append(("clock_buffer", "sg13g2_buf_1", clock_x, far))
    else:
        cells.append(("address_diode", DIODE, address_x - 2.4, row))
        cells.append(("clock_buffer", "sg13g2_buf_1", clock_x, row))
        cells.append(("data_diode", DIODE, data_x + 2.4, load_y))
        cells.append(("port_diode", DIODE, port_x, 2.0))

    nets = [
        ("enable", "SIGNAL", [("PIN", "enable"), ("driver", "A")] + ([("port_diode", "A")] if case == "good" else [])),
        ("address", "SIGNAL", [("driver", "X"), ("sram", "A_ADDR[0]"), ("address_diode", "A")]),
        ("data", "SIGNAL", [("sram", "A_DOUT[0]"), ("load", "A")] + ([("data_diode", "A")] if case == "good" else [])),
        ("clock", "CLOCK", [("clock_buffer", "X"), ("sram", "A_CLK")]),
        ("bank_mask", "SIGNAL", [("tie", "L_HI"), ("sram", "A_BM[0]")]),
    ]

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN guard_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {dbu(SRAM_X * 2 + width)} {dbu(SRAM_Y + height + 20.0)} ) ;",
        "PINS 1 ;",
        f"- enable + NET enable + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -140 0 ) ( 140 500 ) "
        f"+ PLACED ( {dbu(port_x)} 0 ) N ;",
        "END PINS",
        f"COMPONENTS {len(cells)} ;",
    ]
    for name, cell, x, y in cells:
        lines.append(f"- {name} {cell} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, use, terms in nets:
        joined = " ".join(f"( {inst} {pin} )" for inst, pin in terms)
        lines.append(f"- {name} {joined} + USE {use} ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as output:
        output.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=("bad", "good"), required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    build(args.case, args.sram_lef, args.out)


if __name__ == "__main__":
    main()
