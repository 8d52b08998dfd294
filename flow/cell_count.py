#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_count.py    Logic cells of synthesized netlists
# -----------------------------------------------------------------------------

import re
import sys

# Buffers and ties are left out of the count, as the size limit does
LEFT_OUT = re.compile(r'^sg13g2_(buf_\d+|tiehi|tielo)$')
INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\(', re.M)


def count(path):
    cells = {'logic': 0, 'left_out': 0, 'registers': 0, 'macros': 0}
    for master, _ in INSTANCE.findall(open(path).read()):
        if master.startswith('RM_'):
            cells['macros'] += 1
        elif LEFT_OUT.match(master):
            cells['left_out'] += 1
        else:
            cells['logic'] += 1
            if re.match(r'sg13g2_s?dfr', master):
                cells['registers'] += 1
    return cells


def main():
    print(f'{"netlist":60} {"logic":>8} {"registers":>10} {"buffers+ties":>13} {"macros":>7}')
    for path in sys.argv[1:]:
        cells = count(path)
        print(f'{path:60} {cells["logic"]:8d} {cells["registers"]:10d} '
              f'{cells["left_out"]:13d} {cells["macros"]:7d}')


if __name__ == '__main__':
    main()
