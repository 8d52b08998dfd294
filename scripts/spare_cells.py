#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_cells.py    Spare clusters and revision ties in the final views
# -----------------------------------------------------------------------------
"""Check the spare clusters and revision ties of flow/spare_places.csv in a
netlist, DEF and GDS, or write a copy of the netlist and DEF with one fault."""

import argparse
import collections
import importlib.util
import os
import re
import sys

import numpy as np

FILL = re.compile(r'sg13g2_(fill|decap)_')
BUFFER = re.compile(r'sg13g2_(buf|dlygate4sd\d)_')
INVERTER = re.compile(r'sg13g2_inv_')
CLOCK_GATE = re.compile(r'sg13g2_s?lgcp_')
PLACED = ('PLACED', 'FIXED', 'FIRM', 'COVER')

# A unit's own cluster must lie inside the box of the unit's cells from the
# 10th to the 90th percentile, widened by 100 um on every side
SPREAD = (10, 90)
SPREAD_MARGIN = 100.0

# DEF orientations as KLayout transforms, in quarter turns after an optional
# mirror at the x axis
ORIENTS = {'N': (0, False), 'W': (1, False), 'S': (2, False), 'E': (3, False),
           'FN': (2, True), 'FW': (1, True), 'FS': (0, True), 'FE': (3, True)}


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace('\\', '')


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = masters.setdefault(words[1], {'class': '', 'size': None, 'pins': {}})
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None and not macro['class']:
                macro['class'] = words[1]
            elif words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
                macro['pins'][pin] = {'direction': 'INPUT', 'use': 'SIGNAL'}
            elif pin and words[0] == 'DIRECTION':
                macro['pins'][pin]['direction'] = words[1]
            elif pin and words[0] == 'USE':
                macro['pins'][pin]['use'] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = pin = None
    for name, macro in masters.items():
        macro['inputs'] = [pin for pin, info in macro['pins'].items()
                           if info['use'] == 'SIGNAL' and info['direction'] == 'INPUT']
        macro['outputs'] = [pin for pin, info in macro['pins'].items()
                            if info['use'] == 'SIGNAL' and info['direction'] == 'OUTPUT']
    return masters


def read_places(path):
    places = []
    header = None
    for line in open(path):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split(',')
        if header is None:
            header = fields
            continue
        row = dict(zip(header, fields))
        row['x'] = float(row.pop('x_um'))
        row['y'] = float(row.pop('y_um'))
        places.append(row)
    if header != ['instance', 'master', 'x_um', 'y_um', 'cluster', 'role'] or not places:
        sys.exit(f'spare_cells.py: {path} is no place list')
    return places


def read_grid(path):
    spec = importlib.util.spec_from_file_location('spare_grid', path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_chains(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4 or words[0] != 'chain':
            raise Unreadable(f'{path}:{number}: not a chain line')
        chains[int(words[1])].append((plain(words[2]), words[3]))
    if not chains:
        raise Unreadable(f'{path}: no chain')
    return chains


class View:
    """Cells and connections of one netlist view"""

    def __init__(self, name, masters):
        self.name = name
        self.masters = masters
        self.cells = {}
        self.pins = collections.defaultdict(dict)
        self.nets = collections.defaultdict(list)
        self.ports = collections.defaultdict(list)

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        if net is not None:
            self.nets[net].append((instance, pin))

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def direction(self, instance, pin):
        master = self.masters.get(self.cells.get(instance))
        if master is None or pin not in master['pins']:
            return None
        return master['pins'][pin]['direction']

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) == 'OUTPUT']

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.direction(instance, pin) != 'OUTPUT']

    def trace(self, net, through_gates=False):
        """Port or cell output that drives a net through buffers, inverters
        (and clock gates): (kind, name, net, cells passed, inversions)"""
        passed = []
        inversions = 0
        for _ in range(200):
            if net is None:
                return 'open', None, None, passed, inversions
            if self.ports.get(net):
                return 'port', self.ports[net][0], net, passed, inversions
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return ('undriven' if not drivers else 'multiple'), None, net, passed, inversions
            instance = drivers[0][0]
            master = self.cells[instance]
            if BUFFER.match(master):
                next_pin = 'A'
            elif INVERTER.match(master):
                next_pin = 'A'
                inversions += 1
            elif through_gates and CLOCK_GATE.match(master):
                next_pin = 'CLK'
            else:
                return 'cell', instance, net, passed, inversions
            passed.append(instance)
            net = self.net(instance, next_pin)
        return 'loop', None, net, passed, inversions


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\[[^\]]*\])|(\d*'[bBoOdDhH][\w]+|\d+)|(\S)")


def read_verilog(path, masters):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'(?<!\\)//[^\n]*', ' ', text)
    view = View('netlist', masters)
    aliases = {}
    modules = 0
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        escaped, word, index, number, other = match.groups()
        if escaped is not None:
            statement.append(('id', escaped))
        elif word is not None:
            if word == 'endmodule':
                statement = []
                continue
            statement.append(('id', word))
        elif index is not None:
            statement.append(('index', index.replace(' ', '')))
        elif number is not None:
            statement.append(('const', number))
        elif other != ';':
            statement.append(('sym', other))
        else:
            if statement:
                modules += verilog_statement(statement, view, aliases)
            statement = []
    if modules != 1:
        raise Unreadable(f'{path}: {modules} modules, a flat netlist has one')
    if aliases:
        merge_aliases(view, aliases)
    return view


def verilog_expression(tokens):
    if not tokens:
        return None
    if tokens[0][0] == 'id' and len(tokens) <= 2 and all(kind != 'sym' for kind, _ in tokens):
        return ''.join(value for _, value in tokens)
    if len(tokens) == 1 and tokens[0][0] == 'const':
        return "const:" + tokens[0][1]
    raise Unreadable('connection ' + ' '.join(value for _, value in tokens) + ' is not a net')


def verilog_bits(tokens):
    """Nets of a connection, most significant first; a concatenation is
    read only as far as macro bus pins need it"""
    if not tokens or tokens[0][1] != '{':
        return [verilog_expression(tokens)]
    if tokens[-1][1] != '}':
        raise Unreadable('unread concatenation')
    bits = []
    element = []
    for token in tokens[1:-1] + [('sym', ',')]:
        if token[1] != ',':
            element.append(token)
            continue
        if len(element) == 2 and element[1][0] == 'index' and ':' in element[1][1]:
            high, low = (int(bound) for bound in element[1][1][1:-1].split(':'))
            step = -1 if high >= low else 1
            bits += [f'{element[0][1]}[{bit}]' for bit in range(high, low + step, step)]
        else:
            bits.append(verilog_expression(element))
        element = []
    return bits


def verilog_statement(tokens, view, aliases):
    head = tokens[0][1]
    if head == 'module':
        return 1
    if head in ('input', 'output', 'inout'):
        width = None
        for kind, value in tokens[1:]:
            if kind == 'index':
                bounds = [int(bound) for bound in value[1:-1].split(':')]
                width = range(min(bounds), max(bounds) + 1)
            elif kind == 'id':
                for bit in (width if width is not None else [None]):
                    net = value if bit is None else f'{value}[{bit}]'
                    view.ports[net].append(net)
        return 0
    if head in ('wire', 'supply0', 'supply1', 'tri'):
        return 0
    if head == 'assign':
        equal = [index for index, (kind, value) in enumerate(tokens) if value == '=']
        if len(equal) != 1:
            raise Unreadable('unread assign')
        aliases[verilog_expression(tokens[1:equal[0]])] = verilog_expression(tokens[equal[0] + 1:])
        return 0
    if len(tokens) < 4 or tokens[0][0] != 'id' or tokens[1][0] != 'id' or tokens[2][1] != '(':
        raise Unreadable('unread statement ' + ' '.join(value for _, value in tokens[:6]))
    master, instance = tokens[0][1], tokens[1][1]
    view.cells[instance] = master
    position = 3
    while position < len(tokens) - 1:
        if tokens[position][1] == ',':
            position += 1
            continue
        if tokens[position][1] != '.' or tokens[position + 2][1] != '(':
            raise Unreadable(f'unread connection of {instance}')
        pin = tokens[position + 1][1]
        depth = 1
        end = position + 3
        while depth:
            if tokens[end][1] == '(':
                depth += 1
            elif tokens[end][1] == ')':
                depth -= 1
            end += 1
        bits = verilog_bits(tokens[position + 3:end - 1])
        if len(bits) == 1:
            view.connect(instance, pin, bits[0])
        else:
            for index, net in enumerate(reversed(bits)):
                view.connect(instance, f'{pin}[{index}]', net)
        position = end
    return 0


def merge_aliases(view, aliases):
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net
    nets = collections.defaultdict(list)
    for net, pins in view.nets.items():
        nets[root(net)].extend(pins)
    ports = collections.defaultdict(list)
    for net, names in view.ports.items():
        ports[root(net)].extend(names)
    for instance, pins in view.pins.items():
        for pin, net in pins.items():
            if net is not None:
                pins[pin] = root(net)
    view.nets, view.ports = nets, ports


def read_def(path, masters):
    view = View('DEF', masters)
    view.places = {}
    view.rows = []
    scale = None
    section = None
    statement = ''
    in_pins = False
    net = None
    for line in open(path):
        text = line.strip()
        if section is None:
            if text.startswith('UNITS DISTANCE MICRONS'):
                scale = float(text.split()[3])
            elif text.startswith('ROW '):
                words = text.split()
                view.rows.append((int(words[4]), int(words[3]), words[5],
                                  int(words[7]) * int(words[11]) if words[6] == 'DO' else 0))
            elif text.startswith('COMPONENTS '):
                section = 'components'
            elif text.startswith('NETS '):
                section = 'nets'
            continue
        if section == 'components':
            if text.startswith('END COMPONENTS'):
                section = None
                continue
            statement += ' ' + text
            if not text.endswith(';'):
                continue
            words = statement.replace('(', ' ').replace(')', ' ').split()
            statement = ''
            if len(words) < 3 or words[0] != '-':
                raise Unreadable(f'{path}: unread component {words[:4]}')
            instance = plain(words[1])
            view.cells[instance] = words[2]
            for index, word in enumerate(words):
                if word in PLACED:
                    view.places[instance] = (word, int(words[index + 1]), int(words[index + 2]),
                                             words[index + 3])
                    break
        elif section == 'nets':
            if text.startswith('END NETS'):
                section = None
                continue
            if text.startswith('- '):
                words = text.split(None, 2)
                net = plain(words[1])
                view.nets.setdefault(net, [])
                text = words[2] if len(words) > 2 else ''
                in_pins = True
            if not in_pins:
                continue
            cut = re.search(r'(^|\s)[+;]', text)
            if cut:
                text = text[:cut.start()]
                in_pins = False
            for owner, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text):
                if owner == 'PIN':
                    view.ports[net].append(plain(pin))
                else:
                    view.connect(plain(owner), plain(pin), net)
    if scale is None or not view.cells:
        raise Unreadable(f'{path}: no units or no components')
    view.scale = scale
    return view


def read_gds(path, masters):
    """References of the given masters in the top cell, counted by master,
    quarter turns, mirror and origin in database units"""
    try:
        import klayout.db as kdb
    except ImportError:
        raise Unreadable('no klayout module in this Python (use $PYTHON_EXE)')
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f'{path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f'{path}: {len(tops)} top cells')
    references = collections.Counter()
    for instance in tops[0].each_inst():
        name = instance.cell.name
        if name not in masters:
            continue
        trans = instance.trans
        if instance.is_regular_array():
            raise Unreadable(f'{path}: array of {name}')
        references[(name, trans.angle, trans.is_mirror(), trans.disp.x, trans.disp.y)] += 1
    return tops[0].name, layout.dbu, references


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def cell_box(masters, master, x, y, orient):
    width, height = masters[master]['size']
    if ORIENTS.get(orient, (0,))[0] % 2:
        width, height = height, width
    return x, y, x + width, y + height


def gds_origin(width, height, x, y, orient):
    """Origin of a reference placed at DEF (x, y) in the given orientation"""
    turns, mirror = ORIENTS[orient]
    corners = []
    for cx, cy in ((0, 0), (width, 0), (0, height), (width, height)):
        if mirror:
            cy = -cy
        for _ in range(turns):
            cx, cy = -cy, cx
        corners.append((cx, cy))
    return x - min(cx for cx, _ in corners), y - min(cy for _, cy in corners)


def row_orient(rows, x, y):
    for row_y, row_x, orient, length in rows:
        if row_y == y and row_x <= x < row_x + length:
            return orient
    return None


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

class Report:

    def __init__(self):
        self.lines = []
        self.problems = []

    def add(self, line=''):
        self.lines.append(line)

    def title(self, text):
        self.lines += ['', text, '-' * len(text)]

    def fail(self, text):
        self.problems.append('FAIL ' + text)


def check_connections(view, places, clusters, chains, report, flop_rows, tie_rows, registers,
                      used=()):
    """Tie nets, logic spare inputs and outputs, and the spare flip-flops"""
    name = view.name
    masters = view.masters
    found = [row for row in places if view.cells.get(row['instance']) == row['master']]
    for row in places:
        instance = row['instance']
        if instance not in view.cells:
            report.fail(f'{name}: {instance} is missing')
        elif view.cells[instance] != row['master']:
            report.fail(f'{name}: {instance} is a {view.cells[instance]}, the place list says {row["master"]}')

    chain_place = {}
    for chain, members in chains.items():
        for index, (instance, source) in enumerate(members):
            chain_place[instance] = (chain, index, source)

    counts = collections.Counter()
    for cluster, rows in clusters.items():
        present = [row for row in rows if view.cells.get(row['instance']) == row['master']]
        tie = [row['instance'] for row in present if row['master'] == 'sg13g2_tielo']
        tie_net = None
        if tie:
            tie_net = view.net(tie[0], 'L_LO')
            if tie_net is None:
                report.fail(f'{name}: {tie[0]} output L_LO is open')
            else:
                counts['tie nets'] += 1
                outside = sorted({instance for instance, _ in view.nets[tie_net]
                                  if not instance.startswith(f'spare_set.{cluster}.')})
                if outside or view.ports.get(tie_net):
                    report.fail(f'{name}: tie net {tie_net} of {cluster} also reaches '
                                + ', '.join(outside + view.ports.get(tie_net, []))[:400])
                if len(view.drivers(tie_net)) != 1:
                    report.fail(f'{name}: tie net {tie_net} of {cluster} has '
                                f'{len(view.drivers(tie_net))} drivers')
        if view.name == 'DEF':
            tie_rows[cluster] = (tie_net, len(view.loads(tie_net)) if tie_net else 0)

        for row in present:
            instance, master = row['instance'], row['master']
            if master.startswith('sg13g2_tie'):
                continue
            if master.startswith('sg13g2_sdfrbpq'):
                check_flop(view, instance, cluster, tie_net, chains, chain_place, report, flop_rows,
                           registers, counts, instance in used)
                continue
            if instance in used:
                check_used(view, instance, tie_net, report, counts)
                continue
            for pin in masters[master]['inputs']:
                net = view.net(instance, pin)
                if net is None:
                    report.fail(f'{name}: {instance} input {pin} is floating')
                elif net != tie_net:
                    report.fail(f'{name}: {instance} input {pin} is on {net}, not on its tie net')
                else:
                    counts['inputs tied'] += 1
            for pin in masters[master]['outputs']:
                net = view.net(instance, pin)
                if net is not None and (len(view.nets[net]) > 1 or view.ports.get(net)):
                    others = [f'{other} {other_pin}' for other, other_pin in view.nets[net]
                              if other != instance] + view.ports.get(net, [])
                    report.fail(f'{name}: {instance} output {pin} drives ' + ', '.join(others)[:400])
                else:
                    counts['outputs open'] += 1
    return len(found), counts


def check_used(view, instance, tie_net, report, counts):
    """A used logic spare: no floating input, and no longer tied and open"""
    name = view.name
    master = view.masters[view.cells[instance]]
    changed = False
    for pin in master['inputs']:
        net = view.net(instance, pin)
        if net is None:
            report.fail(f'{name}: used {instance} input {pin} is floating')
        elif net != tie_net:
            changed = True
    for pin in master['outputs']:
        net = view.net(instance, pin)
        if net is not None and (len(view.nets[net]) > 1 or view.ports.get(net)):
            changed = True
    if not changed:
        report.fail(f'{name}: used {instance} is still tied and open')
    counts['used'] += 1


def check_flop(view, instance, cluster, tie_net, chains, chain_place, report, flop_rows, registers,
               counts, used=False):
    name = view.name
    problems = len(report.problems)
    row = {'cluster': cluster, 'instance': instance}

    # A used flop takes new logic on D and Q but keeps its clock, reset and chain
    if not used:
        if view.net(instance, 'D') != tie_net or tie_net is None:
            report.fail(f'{name}: {instance} D is on {view.net(instance, "D")}, not on its tie net')
    elif view.net(instance, 'D') is None:
        report.fail(f'{name}: used {instance} D is floating')
    elif view.net(instance, 'D') == tie_net:
        report.fail(f'{name}: used {instance} D is still on its tie net')

    kind, source, _, passed, inversions = view.trace(view.net(instance, 'SCE'))
    if (kind, source, inversions % 2) != ('port', 'scan_en', 0):
        report.fail(f'{name}: {instance} SCE comes from {kind} {source}'
                    + (' inverted' if inversions % 2 else '') + ', not from scan_en')

    kind, source, _, passed, inversions = view.trace(view.net(instance, 'CLK'), through_gates=True)
    gates = sum(1 for cell in passed if CLOCK_GATE.match(view.cells[cell]))
    row['clock'] = f'{source} via {len(passed) - gates} cells' + (f', {gates} gate' if gates else '')
    if (kind, source, inversions % 2) != ('port', 'clk', 0):
        report.fail(f'{name}: {instance} CLK comes from {kind} {source}'
                    + (' inverted' if inversions % 2 else '') + ', not from the clk tree')

    kind, source, root, passed, inversions = view.trace(view.net(instance, 'RESET_B'))
    row['reset_buffers'] = len(passed)
    if (root, inversions % 2) != (registers['root'], registers.get('inversions')):
        report.fail(f'{name}: {instance} RESET_B comes from {root}'
                    + (' inverted' if inversions % 2 != registers.get('inversions') else '')
                    + f', not from the core reset {registers["root"]}')

    if instance not in chain_place:
        report.fail(f'{name}: {instance} is in no scan chain')
        row.update(chain='-', position='-', next='-')
    else:
        chain, index, source = chain_place[instance]
        members = chains[chain]
        row.update(chain=chain, position=f'{index + 1}/{len(members)}')
        if source != 'clk':
            report.fail(f'{name}: {instance} is in chain {chain} of {source}, not of clk')
        if used:
            check_scan_input(view, instance, chain, index, members, report)
        q_net = view.net(instance, 'Q')
        loads = view.loads(q_net) if q_net else []
        ports = view.ports.get(q_net, []) if q_net else []
        if index + 1 == len(members):
            report.fail(f'{name}: {instance} ends chain {chain}')
            row['next'] = 'scan_out'
        else:
            following = members[index + 1][0]
            row['next'] = following
            if used:
                if (following, 'SCD') not in loads:
                    report.fail(f'{name}: used {instance} Q does not drive {following} SCD')
                if ports:
                    report.fail(f'{name}: used {instance} Q drives the port ' + ', '.join(ports))
            elif loads != [(following, 'SCD')] or ports:
                report.fail(f'{name}: {instance} Q drives '
                            + (', '.join([f'{cell} {pin}' for cell, pin in loads] + ports) or 'nothing')
                            + f', not only {following} SCD')
    if len(report.problems) == problems:
        counts['flops ok'] += 1
    if used:
        counts['used'] += 1
    if view.name == 'DEF':
        flop_rows.append(row)


def check_scan_input(view, instance, chain, index, members, report):
    """SCD from the previous cell of the chain, through buffers only"""
    kind, source, _, _, inversions = view.trace(view.net(instance, 'SCD'))
    if index == 0:
        if kind != 'port' or not source.startswith('scan_in') or inversions % 2:
            report.fail(f'{view.name}: {instance} SCD comes from {kind} {source}, '
                        f'not from the scan input of chain {chain}')
        return
    previous = members[index - 1][0]
    if (kind, source, inversions % 2) != ('cell', previous, 0):
        report.fail(f'{view.name}: {instance} SCD comes from {kind} {source}'
                    + (' inverted' if inversions % 2 else '') + f', not from {previous}')


def core_registers(view, spare_names):
    """Reset net of most registers on the core clock, reached through
    buffers and inverters, and every reset net of such registers"""
    roots = collections.Counter()
    members = collections.defaultdict(list)
    clock_memo = {}
    for instance, master in view.cells.items():
        pins = view.masters.get(master, {}).get('pins', {})
        if 'CLK' not in pins or 'RESET_B' not in pins or instance in spare_names:
            continue
        clock = view.net(instance, 'CLK')
        if clock not in clock_memo:
            kind, source, _, _, inversions = view.trace(clock, through_gates=True)
            clock_memo[clock] = (kind, source, inversions % 2)
        if clock_memo[clock] != ('port', 'clk', 0):
            continue
        kind, source, root, _, inversions = view.trace(view.net(instance, 'RESET_B'))
        if kind == 'cell' and view.cells[source].startswith('sg13g2_tie'):
            continue
        key = (root if kind == 'cell' else f'{kind} {source}', inversions % 2)
        roots[key] += 1
        members[key].append(instance)
    if not roots:
        return {'root': None, 'inversions': None, 'driver': None, 'count': 0, 'members': [], 'roots': []}
    (root, inversions), count = roots.most_common(1)[0]
    drivers = view.drivers(root)
    driver = f'{drivers[0][0]} ({view.cells[drivers[0][0]]})' if drivers else 'a port'
    return {'root': root, 'inversions': inversions, 'driver': driver, 'count': count,
            'members': members[(root, inversions)], 'roots': roots.most_common()}


def check_revision(view, places, revision, report, rows_out):
    ties = {row['instance']: row for row in places if row['cluster'] == 'revision'}
    bits = sorted(int(row['role'][3:]) for row in ties.values() if row['master'] == 'sg13g2_tiehi')
    value = 0
    known = True
    for bit in bits:
        high = f'u_regs.u_revision.rev_hi_{bit}'
        low = f'u_regs.u_revision.rev_lo_{bit}'
        level = (revision >> bit) & 1
        used, spare = (high, low) if level else (low, high)
        used_pin = 'L_HI' if level else 'L_LO'
        spare_pin = 'L_LO' if level else 'L_HI'
        wanted = f'u_regs.revision[{bit}]'
        net = view.net(used, used_pin)
        if used not in view.cells:
            pass
        elif net is None:
            report.fail(f'{view.name}: {used} output {used_pin} is open, not on {wanted}')
        elif net != wanted:
            report.fail(f'{view.name}: {used} {used_pin} drives {net}, not {wanted}')
        elif not view.loads(net):
            report.fail(f'{view.name}: revision net {net} has no load')
        spare_net = view.net(spare, spare_pin)
        if spare_net is not None and (view.loads(spare_net) or view.ports.get(spare_net)):
            report.fail(f'{view.name}: {spare} output {spare_pin} is not open')

        # The bit as the read path sees it
        drivers = view.drivers(wanted)
        if drivers == [(high, 'L_HI')]:
            value |= 1 << bit
            read = '1'
        elif drivers == [(low, 'L_LO')]:
            read = '0'
        else:
            known = False
            read = 'x'
            report.fail(f'{view.name}: revision net {wanted} is driven by '
                        + (', '.join(f'{cell} {pin}' for cell, pin in drivers) or 'nothing'))
        if view.name == 'DEF':
            driver = drivers[0][0].rsplit('.', 1)[-1] if len(drivers) == 1 else '-'
            rows_out.append((bit, wanted, driver, read, len(view.loads(wanted)),
                             spare.rsplit('.', 1)[-1], 'open' if spare_net is None or not
                             (view.loads(spare_net) or view.ports.get(spare_net)) else 'used'))

        check_pair_place(view, bit, report)
    if known and value != revision:
        report.fail(f'{view.name}: revision reads 0x{value:02X}, expected 0x{revision:02X}')
    return value if known else None, len(bits)


def check_pair_place(view, bit, report):
    """Both ties of a bit side by side in one row"""
    high = f'u_regs.u_revision.rev_hi_{bit}'
    low = f'u_regs.u_revision.rev_lo_{bit}'
    if view.name == 'DEF' and high in view.places and low in view.places:
        _, hx, hy, ho = view.places[high]
        _, lx, ly, lo = view.places[low]
        masters = view.masters
        high_box = cell_box(masters, 'sg13g2_tiehi', hx / view.scale, hy / view.scale, ho)
        low_box = cell_box(masters, 'sg13g2_tielo', lx / view.scale, ly / view.scale, lo)
        touching = (abs(high_box[2] - low_box[0]) < 1e-6 or abs(low_box[2] - high_box[0]) < 1e-6)
        if hy != ly or not touching:
            report.fail(f'DEF: revision ties of bit {bit} are not side by side in one row')


def revision_loads(base, places, report):
    """Load pins of each revision net in the base netlist"""
    bits = sorted(int(row['role'][3:]) for row in places
                  if row['cluster'] == 'revision' and row['master'] == 'sg13g2_tiehi')
    loads = {}
    for bit in bits:
        net = f'u_regs.revision[{bit}]'
        loads[bit] = sorted(base.loads(net)) if net in base.nets else []
        if not loads[bit]:
            report.fail(f'base netlist: revision net {net} has no load')
    return loads


def check_revision_loads(view, places, base, base_loads, revision, report, rows_out, ties_out):
    """Revision read at the base's load pins of each bit, from the tie that
    drives each pin now"""
    ties = {row['instance']: row for row in places if row['cluster'] == 'revision'}
    load_pins = {pin for pins in base_loads.values() for pin in pins}
    value = 0
    known = True
    for bit, pins in base_loads.items():
        reads = set()
        for instance, pin in pins:
            net = view.net(instance, pin)
            drivers = view.drivers(net) if net else []
            tie = drivers[0][0] if len(drivers) == 1 and drivers[0][0] in ties else None
            if instance not in view.cells:
                report.fail(f'{view.name}: revision load {instance} of bit {bit} is missing')
                read = 'x'
            elif tie is None:
                report.fail(f'{view.name}: revision load {instance} {pin} of bit {bit} is on {net}, driven by '
                            + (', '.join(f'{cell} {port}' for cell, port in drivers) or 'nothing')
                            + ', not by a revision tie')
                read = 'x'
            else:
                read = '1' if ties[tie]['master'] == 'sg13g2_tiehi' else '0'
            reads.add(read)
            if view.name == 'DEF':
                rows_out.append((bit, f'{instance} {pin}', net or '-',
                                 tie.rsplit('.', 1)[-1] if tie else '-', read))
        if reads == {'1'}:
            value |= 1 << bit
        elif reads != {'0'}:
            known = False
            if len(reads - {'x'}) > 1:
                report.fail(f'{view.name}: the loads of revision bit {bit} read both 0 and 1')
        check_pair_place(view, bit, report)

    # Each tie drives revision loads only, or nothing
    for tie, row in sorted(ties.items(), key=lambda item: (int(item[1]['role'][3:]), item[0])):
        if tie not in view.cells:
            continue
        pin = 'L_HI' if row['master'] == 'sg13g2_tiehi' else 'L_LO'
        net = view.net(tie, pin)
        loads = view.loads(net) if net else []
        ports = view.ports.get(net, []) if net else []
        stray = [f'{cell} {port}' for cell, port in loads if (cell, port) not in load_pins] + ports
        if stray:
            report.fail(f'{view.name}: {tie} {pin} drives ' + ', '.join(stray)[:400]
                        + ', which is no revision load of the base')
        # A net that lost every load keeps its wire up to the old load
        old_loads = base.loads(net) if net in base.nets else []
        if loads:
            state = 'drives'
        elif old_loads:
            state = 'no load'
        else:
            state = 'open'
        if view.name == 'DEF':
            ties_out.append((tie, pin, net or '-', len(loads), state,
                             ', '.join(f'{cell} {port}' for cell, port in old_loads)))
    if known and value != revision:
        report.fail(f'{view.name}: revision reads 0x{value:02X} at the loads, expected 0x{revision:02X}')
    return value if known else None, len(base_loads)


def read_used(path, places, report):
    """Used spare cells, one a line, each with an optional reason"""
    cells = {row['instance']: row for row in places if row['cluster'] != 'revision'}
    used = collections.OrderedDict()
    for number, line in enumerate(open(path), 1):
        words = line.split('#', 1)[0].split(None, 1)
        if not words:
            continue
        instance = words[0]
        if instance not in cells:
            report.fail(f'used list: {path}:{number}: {instance} is no spare cell of the place list')
        elif instance in used:
            report.fail(f'used list: {path}:{number}: {instance} is listed twice')
        used[instance] = words[1].strip() if len(words) > 1 else ''
    if not used:
        report.fail(f'used list: {path} lists no cell')
    return used


def connection_rows(view, instance, cluster):
    """Each pin of a used cell with its net, and the net's driver for an
    input or its loads for an output"""
    def short(cell):
        prefix = f'spare_set.{cluster}.'
        return cell[len(prefix):] if cell.startswith(prefix) else cell

    master = view.masters[view.cells[instance]]
    rows = []
    for pin in master['inputs'] + master['outputs']:
        net = view.net(instance, pin)
        if net is None:
            rows.append((pin, '-', 'open'))
            continue
        if pin in master['inputs']:
            drivers = view.drivers(net)
            source = [f'{short(cell)} {port}' for cell, port in drivers] + view.ports.get(net, [])
            rows.append((pin, net, 'from ' + (', '.join(source) or 'nothing')))
        else:
            loads = [f'{short(cell)} {port}' for cell, port in view.loads(net)] + view.ports.get(net, [])
            shown = ', '.join(loads[:4]) + (f' and {len(loads) - 4} more' if len(loads) > 4 else '')
            rows.append((pin, net, 'to ' + (shown or 'nothing')))
    return rows


def check_used_views(views, used, report):
    """Netlist and DEF connect each used cell alike"""
    netlist, definition = views.get('netlist'), views.get('DEF')
    if netlist is None or definition is None:
        return
    for instance in used:
        if instance not in netlist.cells or instance not in definition.cells:
            continue
        for pin in sorted(set(netlist.pins[instance]) | set(definition.pins[instance])):
            if netlist.net(instance, pin) != definition.net(instance, pin):
                report.fail(f'used {instance} {pin} is on {netlist.net(instance, pin)} in the netlist, '
                            f'on {definition.net(instance, pin)} in the DEF')


def used_section(views, used, places, report):
    view = views.get('DEF') or views.get('netlist')
    rows = {row['instance']: row for row in places}
    report.title('Used spare cells')
    report.add('The cells of the used list, with the net on each pin, the driver of each')
    report.add(f'input net and the loads of each output net, as the {view.name if view else "DEF"} connects them:')
    report.add('')
    report.add(f'{"cluster":10s} {"cell":13s} {"kind":17s} {"pin":7s} {"net":36s} connects')
    for instance in used:
        row = rows.get(instance)
        if row is None:
            continue
        cluster = row['cluster']
        cell = instance.rsplit('.', 1)[-1]
        if view is None or view.cells.get(instance) != row['master']:
            report.add(f'{cluster:10s} {cell:13s} {row["master"]:17s} missing')
            continue
        for index, (pin, net, connects) in enumerate(connection_rows(view, instance, cluster)):
            lead = f'{cluster:10s} {cell:13s} {row["master"]:17s}' if index == 0 else ' ' * 42
            report.add(f'{lead} {pin:7s} {net:36s} {connects}')
    report.add('')
    report.add(f'{"cluster":10s} {"cell":13s} reason')
    for instance, reason in used.items():
        if instance in rows:
            report.add(f'{rows[instance]["cluster"]:10s} {instance.rsplit(".", 1)[-1]:13s} {reason or "-"}')


def check(args):
    report = Report()
    masters = read_lef(args.lef)
    places = read_places(args.places)
    grid = read_grid(args.grid)
    radius = float(grid.RADIUS)
    spare_names = {row['instance'] for row in places}
    clusters = collections.OrderedDict()
    for row in places:
        if row['cluster'] != 'revision':
            clusters.setdefault(row['cluster'], []).append(row)
    for row in places:
        if row['master'] not in masters or masters[row['master']]['size'] is None:
            sys.exit(f'spare_cells.py: {row["master"]} is in no LEF given')

    views = {}
    readers = (('netlist', args.netlist, read_verilog), ('DEF', args.def_file, read_def))
    for name, path, reader in readers:
        try:
            views[name] = reader(path, masters)
        except (OSError, Unreadable, IndexError, ValueError) as error:
            report.fail(f'{name}: cannot read {path}: {error}')
    try:
        chains = read_chains(args.chains)
    except (OSError, Unreadable) as error:
        report.fail(f'chains: cannot read {args.chains}: {error}')
        chains = {}

    # Change on the base: used spares and the base's revision loads
    used = {}
    if args.used:
        try:
            used = read_used(args.used, places, report)
        except OSError as error:
            report.fail(f'used list: cannot read {args.used}: {error}')
    base = base_loads = None
    if args.base_netlist:
        try:
            base = read_verilog(args.base_netlist, masters)
            base_loads = revision_loads(base, places, report)
        except (OSError, Unreadable, IndexError, ValueError) as error:
            report.fail(f'base netlist: cannot read {args.base_netlist}: {error}')

    report.add('Spare cells and revision ties')
    report.add('')
    report.add(f'netlist     {args.netlist}')
    report.add(f'DEF         {args.def_file}')
    report.add(f'GDS         {args.gds}')
    report.add(f'chains      {args.chains}')
    report.add(f'places      {args.places}: {len(clusters)} clusters, '
               f'{len(places) - sum(len(rows) for rows in clusters.values())} revision ties')
    if args.used:
        report.add(f'used        {args.used}: {len(used)} cells')
    if args.base_netlist:
        report.add(f'base        {args.base_netlist}')
    report.add('')
    report.add('Rules:')
    report.add(f'  reach     Every placed standard cell lies within {radius:.0f} um of a cluster centre,')
    report.add('            measured Manhattan from the cell centre to the middle of the cluster row.')
    report.add('            Spare cells, revision ties, fill and decap cells and the SRAMs are left out.')
    report.add('  units     The own cluster of each control unit lies inside the box spanned by the')
    report.add(f'            {SPREAD[0]}th to {SPREAD[1]}th percentile of the unit\'s cell centres in x and y,')
    report.add(f'            widened by {SPREAD_MARGIN:.0f} um on every side.')
    report.add('  places    Each listed cell is in netlist, DEF and GDS as its master. In the DEF it')
    report.add('            stands at its listed place, FIXED or FIRM, oriented as its row. The GDS holds')
    report.add('            a reference of the master with the same origin and orientation.')
    if base is None:
        report.add('  ties      Every logic spare input is on its own cluster\'s tie net, which reaches no')
        report.add('            other cluster, and every spare output is open. Revision bit b comes from')
        report.add(f'            rev_hi_b where bit b of 0x{args.revision:02X} is 1, else from rev_lo_b, and the other')
        report.add('            tie of the pair is open.')
    else:
        report.add('  ties      Every logic spare input is on its own cluster\'s tie net, which reaches no')
        report.add('            other cluster, and every spare output is open.')
        report.add('  revision  Bit b is read at the pins that u_regs.revision[b] loads in the base netlist,')
        report.add('            from the revision tie that drives each of them now. The bits must read')
        report.add(f'            0x{args.revision:02X}, and every revision tie drives only such pins or nothing. A tie whose')
        report.add('            net had a load in the base and has none now is noted.')
    report.add('  flops     D is on the tie net, SCE comes from scan_en, CLK from clk through buffers')
    report.add('            and gates, RESET_B from the reset net of most core-clock registers. Q goes')
    report.add('            only to the scan input of the next flop of its chain, and no chain ends on')
    report.add('            a spare flop.')
    if args.used:
        report.add('  used      The listed cells are reported with their connections instead. Each has no')
        report.add('            floating input and is no longer all tied and open. A used flop keeps SCE,')
        report.add('            CLK and RESET_B as above, takes SCD from the previous cell of its chain,')
        report.add('            drives the next one\'s scan input with Q besides its new loads, and has D')
        report.add('            off the tie net.')

    # Cells by kind and cluster
    def area(master):
        width, height = masters[master]['size']
        return width * height

    report.title('Spare cells by kind')
    report.add(f'{"master":20s} {"cells":>6s} {"area_um2":>10s}')
    kinds = collections.Counter(row['master'] for rows in clusters.values() for row in rows)
    for master in sorted(kinds):
        report.add(f'{master:20s} {kinds[master]:6d} {kinds[master] * area(master):10.1f}')
    spare_area = sum(count * area(master) for master, count in kinds.items())
    ties = [row for row in places if row['cluster'] == 'revision']
    tie_area = sum(area(row['master']) for row in ties)
    report.add(f'{"spare cells":20s} {sum(kinds.values()):6d} {spare_area:10.1f}')
    report.add(f'{"revision ties":20s} {len(ties):6d} {tie_area:10.1f}')
    report.add(f'{"total":20s} {len(places):6d} {spare_area + tie_area:10.1f}')

    # Cluster centres from the DEF places, or the listed ones where missing
    definition = views.get('DEF')
    centres = {}
    for cluster, rows in clusters.items():
        boxes = []
        for row in rows:
            place = definition.places.get(row['instance']) if definition else None
            if place:
                boxes.append(cell_box(masters, row['master'], place[1] / definition.scale,
                                      place[2] / definition.scale, place[3]))
            else:
                boxes.append(cell_box(masters, row['master'], row['x'], row['y'], 'N'))
        centres[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)

    report.title('Spare cells by cluster')
    report.add(f'{"cluster":10s} {"role":22s} {"cells":>5s} {"area_um2":>9s} {"centre_x":>9s} {"centre_y":>9s}')
    for cluster, rows in clusters.items():
        report.add(f'{cluster:10s} {rows[0]["role"]:22s} {len(rows):5d} '
                   f'{sum(area(row["master"]) for row in rows):9.1f} '
                   f'{centres[cluster][0]:9.2f} {centres[cluster][1]:9.2f}')
    report.add('')
    report.add('Clusters by role:')
    roles = collections.Counter(rows[0]['role'] for rows in clusters.values())
    for role in sorted(roles, key=lambda role: (role != 'grid', role)):
        report.add(f'  {role:22s} {roles[role]:4d}')
    report.add(f'  {"all":22s} {len(clusters):4d}')

    # Reach and units
    report.title('Reach')
    cells = []
    if definition:
        unplaced = 0
        for instance, master in definition.cells.items():
            if instance in spare_names or FILL.match(master):
                continue
            info = masters.get(master)
            if info is None or info['size'] is None:
                report.fail(f'DEF: {instance} is a {master}, which no LEF given holds')
                continue
            if info['class'] == 'BLOCK':
                continue
            place = definition.places.get(instance)
            if place is None:
                unplaced += 1
                continue
            box = cell_box(masters, master, place[1] / definition.scale, place[2] / definition.scale,
                           place[3])
            cells.append((instance, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if unplaced:
            report.fail(f'DEF: {unplaced} standard cells are not placed')
    if cells:
        names = [cell[0] for cell in cells]
        points = np.array([(cell[1], cell[2]) for cell in cells])
        cluster_names = list(centres)
        middle = np.array([centres[cluster] for cluster in cluster_names])
        distance = (np.abs(points[:, 0:1] - middle[None, :, 0])
                    + np.abs(points[:, 1:2] - middle[None, :, 1]))
        nearest = distance.argmin(axis=1)
        reach = distance[np.arange(len(cells)), nearest]
        worst = int(reach.argmax())
        report.add(f'{"cells measured":20s} {len(cells)}')
        report.add(f'{"largest distance":20s} {reach[worst]:.1f} um (limit {radius:.0f} um)')
        report.add(f'{"  at cell":20s} {names[worst]} ({points[worst, 0]:.2f}, {points[worst, 1]:.2f})')
        report.add(f'{"  nearest cluster":20s} {cluster_names[nearest[worst]]}')
        report.add(f'{"cells over %.0f um" % (0.75 * radius):20s} {int((reach > 0.75 * radius).sum())}')
        report.add(f'{"cells over %.0f um" % radius:20s} {int((reach > radius).sum())}')
        for index in np.flatnonzero(reach > radius)[:20]:
            report.fail(f'reach: {names[index]} is {reach[index]:.1f} um from the nearest cluster '
                        f'{cluster_names[nearest[index]]}')
        if (reach > radius).sum() > 20:
            report.fail(f'reach: {int((reach > radius).sum()) - 20} more cells beyond {radius:.0f} um')
    elif definition:
        report.fail('reach: no standard cell in the DEF')

    report.title('Control units')
    report.add('Each unit\'s cells are the standard cells named after its modules, as for reach,')
    report.add('or those of the name prefixes that flow/spare_grid.py gives in UNIT_CELLS:')
    for unit, prefixes in getattr(grid, 'UNIT_CELLS', {}).items():
        report.add(f'  {unit}: {" ".join(prefixes)}')
    report.add('')
    report.add(f'{"unit":10s} {"modules":14s} {"cells":>6s} {"median_x":>9s} {"median_y":>9s} '
               f'{"cluster":10s} {"centre_x":>9s} {"centre_y":>9s} {"dist_um":>8s}  box x, y (um)')
    for unit, modules, _, _ in grid.UNIT_CENTRES:
        role = 'unit:' + modules.replace(' ', '+')
        own = [cluster for cluster, rows in clusters.items() if rows[0]['role'] == role]
        prefixes = getattr(grid, 'UNIT_CELLS', {}).get(
            unit, tuple(module + '.' for module in modules.split()))
        members = np.array([(x, y) for name, x, y in cells if name.startswith(prefixes)])
        if len(own) != 1:
            report.fail(f'unit {unit}: {len(own)} clusters of role {role}')
            continue
        if len(members) == 0:
            if definition:
                report.fail(f'unit {unit}: no cell named {" or ".join(prefixes)} in the DEF')
            continue
        low = np.percentile(members, SPREAD[0], axis=0) - SPREAD_MARGIN
        high = np.percentile(members, SPREAD[1], axis=0) + SPREAD_MARGIN
        median = np.median(members, axis=0)
        cx, cy = centres[own[0]]
        inside = low[0] <= cx <= high[0] and low[1] <= cy <= high[1]
        report.add(f'{unit:10s} {modules:14s} {len(members):6d} {median[0]:9.2f} {median[1]:9.2f} '
                   f'{own[0]:10s} {cx:9.2f} {cy:9.2f} {abs(cx - median[0]) + abs(cy - median[1]):8.1f}  '
                   f'{low[0]:.0f}..{high[0]:.0f}, {low[1]:.0f}..{high[1]:.0f}'
                   + ('' if inside else '  outside'))
        if not inside:
            report.fail(f'unit {unit}: cluster {own[0]} at ({cx:.1f}, {cy:.1f}) lies outside the box '
                        f'{low[0]:.0f}..{high[0]:.0f}, {low[1]:.0f}..{high[1]:.0f} of the unit\'s cells')

    # Places in the DEF and GDS
    report.title('Places')
    statuses = collections.Counter()
    if definition:
        at_place = oriented = 0
        for row in places:
            instance = row['instance']
            place = definition.places.get(instance)
            if definition.cells.get(instance) != row['master']:
                continue
            if place is None:
                report.fail(f'DEF: {instance} is not placed')
                continue
            status, x, y, orient = place
            statuses[status] += 1
            wanted_x = round(row['x'] * definition.scale)
            wanted_y = round(row['y'] * definition.scale)
            if (x, y) != (wanted_x, wanted_y):
                report.fail(f'DEF: {instance} is at ({x / definition.scale:.3f}, {y / definition.scale:.3f}), '
                            f'listed at ({row["x"]:.2f}, {row["y"]:.2f})')
            else:
                at_place += 1
            if status not in ('FIXED', 'FIRM'):
                report.fail(f'DEF: {instance} is {status}, not FIXED or FIRM')
            wanted_orient = row_orient(definition.rows, wanted_x, wanted_y)
            if wanted_orient is None:
                report.fail(f'DEF: {instance} at ({row["x"]:.2f}, {row["y"]:.2f}) stands on no row')
            elif orient != wanted_orient:
                report.fail(f'DEF: {instance} is {orient}, its row {wanted_orient}')
            else:
                oriented += 1
        report.add(f'{"DEF status":20s} ' + ', '.join(f'{status} {count}' for status, count
                                                     in sorted(statuses.items())))
        report.add(f'{"DEF at listed place":20s} {at_place} of {len(places)}')
        report.add(f'{"DEF row orientation":20s} {oriented} of {len(places)}')

    gds_found = 0
    try:
        top, dbu, references = read_gds(args.gds, {row['master'] for row in places})
        for row in places:
            master = row['master']
            orient = 'N'
            if definition:
                orient = row_orient(definition.rows, round(row['x'] * definition.scale),
                                    round(row['y'] * definition.scale)) or 'N'
            width, height = masters[master]['size']
            ox, oy = gds_origin(width, height, row['x'], row['y'], orient)
            key = (master, ORIENTS[orient][0], ORIENTS[orient][1], round(ox / dbu), round(oy / dbu))
            if references[key] > 0:
                references[key] -= 1
                gds_found += 1
            else:
                report.fail(f'GDS: no {master} at ({row["x"]:.2f}, {row["y"]:.2f}) {orient} '
                            f'for {row["instance"]}')
        report.add(f'{"GDS references":20s} {gds_found} of {len(places)} (top cell {top})')
    except (OSError, Unreadable) as error:
        report.fail(f'GDS: cannot read {args.gds}: {error}')

    # Connections in netlist and DEF
    flop_rows = []
    tie_rows = {}
    revision_rows = []
    revision_ties = []
    revision_values = {}
    registers = {'root': None}
    report.title('Connections')
    report.add(f'{"view":8s} {"cells":>6s} {"tie_nets":>8s} {"inputs_tied":>11s} {"outputs_open":>12s} '
               f'{"flops_ok":>8s} {"revision":>8s}' + (f' {"used":>5s}' if args.used else ''))
    for name in ('netlist', 'DEF'):
        view = views.get(name)
        if view is None:
            continue
        view_registers = core_registers(view, spare_names)
        if name == 'DEF' or registers['root'] is None:
            registers = view_registers
        if view_registers['root'] is None:
            report.fail(f'{name}: no core-clock register with a reset')
        found, counts = check_connections(view, places, clusters, chains, report, flop_rows, tie_rows,
                                          view_registers, used)
        if base is not None:
            value, bits = check_revision_loads(view, places, base, base_loads, args.revision, report,
                                               revision_rows, revision_ties)
        elif args.base_netlist:
            value = None
        else:
            value, bits = check_revision(view, places, args.revision, report, revision_rows)
        revision_values[name] = value
        report.add(f'{name:8s} {found:6d} {counts["tie nets"]:8d} {counts["inputs tied"]:11d} '
                   f'{counts["outputs open"]:12d} {counts["flops ok"]:8d} '
                   + (f'0x{value:02X}' if value is not None else 'unknown').rjust(8)
                   + (f' {counts["used"]:5d}' if args.used else ''))
    report.add('')
    report.add('Reset nets of the registers on the core clock, reached through buffers and')
    report.add('inverters (the core reset is the one most of them share):')
    report.add('')
    report.add(f'{"net":28s} {"registers":>9s}  driver')
    for (root, inversions), count in registers.get('roots', []):
        drivers = definition.drivers(root) if definition and root in definition.nets else []
        driver = f'{drivers[0][0]} ({definition.cells[drivers[0][0]]})' if drivers else '-'
        report.add(f'{root + (" inverted" if inversions else ""):28s} {count:9d}  {driver}')

    report.title('Spare flip-flops')
    report.add('Places in the chain count from the scan input. The reset cells are the buffers')
    report.add('and inverters between the core reset net and RESET_B, and reg_um is the distance')
    report.add('to the nearest other register on the core reset net.')
    report.add('')
    report.add(f'{"cluster":10s} {"chain":>5s} {"position":>9s} {"clock":20s} {"reset_cells":>11s} '
               f'{"reg_um":>7s} {"tie_loads":>9s}  next in chain')
    points = None
    if definition and registers.get('members'):
        points = np.array([(definition.places[instance][1], definition.places[instance][2])
                           for instance in registers['members'] if instance in definition.places])
        points = points / definition.scale
    for row in sorted(flop_rows, key=lambda row: row['cluster']):
        _, tie_loads = tie_rows.get(row['cluster'], (None, 0))
        place = definition.places.get(row['instance']) if definition else None
        near = '-'
        if place is not None and points is not None and len(points):
            x, y = place[1] / definition.scale, place[2] / definition.scale
            near = f'{(np.abs(points[:, 0] - x) + np.abs(points[:, 1] - y)).min():.1f}'
        report.add(f'{row["cluster"]:10s} {str(row["chain"]):>5s} {row["position"]:>9s} '
                   f'{row.get("clock", "-"):20s} {row.get("reset_buffers", 0):11d} {near:>7s} '
                   f'{tie_loads:9d}  {row["next"]}')

    if args.used:
        check_used_views(views, used, report)
        used_section(views, used, places, report)

    report.title('Revision')
    if base is None:
        report.add(f'{"bit":>3s} {"net":22s} {"driver":10s} {"reads":>5s} {"loads":>5s}  other tie')
        for bit, net, driver, read, loads, spare, state in revision_rows:
            report.add(f'{bit:3d} {net:22s} {driver:10s} {read:>5s} {loads:5d}  {spare} {state}')
    else:
        report.add('Each bit as its load pins of the base read it, and what each revision tie drives:')
        report.add('')
        report.add(f'{"bit":>3s} {"load pin":20s} {"net":22s} {"tie":10s} {"reads":>5s}')
        for bit, pin, net, tie, read in revision_rows:
            report.add(f'{bit:3d} {pin:20s} {net:22s} {tie:10s} {read:>5s}')
        report.add('')
        report.add(f'{"tie":10s} {"net":22s} {"loads":>5s}  state')
        for tie, pin, net, loads, state, _ in revision_ties:
            report.add(f'{tie.rsplit(".", 1)[-1]:10s} {net:22s} {loads:5d}  {state}')
        notes = [row for row in revision_ties if row[4] == 'no load']
        if notes:
            report.add('')
        for tie, pin, net, _, _, old in notes:
            report.add(f'NOTE DEF: {tie} {pin} drives {net}, which loaded {old} in the base '
                       'and has no load now')
    report.add('')
    for name, value in revision_values.items():
        report.add(f'{name:8s} reads revision ' + (f'0x{value:02X}' if value is not None else 'unknown')
                   + f', expected 0x{args.revision:02X}')

    # Verdict
    report.add('')
    report.lines += report.problems
    if report.problems:
        report.add(f'spare-cells: FAIL ({len(report.problems)} problems)')
    else:
        report.add('spare-cells: PASS')
    text = '\n'.join(report.lines) + '\n'
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        open(args.report, 'w').write(text)
    print(text, end='')
    return 1 if report.problems else 0


# -----------------------------------------------------------------------------
# Broken copies
# -----------------------------------------------------------------------------

def verilog_name(name):
    return re.escape('\\' + name + ' ') + '|' + re.escape(name) + r'(?=[\s(])'


def break_views(args):
    netlist = open(args.netlist).read()
    definition = open(args.def_file).read()
    changed = 0
    if args.remove:
        name = args.remove
        netlist, count = re.subn(r'\n[ \t]*\w+[ \t]+(?:' + verilog_name(name) + r')[ \t]*\(.*?\);',
                                 '', netlist, flags=re.S)
        changed += count
        components = re.compile(r'\n[ \t]*- ' + re.escape(name) + r' [^;]*;')
        definition, count = components.subn('', definition, count=1)
        changed += count
        definition = re.sub(r'^COMPONENTS (\d+) ;', lambda match: f'COMPONENTS {int(match.group(1)) - count} ;',
                            definition, count=1, flags=re.M)
        definition = re.sub(r' \( ' + re.escape(name) + r' \S+ \)', '', definition)
    if args.float:
        name, pin = args.float

        def open_pin(match):
            return re.sub(r'\.' + pin + r'\((?:\\\S+ |[^()]*)\)', f'.{pin}()', match.group(0), count=1)

        netlist, count = re.subn(r'\n[ \t]*\w+[ \t]+(?:' + verilog_name(name) + r')[ \t]*\(.*?\);',
                                 open_pin, netlist, count=1, flags=re.S)
        before = definition
        definition = re.sub(r' \( ' + re.escape(name) + ' ' + pin + r' \)', '', definition, count=1)
        changed += count + (definition != before)
    if args.move:
        name, pin, net = args.move
        verilog_net = net if re.fullmatch(r'[A-Za-z_][\w$]*', net) else '\\' + net + ' '

        def move_pin(match):
            return re.sub(r'\.' + pin + r'\((?:\\\S+ |[^()]*)\)', lambda _: f'.{pin}({verilog_net})',
                          match.group(0), count=1)

        before = netlist
        netlist = re.sub(r'\n[ \t]*\w+[ \t]+(?:' + verilog_name(name) + r')[ \t]*\(.*?\);',
                         move_pin, netlist, count=1, flags=re.S)
        changed += netlist != before
        def_net = net.replace('[', '\\[').replace(']', '\\]')
        before = definition
        definition = re.sub(r' \( ' + re.escape(name) + ' ' + pin + r' \)', '', definition, count=1)
        if definition != before:
            head, nets = re.split(r'^NETS ', definition, maxsplit=1, flags=re.M)
            nets, count = re.subn(r'^(\s*- ' + re.escape(def_net) + r')(?=\s)',
                                  lambda match: f'{match.group(1)} ( {name} {pin} )',
                                  nets, count=1, flags=re.M)
            definition = head + 'NETS ' + nets
            changed += count
    wanted = 2
    if changed < wanted:
        sys.exit(f'spare_cells.py: the fault changed only {changed} of netlist and DEF')
    os.makedirs(args.out, exist_ok=True)
    open(os.path.join(args.out, os.path.basename(args.netlist)), 'w').write(netlist)
    open(os.path.join(args.out, os.path.basename(args.def_file)), 'w').write(definition)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest='command', required=True)

    checker = commands.add_parser('check', help='check the views and write the report')
    checker.add_argument('--netlist', required=True)
    checker.add_argument('--def', dest='def_file', required=True)
    checker.add_argument('--gds', required=True)
    checker.add_argument('--chains', required=True, help='chain report of scan stitching')
    checker.add_argument('--places', default='flow/spare_places.csv')
    checker.add_argument('--grid', default='flow/spare_grid.py', help='generator of the places')
    checker.add_argument('--lef', action='append', required=True)
    checker.add_argument('--revision', type=lambda text: int(text, 0), default=0x01)
    checker.add_argument('--used', help='spare cells that a change uses, one a line with a reason')
    checker.add_argument('--base-netlist', help='netlist whose revision loads give the bits to read')
    checker.add_argument('--report')

    breaker = commands.add_parser('break', help='copy netlist and DEF with one fault')
    breaker.add_argument('--netlist', required=True)
    breaker.add_argument('--def', dest='def_file', required=True)
    breaker.add_argument('--out', required=True)
    fault = breaker.add_mutually_exclusive_group(required=True)
    fault.add_argument('--remove', metavar='INSTANCE')
    fault.add_argument('--float', nargs=2, metavar=('INSTANCE', 'PIN'))
    fault.add_argument('--move', nargs=3, metavar=('INSTANCE', 'PIN', 'NET'))

    args = parser.parse_args()
    if args.command == 'check':
        return check(args)
    return break_views(args)


if __name__ == '__main__':
    sys.exit(main())
