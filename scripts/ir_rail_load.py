#!/usr/bin/env python3
# ============================================================================
# ir_rail_load.py : power drawn from one supply rail
# ============================================================================
"""Sum the power that sign-off's drop analysis gave the cells on one rail.

Reads the instance powers from the IR script that sign-off wrote
(build/signoff/NAME/ir/VDD.tcl) and the placement from the final DEF, and
prints the cells whose supply pin lies on the rail at the given height, in
segments between the rail's via stacks.
"""

import argparse
import re

ROW_HEIGHT = 3.78


def read_powers(path):
    with open(path) as script:
        for line in script:
            if line.startswith("set ::so::watts"):
                fields = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
                return {fields[i].replace("\\", ""): float(fields[i + 1])
                        for i in range(0, len(fields) - 1, 2)}
    raise SystemExit(f"{path}: no instance powers found")


def read_placement(path):
    placed = {}
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    placed[name] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    if not placed:
        raise SystemExit(f"{path}: no placed components")
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("ir_script")
    parser.add_argument("--rail", type=float, required=True, help="rail height in um")
    parser.add_argument("--x-min", type=float, default=0.0)
    parser.add_argument("--x-max", type=float, required=True)
    parser.add_argument("--first-stack", type=float, required=True, help="x of one via stack in um")
    parser.add_argument("--stack-pitch", type=float, default=75.6)
    parser.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()

    powers = read_powers(args.ir_script)
    placed = read_placement(args.def_file)

    segments = {}
    total = 0.0
    clock_buffers = 0
    for name, (master, x, y) in placed.items():
        on_rail = abs(y - args.rail) < 0.01 or abs(y + ROW_HEIGHT - args.rail) < 0.01
        if not on_rail or not args.x_min <= x < args.x_max:
            continue
        power = powers.get(name, 0.0)
        total += power
        if name.startswith("clk") and master.startswith("sg13g2_buf"):
            clock_buffers += 1
        index = int((x - args.first_stack) // args.stack_pitch)
        segments[index] = segments.get(index, 0.0) + power

    print(f"rail {args.rail} um, x {args.x_min} to {args.x_max} um: {total * 1e3:.3f} mW, "
          f"{total / args.volts * 1e3:.3f} mA, {clock_buffers} clock buffers")
    for index in sorted(segments, key=segments.get, reverse=True)[:3]:
        start = args.first_stack + index * args.stack_pitch
        print(f"  segment {start:.2f} to {start + args.stack_pitch:.2f} um: {segments[index] * 1e3:.3f} mW")


if __name__ == "__main__":
    main()
