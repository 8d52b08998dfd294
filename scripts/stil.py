#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# stil.py    STIL test protocol, scan patterns and their read-back
# -----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import re
import sys

CHAIN_COUNT = 8
CLOCKS = ['clk', 'rpt_clk', 's_axi_aclk']
RESETS = ['rst_n', 'rpt_rst_n', 's_axi_aresetn']
CONTROLS = ['scan_en', 'test_mode']
PROCEDURES = ['capture_core', 'capture_report', 'reset']
PROCEDURE_CYCLES = {'flush': 0, 'capture_core': 1, 'capture_report': 1, 'reset': 3}
FILLER = '0'

FLOP_CELLS = ('sg13g2_sdfrbpq_1', 'sg13g2_sdfrbpq_2')
CLOCK_GATE = 'sg13g2_slgcp_1'


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

STATEMENT = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;', re.M)
MODULE = re.compile(r'^\s*module\s+(\\\S+|\w+)', re.M)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def cell_kind(cell):
    if cell.startswith('sg13g2_buf_'):
        return 'buffer'
    if cell.startswith('sg13g2_inv_'):
        return 'inverter'
    if cell in FLOP_CELLS:
        return 'flop'
    if cell == CLOCK_GATE:
        return 'gate'
    return 'other'


OUTPUT_PINS = {'buffer': ('X',), 'inverter': ('Y',), 'flop': ('Q',), 'gate': ('GCLK',)}


class Netlist:
    def __init__(self, path):
        data = open(path, 'rb').read()
        self.md5 = hashlib.md5(data).hexdigest()
        text = data.decode()
        module = MODULE.search(text)
        if not module:
            raise Failure(f"{path}: no module")
        self.top = bare(module.group(1))
        body_start = text.index(');', module.end()) + 2

        # ports, bit by bit
        self.ports = []
        self.direction = {}
        for match in PORT.finditer(text, body_start):
            kind, msb, lsb, name = match.groups()
            name = bare(name)
            if msb is None:
                bits = [name]
            else:
                step = -1 if int(msb) >= int(lsb) else 1
                bits = [f'{name}[{index}]' for index in range(int(lsb), int(msb) - step, -step)]
            for bit in bits:
                self.ports.append(bit)
                self.direction[bit] = 'In' if kind == 'input' else 'Out' if kind == 'output' else 'InOut'

        # instances and drivers
        self.cells = {}
        self.pins = {}
        self.driver = {}
        for match in STATEMENT.finditer(text, body_start):
            cell, name = match.group(1), bare(match.group(2))
            if cell in ('module', 'wire', 'input', 'output', 'assign'):
                continue
            pins = {pin.group(1): bare(pin.group(2)) for pin in PIN.finditer(match.group(3))}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin in OUTPUT_PINS.get(cell_kind(cell), ()):
                if pin in pins:
                    self.driver[pins[pin]] = name
        for port in self.ports:
            if self.direction[port] == 'In':
                self.driver[port] = port

    # Back through buffers and inverters to the first other driver, with the
    # count of inversions on the way
    def source(self, net):
        inverted = False
        seen = set()
        while True:
            driver = self.driver.get(net)
            if driver is None:
                raise Failure(f"net {net} has no driver")
            if driver in self.direction:
                return driver, inverted
            kind = cell_kind(self.cells[driver])
            if kind not in ('buffer', 'inverter') or driver in seen:
                return driver, inverted
            seen.add(driver)
            inverted ^= kind == 'inverter'
            net = self.pins[driver]['A']

    def flops(self):
        return sorted(name for name, cell in self.cells.items() if cell in FLOP_CELLS)

    # Through buffers and clock gates to a clock port
    def clock_of(self, flop):
        net = self.pins[flop]['CLK']
        while True:
            driver, inverted = self.source(net)
            if inverted:
                raise Failure(f"clock of {flop} is inverted at {driver}")
            if driver in self.direction:
                if driver not in CLOCKS:
                    raise Failure(f"clock of {flop} comes from port {driver}")
                return driver
            if self.cells[driver] != CLOCK_GATE:
                raise Failure(f"clock of {flop} passes {self.cells[driver]} {driver}")
            net = self.pins[driver]['CLK']


Cell = collections.namedtuple('Cell', 'name clock inverted')
Chain = collections.namedtuple('Chain', 'number scan_in scan_out inversion cells')


# Every flop's scan input is traced back to its predecessor, and each chain is
# then walked from its scan_out port back to scan_in
def trace_chains(netlist):
    flops = netlist.flops()
    previous = {}
    for flop in flops:
        if 'SCD' not in netlist.pins[flop]:
            raise Failure(f"flop {flop} has no scan input")
        driver, inverted = netlist.source(netlist.pins[flop]['SCD'])
        if driver not in netlist.direction and netlist.cells[driver] not in FLOP_CELLS:
            raise Failure(f"scan input of {flop} comes from {netlist.cells[driver]} {driver}")
        previous[flop] = driver, inverted

    chains = []
    used = set()
    for number in range(CHAIN_COUNT):
        scan_in, scan_out = f'scan_in[{number}]', f'scan_out[{number}]'
        if netlist.direction.get(scan_in) != 'In' or netlist.direction.get(scan_out) != 'Out':
            raise Failure(f"ports {scan_in} and {scan_out} are not in the netlist")
        driver, inverted = netlist.source(scan_out)
        walk = []
        while driver != scan_in:
            if driver in netlist.direction or driver not in previous:
                raise Failure(f"{scan_out} traces back to {driver}, not to {scan_in}")
            if driver in used:
                raise Failure(f"flop {driver} is met twice")
            used.add(driver)
            walk.append((driver, inverted))
            driver, inverted = previous[driver]
        walk.reverse()

        # parity from scan_in to each cell, and to scan_out
        cells = []
        parity = inverted
        for name, inverted_after in walk:
            cells.append(Cell(name, netlist.clock_of(name), parity))
            parity ^= inverted_after
        chains.append(Chain(number, scan_in, scan_out, parity, cells))

    left = [flop for flop in flops if flop not in used]
    if left:
        raise Failure(f"{len(left)} flops in no chain, first {left[0]}")
    return chains


# -----------------------------------------------------------------------------
# Stitching report
# -----------------------------------------------------------------------------

def read_report(path):
    chains = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == 'chain' and len(words) == 4 and words[1].isdigit():
            chains[int(words[1])].append((words[2].replace('\\', ''), words[3]))
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
    return chains


# -----------------------------------------------------------------------------
# Ports of the test
# -----------------------------------------------------------------------------

class Ports:
    def __init__(self, netlist):
        self.order = list(netlist.ports)
        self.direction = dict(netlist.direction)
        special = set(CLOCKS + RESETS + CONTROLS)
        self.inputs = [port for port in self.order if self.direction[port] == 'In']
        self.outputs = [port for port in self.order if self.direction[port] == 'Out']
        self.scan_ins = [f'scan_in[{number}]' for number in range(CHAIN_COUNT)]
        self.scan_outs = [f'scan_out[{number}]' for number in range(CHAIN_COUNT)]
        self.data_inputs = [port for port in self.inputs if port not in CLOCKS]
        self.functional_inputs = [port for port in self.inputs
                                  if port not in special and port not in self.scan_ins]
        self.functional_outputs = [port for port in self.outputs if port not in self.scan_outs]
        missing = [port for port in special | set(self.scan_ins) if self.direction.get(port) != 'In']
        missing += [port for port in self.scan_outs if self.direction.get(port) != 'Out']
        if missing:
            raise Failure(f"test ports missing from the netlist: {' '.join(sorted(missing))}")


# -----------------------------------------------------------------------------
# Scan data order
# -----------------------------------------------------------------------------

# STIL scan data are in shift order: character j is driven at scan_in and
# strobed at scan_out in shift cycle j of load_unload. The interchange file
# lists cells from scan_in, so cell 0 is the last bit shifted in and the last
# bit seen at scan_out. Every string is as long as the longest chain: a
# shorter chain takes leading filler at scan_in, which falls out at scan_out
# during the load, and trailing X at scan_out, where the new filler appears.

FLIP = str.maketrans('01', '10')
TO_STROBE = str.maketrans('01X', 'LHX')
FROM_STROBE = str.maketrans('LHX', '01X')


def flipped(bit, inverted):
    return bit.translate(FLIP) if inverted else bit


def scan_in_data(chain, bits, shifts):
    raw = [flipped(bit, cell.inverted) for bit, cell in zip(bits, chain.cells)]
    return FILLER * (shifts - len(raw)) + ''.join(reversed(raw))


def scan_out_data(chain, bits, shifts):
    seen = [flipped(bit, cell.inverted ^ chain.inversion) for bit, cell in zip(bits, chain.cells)]
    return ''.join(reversed(seen)).translate(TO_STROBE) + 'X' * (shifts - len(seen))


def load_from_scan_in(chain, data, shifts):
    length = len(chain.cells)
    if len(data) != shifts or data.strip('01'):
        raise Failure(f"chain {chain.number}: scan-in data of {len(data)} characters, "
                      f"expected {shifts} of 0 and 1")
    raw = data[shifts - length:][::-1]
    return ''.join(flipped(bit, cell.inverted) for bit, cell in zip(raw, chain.cells))


def unload_from_scan_out(chain, data, shifts):
    length = len(chain.cells)
    if len(data) != shifts or data.strip('LHX'):
        raise Failure(f"chain {chain.number}: scan-out data of {len(data)} characters, "
                      f"expected {shifts} of L, H and X")
    if data[length:].strip('X'):
        raise Failure(f"chain {chain.number}: scan-out data compares filler past cell {length - 1}")
    seen = data[:length][::-1].translate(FROM_STROBE)
    return ''.join(flipped(bit, cell.inverted ^ chain.inversion) for bit, cell in zip(seen, chain.cells))


# -----------------------------------------------------------------------------
# STIL writer
# -----------------------------------------------------------------------------

def quoted(name):
    return f'"{name}"'


def repeated(character, count):
    return f'\\r{count} {character}' if count > CHAIN_COUNT else character * count


def group_lines(name, members, indent, attributes=''):
    words = [quoted(member) for member in members]
    lines, line = [], f"{indent}{quoted(name)} = '"
    for index, word in enumerate(words):
        piece = word + (' + ' if index < len(words) - 1 else "'")
        if len(line) + len(piece) > 100:
            lines.append(line.rstrip())
            line = indent + '    '
        line += piece
    lines.append(line + (f' {{ {attributes}; }}' if attributes else ';'))
    return lines


def write_stil(ports, chains, title, notes, pi_order=None, po_order=None, pattern=None):
    pi_order = pi_order or ports.functional_inputs
    po_order = po_order or ports.functional_outputs
    shifts = max(len(chain.cells) for chain in chains)
    inputs, outputs = len(pi_order), len(po_order)
    lines = ['STIL 1.0;', '']

    # header
    lines += ['Header {', f'    Title  {quoted(title)};']
    lines += [f'    Ann {{* {note} *}}' for note in notes]
    lines += ['}', '', '// Clock port of every scan cell, as runs of cell indices counted from scan_in',
              'UserKeywords CellClock;', '']

    # signals
    width = max(len(quoted(port)) for port in ports.order) + 2
    lines.append('Signals {')
    for port in ports.order:
        scan = ' { ScanIn; }' if port in ports.scan_ins else ' { ScanOut; }' if port in ports.scan_outs else ';'
        lines.append(f'    {quoted(port):<{width}}{ports.direction[port]}{scan}')
    lines += ['}', '']

    # groups
    lines.append('SignalGroups {')
    lines += group_lines('all_inputs', ports.inputs, '    ')
    lines += group_lines('all_outputs', ports.outputs, '    ')
    lines += group_lines('data_inputs', ports.data_inputs, '    ')
    lines += group_lines('clocks', CLOCKS, '    ')
    lines += group_lines('resets', RESETS, '    ')
    lines += group_lines('scan_ins', ports.scan_ins, '    ', f'ScanIn {shifts}')
    lines += group_lines('scan_outs', ports.scan_outs, '    ', f'ScanOut {shifts}')
    lines += group_lines('functional_inputs', pi_order, '    ')
    lines += group_lines('functional_outputs', po_order, '    ')
    lines += ['}', '']

    # chains
    lines.append('ScanStructures {')
    for chain in chains:
        clock = chain.cells[0].clock
        lines += [f'    ScanChain "chain{chain.number}" {{',
                  f'        ScanLength      {len(chain.cells)};',
                  f'        ScanIn          {quoted(chain.scan_in)};',
                  f'        ScanOut         {quoted(chain.scan_out)};',
                  f'        ScanInversion   {int(chain.inversion)};',
                  f'        ScanMasterClock {quoted(clock)};',
                  '        ScanCells']
        lines += [f'            {"!" if cell.inverted else ""}{quoted(cell.name)}' for cell in chain.cells]
        lines.append('            ;')
        start = 0
        for index in range(1, len(chain.cells) + 1):
            if index == len(chain.cells) or chain.cells[index].clock != chain.cells[start].clock:
                lines.append(f'        CellClock {quoted(chain.cells[start].clock)} {start} {index - 1};')
                start = index
        lines.append('    }')
    lines += ['}', '']

    # timing
    lines += [
        '// The constraints of shift and capture give every data port 0 to 12 ns after',
        '// the clock edge at the tester, so inputs change at 0 ns, 10 ns after the',
        '// previous edge at 30 ns, and outputs are valid 28 ns after that edge (18 ns)',
        '// and hold until the next one. Strobing at 25 ns leaves 7 ns and 5 ns.',
        'Timing {',
        '    WaveformTable "tester_cycle" {',
        "        Period '40ns';",
        '        Waveforms {',
        "            \"data_inputs\" { 01N { '0ns' D/U/N; } }",
        "            \"all_outputs\" { LHX { '0ns' X/X/X; '25ns' L/H/X; } }",
        "            \"clocks\"      { 0P  { '0ns' D/D; '30ns' D/U; '35ns' D/D; } }",
        '        }',
        '    }',
        '}', '',
        'PatternBurst "scan_burst" {',
        '    PatList { "scan_patterns"; }',
        '}', '',
        'PatternExec {',
        '    PatternBurst "scan_burst";',
        '}', '']

    # procedures
    hold_inputs = f'"functional_inputs" = {repeated("0", inputs)};'
    no_compare = f'"all_outputs" = {repeated("X", len(ports.outputs))};'
    zero_scan = f'"scan_ins" = {"0" * CHAIN_COUNT};'
    lines += [
        'Procedures {',
        '    // Scan data are in shift order: character j is driven at scan_in and',
        '    // strobed at scan_out in shift cycle j, before that cycle\'s shift edge.',
        f'    // Every string is {shifts} characters long. A chain of L cells takes',
        f'    // {shifts} - L leading filler bits ({FILLER}) at scan_in and trailing X at scan_out,',
        '    // so cell 0, next to scan_in, is the last character of its load and',
        '    // character L - 1 of its unload. A cell marked ! holds the inverse of',
        '    // the bit driven at scan_in.',
        '    "load_unload" {',
        '        W "tester_cycle";',
        f'        C {{ "test_mode" = 1; "scan_en" = 1; "resets" = 111; "clocks" = 000; }}',
        f'        C {{ {hold_inputs} }}',
        f'        C {{ {no_compare} }}',
        '        Shift {',
        f'            V {{ "scan_ins" = {"#" * CHAIN_COUNT}; "scan_outs" = {"#" * CHAIN_COUNT}; '
        '"clocks" = PPP; }',
        '        }',
        '    }']
    for name, clocks in (('capture_core', 'P0P'), ('capture_report', '0P0')):
        lines += [
            f'    "{name}" {{',
            '        W "tester_cycle";',
            f'        C {{ "test_mode" = 1; "scan_en" = 0; "resets" = 111; {zero_scan} }}',
            f'        C {{ {no_compare} }}',
            f'        V {{ "functional_inputs" = {repeated("#", inputs)}; '
            f'"functional_outputs" = {repeated("#", outputs)}; "clocks" = {clocks}; }}',
            '    }']
    lines += [
        '    // Outputs are strobed before the resets are asserted, as in capture. The',
        '    // resets are asynchronous, so no clock pulses.',
        '    "reset" {',
        '        W "tester_cycle";',
        f'        C {{ "test_mode" = 1; "scan_en" = 0; "resets" = 111; "clocks" = 000; {zero_scan} }}',
        f'        C {{ {no_compare} }}',
        f'        V {{ "functional_inputs" = {repeated("#", inputs)}; '
        f'"functional_outputs" = {repeated("#", outputs)}; }}',
        f'        V {{ "resets" = 000; "functional_outputs" = {repeated("X", outputs)}; }}',
        '        V { "resets" = 111; }',
        '    }',
        '}', '']

    # test setup
    lines += [
        'MacroDefs {',
        '    "test_setup" {',
        '        W "tester_cycle";',
        f'        C {{ "test_mode" = 1; "scan_en" = 0; "resets" = 111; "clocks" = 000; {zero_scan} }}',
        f'        C {{ {hold_inputs} }}',
        f'        V {{ {no_compare} }}',
        '    }',
        '}']

    if pattern:
        lines += [''] + pattern
    return '\n'.join(lines) + '\n'


# -----------------------------------------------------------------------------
# STIL reader
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'''
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expr>'[^']*')
  | (?P<punct>[{};:=])
  | (?P<word>[^\s{};:="']+)
  | (?P<bad>.)
''', re.S | re.X)

Node = collections.namedtuple('Node', 'words children position')


class Stil:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.root = self.parse()

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def parse(self):
        root = Node([], [], 0)
        stack, words, start = [root], [], 0
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == 'skip':
                continue
            token = match.group()
            if kind == 'bad':
                raise Failure(f"{self.where(match.start())}: unexpected character {token!r}")
            if not words:
                start = match.start()
            if kind == 'ann':
                stack[-1].children.append(Node(['Ann', token[token.index('{*') + 2:-2].strip()], None, start))
            elif token == '{' and kind == 'punct':
                node = Node(words, [], start)
                stack[-1].children.append(node)
                stack.append(node)
                words = []
            elif token == '}' and kind == 'punct':
                if words or len(stack) == 1:
                    raise Failure(f"{self.where(match.start())}: unexpected }}")
                stack.pop()
            elif token == ';' and kind == 'punct':
                stack[-1].children.append(Node(words, None, start))
                words = []
            else:
                words.append(token)
        if words or len(stack) > 1:
            raise Failure(f"{self.path}: file ends inside a statement or block")
        first = root.children[0].words if root.children else []
        if first[:2] != ['STIL', '1.0']:
            raise Failure(f"{self.path}: does not start with STIL 1.0")
        return root

    def blocks(self, keyword, parent=None):
        return [node for node in (parent or self.root).children
                if node.children is not None and strip_label(node.words)[1][:1] == [keyword]]

    def block(self, keyword, parent=None):
        found = self.blocks(keyword, parent)
        if len(found) != 1:
            raise Failure(f"{self.path}: {len(found)} {keyword} blocks, expected one")
        return found[0]

    def fail(self, node, message):
        raise Failure(f"{self.where(node.position)}: {message}")

    # signals and groups
    def signals(self):
        signals = {}
        for node in self.block('Signals').children:
            if len(node.words) != 2 or node.words[1] not in ('In', 'Out', 'InOut'):
                self.fail(node, f"unparsed signal {' '.join(node.words)}")
            scan = [child.words[0] for child in node.children or [] if child.words]
            signals[unquote(node.words[0])] = node.words[1], tuple(scan)
        return signals

    def groups(self):
        groups = {}
        for node in self.block('SignalGroups').children:
            if len(node.words) != 3 or node.words[1] != '=' or not node.words[2].startswith("'"):
                self.fail(node, f"unparsed group {' '.join(node.words)}")
            members = [unquote(word.strip()) for word in node.words[2].strip("'").split('+')]
            groups[unquote(node.words[0])] = members
        return groups

    def header_notes(self):
        return [node.words[1] for node in self.block('Header').children if node.words[0] == 'Ann']

    # scan structures
    def chains(self):
        chains = []
        for node in self.block('ScanStructures').children:
            if node.children is None or node.words[0] != 'ScanChain' or len(node.words) != 2:
                self.fail(node, f"unparsed scan structure {' '.join(node.words)}")
            name = unquote(node.words[1])
            fields, clocks = {}, []
            for item in node.children:
                keyword, values = item.words[0], item.words[1:]
                if keyword == 'ScanCells':
                    cells, inverted = [], False
                    for word in values:
                        if word == '!':
                            inverted = True
                            continue
                        if word.startswith('!'):
                            inverted, word = True, word[1:]
                        cells.append((unquote(word), inverted))
                        inverted = False
                    fields[keyword] = cells
                elif keyword == 'CellClock' and len(values) == 3:
                    clocks.append((unquote(values[0]), int(values[1]), int(values[2])))
                elif keyword in ('ScanLength', 'ScanIn', 'ScanOut', 'ScanInversion',
                                 'ScanMasterClock') and len(values) == 1:
                    fields[keyword] = unquote(values[0])
                else:
                    self.fail(item, f"unparsed statement in chain {name}: {' '.join(item.words)}")
            missing = [key for key in ('ScanLength', 'ScanIn', 'ScanOut', 'ScanCells') if key not in fields]
            if missing or not re.fullmatch(r'chain\d+', name):
                self.fail(node, f"chain {name} lacks {' '.join(missing) or 'a numbered name'}")
            cells = fields['ScanCells']
            clock_of = [None] * len(cells)
            for clock, first, last in clocks:
                if not 0 <= first <= last < len(cells):
                    self.fail(node, f"chain {name}: CellClock range {first} {last} outside the chain")
                for index in range(first, last + 1):
                    clock_of[index] = clock
            if int(fields['ScanLength']) != len(cells):
                self.fail(node, f"chain {name}: ScanLength {fields['ScanLength']} for {len(cells)} cells")
            chains.append(Chain(int(name[5:]), fields['ScanIn'], fields['ScanOut'],
                                fields.get('ScanInversion', '0') == '1',
                                [Cell(cell, clock, inverted)
                                 for (cell, inverted), clock in zip(cells, clock_of)]))
        return chains

    # Waveform tables: group -> WFC -> [(time, event)]
    def waveforms(self):
        tables = {}
        for table in self.blocks('WaveformTable', self.block('Timing')):
            name = unquote(table.words[1])
            entry = {'period': None, 'groups': {}}
            for item in table.children:
                if item.words[0] == 'Period':
                    entry['period'] = item.words[1].strip("'")
                elif item.words[0] == 'Waveforms':
                    for group in item.children:
                        for shape in group.children:
                            wfcs = shape.words[0]
                            events = {wfc: [] for wfc in wfcs}
                            for event in shape.children:
                                time, actions = event.words[0].strip("'"), event.words[1].split('/')
                                if len(actions) != len(wfcs):
                                    self.fail(event, f"{len(actions)} events for {len(wfcs)} characters")
                                for wfc, action in zip(wfcs, actions):
                                    events[wfc].append((time, action))
                            entry['groups'][unquote(group.words[0])] = events
            tables[name] = entry
        return tables

    # Procedures and macros as the vectors they apply, each a map of signal
    # to waveform character or '#'
    def vectors(self, keyword):
        groups = self.groups()
        procedures = {}
        for node in self.block(keyword).children:
            state, vectors, shift = {}, [], []
            for step in node.children:
                kind = step.words[0]
                if kind == 'W':
                    continue
                if kind == 'Shift':
                    for vector in step.children:
                        state = self.assign(vector, dict(state), groups)
                        shift.append(state)
                    vectors.append(('Shift', shift))
                elif kind in ('C', 'V'):
                    state = self.assign(step, dict(state), groups)
                    if kind == 'V':
                        vectors.append(('V', state))
                else:
                    self.fail(step, f"unparsed step {kind} in {unquote(node.words[0])}")
            procedures[unquote(node.words[0])] = vectors
        return procedures

    def assign(self, node, state, groups):
        for item in node.children:
            if len(item.words) < 3 or item.words[1] != '=':
                self.fail(item, f"unparsed assignment {' '.join(item.words)}")
            target = unquote(item.words[0])
            members = groups.get(target, [target])
            value = expand(item.words[2:])
            if len(value) != len(members):
                self.fail(item, f"{len(value)} characters for {len(members)} signals of {target}")
            state.update(zip(members, value))
        return state

    # Pattern statements: (label, keyword, name, parameters)
    def pattern_steps(self):
        steps = []
        for pattern in self.blocks('Pattern'):
            for node in pattern.children:
                label, words = strip_label(node.words)
                if words[0] == 'W':
                    continue
                if words[0] not in ('Call', 'Macro') or len(words) != 2:
                    self.fail(node, f"unparsed pattern statement {' '.join(node.words)}")
                parameters = {}
                for item in node.children or []:
                    if len(item.words) < 3 or item.words[1] != '=':
                        self.fail(item, f"unparsed parameter {' '.join(item.words)}")
                    parameters[unquote(item.words[0])] = expand(item.words[2:])
                steps.append((label, words[0], unquote(words[1]), parameters, node))
        return steps


def unquote(word):
    return word[1:-1] if len(word) >= 2 and word[0] == '"' == word[-1] else word


def strip_label(words):
    if len(words) >= 2 and words[1] == ':':
        return unquote(words[0]), words[2:]
    return None, words


def expand(words):
    value, repeat = [], 1
    for word in words:
        if word.startswith('\\r'):
            repeat = int(word[2:])
            continue
        value.append(word * repeat)
        repeat = 1
    return ''.join(value)


# -----------------------------------------------------------------------------
# Pattern interchange file
# -----------------------------------------------------------------------------

class Interchange:
    def __init__(self):
        self.design = None
        self.netlist_md5 = None
        self.chains = {}
        self.pi_order = None
        self.po_order = None
        self.patterns = []

    def records(self):
        lines = [f'design {self.design}', f'netlist_md5 {self.netlist_md5}']
        lines += [f'chain {number} {" ".join(map(str, self.chains[number]))}' for number in sorted(self.chains)]
        lines += [' '.join(['pi_order'] + self.pi_order), ' '.join(['po_order'] + self.po_order)]
        for pattern in self.patterns:
            lines += [f'pattern {pattern["index"]} {pattern["procedure"]}', f'pi {pattern["pi"]}']
            lines += [f'load {number} {pattern["load"][number]}' for number in sorted(pattern['load'])]
            lines.append(f'po {pattern["po"]}')
            lines += [f'unload {number} {pattern["unload"][number]}' for number in sorted(pattern['unload'])]
            lines.append('end')
        return lines


HEADER_RECORDS = ('design', 'netlist_md5', 'chain', 'pi_order', 'po_order')


def read_interchange(path):
    data = Interchange()
    pattern = None

    def fail(number, message):
        raise Failure(f"{path}:{number}: {message}")

    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        keyword = words[0]
        if keyword in HEADER_RECORDS and data.patterns:
            fail(number, f"header line {keyword} after the first pattern")
        if keyword in ('design', 'netlist_md5') and len(words) == 2:
            setattr(data, keyword, words[1])
        elif keyword == 'chain' and len(words) == 5 and words[1].isdigit() and words[4].isdigit():
            data.chains[int(words[1])] = words[2], words[3], int(words[4])
        elif keyword in ('pi_order', 'po_order'):
            setattr(data, keyword, words[1:])
        elif keyword == 'pattern' and len(words) == 3 and words[1].isdigit():
            if pattern is not None:
                fail(number, "pattern before the end of the previous one")
            if words[2] not in PROCEDURE_CYCLES:
                fail(number, f"unknown procedure {words[2]}")
            pattern = {'index': int(words[1]), 'procedure': words[2], 'pi': None, 'po': None,
                       'load': {}, 'unload': {}, 'line': number}
        elif keyword in ('pi', 'po') and len(words) <= 2 and pattern is not None:
            if pattern[keyword] is not None:
                fail(number, f"second {keyword} in pattern {pattern['index']}")
            bits = words[1] if len(words) == 2 else ''
            if bits.strip('01' if keyword == 'pi' else '01X'):
                fail(number, f"{keyword} holds characters other than {'0 1' if keyword == 'pi' else '0 1 X'}")
            pattern[keyword] = bits
        elif keyword in ('load', 'unload') and len(words) == 3 and words[1].isdigit() and pattern is not None:
            chain = int(words[1])
            if chain in pattern[keyword]:
                fail(number, f"second {keyword} of chain {chain} in pattern {pattern['index']}")
            if words[2].strip('01' if keyword == 'load' else '01X'):
                fail(number, f"{keyword} {chain} holds characters other than {'0 1' if keyword == 'load' else '0 1 X'}")
            pattern[keyword][chain] = words[2]
        elif keyword == 'end' and len(words) == 1 and pattern is not None:
            data.patterns.append(pattern)
            pattern = None
        else:
            fail(number, f"unknown or misplaced record: {line.strip()[:80]}")
    if pattern is not None:
        raise Failure(f"{path}: pattern {pattern['index']} has no end")

    # completeness
    missing = [key for key in ('design', 'netlist_md5', 'pi_order', 'po_order') if getattr(data, key) is None]
    if missing or sorted(data.chains) != list(range(CHAIN_COUNT)):
        raise Failure(f"{path}: header incomplete: {' '.join(missing)} chains {sorted(data.chains)}")
    for pattern in data.patterns:
        where = f"{path}:{pattern['line']}: pattern {pattern['index']}"
        if pattern['pi'] is None or len(pattern['pi']) != len(data.pi_order):
            raise Failure(f"{where}: pi missing or not {len(data.pi_order)} bits")
        if pattern['po'] is None:
            pattern['po'] = 'X' * len(data.po_order)
        if len(pattern['po']) != len(data.po_order):
            raise Failure(f"{where}: po not {len(data.po_order)} bits")
        if pattern['procedure'] == 'flush' and (pattern['pi'].strip('0') or pattern['po'].strip('X')):
            raise Failure(f"{where}: a flush has no cycle of its own, so its pi must be 0 and its po X")
        for chain, (_, _, length) in data.chains.items():
            if chain not in pattern['load']:
                raise Failure(f"{where}: no load of chain {chain}")
            pattern['unload'].setdefault(chain, 'X' * length)
            for keyword in ('load', 'unload'):
                if len(pattern[keyword][chain]) != length:
                    raise Failure(f"{where}: {keyword} {chain} of {len(pattern[keyword][chain])} bits, "
                                  f"chain length {length}")
        extra = set(pattern['load']) | set(pattern['unload'])
        if extra - set(data.chains):
            raise Failure(f"{where}: data for chains {sorted(extra - set(data.chains))} not in the header")
    return data


# -----------------------------------------------------------------------------
# Patterns in STIL
# -----------------------------------------------------------------------------

def check_against_netlist(data, netlist, ports, chains):
    problems = []
    if data.design != netlist.top:
        problems.append(f"design {data.design}, netlist top {netlist.top}")
    if data.netlist_md5 != netlist.md5:
        problems.append(f"netlist_md5 {data.netlist_md5}, final netlist {netlist.md5}")
    for chain in chains:
        traced = chain.scan_in, chain.scan_out, len(chain.cells)
        if data.chains.get(chain.number) != traced:
            problems.append(f"chain {chain.number} {data.chains.get(chain.number)}, netlist {traced}")
    for name, order, expected in (('pi_order', data.pi_order, ports.functional_inputs),
                                  ('po_order', data.po_order, ports.functional_outputs)):
        if sorted(order) != sorted(expected) or len(set(order)) != len(order):
            extra = sorted(set(order) - set(expected))[:3]
            short = sorted(set(expected) - set(order))[:3]
            problems.append(f"{name} differs from the functional ports (extra {extra}, missing {short})")
    return problems


def pattern_lines(data, chains):
    shifts = max(len(chain.cells) for chain in chains)
    lines = ['Pattern "scan_patterns" {', '    W "tester_cycle";', '    "setup": Macro "test_setup";']

    def load_unload(label, loads, unloads):
        lines.append(f'    "{label}": Call "load_unload" {{')
        for chain in chains:
            bits = loads[chain.number] if loads else None
            data_in = scan_in_data(chain, bits, shifts) if bits else FILLER * shifts
            lines.append(f'        "{chain.scan_in}" = {data_in};')
        for chain in chains:
            bits = unloads[chain.number] if unloads else None
            data_out = scan_out_data(chain, bits, shifts) if bits else 'X' * shifts
            lines.append(f'        "{chain.scan_out}" = {data_out};')
        lines.append('    }')

    previous = None
    for pattern in data.patterns:
        load_unload(f'pattern {pattern["index"]}', pattern['load'], previous)
        previous = pattern['unload']
        if pattern['procedure'] == 'flush':
            lines.append(f'    // pattern {pattern["index"]} is a flush, unloaded with no capture')
            continue
        lines += [f'    Call "{pattern["procedure"]}" {{',
                  f'        "functional_inputs" = {pattern["pi"]};',
                  f'        "functional_outputs" = {pattern["po"].translate(TO_STROBE)};',
                  '    }']
    load_unload('unload', None, previous)
    lines.append('}')
    return lines


def interchange_from_stil(stil):
    data = Interchange()
    for note in stil.header_notes():
        words = note.split()
        if len(words) == 2 and words[0] in ('design', 'netlist_md5'):
            setattr(data, words[0], words[1])
    chains = sorted(stil.chains())
    groups = stil.groups()
    data.chains = {chain.number: (chain.scan_in, chain.scan_out, len(chain.cells)) for chain in chains}
    data.pi_order = groups.get('functional_inputs')
    data.po_order = groups.get('functional_outputs')
    shifts = max(len(chain.cells) for chain in chains)

    current, finished, started = None, False, False
    for label, keyword, name, parameters, node in stil.pattern_steps():
        if finished:
            stil.fail(node, "statement after the final unload")
        if keyword == 'Macro':
            if name != 'test_setup' or started:
                stil.fail(node, f"unexpected macro {name}")
            continue
        started = True
        if name == 'load_unload':
            missing = [port for chain in chains for port in (chain.scan_in, chain.scan_out)
                       if port not in parameters]
            if missing or len(parameters) != 2 * len(chains):
                stil.fail(node, f"load_unload without data for {' '.join(missing) or 'exactly the scan ports'}")
            unloads = {chain.number: unload_from_scan_out(chain, parameters[chain.scan_out], shifts)
                       for chain in chains}
            if current is not None:
                if current['procedure'] is None:
                    current.update(procedure='flush', pi='0' * len(data.pi_order), po='X' * len(data.po_order))
                current['unload'] = unloads
                data.patterns.append(current)
            elif any(bits.strip('X') for bits in unloads.values()):
                stil.fail(node, "first load_unload compares scan_out")
            if label and re.fullmatch(r'pattern \d+', label):
                current = {'index': int(label.split()[1]), 'procedure': None, 'pi': None, 'po': None,
                           'load': {chain.number: load_from_scan_in(chain, parameters[chain.scan_in], shifts)
                                    for chain in chains},
                           'unload': {}}
            elif label == 'unload':
                current, finished = None, True
            else:
                stil.fail(node, f"load_unload labelled {label!r}, expected 'pattern N' or 'unload'")
        elif name in PROCEDURES:
            if current is None or current['procedure'] is not None:
                stil.fail(node, f"{name} outside a pattern")
            if set(parameters) != {'functional_inputs', 'functional_outputs'}:
                stil.fail(node, f"{name} parameters {sorted(parameters)}")
            pi, po = parameters['functional_inputs'], parameters['functional_outputs']
            if pi.strip('01') or po.strip('LHX'):
                stil.fail(node, f"{name} data outside 0 1 for inputs and L H X for outputs")
            current.update(procedure=name, pi=pi, po=po.translate(FROM_STROBE))
        else:
            stil.fail(node, f"call of unknown procedure {name}")
    if data.patterns and not finished:
        raise Failure(f"{stil.path}: no final unload")
    return data


# Tester model: the chain is a shift register of the bits at scan_in. Before
# each load_unload it holds the expected state of the previous pattern, and
# after it must hold the next load, with every compared bit seen at scan_out.
def shift_model(chain, scan_in, scan_out, before, after):
    register = collections.deque(flipped(bit, cell.inverted) for bit, cell in zip(before, chain.cells))
    compared = 0
    for drive, strobe in zip(scan_in, scan_out):
        if strobe != 'X':
            compared += 1
            if flipped(register[-1], chain.inversion) != strobe.translate(FROM_STROBE):
                return False
        register.pop()
        register.appendleft(drive)
    state = ''.join(flipped(bit, cell.inverted) for bit, cell in zip(register, chain.cells))
    return state == after and compared == len(before) - before.count('X')


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def title(self, text):
        self.lines += ['', text]

    def row(self, text, passed):
        self.lines.append(f'{text:<88} {"PASS" if passed else "FAIL"}')
        self.failures += not passed

    def note(self, text):
        self.lines.append(text)


def compare_chains(report, reference, chains, what):
    by_number = {chain.number: chain for chain in chains}
    report.note(f'{"chain":<7}{"length":>7}  {"scan in":<13}{"scan out":<13}{"clock":<12}{what}')
    for expected in reference:
        chain = by_number.get(expected.number)
        if chain is None:
            report.row(f'{expected.number:<7}missing', False)
            continue
        names = [cell.name for cell in chain.cells]
        expected_names = [cell.name for cell in expected.cells]
        problems = []
        if len(names) != len(expected_names):
            problems.append(('length', f'length {len(names)}, netlist {len(expected_names)}'))
        differs = next((index for index, (a, b) in enumerate(zip(names, expected_names)) if a != b), None)
        if differs is not None:
            problems.append(('order', f'cell {differs} is {names[differs]}, netlist {expected_names[differs]}'))
        if (chain.scan_in, chain.scan_out) != (expected.scan_in, expected.scan_out):
            problems.append(('ports', f'ports {chain.scan_in} {chain.scan_out}, netlist '
                                      f'{expected.scan_in} {expected.scan_out}'))
        clocks = [cell.clock for cell in chain.cells]
        if clocks != [cell.clock for cell in expected.cells]:
            index = next((i for i, (a, b) in enumerate(zip(clocks, expected.cells)) if a != b.clock), len(clocks))
            problems.append(('clock', f'clock of cell {index} differs'))
        inversions = [cell.inverted for cell in chain.cells]
        if what != 'stitching report' and (inversions != [cell.inverted for cell in expected.cells]
                                           or chain.inversion != expected.inversion):
            problems.append(('inversion', 'inversion differs'))
        clock = '/'.join(sorted(set(map(str, clocks)))) or '-'
        report.row(f'{chain.number:<7}{len(names):>7}  {chain.scan_in:<13}{chain.scan_out:<13}{clock:<12}'
                   f'{" ".join(short for short, _ in problems)}', not problems)
        for _, detail in problems:
            report.note(f'    {detail}')
    extra = sorted(set(by_number) - {chain.number for chain in reference})
    if extra:
        report.row(f'chains {extra} not in the netlist', False)


def report_chains(path):
    chains = []
    listing = read_report(path)
    for number in sorted(listing):
        cells = [Cell(name, clock, False) for name, clock in listing[number]]
        chains.append(Chain(number, f'scan_in[{number}]', f'scan_out[{number}]', False, cells))
    return chains


EXPECTED_WAVEFORMS = {
    'data_inputs': {'0': [('0ns', 'D')], '1': [('0ns', 'U')], 'N': [('0ns', 'N')]},
    'all_outputs': {'L': [('0ns', 'X'), ('25ns', 'L')], 'H': [('0ns', 'X'), ('25ns', 'H')],
                    'X': [('0ns', 'X'), ('25ns', 'X')]},
    'clocks': {'0': [('0ns', 'D'), ('30ns', 'D'), ('35ns', 'D')],
               'P': [('0ns', 'D'), ('30ns', 'U'), ('35ns', 'D')]},
}


def vector_matches(vector, ports, groups, expected):
    problems = []
    if set(vector) != set(ports.order):
        problems.append(f'{len(set(ports.order) - set(vector))} ports without a value')
    for target, value in expected.items():
        members = groups.get(target, [target])
        value = value * len(members) if len(value) == 1 else value
        for member, character in zip(members, value):
            if vector.get(member) != character:
                problems.append(f'{member} is {vector.get(member)}, expected {character}')
                break
    return problems


def check_protocol(report, stil, ports):
    report.title('Protocol against the final netlist')

    signals = stil.signals()
    problems = [port for port in ports.order if port not in signals or signals[port][0] != ports.direction[port]]
    problems += [name for name in signals if name not in ports.direction]
    marks = [name for name, (_, scan) in signals.items()
             if scan != (('ScanIn',) if name in ports.scan_ins else ('ScanOut',) if name in ports.scan_outs else ())]
    report.row(f'signals: {len(signals)} of {len(ports.order)} ports, directions and scan marks'
               f'{" differ at " + " ".join((problems + marks)[:3]) if problems or marks else ""}',
               not problems and not marks)

    groups = stil.groups()
    wanted = {'all_inputs': ports.inputs, 'all_outputs': ports.outputs, 'data_inputs': ports.data_inputs,
              'clocks': CLOCKS, 'resets': RESETS, 'scan_ins': ports.scan_ins, 'scan_outs': ports.scan_outs,
              'functional_inputs': ports.functional_inputs, 'functional_outputs': ports.functional_outputs}
    wrong = [name for name, members in wanted.items() if sorted(groups.get(name, [])) != sorted(members)]
    report.row(f'signal groups: {len(groups)}{", wrong: " + " ".join(wrong) if wrong else ""}', not wrong)

    tables = stil.waveforms()
    table = tables.get('tester_cycle', {})
    timing_ok = table.get('period') == '40ns' and table.get('groups') == EXPECTED_WAVEFORMS
    report.row('timing: 40 ns, inputs at 0 ns, strobe at 25 ns, clock pulse 30 to 35 ns', timing_ok)

    procedures = stil.vectors('Procedures')
    shape = {name: [kind for kind, _ in vectors] for name, vectors in procedures.items()}
    expected_shape = {'load_unload': ['Shift'], 'capture_core': ['V'], 'capture_report': ['V'],
                      'reset': ['V', 'V', 'V']}
    if shape != expected_shape:
        report.row(f'procedures: {shape}', False)
        return
    shift = procedures['load_unload'][0][1]
    checks = {
        'load_unload: scan_en 1, every clock pulsed, scan ports shifted': (
            shift[0] if len(shift) == 1 else {},
            {'test_mode': '1', 'scan_en': '1', 'resets': '1', 'clocks': 'P', 'scan_ins': '#',
             'scan_outs': '#', 'functional_outputs': 'X'}),
        'capture_core: scan_en 0, clk and s_axi_aclk pulsed, PI applied, PO strobed': (
            procedures['capture_core'][0][1],
            {'test_mode': '1', 'scan_en': '0', 'resets': '1', 'clk': 'P', 's_axi_aclk': 'P', 'rpt_clk': '0',
             'functional_inputs': '#', 'functional_outputs': '#', 'scan_outs': 'X'}),
        'capture_report: scan_en 0, rpt_clk pulsed alone, PI applied, PO strobed': (
            procedures['capture_report'][0][1],
            {'test_mode': '1', 'scan_en': '0', 'resets': '1', 'clk': '0', 's_axi_aclk': '0', 'rpt_clk': 'P',
             'functional_inputs': '#', 'functional_outputs': '#', 'scan_outs': 'X'}),
        'reset, cycle 1: resets high, no clock, PI applied, PO strobed': (
            procedures['reset'][0][1],
            {'test_mode': '1', 'resets': '1', 'clocks': '0', 'functional_inputs': '#',
             'functional_outputs': '#', 'scan_outs': 'X'}),
        'reset, cycle 2: resets low, no clock, nothing compared': (
            procedures['reset'][1][1], {'test_mode': '1', 'resets': '0', 'clocks': '0', 'all_outputs': 'X'}),
        'reset, cycle 3: resets high, no clock, nothing compared': (
            procedures['reset'][2][1], {'test_mode': '1', 'resets': '1', 'clocks': '0', 'all_outputs': 'X'}),
    }
    macros = stil.vectors('MacroDefs')
    setup = macros.get('test_setup', [])
    checks['test_setup: test_mode 1, resets high, clocks low'] = (
        setup[0][1] if len(setup) == 1 else {},
        {'test_mode': '1', 'scan_en': '0', 'resets': '1', 'clocks': '0', 'all_outputs': 'X'})
    for text, (vector, expected) in checks.items():
        problems = vector_matches(vector, ports, groups, expected)
        report.row(text + (f' ({problems[0]})' if problems else ''), not problems)


def check_patterns(report, interchange_path, stil_path, netlist, ports, chains):
    report.title('Patterns')
    data = read_interchange(interchange_path)
    problems = check_against_netlist(data, netlist, ports, chains)
    report.row(f'interchange header against the final netlist: design, md5, chains, pin orders', not problems)
    for problem in problems:
        report.note(f'    {problem}')

    stil = Stil(stil_path)
    back = interchange_from_stil(stil)
    expected, found = data.records(), back.records()
    differs = next((index for index, (a, b) in enumerate(zip(expected, found)) if a != b), None)
    if differs is None and len(expected) != len(found):
        differs = min(len(expected), len(found))
    report.row(f'read-back: {len(found)} records of {len(back.patterns)} patterns, '
               f'interchange {len(expected)} records of {len(data.patterns)}', differs is None)
    if differs is not None:
        report.note(f'    first difference at record {differs + 1}:')
        report.note(f'    interchange {expected[differs][:70] if differs < len(expected) else "(none)"}')
        report.note(f'    STIL        {found[differs][:70] if differs < len(found) else "(none)"}')

    # tester model on the first patterns and the last
    shifts = max(len(chain.cells) for chain in chains)
    steps = [step for step in stil.pattern_steps() if step[2] == 'load_unload']
    sample = sorted(set(range(min(10, len(steps)))) | {len(steps) - 1})
    failed = []
    for position in sample:
        parameters = steps[position][3]
        for chain in chains:
            length = len(chain.cells)
            before = data.patterns[position - 1]['unload'][chain.number] if position else 'X' * length
            after = (data.patterns[position]['load'][chain.number] if position < len(data.patterns)
                     else ''.join(flipped(FILLER, cell.inverted) for cell in chain.cells))
            if not shift_model(chain, parameters[chain.scan_in], parameters[chain.scan_out], before, after):
                failed.append(f'load_unload {position} chain {chain.number}')
    report.row(f'tester model: {len(sample)} of {len(steps)} load_unload calls, {shifts} shifts, '
               f'load and unload as interchanged', not failed)
    for item in failed[:5]:
        report.note(f'    {item}')


# -----------------------------------------------------------------------------
# Broken copies
# -----------------------------------------------------------------------------

def chain_span(text, number):
    start = text.find(f'ScanChain "chain{number}" {{')
    if start < 0:
        raise Failure(f"chain {number} not found")
    return start, text.index('\n    }', start)


def break_copy(arguments):
    text = open(arguments.input).read()
    number = arguments.chain
    if arguments.kind == 'swap':
        start, end = chain_span(text, number)
        lines = text[start:end].split('\n')
        cells = [index for index, line in enumerate(lines) if line.startswith('            "')]
        first, second = cells[len(cells) // 3], cells[2 * len(cells) // 3]
        lines[first], lines[second] = lines[second], lines[first]
        text = text[:start] + '\n'.join(lines) + text[end:]
        message = f"cells {len(cells) // 3} and {2 * len(cells) // 3} of chain {number} swapped"
    elif arguments.kind == 'scan-out':
        start, end = chain_span(text, number)
        wrong = f'scan_out[{(number + 1) % CHAIN_COUNT}]'
        block = re.sub(r'ScanOut( +)"scan_out\[\d+\]"', f'ScanOut\\1"{wrong}"', text[start:end])
        text = text[:start] + block + text[end:]
        message = f"chain {number} given scan-out port {wrong}"
    elif arguments.kind == 'flip':
        label = text.index('"pattern ', text.index('Pattern "scan_patterns"'))
        label = text.index('"pattern ', label + 1)
        match = re.compile(rf'"scan_in\[{number}\]" = ([01]+);').search(text, label)
        if not match:
            raise Failure("no second pattern to flip a bit in")
        position = match.end(1) - 2
        text = text[:position] + '10'[int(text[position])] + text[position + 1:]
        message = f"cell 1 of chain {number} flipped in the load of the second pattern"
    else:
        lines = text.split('\n')
        cells = [index for index, line in enumerate(lines) if line.startswith(f'chain {number} ')]
        middle = cells[len(cells) // 2]
        lines[middle], lines[middle + 1] = lines[middle + 1], lines[middle]
        text = '\n'.join(lines)
        message = f"cells {len(cells) // 2} and {len(cells) // 2 + 1} of chain {number} swapped in the report"
    open(arguments.output, 'w').write(text)
    print(f"stil: {arguments.output}: {message}")


# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

def protocol(arguments):
    netlist = Netlist(arguments.netlist)
    chains = trace_chains(netlist)
    notes = [f'design {netlist.top}', f'netlist_md5 {netlist.md5}', f'view {arguments.view}',
             'written by scripts/stil.py from the final netlist']
    text = write_stil(Ports(netlist), chains, f'{arguments.view} scan test protocol', notes)
    open(arguments.out, 'w').write(text)
    print(f"stil: {arguments.out}: {len(chains)} chains, "
          f"{' '.join(str(len(chain.cells)) for chain in chains)} cells")


def patterns(arguments):
    netlist = Netlist(arguments.netlist)
    chains = trace_chains(netlist)
    ports = Ports(netlist)
    data = read_interchange(arguments.interchange)
    problems = check_against_netlist(data, netlist, ports, chains)
    if problems:
        raise Failure(f"{arguments.interchange} does not fit the netlist: {problems[0]}")
    notes = [f'design {data.design}', f'netlist_md5 {data.netlist_md5}', f'view {arguments.view}',
             'written by scripts/stil.py from the pattern interchange file']
    text = write_stil(ports, chains, f'{arguments.view} scan patterns', notes,
                      data.pi_order, data.po_order, pattern_lines(data, chains))
    open(arguments.out, 'w').write(text)
    shifts = max(len(chain.cells) for chain in chains)
    cycles = 1 + shifts + sum(shifts + PROCEDURE_CYCLES[pattern['procedure']] for pattern in data.patterns)
    print(f"stil: {arguments.out}: {len(data.patterns)} patterns, {cycles} cycles, "
          f"{cycles * 40e-6:.2f} ms at 25 MHz")


def records(arguments):
    print('\n'.join(interchange_from_stil(Stil(arguments.stil)).records()))


def check(arguments):
    report = Report()
    report.note(f'STIL read-back of {arguments.view}')
    report.note(f'netlist     {arguments.netlist}')
    report.note(f'protocol    {arguments.protocol}')
    if arguments.patterns:
        report.note(f'patterns    {arguments.patterns} from {arguments.interchange}')
    sections = 0
    try:
        netlist = Netlist(arguments.netlist)
        ports = Ports(netlist)
        chains = trace_chains(netlist)
        report.note(f'netlist md5 {netlist.md5}, {sum(len(chain.cells) for chain in chains)} scan cells')
        sections += 1

        report.title('Stitching report against the final netlist')
        compare_chains(report, chains, report_chains(arguments.chains), 'stitching report')
        sections += 1

        report.title('Chains read from the protocol against the final netlist')
        stil = Stil(arguments.protocol)
        compare_chains(report, chains, stil.chains(), 'protocol')
        sections += 1

        check_protocol(report, stil, ports)
        sections += 1

        if arguments.patterns:
            check_patterns(report, arguments.interchange, arguments.patterns, netlist, ports, chains)
        sections += 1
    except Failure as error:
        report.row(f'check stopped: {error}'[:86], False)
    except Exception as error:
        report.row(f'check stopped: {type(error).__name__} {error}'[:86], False)
    passed = report.failures == 0 and sections == 5
    report.lines += ['', 'PASS' if passed else f'FAIL: {report.failures} items']
    text = '\n'.join(report.lines) + '\n'
    open(arguments.report, 'w').write(text)
    print(text, end='')
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="STIL test protocol and patterns of the scan chains.")
    commands = parser.add_subparsers(dest='command', required=True)

    command = commands.add_parser('protocol', help="protocol and chain views from the final netlist")
    command.add_argument('--netlist', required=True)
    command.add_argument('--view', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=protocol)

    command = commands.add_parser('patterns', help="patterns in STIL from the interchange file")
    command.add_argument('--netlist', required=True)
    command.add_argument('--view', required=True)
    command.add_argument('--interchange', required=True)
    command.add_argument('--out', required=True)
    command.set_defaults(run=patterns)

    command = commands.add_parser('check', help="read the STIL back and check it against the netlist")
    command.add_argument('--netlist', required=True)
    command.add_argument('--chains', required=True)
    command.add_argument('--view', required=True)
    command.add_argument('--protocol', required=True)
    command.add_argument('--interchange')
    command.add_argument('--patterns')
    command.add_argument('--report', required=True)
    command.set_defaults(run=check)

    command = commands.add_parser('records', help="interchange records read from a STIL pattern file")
    command.add_argument('stil')
    command.set_defaults(run=records)

    command = commands.add_parser('break', help="copy of a STIL file or chain report with one fault")
    command.add_argument('kind', choices=['swap', 'scan-out', 'flip', 'report-swap'])
    command.add_argument('input')
    command.add_argument('output')
    command.add_argument('--chain', type=int, default=1)
    command.set_defaults(run=break_copy)

    arguments = parser.parse_args()
    if arguments.command == 'check' and bool(arguments.interchange) != bool(arguments.patterns):
        parser.error("--interchange and --patterns go together")
    try:
        sys.exit(arguments.run(arguments) or 0)
    except Failure as error:
        sys.exit(f"stil: {error}")


if __name__ == '__main__':
    main()
