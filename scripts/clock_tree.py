#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_tree.py    Clock tree cells of a netlist by kind
# -----------------------------------------------------------------------------
"""Count the clock tree cells of a netlist by kind: leaf and upper buffers of
the tree builder for each clock, the trees below the clock gates, the delay
chains at the roots, the SRAM branch and the gates themselves. Then follow
each clock port through the tree to the register clock pins and give the
cells on the way (levels, clock gates counted) and the registers that each
leaf drives."""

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
    levels(args.netlist)


CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
STATEMENT = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*;\s*$', re.S)


def cells(netlist):
    """Every cell instance with its pin connections"""
    text = []
    with open(netlist) as handle:
        for line in handle:
            if text or re.match(r'^\s*(sg13g2_|RM_)', line):
                text.append(line)
                if line.rstrip().endswith(';'):
                    match = STATEMENT.match(''.join(text))
                    text = []
                    if match:
                        pins = {pin: net.strip().lstrip('\\') for pin, net in CONNECTION.findall(match.group(3))}
                        yield match.group(1), match.group(2).lstrip('\\'), pins


def levels(netlist):
    """Cells from each clock port to the register clock pins"""
    drives = collections.defaultdict(list)
    sinks = collections.Counter()
    for master, name, pins in cells(netlist):
        if master.startswith('sg13g2_buf_') and ('clkbuf' in name or 'clk' in name) and 'A' in pins:
            drives[pins['A']].append(pins.get('X'))
        elif master.startswith('sg13g2_slgcp_'):
            drives[pins.get('CLK')].append(pins.get('GCLK'))
        elif master.startswith('sg13g2_sdf') or master.startswith('sg13g2_df'):
            sinks[pins.get('CLK')] += 1
        elif master.startswith('RM_'):
            sinks[pins.get('A_CLK')] += 1
    print()
    print(f'{"clock":12s} {"registers":>9s} {"levels":>9s} {"leaves":>7s} {"per leaf":>8s}')
    for port in ('clk', 's_axi_aclk', 'rpt_clk'):
        depth = {}
        frontier = [(port, 0)]
        registers = 0
        level_range = []
        leaves = []
        while frontier:
            net, level = frontier.pop()
            if net in depth:
                continue
            depth[net] = level
            if sinks[net]:
                registers += sinks[net]
                level_range.append(level)
                leaves.append(sinks[net])
            for out in drives.get(net, []):
                if out:
                    frontier.append((out, level + 1))
        if not level_range:
            sys.exit(f'clock_tree.py: no register reached from {port}')
        print(f'{port:12s} {registers:9d} {min(level_range):4d} to {max(level_range):2d} {len(leaves):7d} '
              f'{registers / len(leaves):8.2f}')


if __name__ == '__main__':
    main()
