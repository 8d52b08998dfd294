#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_power.py    Workload power of each unit from sign-off
# -----------------------------------------------------------------------------
"""Sum sign-off's power of each instance (power/instances.tsv) by unit.

Logic cells are shared out among units as unit_cells.py shares them on the
final netlist. Clock tree cells, and the buffers that repair added, are
listed apart.
"""

import argparse
import collections
import csv
import re
import sys

from unit_cells import OTHER, OTHER_UNITS, PLAN, attribute, read_design

CLOCK_TREE = re.compile(r'^(clkbuf_|clkload|\w*_clk_delay|\w*clk\w*buf)')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('instances', help="sign-off's power/instances.tsv")
    parser.add_argument('--netlist', required=True, help='final netlist')
    parser.add_argument('--liberty', action='append', required=True)
    args = parser.parse_args()

    cells, output_ports, outputs_of = read_design(args.netlist, args.liberty)
    shares = attribute(cells, output_ports, outputs_of, 1)
    share_of = {cells[index][1]: parts for index, parts in shares.items()}
    label_of = {member: label for label, _, members in PLAN for member in members}
    label_of.update({member: OTHER for member in OTHER_UNITS})
    label_of['wrapped'] = 'Cells behind wrappers'

    with open(args.instances) as table:
        rows = list(csv.DictReader(table, delimiter='\t'))
    if not rows or not {'instance', 'total_w'} <= set(rows[0]):
        sys.exit(f'unit_power.py: no instance and total_w columns in {args.instances}')

    # Fill, tap and antenna cells are in the layout only
    in_netlist = {cell[1] for cell in cells}
    layout_only = re.compile(r'^(FILLER_|TAP_|ANTENNA_|PHY_)')

    power = collections.Counter()
    unknown = 0
    for row in rows:
        name = row['instance']
        watts = float(row['total_w'])
        if name in share_of:
            for unit, part in share_of[name].items():
                power[label_of.get(unit, 'Other logic')] += watts * part
        elif CLOCK_TREE.match(name):
            power['Clock tree'] += watts
        else:
            power['Repair, hold and port buffers, other'] += watts
            if name not in in_netlist and not layout_only.match(name):
                unknown += 1
    if unknown:
        sys.exit(f'unit_power.py: {unknown} instances of the power report are not in the netlist')

    total = sum(power.values())
    print(f'{"unit":38} {"mW":>8} {"share":>7}')
    labels = [row[0] for row in PLAN] + [OTHER, 'Other logic', 'Clock tree',
                                         'Repair, hold and port buffers, other']
    for label in labels:
        print(f'{label:38} {power[label] * 1e3:8.2f} {power[label] / total:7.1%}')
    print(f'{"total":38} {total * 1e3:8.2f}')


if __name__ == '__main__':
    main()
