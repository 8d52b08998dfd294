#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_cells.py    Spare clusters and revision ties in the final views
# -----------------------------------------------------------------------------
"""Check the spare clusters and revision ties of flow/spare_places.csv in a
netlist, DEF and GDS, or write a copy of the netlist and DEF with one fault."""

import argparse
import collections
import importlib.util
import math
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
    """Masters with their pins, and the pin and obstruction rectangles of
    each layer in microns from the lower-left corner"""
    masters = {}
    for path in paths:
        macro = pin = layer = None
        obstruction = False
        for line in open(path):
            words = line.split('#', 1)[0].replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = masters.setdefault(words[1], {'class': '', 'size': None, 'origin': (0.0, 0.0),
                                                      'pins': {}, 'shapes': collections.defaultdict(list)})
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == 'CLASS' and pin is None and not macro['class']:
                macro['class'] = words[1]
            elif words[0] == 'SIZE':
                macro['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'ORIGIN':
                macro['origin'] = (float(words[1]), float(words[2]))
            elif words[0] == 'PIN':
                pin = words[1]
                macro['pins'][pin] = {'direction': 'INPUT', 'use': 'SIGNAL'}
            elif words[0] == 'OBS':
                obstruction = True
            elif words[0] == 'LAYER' and (pin or obstruction):
                layer = words[1]
            elif words[0] in ('RECT', 'POLYGON') and layer and (pin or obstruction):
                values = words[3:] if words[1] == 'MASK' else words[1:]
                numbers = [float(value) for value in values]
                xs, ys = numbers[0::2], numbers[1::2]
                origin = macro['origin']
                macro['shapes'][pin if pin else None].append(
                    (layer, min(xs) + origin[0], min(ys) + origin[1], max(xs) + origin[0], max(ys) + origin[1]))
            elif pin and words[0] == 'DIRECTION':
                macro['pins'][pin]['direction'] = words[1]
            elif pin and words[0] == 'USE':
                macro['pins'][pin]['use'] = words[1]
            elif words[0] == 'END' and len(words) == 1:
                layer = None
                if pin is None:
                    obstruction = False
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = layer = None
                elif words[1] == name:
                    macro = pin = layer = None
                    obstruction = False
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
# Router access
# -----------------------------------------------------------------------------

ROUTING_STARTS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
SPECIAL_OPTIONS = ('SHAPE', 'STYLE', 'MASK')

# Shapes of other nets are gathered this far around each pin, in microns,
# and binned in squares of ACCESS_BIN microns while the DEF is streamed
ACCESS_MARGIN = 3.0
ACCESS_BIN = 20.0
ACCESS_PIN_LAYER = 'Metal1'


def lef_tokens(path):
    for line in open(path):
        yield from line.split('#', 1)[0].replace(';', ' ; ').split()


def lef_statements(tokens):
    statement = []
    for token in tokens:
        if token == ';':
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def generated_via(params, scale=1):
    """Shapes of a via from its rule parameters (CUTSIZE, LAYERS,
    CUTSPACING, ENCLOSURE, ROWCOL, ORIGIN, OFFSET)"""
    cut_x, cut_y = params['CUTSIZE']
    bottom, cut, top = params['LAYERS']
    space_x, space_y = params.get('CUTSPACING', (0, 0))
    below_x, below_y, above_x, above_y = params.get('ENCLOSURE', (0, 0, 0, 0))
    rows, columns = params.get('ROWCOL', (1, 1))
    origin_x, origin_y = params.get('ORIGIN', (0, 0))
    offset = params.get('OFFSET', (0, 0, 0, 0))
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, below_x, below_y, offset[0], offset[1]),
                                                     (top, above_x, above_y, offset[2], offset[3]),
                                                     (cut, 0, 0, 0, 0)):
        x, y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, round((x - half_x - grow_x) * scale), round((y - half_y - grow_y) * scale),
                       round((x + half_x + grow_x) * scale), round((y + half_y + grow_y) * scale)))
    return shapes


def read_tech(path, scale):
    """Layers in order with the rules that pin access needs, the fixed vias
    and the manufacturing grid, in DEF units"""
    def units(value):
        return round(float(value) * scale)

    layers = collections.OrderedDict()
    vias = {}
    grid = 1
    tokens = lef_tokens(path)
    for token in tokens:
        keyword = token.upper()
        if keyword in ('LAYER', 'VIA', 'VIARULE', 'SITE', 'MACRO', 'NONDEFAULTRULE'):
            name = next(tokens)
            body = []
            for word in tokens:
                if word == name and body and body[-1] == 'END':
                    body.pop()
                    break
                body.append(word)
            if keyword == 'LAYER':
                layers[name] = tech_layer(body, units)
            elif keyword == 'VIA':
                vias[name] = tech_via(body, units, scale)
        elif keyword in ('UNITS', 'PROPERTYDEFINITIONS'):
            previous = None
            for word in tokens:
                if previous == 'END' and word.upper() == keyword:
                    break
                previous = word
        elif keyword == 'MANUFACTURINGGRID':
            grid = max(1, units(next(tokens)))
        elif keyword == 'END':
            break
    if not layers:
        raise Unreadable(f'{path}: no layers')
    return {'layers': layers, 'vias': vias, 'grid': grid}


def tech_layer(body, units):
    layer = {'type': None, 'direction': None, 'pitch': None, 'width': None, 'spacing': None,
             'table': None, 'extension': None, 'enclosure': {}}
    for words in lef_statements(body):
        keyword = words[0]
        if keyword == 'TYPE':
            layer['type'] = words[1]
        elif keyword == 'DIRECTION':
            layer['direction'] = words[1]
        elif keyword == 'PITCH':
            layer['pitch'] = units(words[1])
        elif keyword == 'WIDTH':
            layer['width'] = units(words[1])
        elif keyword == 'WIREEXTENSION':
            layer['extension'] = units(words[1])
        elif keyword == 'SPACING' and len(words) == 2:
            layer['spacing'] = max(layer['spacing'] or 0, units(words[1]))
        elif keyword == 'SPACINGTABLE' and words[1] == 'PARALLELRUNLENGTH':
            index = words.index('WIDTH')
            lengths = [units(word) for word in words[2:index]]
            rows = []
            while index < len(words) and words[index] == 'WIDTH':
                values = [units(word) for word in words[index + 1:index + 2 + len(lengths)]]
                rows.append((values[0], values[1:]))
                index += 2 + len(lengths)
            layer['table'] = (lengths, rows)
        elif keyword == 'ENCLOSURE' and len(words) >= 4 and words[1] in ('BELOW', 'ABOVE'):
            layer['enclosure'].setdefault(words[1], (units(words[2]), units(words[3])))
        elif keyword == 'ENCLOSURE' and len(words) >= 3:
            for side in ('BELOW', 'ABOVE'):
                layer['enclosure'].setdefault(side, (units(words[1]), units(words[2])))
    return layer


def tech_via(body, units, scale):
    shapes = []
    params = {}
    layer = None
    for words in lef_statements(body):
        keyword = words[0]
        if keyword == 'LAYER':
            layer = words[1]
        elif keyword == 'RECT' and layer:
            values = words[3:] if words[1] == 'MASK' else words[1:]
            x0, y0, x1, y1 = (units(value) for value in values[:4])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif keyword in ('CUTSIZE', 'CUTSPACING', 'ENCLOSURE', 'ORIGIN', 'OFFSET'):
            params[keyword] = tuple(float(word) for word in words[1:])
        elif keyword == 'ROWCOL':
            params[keyword] = (int(words[1]), int(words[2]))
        elif keyword == 'LAYERS':
            params[keyword] = tuple(words[1:4])
    if not shapes and 'CUTSIZE' in params and 'LAYERS' in params:
        shapes = generated_via(params, scale)
    return shapes


def spacing(layer, width, length):
    """Least spacing on a layer next to a shape of the given width (the
    wider of the two) over parallel runs up to the given length"""
    least = layer['spacing'] or 0
    if layer['table']:
        lengths, rows = layer['table']
        values = rows[0][1]
        for row_width, row_values in rows[1:]:
            if width > row_width:
                values = row_values
        column = 0
        for index, run in enumerate(lengths):
            if length > run:
                column = index
        least = max(least, values[column])
    return least


def access_rules(tech, pin_layer):
    """Via and wire sizes for reaching a pin on pin_layer through the cut
    layer above it, on the routing layer above that"""
    layers = tech['layers']
    names = list(layers)
    if pin_layer not in layers:
        raise Unreadable(f'the technology LEF has no layer {pin_layer}')
    above = names[names.index(pin_layer) + 1:]
    cut = next((name for name in above if layers[name]['type'] == 'CUT'), None)
    route = next((name for name in above if layers[name]['type'] == 'ROUTING'), None)
    if cut is None or route is None:
        raise Unreadable(f'the technology LEF has no cut and routing layer above {pin_layer}')
    if layers[route]['direction'] != 'VERTICAL':
        raise Unreadable(f'{route} is not vertical, and access is judged on vertical tracks only')
    size = layers[cut].get('width')
    if not size:
        sizes = [shape[3] - shape[1] for shapes in tech['vias'].values() for shape in shapes
                 if shape[0] == cut and sum(1 for other in shapes if other[0] == cut) == 1
                 and shape[3] - shape[1] == shape[4] - shape[2]]
        if not sizes:
            raise Unreadable(f'no single-cut via on {cut} in the technology LEF')
        size = min(sizes)
    below = sorted(layers[cut]['enclosure'].get('BELOW', (0, 0)))
    above_enclosure = sorted(layers[cut]['enclosure'].get('ABOVE', (0, 0)))
    wire = layers[route]['width']
    half = size / 2
    pads = {(max(half + above_enclosure[0], wire / 2), max(half + above_enclosure[1], wire / 2)),
            (max(half + above_enclosure[1], wire / 2), max(half + above_enclosure[0], wire / 2))}
    return {'pin': pin_layer, 'cut': cut, 'route': route, 'cut_size': size,
            'below': tuple(below), 'above': tuple(above_enclosure),
            'bottoms': sorted({(half + below[0], half + below[1]), (half + below[1], half + below[0])}),
            'pads': sorted(pads), 'wire': wire,
            'extension': layers[route]['extension'] or wire / 2, 'grid': tech['grid']}


def orient_point(x, y, orient):
    turns, mirror = ORIENTS[orient]
    if mirror:
        y = -y
    for _ in range(turns):
        x, y = -y, x
    return x, y


def orient_rect(rect, orient):
    x0, y0 = orient_point(rect[0], rect[1], orient)
    x1, y1 = orient_point(rect[2], rect[3], orient)
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def place_rect(rect, width, height, x, y, orient):
    """A master's rectangle as placed with its cell at DEF (x, y) in the
    given orientation, in the unit of the arguments"""
    box = orient_rect((0, 0, width, height), orient)
    placed = orient_rect(rect, orient)
    return (placed[0] - box[0] + x, placed[1] - box[1] + y, placed[2] - box[0] + x, placed[3] - box[1] + y)


def master_rects(masters, master, key, layer, place, scale):
    """Rectangles of a pin (None for obstructions) of a placed master on one
    layer, in DEF units"""
    info = masters[master]
    width, height = info['size']
    _, x, y, orient = place
    rects = []
    for shape_layer, *rect in info['shapes'].get(key, []):
        if shape_layer == layer:
            box = place_rect(rect, width, height, x / scale, y / scale, orient)
            rects.append(tuple(round(value * scale) for value in box))
    return rects


class AccessTargets:
    """Pins to reach, binned so that a shape finds the pins near it"""

    def __init__(self, targets, scale):
        self.targets = targets
        self.size = round(ACCESS_BIN * scale)
        self.bins = collections.defaultdict(list)
        margin = round(ACCESS_MARGIN * scale)
        size = self.size
        for index, target in enumerate(targets):
            x0, y0, x1, y1 = target['box']
            target['window'] = (x0 - margin, y0 - margin, x1 + margin, y1 + margin)
            target['shapes'] = []
            for bx in range((x0 - margin) // size, (x1 + margin) // size + 1):
                for by in range((y0 - margin) // size, (y1 + margin) // size + 1):
                    self.bins[(bx, by)].append(index)

    def add(self, layer, rect, net):
        size = self.size
        bx0, bx1 = int(rect[0] // size), int(rect[2] // size)
        by0, by1 = int(rect[1] // size), int(rect[3] // size)
        if bx0 == bx1 and by0 == by1:
            found = self.bins.get((bx0, by0))
            if not found:
                return
        elif (bx1 - bx0 + 1) * (by1 - by0 + 1) > 64:
            found = range(len(self.targets))
        else:
            found = set()
            for bx in range(bx0, bx1 + 1):
                for by in range(by0, by1 + 1):
                    found.update(self.bins.get((bx, by), ()))
        for index in found:
            target = self.targets[index]
            window = target['window']
            if rect[0] <= window[2] and rect[2] >= window[0] and rect[1] <= window[3] and rect[3] >= window[1]:
                target['shapes'].append((layer, rect, net))


def wire_rect(start, end, half):
    (x0, y0, e0), (x1, y1, e1) = start, end
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if x0 == x1:
        if y0 > y1:
            y0, y1, e0, e1 = y1, y0, e1, e0
        return (x0 - half, y0 - e0, x0 + half, y1 + e1)
    if y0 == y1:
        if x0 > x1:
            x0, x1, e0, e1 = x1, x0, e1, e0
        return (x0 - e0, y0 - half, x1 + e1, y0 + half)
    return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)


def def_point(tokens, index, last):
    """Point ( x y [extension] ) at tokens[index] and the index after it"""
    end = tokens.index(')', index)
    values = tokens[index + 1:end]
    x = last[0] if values[0] == '*' else int(values[0])
    y = last[1] if values[1] == '*' else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y, extension), end + 1


def route_shapes(tokens, special, widths, default_widths, vias, via_layers, keep, emit):
    """Wires, patches and vias on the kept layers of one NETS or SPECIALNETS
    statement, passed to emit(layer, rect)"""
    count = len(tokens)
    index = 0
    routing = False
    layer = None
    last = None
    width = 0
    while index < count:
        token = tokens[index]
        if token == '+' or token == 'NEW':
            keyword = tokens[index + 1] if token == '+' else token
            if token == '+' and special and keyword in SPECIAL_OPTIONS:
                index += 3
                continue
            if token == '+' and special and keyword in ('RECT', 'POLYGON'):
                shape_layer = tokens[index + 2]
                index += 3
                if tokens[index] == 'MASK':
                    index += 2
                points = []
                while index < count and tokens[index] == '(':
                    point, index = def_point(tokens, index, points[-1] if points else None)
                    points.append(point)
                if shape_layer in keep and points:
                    xs, ys = [point[0] for point in points], [point[1] for point in points]
                    emit(shape_layer, (min(xs), min(ys), max(xs), max(ys)))
                continue
            if token == '+' and special and keyword == 'VIA':
                name = tokens[index + 2]
                index += 3
                orient = 'N'
                while index < count and tokens[index] != '(':
                    if tokens[index] in ORIENTS:
                        orient = tokens[index]
                    index += 1
                while index < count and tokens[index] == '(':
                    point, index = def_point(tokens, index, None)
                    for shape_layer, *rect in vias.get(name, ()):
                        if shape_layer in keep:
                            x0, y0, x1, y1 = orient_rect(rect, orient)
                            emit(shape_layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                continue
            if token == '+' and keyword == 'SHIELD':
                index += 3
            elif token == '+' and keyword in ROUTING_STARTS:
                index += 2
            elif token == 'NEW' and routing:
                index += 1
            else:
                routing = False
                index += 2 if token == '+' else 1
                continue
            routing = True
            layer = tokens[index]
            index += 1
            last = None
            if special:
                width = int(tokens[index])
                index += 1
            else:
                width = widths.get(layer, 0)
            continue
        if not routing:
            index += 1
        elif token == '(':
            point, index = def_point(tokens, index, last)
            if last is not None and layer in keep:
                emit(layer, wire_rect(last, point, width // 2))
            last = point
        elif token == 'RECT':
            end = tokens.index(')', index + 2)
            x0, y0, x1, y1 = (int(value) for value in tokens[index + 2:end])
            if last is not None and layer in keep:
                emit(layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
            index = end + 1
        elif token == 'VIRTUAL':
            last, index = def_point(tokens, index + 1, last)
        elif token == 'TAPER':
            width = default_widths.get(layer, 0) if not special else width
            index += 1
        elif token in ('TAPERRULE', 'STYLE', 'MASK'):
            index += 2
        elif token in vias and last is not None:
            index += 1
            orient = 'N'
            if index < count and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if index < count and tokens[index] == 'DO':
                columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                index += 7
            for shape_layer, *rect in vias[token]:
                if shape_layer not in keep:
                    continue
                x0, y0, x1, y1 = orient_rect(rect, orient)
                for column in range(columns):
                    for row in range(rows):
                        x = last[0] + column * step_x
                        y = last[1] + row * step_y
                        emit(shape_layer, (x + x0, y + y0, x + x1, y + y1))
            bottom, top = via_layers.get(token, (layer, layer))
            layer = top if layer == bottom else bottom
        else:
            index += 1


def read_def_access(path, tech, rules, masters, definition, targets):
    """Metal2 tracks of the DEF, and every shape of the routed and special
    nets and of the placed masters on the pin and access layers near the
    target pins"""
    layers = tech['layers']
    keep = {rules['pin'], rules['route']}
    vias = dict(tech['vias'])
    via_layers = {name: via_layer_pair(layers, shapes) for name, shapes in vias.items()}
    default_widths = {name: layer['width'] for name, layer in layers.items()
                      if layer['type'] == 'ROUTING' and layer['width']}
    rule_widths = {}
    tracks = []
    bins = AccessTargets(targets, definition.scale)
    section = None
    statement = []
    shapes = collections.Counter()
    for line in open(path):
        if section is None:
            words = line.split()
            if not words:
                continue
            if words[0] == 'TRACKS' and 'LAYER' in words:
                if words[1] == 'X' and rules['route'] in words[words.index('LAYER') + 1:]:
                    tracks.append((int(words[2]), int(words[4]), int(words[6])))
            elif words[0] in ('VIAS', 'NONDEFAULTRULES', 'SPECIALNETS', 'NETS'):
                section = words[0]
            continue
        words = line.split()
        if words[:2] == ['END', section]:
            section = None
            statement = []
            continue
        statement += words
        if not statement or statement[-1] != ';':
            continue
        if statement[0] != '-':
            statement = []
            continue
        name = statement[1]
        if section == 'VIAS':
            vias[name] = def_via(statement)
            via_layers[name] = via_layer_pair(layers, vias[name])
        elif section == 'NONDEFAULTRULES':
            widths = dict(default_widths)
            for index, word in enumerate(statement):
                if word == 'LAYER' and statement[index + 2] == 'WIDTH':
                    widths[statement[index + 1]] = int(statement[index + 3])
            rule_widths[name] = widths
        else:
            widths = default_widths
            if section == 'NETS' and 'NONDEFAULTRULE' in statement:
                widths = rule_widths.get(statement[statement.index('NONDEFAULTRULE') + 1], default_widths)

            def emit(layer, rect, net=plain(name)):
                shapes[layer] += 1
                bins.add(layer, rect, net)

            route_shapes(statement, section == 'SPECIALNETS', widths, default_widths, vias, via_layers,
                         keep, emit)
        statement = []

    # Pin and obstruction shapes of the placed masters
    size = bins.size
    for instance, master in definition.cells.items():
        info = masters.get(master)
        place = definition.places.get(instance)
        if info is None or place is None or info['size'] is None:
            continue
        x, y = place[1], place[2]
        reach = round(max(info['size']) * definition.scale)
        if (reach < size and not any((bx, by) in bins.bins for bx in (x // size, (x + reach) // size)
                                     for by in (y // size, (y + reach) // size))):
            continue
        for key in info['shapes']:
            label = f'{instance} {key}' if key else f'{instance} obstruction'
            for layer in keep:
                for rect in master_rects(masters, master, key, layer, place, definition.scale):
                    shapes[layer] += 1
                    bins.add(layer, rect, label)
    return tracks, shapes


def via_layer_pair(layers, shapes):
    """Lowest and highest routing layer of a via"""
    order = list(layers)
    routing = sorted({shape[0] for shape in shapes if layers.get(shape[0], {}).get('type') == 'ROUTING'},
                     key=order.index)
    return (routing[0], routing[-1]) if routing else (None, None)


def def_via(statement):
    """Shapes of a via of the VIAS section, in DEF units"""
    params = {}
    shapes = []
    index = 2
    while index < len(statement):
        if statement[index] != '+':
            index += 1
            continue
        keyword = statement[index + 1]
        index += 2
        if keyword in ('RECT', 'POLYGON'):
            layer = statement[index]
            index += 1
            if statement[index] == 'MASK':
                index += 2
            points = []
            while index < len(statement) and statement[index] == '(':
                point, index = def_point(statement, index, points[-1] if points else None)
                points.append(point)
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == 'LAYERS':
            params[keyword] = tuple(statement[index:index + 3])
        elif keyword in ('CUTSIZE', 'CUTSPACING', 'ENCLOSURE', 'ROWCOL', 'ORIGIN', 'OFFSET'):
            values = []
            while index < len(statement) and statement[index] not in ('+', ';'):
                values.append(int(statement[index]))
                index += 1
            params[keyword] = tuple(values)
    if 'CUTSIZE' in params and 'LAYERS' in params:
        shapes += generated_via(params)
    return shapes


def strip_cover(rects, left, right):
    """Intervals of y over which the rectangles cover the strip from left to
    right without a gap"""
    edges = sorted({rect[1] for rect in rects} | {rect[3] for rect in rects})
    covered = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        reach = left
        for x0, x1 in spans:
            if x0 > reach:
                break
            reach = max(reach, x1)
        if reach >= right:
            if covered and covered[-1][1] == low:
                covered[-1][1] = high
            else:
                covered.append([low, high])
    return covered


def blocked_span(rect, x, half, low, high, space):
    """Open interval of via centres y at which the shape [x - half, x + half]
    x [y + low, y + high] comes closer than space to rect, or None"""
    dx = max(rect[0] - (x + half), (x - half) - rect[2], 0)
    if dx >= space:
        return None
    dy = space if dx == 0 else math.sqrt(space * space - dx * dx)
    return (rect[1] - dy - high, rect[3] + dy - low)


def first_free(candidates, spans, grid):
    """Lowest point on the grid inside a closed candidate interval and
    outside every open span, or None"""
    spans = sorted(spans)
    for low, high in candidates:
        y = math.ceil(low / grid) * grid
        moved = True
        while moved and y <= high:
            moved = False
            for start, end in spans:
                if start < y < end:
                    y = math.ceil(end / grid) * grid
                    moved = True
        if y <= high:
            return y
    return None


def pin_access(target, tracks, rules, layers):
    """Tracks over the pin, each with the via place found or the shapes in
    the way"""
    pin_layer, route_layer = layers[rules['pin']], layers[rules['route']]
    wire_half = rules['wire'] / 2
    cut_half = rules['cut_size'] / 2
    grid = rules['grid']
    box = target['box']
    foreign = [(layer, rect, net) for layer, rect, net in target['shapes']
               if net not in (target['net'], target['label'])]
    bottom_shapes = [(rect, net) for layer, rect, net in foreign if layer == rules['pin']]
    top_shapes = [(rect, net) for layer, rect, net in foreign if layer == rules['route']]
    results = []
    for start, count, step in tracks:
        first = max(0, math.ceil((box[0] - start) / step))
        last = min(count - 1, (box[2] - start) // step)
        for number in range(first, last + 1):
            x = start + number * step
            reach = step + rules['extension']
            candidates = [(low + cut_half, high - cut_half)
                          for low, high in strip_cover(target['rects'], x - cut_half, x + cut_half)
                          if high - low >= 2 * cut_half]
            result = {'x': x, 'fits': bool(candidates), 'via': None, 'blockers': set()}
            results.append(result)
            if not candidates:
                continue

            # Pad and wire on the track, in either direction
            top_spans = {}
            for pad_x, pad_y in rules['pads']:
                for direction in (1, -1):
                    parts = [(pad_x, -pad_y, pad_y),
                             (wire_half, 0, reach) if direction > 0 else (wire_half, -reach, 0)]
                    spans = []
                    for rect, net in top_shapes:
                        width = min(rect[2] - rect[0], rect[3] - rect[1])
                        for half, low, high in parts:
                            span = blocked_span(rect, x, half, low, high,
                                                spacing(route_layer, max(width, 2 * half), high - low))
                            if span:
                                spans.append(span)
                                if any(span[0] < top and span[1] > bottom for bottom, top in candidates):
                                    result['blockers'].add((rules['route'], net))
                    top_spans[(pad_x, pad_y, direction)] = spans

            # Enclosure on the pin layer, which may reach past the pin shape
            for enclosure_x, enclosure_y in rules['bottoms']:
                size = (2 * min(enclosure_x, enclosure_y), 2 * max(enclosure_x, enclosure_y))
                bottom_spans = []
                for rect, net in bottom_shapes:
                    width = min(rect[2] - rect[0], rect[3] - rect[1])
                    span = blocked_span(rect, x, enclosure_x, -enclosure_y, enclosure_y,
                                        spacing(pin_layer, max(width, size[0]), size[1]))
                    if span:
                        bottom_spans.append(span)
                        if any(span[0] < top and span[1] > bottom for bottom, top in candidates):
                            result['blockers'].add((rules['pin'], net))
                for (pad_x, pad_y, direction), spans in top_spans.items():
                    y = first_free(candidates, bottom_spans + spans, grid)
                    if y is not None and result['via'] is None:
                        result['via'] = (y, 'up' if direction > 0 else 'down')
    return results


def access_targets(definition, masters, places, rules):
    """Open outputs of the spare cells and revision ties in the DEF"""
    targets = []
    for row in places:
        instance = row['instance']
        master = definition.cells.get(instance)
        place = definition.places.get(instance)
        if master != row['master'] or place is None:
            continue
        for pin in masters[master]['outputs']:
            net = definition.net(instance, pin)
            if net is not None and (len(definition.nets[net]) > 1 or definition.ports.get(net)):
                continue
            rects = master_rects(masters, master, pin, rules['pin'], place, definition.scale)
            box = (min(rect[0] for rect in rects), min(rect[1] for rect in rects),
                   max(rect[2] for rect in rects), max(rect[3] for rect in rects)) if rects \
                else (place[1], place[2], place[1], place[2])
            targets.append({'instance': instance, 'pin': pin, 'master': master, 'net': net,
                            'label': f'{instance} {pin}', 'rects': rects, 'box': box})
    return targets


def check_access(args, definition, masters, places, report):
    report.title('Router access')
    try:
        tech = read_tech(args.tech_lef, definition.scale)
        rules = access_rules(tech, ACCESS_PIN_LAYER)
    except (OSError, Unreadable, ValueError, IndexError, StopIteration) as error:
        report.fail(f'access: cannot read the technology LEF {args.tech_lef}: {error}')
        return
    layers = tech['layers']
    targets = access_targets(definition, masters, places, rules)
    try:
        tracks, shapes = read_def_access(args.def_file, tech, rules, masters, definition, targets)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        report.fail(f'access: cannot read the routing of {args.def_file}: {error}')
        return
    if not tracks:
        report.fail(f'access: the DEF has no vertical {rules["route"]} tracks')
        return

    scale = definition.scale
    pin_name, cut_name, route_name = rules['pin'], rules['cut'], rules['route']
    report.add('Open outputs are the spare and revision tie outputs that drive no other pin.')
    report.add('')
    report.add(f'{cut_name + " cut":20s} {rules["cut_size"] / scale:.3f} um, enclosed by '
               f'{rules["below"][0] / scale:.3f} and {rules["below"][1] / scale:.3f} um in {pin_name}, '
               f'{rules["above"][0] / scale:.3f} and {rules["above"][1] / scale:.3f} um in {route_name}')
    report.add(f'{route_name + " wire":20s} {rules["wire"] / scale:.2f} um wide, end extension '
               f'{rules["extension"] / scale:.2f} um')
    report.add(f'{"spacing":20s} {pin_name} {spacing(layers[pin_name], 0, 0) / scale:.2f} um, '
               f'{route_name} {spacing(layers[route_name], 0, 0) / scale:.2f} um, wider by the spacing tables')
    report.add(f'{"grid":20s} {rules["grid"] / scale:.3f} um')
    for start, count, step in tracks:
        report.add(f'{"tracks":20s} {route_name} x = {start / scale:.2f} + n * {step / scale:.2f} um, '
                   f'{count} tracks')
    report.add(f'{"shapes read":20s} ' + ', '.join(f'{layer} {shapes[layer]}' for layer in sorted(shapes)))
    report.add('')

    rows = []
    for target in targets:
        results = pin_access(target, tracks, rules, layers)
        free = [result for result in results if result['via']]
        rows.append((target, results, free))

    report.add(f'{"master":16s} {"pins":>5s} {"reachable":>9s} {"blocked":>7s} {"one_track":>9s}')
    for master in sorted({row[0]['master'] for row in rows}) + ['all']:
        chosen = [row for row in rows if master in ('all', row[0]['master'])]
        reachable = sum(1 for row in chosen if row[2])
        single = sum(1 for row in chosen if len(row[2]) == 1)
        report.add(f'{master:16s} {len(chosen):5d} {reachable:9d} {len(chosen) - reachable:7d} {single:9d}')
    report.add('')
    report.add('The revision ties counted are the open one of each pair, and one_track counts')
    report.add('the reachable pins that only one track reaches.')

    blocked = [row for row in rows if not row[2]]
    if blocked:
        report.add('')
        report.add('Blocked pins, with each track over the pin and what is in the way:')
        report.add('')
        report.add(f'{"instance":40s} {"pin":5s} {"master":16s} {"x_um":>8s} {"y_um":>8s}  track_x  in the way')
    for target, results, _ in blocked:
        place = definition.places[target['instance']]
        lead = (f'{target["instance"]:40s} {target["pin"]:5s} {target["master"]:16s} '
                f'{place[1] / scale:8.2f} {place[2] / scale:8.2f}')
        if not results:
            report.add(f'{lead}  -        no {rules["route"]} track over the pin')
        for index, result in enumerate(results):
            if not result['fits']:
                reason = f'no {rules["cut"]} cut fits on the pin'
            else:
                reason = ', '.join(f'{layer} {net}' for layer, net in sorted(result['blockers'])) or '-'
            report.add(f'{lead if index == 0 else " " * len(lead)}  {result["x"] / scale:7.2f}  {reason}')
        report.fail(f'DEF: {target["instance"]} output {target["pin"]} cannot be reached by the router')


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
    report.add('  access    The router can reach every open output of a spare cell or revision tie in the')
    report.add('            DEF. On some Metal2 track over the pin, a Via1 cut lands on the pin\'s Metal1')
    report.add('            shape, and its Metal1 and Metal2 enclosures and a Metal2 wire leaving it up or')
    report.add('            down the track by one track pitch keep the layer spacing to every Metal1 and')
    report.add('            Metal2 shape of another net or pin (routed and special nets, cell and macro')
    report.add('            shapes). Vias off the tracks are not counted.')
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

    if definition:
        check_access(args, definition, masters, places, report)
    else:
        report.fail('access: no DEF to judge the router access by')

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


def cover_wires(args, instance, pin):
    """DEF wires on the access layer along every track over a pin, reaching
    one track pitch past the pin at both ends"""
    if not args.lef or not args.tech_lef:
        sys.exit('spare_cells.py: --cover needs --lef and --tech-lef')
    masters = read_lef(args.lef)
    definition = read_def(args.def_file, masters)
    rules = access_rules(read_tech(args.tech_lef, definition.scale), ACCESS_PIN_LAYER)
    if instance not in definition.places:
        sys.exit(f'spare_cells.py: {instance} is not placed in {args.def_file}')
    rects = master_rects(masters, definition.cells[instance], pin, rules['pin'], definition.places[instance],
                         definition.scale)
    if not rects:
        sys.exit(f'spare_cells.py: {instance} has no {rules["pin"]} shape of {pin}')
    low, high = min(rect[1] for rect in rects), max(rect[3] for rect in rects)
    wires = []
    for line in open(args.def_file):
        words = line.split()
        if words[:1] == ['NETS']:
            break
        if words[:2] == ['TRACKS', 'X'] and rules['route'] in words[words.index('LAYER') + 1:]:
            start, count, step = int(words[2]), int(words[4]), int(words[6])
            for number in range(count):
                x = start + number * step
                if min(rect[0] for rect in rects) <= x <= max(rect[2] for rect in rects):
                    wires.append(f'{rules["route"]} ( {x} {low - step} ) ( * {high + step} )')
    if not wires:
        sys.exit(f'spare_cells.py: no {rules["route"]} track crosses {instance} {pin}')
    return '\n      NEW '.join(wires)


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
    if args.cover:
        name, pin, net = args.cover
        wires = cover_wires(args, name, pin)
        def_net = net.replace('[', '\\[').replace(']', '\\]')
        head, nets = re.split(r'^NETS ', definition, maxsplit=1, flags=re.M)

        def add_wires(match):
            if match.group(2) == ';':
                return f'{match.group(1)}+ ROUTED {wires} ;'
            return f'{match.group(1)}+ ROUTED {wires}\n      NEW '

        nets, count = re.subn(r'^(\s*- ' + re.escape(def_net) + r'\s.*?)(\+ ROUTED |;)', add_wires, nets,
                              count=1, flags=re.M | re.S)
        definition = head + 'NETS ' + nets
        changed += count
    wanted = 1 if args.cover else 2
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
    checker.add_argument('--tech-lef', required=True, help='technology LEF with the layer and via rules')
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
    fault.add_argument('--cover', nargs=3, metavar=('INSTANCE', 'PIN', 'NET'),
                       help='lay wires of NET over every track of an open output')
    breaker.add_argument('--lef', action='append', help='cell LEF, for --cover')
    breaker.add_argument('--tech-lef', help='technology LEF, for --cover')

    args = parser.parse_args()
    if args.command == 'check':
        return check(args)
    return break_views(args)


if __name__ == '__main__':
    sys.exit(main())
