#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade_paths.py    Path groups of a speed grade from scripts/grade_paths.tcl
# -----------------------------------------------------------------------------
"""Sort the endpoints that grade_paths.tcl wrote into the path groups of the
Koloa-THP Specification, section 7.4, and print for each group its endpoint
count, its worst slack and how many endpoints lie below 0 and below the
grade's room for later metal changes. Every line must parse and every
endpoint must land in a group, or the script fails."""

import argparse
import re
import sys

AXI_INPUTS = re.compile(r'^s_axi_(awaddr|awvalid|wdata|wstrb|wvalid|bready|araddr|arvalid|rready)(\[|$)')
AXI_OUTPUTS = re.compile(r'^s_axi_(awready|wready|bresp|bvalid|arready|rdata|rresp|rvalid)(\[|$)')
MACRO = re.compile(r'^u_(inbuf[01]|est[01]|fb[ab]|rot[01][ab])\.u_macro/')
PORT = re.compile(r'^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$')

# Groups in the order of the table; the first rule that matches wins
GROUPS = [
    ('ifft_ready input',            lambda s, e, l, c: s == 'ifft_ready'),
    ('AXI inputs',                  lambda s, e, l, c: bool(AXI_INPUTS.match(s))),
    ('AXI outputs',                 lambda s, e, l, c: bool(AXI_OUTPUTS.match(e))),
    ('other inputs',                lambda s, e, l, c: bool(PORT.match(s)) and '/' not in s and '.' not in s),
    ('other outputs',               lambda s, e, l, c: bool(PORT.match(e)) and '/' not in e and '.' not in e),
    ('crossing axi_clk to core_clk', lambda s, e, l, c: (l, c) == ('axi_clk', 'core_clk')),
    ('crossing core_clk to axi_clk', lambda s, e, l, c: (l, c) == ('core_clk', 'axi_clk')),
    ('crossing rpt_clk to core_clk', lambda s, e, l, c: (l, c) == ('rpt_clk', 'core_clk')),
    ('crossing core_clk to rpt_clk', lambda s, e, l, c: (l, c) == ('core_clk', 'rpt_clk')),
    ('reset recovery and removal',  lambda s, e, l, c: e.endswith('/RESET_B')),
    ('scan data and enable pins',   lambda s, e, l, c: e.endswith('/SCD') or e.endswith('/SCE')),
    ('SRAM reads',                  lambda s, e, l, c: bool(MACRO.match(s))),
    ('SRAM address and write data', lambda s, e, l, c: bool(MACRO.match(e))),
    ('engine division and partial products',
     lambda s, e, l, c: e.startswith('u_factor.') and
     re.match(r'u_factor\.(partial|quotient|divisor|numerator|denominator|product|prod|mult)', e) is not None),
    ('engine CORDIC',               lambda s, e, l, c: e.startswith('u_factor.u_cordic.')),
    ('engine other',                lambda s, e, l, c: e.startswith('u_factor.')),
    ('cancellation recurrence',     lambda s, e, l, c: e.startswith('u_cancel.') or e.startswith('u_mapper.')),
    ('CMAC ring',                   lambda s, e, l, c: e.startswith('u_rotate.')),
    ('AXI domain',                  lambda s, e, l, c: (l, c) == ('axi_clk', 'axi_clk')),
    ('report domain',               lambda s, e, l, c: (l, c) == ('rpt_clk', 'rpt_clk')),
    ('other core registers',        lambda s, e, l, c: (l, c) == ('core_clk', 'core_clk')),
]


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f'{path}:{number}: unparsed line: {line.rstrip()}')
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f'{path}:{number}: slack is not a number: {line.rstrip()}')
            rows.append((slack, fields[1], fields[2], fields[3], fields[4]))
    if not rows:
        sys.exit(f'{path}: no endpoints')
    return rows


def group_of(row):
    _, launch, capture, start, end = row
    for name, rule in GROUPS:
        if rule(start, end, launch, capture):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('paths', help='endpoint list of grade_paths.tcl')
    parser.add_argument('--title', required=True)
    parser.add_argument('--room', type=float, default=0.10,
                        help='room kept for later metal changes, ns')
    parser.add_argument('--worst', type=int, default=1,
                        help='worst endpoints printed for each group')
    args = parser.parse_args()

    rows = read(args.paths)
    groups = {name: [] for name, _ in GROUPS}
    for row in rows:
        name = group_of(row)
        if name is None:
            sys.exit(f'endpoint in no group: {" ".join(str(field) for field in row)}')
        groups[name].append(row)

    print(args.title)
    print(f'{"group":<40} {"endpoints":>9} {"worst ns":>9} {"< 0":>6} {"< " + format(args.room, ".2f"):>6}')
    for name, _ in GROUPS:
        members = groups[name]
        if not members:
            print(f'{name:<40} {0:>9} {"-":>9} {0:>6} {0:>6}')
            continue
        worst = min(row[0] for row in members)
        below = sum(1 for row in members if row[0] < 0)
        short = sum(1 for row in members if row[0] < args.room)
        print(f'{name:<40} {len(members):>9} {worst:>9.3f} {below:>6} {short:>6}')
    total_below = sum(1 for row in rows if row[0] < 0)
    total_short = sum(1 for row in rows if row[0] < args.room)
    print(f'{"all":<40} {len(rows):>9} {min(row[0] for row in rows):>9.3f} {total_below:>6} {total_short:>6}')
    if args.worst:
        print()
        for name, _ in GROUPS:
            for row in sorted(groups[name])[:args.worst]:
                print(f'  {name}: {row[0]:.3f} {row[3]} -> {row[4]}')


if __name__ == '__main__':
    main()
