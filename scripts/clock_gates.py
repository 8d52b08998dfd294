#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_gates.py    Clock gate figures summed by group
# -----------------------------------------------------------------------------
"""Sum the lines of clock_gates.tcl by gate group: gates, registers, tree
buffers below the gates, distance from gate to registers, insertion below
the gate and the worst enable slack at the slow corner."""

import argparse
import re
import sys

COLUMNS = ['gate', 'x_um', 'y_um', 'registers', 'buffers', 'mean_um', 'max_um',
           'gate_ns', 'leaves_ns', 'enable_ns']


def group_of(name):
    name = re.sub(r'\.u_cell$', '', name.replace('\\', ''))
    return re.sub(r'\[\d+\]', '[*]', name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('gates', help='table written by clock_gates.tcl')
    args = parser.parse_args()

    with open(args.gates) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != COLUMNS:
        sys.exit(f'clock_gates.py: unexpected header in {args.gates}')
    groups = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != len(COLUMNS):
            sys.exit(f'clock_gates.py: {args.gates}:{number}: cannot read "{line}"')
        row = dict(zip(COLUMNS, words))
        group = groups.setdefault(group_of(row['gate']), [])
        group.append({key: (value if key == 'gate' else float(value)) for key, value in row.items()})
    if not groups:
        sys.exit(f'clock_gates.py: no gate in {args.gates}')

    print(f'{"group":44s} {"gates":>5s} {"regs":>6s} {"bufs":>5s} {"mean_um":>8s} {"max_um":>8s} '
          f'{"below_ns":>8s} {"enable_ns":>9s}')
    totals = [0, 0, 0]
    for name in sorted(groups):
        rows = groups[name]
        registers = sum(row['registers'] for row in rows)
        buffers = sum(row['buffers'] for row in rows)
        mean = sum(row['mean_um'] * row['registers'] for row in rows) / registers
        farthest = max(row['max_um'] for row in rows)
        below = max(row['leaves_ns'] - row['gate_ns'] for row in rows)
        enable = min(row['enable_ns'] for row in rows)
        print(f'{name:44s} {len(rows):5d} {registers:6.0f} {buffers:5.0f} {mean:8.1f} {farthest:8.1f} '
              f'{below:8.3f} {enable:9.3f}')
        totals[0] += len(rows)
        totals[1] += registers
        totals[2] += buffers
    print(f'{"all gates":44s} {totals[0]:5d} {totals[1]:6.0f} {totals[2]:5.0f}')


if __name__ == '__main__':
    main()
