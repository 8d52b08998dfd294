#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# unit_cells.py    Logic cells and registers of each unit
# -----------------------------------------------------------------------------
"""Count the logic cells and registers of each unit in a flat netlist.

Registers keep their source names, so they are counted by their unit.
Combinational cells have no unit in their names. Each is given to the units
whose registers, macros or output ports its output reaches before the next
register. A cell that reaches several units is shared out among them in equal
parts, and those parts are also listed on their own.
"""

import argparse
import collections
import re
import sys

# Buffers and ties are left out of the count, as the size limit does
LEFT_OUT = re.compile(r'^sg13g2_(buf_\d+|tiehi|tielo)$')
REGISTER = re.compile(r'^sg13g2_s?dfr')
INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')

# Units of the plan and the instances that form them
PLAN = [
    ('Symbol input',          600, ['u_sym_in']),
    ('Mapper',                400, ['u_mapper']),
    ('Cancellation',         4000, ['u_cancel']),
    ('Rotation array',       9000, ['u_rotate']),
    ('Output queue',         1200, ['u_out']),
    ('Sequencer',             800, ['u_seq']),
    ('SRAM wrappers',        2500, ['u_inbuf0', 'u_inbuf1', 'u_est0', 'u_est1', 'u_rot0a', 'u_rot0b',
                                    'u_rot1a', 'u_rot1b', 'u_fba', 'u_fbb']),
    ('Report input',         1200, ['u_rpt_fifo', 'u_est_wr']),
    ('Factorization engine', 9000, ['u_factor']),
    ('Register interface',   1500, ['u_axi', 'u_regs']),
    ('Memory test',          1000, ['u_mbist']),
    ('Cells behind wrappers', 100, []),
]

# Wrapped cells are told apart by the instance names of their wrappers
WRAPPER = re.compile(r'(^|\.)(u_\w*_sync|u_\w*gate)(\.|$)')

# Reset controller, not a unit of the plan
OTHER = 'Reset controller'
OTHER_UNITS = ['u_reset_ctrl']


def output_pins(liberty_files):
    """Output pin names of each cell in the Liberty files."""
    outputs = collections.defaultdict(set)
    for path in liberty_files:
        cell = pin = None
        for line in open(path):
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if found and cell and pin and found.group(1) == 'output':
                outputs[cell].add(pin)
    return outputs


def unit_of(name, depth):
    """Unit of an instance name: a wrapper, or its first DEPTH levels."""
    if WRAPPER.search(name):
        return 'wrapped'
    parts = re.split(r'\.(?![^\[]*\])', name)
    if len(parts) == 1:
        return None
    parts = parts[:depth]
    parts[-1] = re.sub(r'(\[\d+\])*(\$.*)?$', '', parts[-1])
    return '.'.join(parts)


def read_netlist(path):
    text = open(path).read()
    cells = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells.append((master, name.lstrip('\\'), pins))
    outputs = set()
    for found in re.finditer(r'^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);', text, re.M):
        for port in found.group(2).split(','):
            outputs.add(port.strip())
    return cells, outputs


def attribute(cells, output_ports, outputs_of, depth):
    """Share of each unit in every cell and macro, by index. Buffers and
    ties are followed through but get no share themselves."""
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs_of[master]:
                drivers[net] = index
            elif net:
                loads[net].append(index)

    def is_sink(master):
        return master.startswith('RM_') or REGISTER.match(master) is not None or master == 'sg13g2_slgcp_1'

    # Units that a cell's output reaches through logic, found in fanout order
    memo = {}

    def reached(index):
        stack = [(index, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            master, name, pins = cells[current]
            nets = [net for pin, net in pins.items() if pin in outputs_of[master]]
            if not expanded:
                stack.append((current, True))
                for net in nets:
                    for load in loads[net]:
                        if load not in memo and not is_sink(cells[load][0]):
                            stack.append((load, False))
                continue
            units = set()
            for net in nets:
                base = re.sub(r'\[\d+\]$', '', net)
                if net in output_ports or base in output_ports:
                    units.add('ports')
                for load in loads[net]:
                    load_master, load_name, _ = cells[load]
                    if is_sink(load_master):
                        units.add(unit_of(load_name, depth) or 'top')
                    else:
                        units |= memo.get(load, set())
            memo[current] = frozenset(units)
        return memo[index]

    shares = {}
    for index, (master, name, pins) in enumerate(cells):
        if LEFT_OUT.match(master):
            continue
        if is_sink(master):
            shares[index] = {unit_of(name, depth) or 'top': 1.0}
            continue
        units = reached(index) or frozenset(['unread'])
        shares[index] = {unit: 1.0 / len(units) for unit in units}
    return shares


def count(cells, shares):
    """Logic cells, registers and shared parts of each unit."""
    logic = collections.Counter()
    shared = collections.Counter()
    registers = collections.Counter()
    for index, parts in shares.items():
        if cells[index][0].startswith('RM_'):
            continue
        for unit, part in parts.items():
            logic[unit] += part
            if len(parts) > 1:
                shared[unit] += part
            if REGISTER.match(cells[index][0]):
                registers[unit] += 1
    return logic, registers, shared


def read_design(netlist, liberty_files):
    cells, output_ports = read_netlist(netlist)
    outputs_of = output_pins(liberty_files)
    missing = {master for master, _, _ in cells if master not in outputs_of}
    if missing:
        sys.exit(f'no Liberty cell for {", ".join(sorted(missing))}')
    return cells, output_ports, outputs_of


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--within', help='break this unit down by its next level, e.g. u_factor')
    args = parser.parse_args()

    cells, output_ports, outputs_of = read_design(args.netlist, args.liberty)
    depth = args.within.count('.') + 2 if args.within else 1
    logic, registers, shared = count(cells, attribute(cells, output_ports, outputs_of, depth))
    total_logic = sum(logic.values())
    total_registers = sum(registers.values())

    if args.within:
        print(f'{"part of " + args.within:40} {"logic":>9} {"registers":>10} {"shared":>8}')
        for unit in sorted(logic, key=lambda key: -logic[key]):
            if unit == args.within or unit.startswith(args.within + '.'):
                print(f'{unit:40} {logic[unit]:9.0f} {registers[unit]:10d} {shared[unit]:8.0f}')
        return

    print(f'{"unit":24} {"plan":>7} {"logic":>9} {"registers":>10} {"shared":>8} {"x plan":>7}')
    rows = [(label, plan, members) for label, plan, members in PLAN]
    rows.append((OTHER, 0, OTHER_UNITS))
    counted = 0.0
    for label, plan, members in rows:
        keys = members if members else ['wrapped']
        cells_of = sum(logic[key] for key in keys)
        registers_of = sum(registers[key] for key in keys)
        shared_of = sum(shared[key] for key in keys)
        counted += cells_of
        ratio = f'{cells_of / plan:7.2f}' if plan else f'{"":>7}'
        print(f'{label:24} {plan:7d} {cells_of:9.0f} {registers_of:10d} {shared_of:8.0f} {ratio}')
    rest = {key: value for key, value in logic.items()
            if key not in {member for _, _, members in rows for member in members} | {'wrapped'}}
    for key, value in sorted(rest.items()):
        counted += value
        print(f'{"to " + key:24} {"":>7} {value:9.0f} {registers[key]:10d} {shared[key]:8.0f}')
    print(f'{"total":24} {sum(plan for _, plan, _ in PLAN):7d} {total_logic:9.0f} {total_registers:10d}')
    if round(counted) != round(total_logic):
        sys.exit('unit_cells.py: units do not add up to the total')


if __name__ == '__main__':
    main()
