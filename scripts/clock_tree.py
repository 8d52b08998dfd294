#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_tree.py    Clock tree cells of a netlist by kind
# -----------------------------------------------------------------------------
"""Count the clock tree cells of a netlist by kind: leaf and upper buffers of
the tree builder for each clock, the trees below the clock gates, the delay
chains at the roots, the SRAM branch and the gates themselves."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(')

KINDS = [
    ('clock gate',          lambda master, name: master.startswith('sg13g2_slgcp_')),
    ('SRAM branch',         lambda master, name: name.startswith('sram_clk') or name.endswith('_sram_clk')),
    ('delay chain',         lambda master, name: re.search(r'_clk_delay\d+$', name) is not None),
    ('leaf, core clock',    lambda master, name: re.match(r'clkbuf_leaf_\d+_clk$', name) is not None),
    ('leaf, below a gate',  lambda master, name: re.match(r'clkbuf_leaf_\d+__\d+_$', name) is not None),
    ('leaf, axi_clk',       lambda master, name: re.match(r'clkbuf_leaf_\d+_s_axi_aclk$', name) is not None),
    ('leaf, rpt_clk',       lambda master, name: re.match(r'clkbuf_leaf_\d+_rpt_clk$', name) is not None),
    ('upper, core clock',   lambda master, name: re.match(r'clkbuf_[\d_]+(f_)?clk$', name) is not None),
    ('upper, below a gate', lambda master, name: re.match(r'clkbuf_[\d_]+(f_)?_\d+_$', name) is not None),
    ('upper, axi_clk',      lambda master, name: re.match(r'clkbuf_[\d_]+(f_)?s_axi_aclk$', name) is not None),
    ('upper, rpt_clk',      lambda master, name: re.match(r'clkbuf_[\d_]+(f_)?rpt_clk$', name) is not None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    args = parser.parse_args()

    counts = collections.Counter()
    unknown = []
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.group(1), match.group(2).lstrip('\\')
            for kind, test in KINDS:
                if test(master, name):
                    counts[kind] += 1
                    break
            else:
                if name.startswith('clkbuf') or 'clk_delay' in name:
                    unknown.append(name)
    if unknown:
        sys.exit(f'clock_tree.py: tree cells of no known kind: {", ".join(unknown[:10])}')
    if counts['leaf, core clock'] == 0:
        sys.exit(f'clock_tree.py: no leaf buffer of the core clock in {args.netlist}')

    for kind, _ in KINDS:
        print(f'{kind:22s} {counts[kind]:6d}')
    buffers = sum(value for kind, value in counts.items() if kind != 'clock gate')
    print(f'{"tree buffers":22s} {buffers:6d}')


if __name__ == '__main__':
    main()
