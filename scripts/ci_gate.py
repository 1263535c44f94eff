#!/usr/bin/env python3
# ============================================================================
# ci_gate.py : flow misses against the pending list
# ============================================================================

import argparse
import os
import sys

STAGES = ["6_final.rpt", "5_route.rpt", "5_global_route.rpt", "4_cts.rpt", "3_place.rpt"]

# Figure in a stage report, pending check that may excuse it, and the test
GATES = [
    ("wns", "slack", lambda value: value < 0.0),
    ("hold_wns_fast", "slack", lambda value: value < 0.0),
    ("drc_markers", "routing", lambda value: value > 0),
    ("router_drc", "routing", lambda value: value > 0),
    ("wiring_faults", "routing", lambda value: value > 0),
    ("antenna_nets", "antenna", lambda value: value > 0),
]


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def excused(keys, level, check):
    return any(key in (f"{level}:{check}", f"{level}:*") or
               key.startswith(f"{level}:{check}:") for key in keys)


def read_report(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] not in {gate[0] for gate in GATES}:
                continue
            if len(words) != 2:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            try:
                figures[words[0]] = float(words[1])
            except ValueError:
                figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("levels", nargs="+", help="build folders of the levels")
    args = parser.parse_args()

    keys = read_pending(args.pending) if os.path.exists(args.pending) else set()
    failed = False
    for folder in args.levels:
        level = os.path.basename(os.path.normpath(folder))
        reports = [os.path.join(folder, "reports", stage) for stage in STAGES]
        present = [path for path in reports if os.path.exists(path)]
        if not present:
            print(f"FAIL  {level}: no stage report under {folder}/reports")
            failed = True
            continue
        report = present[0]
        figures = read_report(report)
        if "wns" not in figures:
            print(f"FAIL  {level}: {report} has no wns line")
            failed = True
        for figure, check, missed in GATES:
            if figure not in figures:
                continue
            value = figures[figure]
            if not isinstance(value, float):
                print(f"FAIL  {level}: {figure} is not a number in {report}")
                failed = True
            elif not missed(value):
                print(f"PASS  {level} {figure} {value:g} ({os.path.basename(report)})")
            elif excused(keys, level, check):
                print(f"OPEN  {level} {figure} {value:g} ({os.path.basename(report)}), listed as {level}:{check}")
            else:
                print(f"FAIL  {level} {figure} {value:g} ({os.path.basename(report)}), not in the pending list")
                failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
