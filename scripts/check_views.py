#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py    Hand-off views read back against each other
# -----------------------------------------------------------------------------

import argparse
import itertools
import re
import sys
from collections import Counter
from pathlib import Path

CORNERS       = ('slow', 'typ', 'fast')
MODES         = ('func', 'shift', 'capture')
PERIOD_MODE   = 'func'              # the mode at the grade's core period
CORE_CLOCK    = 'core_clk'
SUPPLIES      = {'VDD': 'POWER', 'VSS': 'GROUND'}
SUPPLY_LAYER  = 'TopMetal2'
PLACE_TOL_UM  = 0.001
UNNAMED_VIEWS = ('cell_list.py',)   # the one view not named for the top cell

# The model's area is the sum of its instances' Liberty areas, each held in
# single precision. On release 2.0 it came within 0.06 um2 of the sum taken
# from the final DEF, and one fill cell is 1.81 um2.
AREA_TOL_UM2 = 0.5

# Port slack read from the hand-off SDC must equal the slack under the mode's
# own constraints to the digit that both tables give
SDC_TOL_NS = 0.00011

# Model against flat block at the model's own table points, derived in the
# Koloa-THP Integration Notes, section 7.3: the two slack tables round to
# 0.05 ps each and the model's values to 0.005 ps, so a model that holds the
# flat block's timing agrees with it to this much
TABLE_TOL_NS = 0.00011

# At the table points every input and clock port sees an ideal edge and every
# output no load outside the block
TABLE_LINES = ('set_input_transition 0 [all_inputs]', 'set_load 0 [all_outputs]')
TABLE_DROPPED = ('set_driving_cell', 'set_input_transition', 'set_load')

# Lines of the hand-off SDC that name only ports and clocks, which is all
# that a wrapper around the Liberty model can take
PORT_COMMANDS = ('create_clock', 'set_clock_uncertainty', 'set_propagated_clock',
                 'set_input_delay', 'set_output_delay', 'set_load', 'set_driving_cell',
                 'set_case_analysis', 'set_timing_derate')


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        self.lines.append(f'FAIL  {text}')

    def note(self, text):
        self.lines.append(f'      {text}')


def bits(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def model_file(name, mode, corner):
    """Liberty model of a grade, mode and corner. The func models keep the
    names they had before the test modes had models of their own."""
    return f'{name}_{corner}.lib' if mode == 'func' else f'{name}_{mode}_{corner}.lib'


def shape(ports):
    buses = {}
    for name, direction in ports.items():
        base, index = bits(name)
        buses.setdefault(base, [direction, set()])
        if index is not None:
            buses[base][1].add(index)
    return {base: (direction, len(indices)) for base, (direction, indices) in buses.items()}


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_netlist(path, cell):
    """Ports of module CELL, or of the first module if none is so named"""
    text = Path(path).read_text()
    modules = re.findall(r'^module\s+(\S+)\s*\(', text, re.M)
    if not modules:
        raise ValueError(f'{path}: no module')
    name = cell if cell in modules else modules[0]
    body = re.search(r'^module\s+' + re.escape(name) + r'\s*\((.*?)\);(.*?)endmodule', text, re.S | re.M)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);', body.group(2), re.M):
        for name in (n.strip() for n in names.split(',')):
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f'{name}[{index}]'] = direction
            else:
                ports[name] = direction
    return modules, ports


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == 'MACRO' and macro is None:
            macro = words[1]
        elif words[0] == 'SIZE':
            size = (float(words[1]), float(words[3]))
        elif words[0] == 'PIN':
            pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            pins[words[1]] = pin
        elif words[0] == 'END' and pin is not None and len(words) > 1 and words[1] in pins:
            pin = None
        elif pin is not None and words[0] == 'DIRECTION':
            pin['direction'] = words[1].lower()
        elif pin is not None and words[0] == 'USE':
            pin['use'] = words[1]
        elif pin is not None and words[0] == 'LAYER':
            layer = words[1]
        elif pin is not None and words[0] == 'RECT':
            pin['shapes'].append((layer, tuple(round(float(v), 3) for v in words[1:5])))
    if size is None:
        raise ValueError(f'{path}: no SIZE')
    return macro, size, pins


ORIENT = {
    'N':  lambda x, y: (x, y),   'S':  lambda x, y: (-x, -y),
    'W':  lambda x, y: (-y, x),  'E':  lambda x, y: (y, -x),
    'FN': lambda x, y: (-x, y),  'FS': lambda x, y: (x, -y),
    'FW': lambda x, y: (y, x),   'FE': lambda x, y: (-y, -x),
}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / units for v in re.search(
        r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.S | re.M)
    if not section:
        raise ValueError(f'{path}: no PINS section')
    pins = {}
    for entry in section.group(1).split(';'):
        head = re.search(r'-\s+(\S+)\s+\+ NET', entry)
        if not head:
            continue
        direction = re.search(r'DIRECTION (\w+)', entry)
        use = re.search(r'USE (\w+)', entry)
        place = re.search(r'(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)', entry)
        shapes = []
        for layer, *box in re.findall(
                r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', entry):
            box = [int(v) for v in box]
            if place:
                turn = ORIENT[place.group(3)]
                x0, y0 = int(place.group(1)), int(place.group(2))
                corners = [turn(box[0], box[1]), turn(box[2], box[3])]
                box = [min(c[0] for c in corners) + x0, min(c[1] for c in corners) + y0,
                       max(c[0] for c in corners) + x0, max(c[1] for c in corners) + y0]
            shapes.append((layer, tuple(round(v / units, 3) for v in box)))
        pins[head.group(1)] = {
            'direction': direction.group(1).lower() if direction else None,
            'use': use.group(1) if use else 'SIGNAL',
            'shapes': shapes,
        }
    return die, pins


def read_def_head(path):
    """Design name and die, from the lines ahead of the rows"""
    design = units = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ['DESIGN']:
                design = words[1]
            elif words[:3] == ['UNITS', 'DISTANCE', 'MICRONS']:
                units = float(words[3])
            elif words[:1] == ['DIEAREA'] and units:
                die = re.fullmatch(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;', line.strip())
                if die:
                    return design, [float(v) / units for v in die.groups()]
                break
    raise ValueError(f'{path}: no DIEAREA rectangle')


def read_masters(path):
    text = Path(path).read_text()
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not section:
        raise ValueError(f'{path}: no COMPONENTS section')
    return Counter(re.findall(r'^\s*- \S+ (\S+)', section.group(1), re.M))


def cell_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text().splitlines():
            group = re.match(r'\s*cell\s*\(\s*"?([^")]+?)"?\s*\)', line)
            if group:
                cell = group.group(1)
                continue
            area = re.match(r'\s*area\s*:\s*([\d.]+)', line)
            if area and cell is not None and cell not in areas:
                areas[cell] = float(area.group(1))
    return areas


def read_gds(path):
    """Top cells and the bounding box of the first, in um"""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if not tops:
        raise ValueError(f'{path}: no top cell')
    box = tops[0].dbbox()
    return [top.name for top in tops], [box.left, box.bottom, box.right, box.top]


def spef_design(path):
    with open(path) as spef:
        for line in itertools.islice(spef, 40):
            match = re.match(r'\*DESIGN "(.*)"', line)
            if match:
                return match.group(1)
    return None


def sdc_design(path):
    for line in Path(path).read_text().splitlines():
        match = re.match(r'current_design (\S+)', line)
        if match:
            return match.group(1)
    return None


def read_liberty(path, cell_name):
    """Cell CELL_NAME, or the first cell if none is so named, with the
    library's name and the names of all its cells"""
    cells = {}
    library = None
    stack = []
    pin = None
    timing = None
    for line in Path(path).read_text().splitlines():
        group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if group:
            kind, name = group.groups()
            stack.append(kind)
            if kind == 'library' and library is None:
                library = name
            elif kind == 'cell':
                cell = cells.setdefault(name, {'pins': {}, 'pg_pins': {}, 'area': None})
            elif kind == 'pin' and 'cell' in stack:
                pin = {'direction': None, 'arcs': set()}
                cell['pins'][name] = pin
            elif kind == 'pg_pin':
                pin = {'pg_type': None}
                cell['pg_pins'][name] = pin
            elif kind == 'timing' and pin is not None:
                timing = {}
            continue
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
        if attribute and stack and stack[-1] == 'cell' and attribute.group(1) == 'area':
            cell['area'] = float(attribute.group(2))
        if attribute and pin is not None:
            key, value = attribute.groups()
            if stack and stack[-1] == 'timing' and timing is not None:
                timing[key] = value
            elif stack and stack[-1] in ('pin', 'pg_pin'):
                pin[key] = value
        if '}' in line:
            for _ in range(line.count('}')):
                kind = stack.pop() if stack else None
                if kind == 'timing' and timing is not None:
                    pin['arcs'].add((timing.get('related_pin'), timing.get('timing_type')))
                    timing = None
                elif kind in ('pin', 'pg_pin'):
                    pin = None
    if not cells:
        raise ValueError(f'{path}: no cell')
    name = cell_name if cell_name in cells else next(iter(cells))
    return dict(cells[name], library=library, cells=sorted(cells))


def sdc_ports(text):
    return [braced or bare for braced, bare in re.findall(r'get_ports (?:\{([^}]*)\}|([^\s\]]+))', text)]


def read_sdc(path):
    clocks = {}
    delays = {}
    cases = {}
    bounded = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'create_clock':
            name = re.search(r'-name (\S+)', line).group(1)
            clocks[name] = sdc_ports(line)[0]
        elif words[0] in ('set_input_delay', 'set_output_delay'):
            if '-reference_pin' in line:
                raise ValueError(f'{path}: a delay still counts from a reference pin')
            clock = re.search(r'-clock \[get_clocks \{(\S+)\}\]', line).group(1)
            for port in sdc_ports(line):
                delays.setdefault(port, set()).add(clock)
        elif words[0] == 'set_case_analysis':
            for port in sdc_ports(line):
                cases[port] = words[1]
        elif words[0] == 'set_max_delay':
            source = line.split('-to')[0]
            bounded.update(sdc_ports(source))
    return clocks, delays, cases, bounded


def clock_period(path, clock):
    for line in Path(path).read_text().splitlines():
        if line.startswith('create_clock') and re.search(rf'-name {clock}\b', line):
            return float(re.search(r'-period (\S+)', line).group(1))
    return None


def read_port_nets(path, ports):
    """Total resistance (ohm) and capacitance (pF) of each port's net"""
    names = {}
    nets = {}
    section = None
    net = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == '*NAME_MAP':
            section = 'map'
        elif section == 'map' and words[0][1:].isdigit():
            names[words[0]] = words[1].replace('\\', '')
        elif words[0] == '*D_NET':
            section = None
            name = names.get(words[1], words[1].replace('\\', ''))
            net = [0.0, float(words[2])] if name in ports else None
            if net is not None:
                nets[name] = net
        elif words[0] == '*RES':
            section = 'res'
        elif words[0] in ('*CAP', '*CONN', '*END'):
            section = None
        elif section == 'res' and net is not None and len(words) == 4:
            net[0] += float(words[3])
    return nets


def read_slack(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith('#') or not line.strip():
            continue
        port, setup, hold = line.split()
        table[port] = tuple(None if v == 'none' else float(v) for v in (setup, hold))
    if not table:
        raise ValueError(f'{path}: no ports')
    return table


# -----------------------------------------------------------------------------
# Wrapper around the Liberty model
# -----------------------------------------------------------------------------

def write_wrapper(args):
    ports = shape(read_netlist(args.netlist, args.cell)[1])
    names = sorted(ports)
    lines = [f'module {args.cell}_wrapper ({", ".join(names)});']
    for base in names:
        direction, width = ports[base]
        lines.append(f'  {direction} {f"[{width - 1}:0] " if width else ""}{base};')
    connections = ', '.join(f'.{base}({base})' for base in names)
    lines += [f'  {args.cell} u_block ({connections});', 'endmodule', '']
    Path(args.verilog).write_text('\n'.join(lines))

    lines = Path(args.sdc).read_text().splitlines()
    kept = [f'current_design {args.cell}_wrapper']
    for line in lines:
        if line.split()[:1] and line.split()[0] in PORT_COMMANDS:
            kept.append(line)
    Path(args.port_sdc).write_text('\n'.join(kept) + '\n')

    # The same constraints at the model's table points, for the wrapper and
    # for the flat block
    def at_table(source):
        return '\n'.join([line for line in source if line.split()[:1] and
                          line.split()[0] not in TABLE_DROPPED] + list(TABLE_LINES)) + '\n'
    Path(args.wrapper_table_sdc).write_text(at_table(kept))
    Path(args.table_sdc).write_text(at_table(lines))
    return 0


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def describe(port):
    direction, width = port
    return f'{direction} of width {width}' if width else f'{direction} scalar'


def compare_ports(report, reference, name, ports):
    expected = shape(reference)
    found = shape(ports)
    for base in sorted(set(expected) | set(found)):
        if base not in found:
            report.fail(f'{name}: port {base} missing')
        elif base not in expected:
            report.fail(f'{name}: port {base} not in the netlist')
        elif found[base] != expected[base]:
            report.fail(f'{name}: port {base} is {describe(found[base])}, '
                        f'the netlist has {describe(expected[base])}')


def check_geometry(report, lef_size, lef_pins, die, def_pins):
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(lef_size[0] - width) > PLACE_TOL_UM or abs(lef_size[1] - height) > PLACE_TOL_UM:
        report.fail(f'LEF size {lef_size[0]} x {lef_size[1]} um, die {width} x {height} um')
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_shapes = sorted(lef_pins[name]['shapes'])
        def_shapes = sorted((layer, tuple(round(v - o, 3) for v, o in zip(box, die[:2] * 2)))
                            for layer, box in def_pins[name]['shapes'])
        if lef_shapes != def_shapes and name not in SUPPLIES:
            report.fail(f'LEF pin {name} at {lef_shapes[:1]}, DEF pin at {def_shapes[:1]}')
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            report.fail(f'LEF: supply pin {name} missing')
            continue
        layers = {layer for layer, _ in pin['shapes']}
        if pin['use'] != use or layers != {SUPPLY_LAYER}:
            report.fail(f'LEF: supply pin {name} is {pin["use"]} on {sorted(layers)}, '
                        f'not {use} on {SUPPLY_LAYER}')


def check_arcs(report, view, liberty, clocks, delays, cases, quiet):
    ports_of = {clock: port for clock, port in clocks.items()}
    missing = 0
    for port in sorted(delays):
        pin = liberty['pins'].get(port)
        if pin is None or port in cases or port in quiet:
            continue
        for clock in sorted(delays[port]):
            related = ports_of[clock]
            if pin['direction'] == 'input':
                needed = ('setup_rising', 'hold_rising')
            else:
                needed = ('rising_edge',)
            for kind in needed:
                if (related, kind) not in pin['arcs']:
                    report.fail(f'{view}: {port} has no {kind} arc from {related}')
                    missing += 1
    return missing


def compare_slack(report, label, left, right, tolerance, ports):
    worst = 0.0
    for port in ports:
        for side, index in (('setup', 0), ('hold', 1)):
            a, b = left.get(port, (None, None))[index], right.get(port, (None, None))[index]
            if (a is None) != (b is None):
                report.fail(f'{label}: {port} {side} slack {a} against {b}')
                continue
            if a is None:
                continue
            worst = max(worst, abs(a - b))
            if abs(a - b) > tolerance:
                report.fail(f'{label}: {port} {side} slack {a:.4f} against {b:.4f} ns')
    return worst


def check_timing(report, views, work, cell, name, period, corner, mode, netlist, libraries):
    sdc = views / f'{name}_{mode}_{corner}.sdc'
    liberty = model_file(name, mode, corner)
    clocks, delays, cases, bounded = read_sdc(sdc)
    for port in netlist:
        if port not in delays and port not in clocks.values() and port not in cases:
            report.fail(f'{sdc.name}: port {port} has no delay')
    reference = read_slack(work / f'reference_{mode}_{corner}.txt')
    flat = read_slack(work / f'flat_{mode}_{corner}.txt')
    worst = compare_slack(report, f'{mode} {corner} SDC', flat, reference, SDC_TOL_NS,
                          sorted(set(reference) | set(flat)))
    report.note(f'{sdc.name}: port slack within {worst:.4f} ns of the mode\'s own SDC')

    # The grade's own core period, so that constraints of the other grade fail
    if mode == PERIOD_MODE:
        found = clock_period(sdc, CORE_CLOCK)
        if found is None or abs(found - period) > 1e-6:
            report.fail(f'{sdc.name}: {CORE_CLOCK} period {found} ns, the grade has {period} ns')

    # Ports that the flat block leaves untimed carry no arc
    quiet = {port for port, slack in reference.items() if slack == (None, None)}
    data = [port for port in sorted(delays)
            if port not in cases and port not in quiet and port not in bounded
            and port not in clocks.values()]
    missing = check_arcs(report, liberty, libraries[mode, corner], clocks, delays, cases, quiet)
    report.note(f'{liberty}: {len(data)} data ports, {missing} arcs missing')
    check_table_points(report, work, liberty, mode, corner, netlist, data)

    # Under the hand-off constraints the model must neither miss where the
    # flat block passes nor pass where it misses. Their difference comes from
    # the driver outside, which sees each port net lumped on the model pin.
    model = read_slack(work / f'model_{mode}_{corner}.txt')
    rows = []
    for port in data:
        for side, index in (('setup', 0), ('hold', 1)):
            flat, lumped = reference[port][index], model.get(port, (None, None))[index]
            if (flat is None) != (lumped is None):
                report.fail(f'{liberty}: {port} {side} slack {lumped} against flat block {flat}')
                continue
            if flat is None:
                continue
            rows.append((lumped - flat, port, side))
            if lumped < 0 <= flat:
                report.fail(f'{liberty}: {port} misses {side} with its budget '
                            f'({lumped:.4f} ns), the flat block passes ({flat:.4f} ns)')
            if flat < 0 <= lumped:
                report.fail(f'{liberty}: {port} passes {side} with its budget '
                            f'({lumped:.4f} ns), the flat block misses ({flat:.4f} ns)')
    if not rows:
        report.fail(f'{liberty}: no port slack to compare')
        return
    nets = read_port_nets(views / f'{cell}_{corner}.spef', set(data) | set(clocks.values()))
    for port in sorted(set(data) | set(clocks.values())):
        if port not in nets:
            report.fail(f'{corner} SPEF: no net for port {port}')
    for label, (difference, port, side) in (('least', min(rows)), ('most', max(rows))):
        resistance, capacitance = nets.get(port, (0.0, 0.0))
        report.note(f'{liberty} under the hand-off SDC: {label} {difference * 1000:+.1f} ps '
                    f'against the flat block ({port} {side}, port net {resistance:.0f} ohm, '
                    f'{capacitance * 1000:.0f} fF)')
    if corner == CORNERS[0] and mode == PERIOD_MODE:
        untimed = sorted(quiet - set(cases) - set(clocks.values()))
        report.note(f'no timed path in the block, no arc needed: {" ".join(untimed) or "none"}')
        report.note(f'held by case analysis: {" ".join(sorted(cases)) or "none"}')
        report.note(f'bounded by set_max_delay, not compared with the model: '
                    f'{" ".join(sorted(bounded)) or "none"}')


def check_table_points(report, work, liberty, mode, corner, netlist, data):
    """Model against the flat block at the model's own table points

    The model holds the flat block as the layout tool's timer saw it, so it is
    compared with a session of that timer; sign-off's timer differs from it by
    the timer term, which is reported. Only the late clock-to-output arcs may
    lie above the flat block (pessimistic), and by how much is reported."""
    model = read_slack(work / f'model_{mode}_table_{corner}.txt')
    router = read_slack(work / f'router_{mode}_table_{corner}.txt')
    signoff = read_slack(work / f'flat_{mode}_table_{corner}.txt')
    label = f'{liberty} at its table points'
    pessimism = []
    timer = []
    for port in data:
        for side, index in (('setup', 0), ('hold', 1)):
            values = [table.get(port, (None, None))[index] for table in (model, router, signoff)]
            if len({value is None for value in values}) > 1:
                report.fail(f'{label}: {port} {side} slack model {values[0]}, '
                            f'layout tool {values[1]}, sign-off timer {values[2]}')
                continue
            if values[0] is None:
                continue
            lumped, flat, other = values
            error = lumped - flat
            timer.append((flat - other, port, side))
            late_output = netlist[port] == 'output' and side == 'setup'
            if error > TABLE_TOL_NS or (not late_output and error < -TABLE_TOL_NS):
                report.fail(f'{label}: {port} {side} slack {lumped:.4f} ns in the '
                            f'model, {flat:.4f} ns in the flat block')
            if late_output:
                pessimism.append((error, port))
    if not timer:
        report.fail(f'{label}: no port slack to compare')
        return
    report.note(f'{label}: inputs and early output arcs within '
                f'{TABLE_TOL_NS * 1000:.2f} ps of the flat block')
    if pessimism:
        least = min(pessimism)
        report.note(f'{label}: late output arcs up to {-least[0] * 1000:.1f} ps '
                    f'pessimistic ({least[1]})')
    low, high = min(timer), max(timer)
    report.note(f'{corner} {mode} timer term: layout tool minus sign-off timer {low[0] * 1000:+.1f} ps '
                f'({low[1]} {low[2]}) to {high[0] * 1000:+.1f} ps ({high[1]} {high[2]})')


def check_identity(report, views, args, modules, macro, lef_size, libraries):
    """Top cell name and size of every view against the product's own final
    DEF, so that no view of one product passes for the other's"""
    cell, name = args.cell, args.name
    final_design, final_die = read_def_head(args.final_def)
    width, height = final_die[2] - final_die[0], final_die[3] - final_die[1]
    report.note(f'top cell {cell}, die {width:.2f} x {height:.2f} um of {Path(args.final_def).name} '
                f'(database {final_design})')

    def named(view, found):
        if found != cell:
            report.fail(f'{view}: top cell {found}, not {cell}')

    def same_box(view, box):
        if any(abs(a - b) > PLACE_TOL_UM for a, b in zip(box, final_die)):
            report.fail(f'{view}: {" ".join(f"{v:.3f}" for v in box)} um, the final DEF\'s die is '
                        f'{" ".join(f"{v:.3f}" for v in final_die)} um')

    # Names
    named(f'netlist {cell}.v', cell if cell in modules else ' '.join(modules))
    named(f'LEF {cell}.lef', macro)
    design, die = read_def_head(views / f'{cell}.def')
    named(f'DEF {cell}.def', design)
    for (mode, corner), liberty in libraries.items():
        view = f'Liberty {model_file(name, mode, corner)}'
        named(view, cell if cell in liberty['cells'] else ' '.join(liberty['cells']))
        library = f'{cell}_{mode}_{corner}'
        if liberty['library'] != library:
            others = [other for other in MODES if liberty['library'] == f'{cell}_{other}_{corner}']
            held = f', a model of the {others[0]} mode' if others else ''
            report.fail(f'{view}: library {liberty["library"]}{held}, not {library} of the {mode} mode')
    for corner in CORNERS:
        files = [(f'{corner} SPEF', f'{cell}_{corner}.spef', spef_design)]
        files += [('SDC', f'{name}_{mode}_{corner}.sdc', sdc_design) for mode in MODES]
        for kind, file, reader in files:
            try:
                named(f'{kind} {file}', reader(views / file))
            except OSError as error:
                report.fail(f'{kind} {file}: cannot be read: {error}')

    # Sizes
    if abs(lef_size[0] - width) > PLACE_TOL_UM or abs(lef_size[1] - height) > PLACE_TOL_UM:
        report.fail(f'LEF {cell}.lef: SIZE {lef_size[0]} x {lef_size[1]} um, the final DEF\'s die is '
                    f'{width:.3f} x {height:.3f} um')
    same_box(f'DEF {cell}.def: DIEAREA', die)
    try:
        tops, box = read_gds(views / f'{cell}.gds')
        named(f'GDS {cell}.gds', ' '.join(tops))
        same_box(f'GDS {cell}.gds: bounding box of {tops[0]}', box)
    except (ImportError, RuntimeError, OSError, ValueError) as error:
        report.fail(f'GDS {cell}.gds: cannot be read: {error}')
    areas = cell_areas(args.kit_libs)
    masters = read_masters(args.final_def)
    missing = sorted(set(masters) - set(areas))
    if missing:
        report.fail(f'kit Liberty: no area for {" ".join(missing)}')
    area = sum(count * areas.get(master, float('nan')) for master, count in masters.items())
    for (mode, corner), liberty in libraries.items():
        view = f'Liberty {model_file(name, mode, corner)}'
        if liberty['area'] is None:
            report.note(f'{view}: no area')
        elif not abs(liberty['area'] - area) <= AREA_TOL_UM2:
            report.fail(f'{view}: area {liberty["area"]:.3f} um2, the final DEF\'s instances '
                        f'{area:.3f} um2')
    report.note(f'names and sizes: netlist, LEF, DEF, GDS, and per mode and corner Liberty, '
                f'per corner SPEF and SDC; instance area {area:.3f} um2')

    # The folder holds the views of this product alone: in the derivative's,
    # no file keeps the database's name, and the signed-off database
    # (6_final.*) stays where sign-off reads it
    for path in sorted(views.iterdir()):
        if not re.match(rf'{cell}[._]', path.name) and path.name not in UNNAMED_VIEWS:
            report.fail(f'{path.name}: in the hand-off folder, but not named for {cell}')


def check(args):
    report = Report()
    views = Path(args.views)
    work = Path(args.work)

    modules, netlist = read_netlist(views / f'{args.cell}.v', args.cell)
    macro, lef_size, lef_pins = read_lef(views / f'{args.cell}.lef')
    die, def_pins = read_def(views / f'{args.cell}.def')
    name = args.name
    libraries = {(mode, corner): read_liberty(views / model_file(name, mode, corner), args.cell)
                 for mode in MODES for corner in CORNERS}
    report.note(f'grade: {model_file(name, "func", "<corner>")}, {model_file(name, "<mode>", "<corner>")} '
                f'and {name}_<mode>_<corner>.sdc for {", ".join(MODES)}, {CORE_CLOCK} at {args.period} ns')
    check_identity(report, views, args, modules, macro, lef_size, libraries)

    # Ports of every view
    def signal(pins):
        return {name: pin['direction'] for name, pin in pins.items() if name not in SUPPLIES}
    compare_ports(report, netlist, 'LEF', signal(lef_pins))
    compare_ports(report, netlist, 'DEF', signal(def_pins))
    for (mode, corner), liberty in libraries.items():
        compare_ports(report, netlist, f'Liberty {model_file(name, mode, corner)}',
                      {port: pin['direction'] for port, pin in liberty['pins'].items()})
    report.note(f'ports: {len(netlist)} bits in {len(shape(netlist))} ports of the netlist')

    # Abstract against layout
    check_geometry(report, lef_size, lef_pins, die, def_pins)
    report.note(f'abstract: {lef_size[0]} x {lef_size[1]} um, {len(lef_pins)} pins')

    # Constraints, port slack and arcs at each corner
    for corner in CORNERS:
        for mode in MODES:
            try:
                check_timing(report, views, work, args.cell, name, args.period, corner, mode,
                             netlist, libraries)
            except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
                report.fail(f'{mode} {corner}: cannot read the constraints or port slack: {error}')

    verdict = 'FAIL' if report.failures else 'PASS'
    report.lines.append(f'check_views: {verdict}, {report.failures} failures')
    text = '\n'.join(report.lines) + '\n'
    Path(args.report).write_text(text)
    print(text, end='')
    return 1 if report.failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    wrapper = commands.add_parser('wrapper')
    wrapper.add_argument('--netlist', required=True)
    wrapper.add_argument('--sdc', required=True)
    wrapper.add_argument('--verilog', required=True)
    wrapper.add_argument('--port-sdc', required=True)
    wrapper.add_argument('--wrapper-table-sdc', required=True)
    wrapper.add_argument('--table-sdc', required=True)
    wrapper.add_argument('--cell', required=True, help='top cell of the views')
    checking = commands.add_parser('check')
    checking.add_argument('--views', required=True)
    checking.add_argument('--work', required=True)
    checking.add_argument('--cell', required=True, help='top cell of the views')
    checking.add_argument('--name', required=True, help='file name of the grade\'s models and constraints')
    checking.add_argument('--final-def', required=True, help='the product\'s own final DEF')
    checking.add_argument('--kit-libs', nargs='+', required=True, help='Liberty files of the cells')
    checking.add_argument('--period', type=float, required=True, help='core clock period of the grade (ns)')
    checking.add_argument('--report', required=True)
    args = parser.parse_args()
    try:
        return write_wrapper(args) if args.command == 'wrapper' else check(args)
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f'check_views: FAIL, cannot read the views: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
