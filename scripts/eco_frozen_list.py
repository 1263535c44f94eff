#!/usr/bin/env python3
# ============================================================================
# eco_frozen_list.py : frozen exceptions against the ECO's cell record
# ============================================================================
"""Exit 0 when the [frozen] except list of a sign-off configuration names
exactly the cells that the ECO stage removed and the flops that it added."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--config', required=True)
    parser.add_argument('--record', required=True, help='reports/eco_cells.txt of the ECO stage')
    options = parser.parse_args()

    listed = set(tomllib.load(open(options.config, 'rb')).get('frozen', {}).get('except', []))
    expected = set()
    for number, line in enumerate(open(options.record), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ('removed', 'added') and len(fields) == 3:
            if fields[0] == 'removed' or fields[2].startswith('sg13g2_sdf'):
                expected.add(fields[1])
        elif fields[0] not in ('chain', 'rerouted'):
            sys.exit(f'{options.record}:{number}: unparsed line: {line.rstrip()}')
    if not expected:
        print(f'FAIL  frozen list: {options.record} names no removed or added cell')
        return 1
    missing = sorted(expected - listed)
    extra = sorted(listed - expected)
    for name in missing:
        print(f'FAIL  frozen list: {name} is not under except')
    for name in extra:
        print(f'FAIL  frozen list: {name} is under except, but the ECO neither removed nor added it')
    if missing or extra:
        return 1
    print(f'PASS  frozen list: {len(expected)} cells under except, as the ECO record states')
    return 0


if __name__ == '__main__':
    sys.exit(main())
