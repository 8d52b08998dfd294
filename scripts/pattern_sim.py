#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pattern_sim.py    Vectors and bad inputs of the gate-level pattern check
# -----------------------------------------------------------------------------

import argparse
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Test pins
# -----------------------------------------------------------------------------

CLOCK_PORTS = {'clk': 'core_clock', 's_axi_aclk': 'axi_clock', 'rpt_clk': 'report_clock'}
RESET_PORTS = ('rst_n', 'rpt_rst_n', 's_axi_aresetn')
TEST_PORTS = ('scan_en', 'test_mode')
PROCEDURES = ('flush', 'capture_core', 'capture_report', 'reset')

FLOP = re.compile(r'sg13g2_sdfrbpq_\d+$')
BUFFER = re.compile(r'sg13g2_(buf|dlygate\w*)_\d+$')
INVERTER = re.compile(r'sg13g2_inv_\d+$')
TIE = re.compile(r'sg13g2_tie(hi|lo)$')


def fail(message):
    sys.exit(f"pattern_sim: {message}")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")


def plain(name):
    return name[1:] if name.startswith('\\') else name


def escaped(name):
    return '\\' + name + ' '


class Pin:
    def __init__(self, name, bits, start, end):
        self.name = name
        self.bits = bits
        self.start = start
        self.end = end


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.md5 = hashlib.md5(self.text.encode()).hexdigest()
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.parse()

    # A tokenizer over the whole file keeps escaped names and the text span
    # of every pin, which the bad copies edit in place
    def parse(self):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', lambda match: ' ' * len(match.group()), self.text, flags=re.S)
        tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(text)]
        position = 0
        widths = {}

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def peek():
            return tokens[position][0] if position < len(tokens) else ''

        def range_bits():
            take()
            msb = int(take()[0])
            take()
            lsb = int(take()[0])
            take()
            return msb, lsb

        def expression():
            if peek() == '{':
                take()
                bits = []
                while peek() != '}':
                    bits += expression()
                    if peek() == ',':
                        take()
                take()
                return bits
            if peek() == ')':
                return []
            word = take()[0]
            if "'" in word:
                size, value = word.split("'")
                value = value.lstrip('sS')
                base, digits = value[0].lower(), value[1:].replace('_', '')
                if base == 'b' and len(digits) == int(size):
                    return [f"1'b{digit}" for digit in digits]
                number = int(digits, {'b': 2, 'o': 8, 'd': 10, 'h': 16}[base])
                return [f"1'b{digit}" for digit in format(number, f'0{size}b')]
            name = plain(word)
            if peek() == '[':
                take()
                first = int(take()[0])
                if peek() == ':':
                    take()
                    second = int(take()[0])
                    take()
                    step = -1 if first > second else 1
                    return [f'{name}[{index}]' for index in range(first, second + step, step)]
                take()
                return [f'{name}[{first}]']
            if name in widths:
                msb, lsb = widths[name]
                step = -1 if msb > lsb else 1
                return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
            return [name]

        while position < len(tokens) and peek() != 'module':
            take()
        take()
        self.top = plain(take()[0])
        while take()[0] != ';':
            pass

        while position < len(tokens):
            word = take()[0]
            if word == 'endmodule':
                break
            if word in ('input', 'output', 'inout', 'wire'):
                bounds = range_bits() if peek() == '[' else None
                while True:
                    name = plain(take()[0])
                    if bounds:
                        widths[name] = bounds
                    if word != 'wire':
                        self.ports[name] = (word, bounds)
                        self.port_order.append(name)
                    if take()[0] == ';':
                        break
            elif word == 'assign':
                while take()[0] != ';':
                    pass
            else:
                instance = Instance(word, plain(take()[0]))
                if peek() == '#':
                    fail(f"{self.path}: parameters on {instance.name} are not read")
                take()
                while peek() != ')':
                    take()
                    pin = take()[0]
                    take()
                    expression_start = tokens[position][1]
                    bits = expression()
                    instance.pins[pin] = Pin(pin, bits, expression_start, tokens[position][1])
                    take()
                    if peek() == ',':
                        take()
                take()
                take()
                self.instances.append(instance)

        self.by_name = {instance.name: instance for instance in self.instances}

    def port_bits(self, name):
        bounds = self.ports[name][1]
        if not bounds:
            return [name]
        msb, lsb = bounds
        step = -1 if msb > lsb else 1
        return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]


def read_models(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', open(path).read(), flags=re.S)
        for module in re.finditer(r'\bmodule\s+(\w+)(.*?)\bendmodule\b', text, re.S):
            names = set()
            for declaration in re.finditer(r'\boutput\b([^;]*);', module.group(2)):
                body = re.sub(r'\b(reg|wire|logic)\b|\[[^\]]*\]', ' ', declaration.group(1))
                names.update(re.findall(r'[A-Za-z_]\w*', body))
            outputs[module.group(1)] = names
    return outputs


# -----------------------------------------------------------------------------
# Chains traced from the netlist
# -----------------------------------------------------------------------------

class Cell:
    def __init__(self, name, inversion):
        self.name = name
        self.inversion = inversion


def sinks_of(netlist):
    sinks = {}
    for instance in netlist.instances:
        for pin in instance.pins.values():
            if len(pin.bits) == 1:
                sinks.setdefault(pin.bits[0], []).append((instance, pin.name))
    return sinks


# From a net, through buffers and inverters only, to the next scan input or
# to the chain's scan output; exactly one must be found
def next_stop(sinks, net, scan_out):
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversion = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            found.append((None, inversion))
        for instance, pin in sinks.get(current, []):
            if pin == 'SCD' and FLOP.match(instance.cell):
                found.append((instance, inversion))
            elif pin == 'A' and BUFFER.match(instance.cell):
                frontier.append((instance.pins['X'].bits[0], inversion))
            elif pin == 'A' and INVERTER.match(instance.cell):
                frontier.append((instance.pins['Y'].bits[0], inversion ^ 1))
    return found


def trace_chains(netlist, header):
    sinks = sinks_of(netlist)
    chains = {}
    for number, (scan_in, scan_out, length) in sorted(header.items()):
        cells = []
        net = scan_in
        while True:
            found = next_stop(sinks, net, scan_out)
            if len(found) != 1:
                where = cells[-1].name if cells else scan_in
                fail(f"chain {number}: {len(found)} scan paths leave {where}")
            instance, inversion = found[0]
            if instance is None:
                chains[number] = (cells, inversion)
                break
            cells.append(Cell(instance.name, inversion))
            if len(cells) > len(netlist.instances):
                fail(f"chain {number} loops")
            net = instance.pins['Q'].bits[0]
        if len(cells) != length:
            fail(f"chain {number} holds {len(cells)} cells in the netlist, {length} in the patterns")
    return chains


def check_chain_report(chains, path):
    listed = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] != 'chain' or len(words) != 4:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        listed.setdefault(int(words[1]), []).append(words[2].replace('\\', ''))
    for number, (cells, _) in chains.items():
        if [cell.name for cell in cells] != listed.get(number):
            fail(f"chain {number} of the netlist differs from {path}")


# -----------------------------------------------------------------------------
# Patterns
# -----------------------------------------------------------------------------

class Pattern:
    def __init__(self, index, procedure, line):
        self.index = index
        self.procedure = procedure
        self.line = line
        self.pi = None
        self.po = None
        self.load = {}
        self.unload = {}


class Patterns:
    def __init__(self):
        self.design = None
        self.netlist_md5 = None
        self.chains = {}
        self.pi_order = []
        self.po_order = []
        self.patterns = []


def read_records(lines, source):
    result = Patterns()
    current = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        where = f"{source}:{number}"
        if not words or words[0].startswith('#'):
            continue
        keyword = words[0]
        header = keyword in ('design', 'netlist_md5', 'chain', 'pi_order', 'po_order')
        if header and result.patterns:
            fail(f"{where}: header line after the first pattern")
        if keyword == 'design' and len(words) == 2:
            result.design = words[1]
        elif keyword == 'netlist_md5' and len(words) == 2:
            result.netlist_md5 = words[1]
        elif keyword == 'chain' and len(words) == 5 and words[1].isdigit() and words[4].isdigit():
            result.chains[int(words[1])] = (words[2], words[3], int(words[4]))
        elif keyword == 'pi_order':
            result.pi_order += words[1:]
        elif keyword == 'po_order':
            result.po_order += words[1:]
        elif keyword == 'pattern' and len(words) == 3 and words[1].isdigit():
            if current:
                fail(f"{where}: pattern {words[1]} starts before pattern {current.index} ends")
            if words[2] not in PROCEDURES:
                fail(f"{where}: unknown procedure {words[2]}")
            index = int(words[1])
            if result.patterns and index <= result.patterns[-1].index:
                fail(f"{where}: pattern {index} after pattern {result.patterns[-1].index}")
            current = Pattern(index, words[2], where)
        elif current and keyword in ('pi', 'po') and len(words) <= 2:
            bits = words[1] if len(words) == 2 else ''
            order = result.pi_order if keyword == 'pi' else result.po_order
            allowed = '01' if keyword == 'pi' else '01X'
            if len(bits) != len(order) or set(bits) - set(allowed):
                fail(f"{where}: {keyword} needs {len(order)} characters of {allowed}")
            setattr(current, keyword, bits)
        elif current and keyword in ('load', 'unload') and len(words) == 3 and words[1].isdigit():
            chain = int(words[1])
            allowed = '01' if keyword == 'load' else '01X'
            if chain not in result.chains:
                fail(f"{where}: no chain {chain} in the header")
            if len(words[2]) != result.chains[chain][2] or set(words[2]) - set(allowed):
                fail(f"{where}: {keyword} {chain} needs {result.chains[chain][2]} characters of {allowed}")
            getattr(current, keyword)[chain] = words[2]
        elif current and keyword == 'end' and len(words) == 1:
            if current.pi is None or sorted(current.load) != sorted(result.chains):
                fail(f"{where}: pattern {current.index} lacks its pi or a load")
            if current.po is None:
                current.po = 'X' * len(result.po_order)
            for chain, (_, _, length) in result.chains.items():
                current.unload.setdefault(chain, 'X' * length)
            result.patterns.append(current)
            current = None
        else:
            fail(f"{where}: unparsed line: {line.strip()[:80]}")
    if current:
        fail(f"{source}: pattern {current.index} has no end")
    if not result.design or not result.chains or not result.patterns:
        fail(f"{source}: no design, chain or pattern")
    if sorted(result.chains) != list(range(len(result.chains))):
        fail(f"{source}: chains {sorted(result.chains)} are not numbered from 0")
    return result


def load_patterns(arguments):
    if arguments.stil:
        done = subprocess.run([sys.executable, str(Path(__file__).with_name('stil.py')), 'records', arguments.stil],
                              capture_output=True, text=True)
        if done.returncode != 0:
            fail(f"{arguments.stil} not read back: {done.stderr.strip()[-400:]}")
        return read_records(done.stdout.splitlines(), arguments.stil + ' (records)')
    return read_records(open(arguments.records).read().splitlines(), arguments.records)


# -----------------------------------------------------------------------------
# Bench files
# -----------------------------------------------------------------------------

def sv_string(text):
    return '"' + text.replace('\\', '\\\\').replace('"', '\\"') + '"'


def bit_reference(name):
    return name if re.match(r'^[A-Za-z_][\w$]*(\[\d+\])?$', name) else escaped(name)


def write_package(path, patterns, chains):
    lengths = [len(chains[number][0]) for number in sorted(chains)]
    lines = [
        '// Written by scripts/pattern_sim.py',
        'package pattern_setup;',
        '',
        f'  localparam int CHAINS   = {len(lengths)};',
        f'  localparam int LONGEST  = {max(lengths)};',
        f'  localparam int PI_COUNT = {max(len(patterns.pi_order), 1)};',
        f'  localparam int PO_COUNT = {max(len(patterns.po_order), 1)};',
        '  localparam int LENGTH [CHAINS] = \'{' + ', '.join(map(str, lengths)) + '};',
        '',
        '  localparam string PO_NAME [PO_COUNT] = \'{'
        + ', '.join(sv_string(name) for name in (patterns.po_order or ['none'])) + '};',
        '',
    ]
    for number in sorted(chains):
        names = ', '.join(sv_string(cell.name) for cell in chains[number][0])
        lines.append(f'  localparam string CELLS_{number} [{lengths[number]}] = \'{{{names}}};')
    lines += ['', '  function automatic string cell_name(int chain, int flop);', '    case (chain)']
    for number in sorted(chains):
        lines.append(f'      {number}: return CELLS_{number}[flop];')
    lines += ['    endcase', '    return "";', '  endfunction', '', 'endpackage', '']
    Path(path).write_text('\n'.join(lines))


def write_wrapper(path, netlist, patterns):
    pi_index = {name: index for index, name in enumerate(patterns.pi_order)}
    po_index = {name: index for index, name in enumerate(patterns.po_order)}
    scan_in = {scan_in: number for number, (scan_in, _, _) in patterns.chains.items()}
    scan_out = {scan_out: number for number, (_, scan_out, _) in patterns.chains.items()}
    connections = []
    held = []
    open_bits = 0
    for port in netlist.port_order:
        direction, _ = netlist.ports[port]
        bits = []
        for bit in netlist.port_bits(port):
            if port in CLOCK_PORTS:
                bits.append(CLOCK_PORTS[port])
            elif port in RESET_PORTS:
                bits.append('reset_n')
            elif port in TEST_PORTS:
                bits.append(port)
            elif bit in scan_in:
                bits.append(f'chain_in[{scan_in[bit]}]')
            elif bit in scan_out:
                bits.append(f'chain_out[{scan_out[bit]}]')
            elif direction == 'input' and bit in pi_index:
                bits.append(f'pi[{pi_index[bit]}]')
            elif direction == 'output' and bit in po_index:
                bits.append(f'po[{po_index[bit]}]')
            elif direction == 'input':
                bits.append("1'b0")
                held.append(bit)
            else:
                bits.append(f'unobserved[{open_bits}]')
                open_bits += 1
        connection = bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'
        connections.append(f'    .{port} ({connection})')
    connected = ' '.join(connections)
    for name in list(pi_index) + list(po_index):
        kind, index = ('pi', pi_index[name]) if name in pi_index else ('po', po_index[name])
        if f'{kind}[{index}]' not in connected:
            fail(f"{name} of the pattern file is no functional port of {netlist.top}")
    lines = [
        '// Written by scripts/pattern_sim.py',
        'module pattern_dut',
        '  import pattern_setup::*;',
        '(',
        '  input  logic                core_clock,',
        '  input  logic                axi_clock,',
        '  input  logic                report_clock,',
        '  input  logic                reset_n,',
        '  input  logic                scan_en,',
        '  input  logic                test_mode,',
        '  input  logic [CHAINS-1:0]   chain_in,',
        '  output wire  [CHAINS-1:0]   chain_out,',
        '  input  logic [PI_COUNT-1:0] pi,',
        '  output wire  [PO_COUNT-1:0] po',
        ');',
        '',
        f'  wire [{max(open_bits, 1) - 1}:0] unobserved;',
        '',
        f'  {netlist.top} core (',
        ',\n'.join(connections),
        '  );',
        '',
        'endmodule',
        '',
    ]
    Path(path).write_text('\n'.join(lines))
    return held


# The bench sets a flop by forcing the scan mux output inside the kit's
# model and reads it on the net that its Q pin drives, which is where a
# fault on that pin shows
def write_access(path, netlist, chains, settable):
    lines = ['// Written by scripts/pattern_sim.py', 'module pattern_cells;', '', '  import pattern_setup::*;', '']
    for number, (cells, _) in sorted(chains.items()):
        nodes = [f'pattern_tb.dut.core.{escaped(cell.name)}.int_fwire_d' for cell in cells]
        lines.append(f'  task automatic force_chain_{number}(string bits);')
        for index, node in enumerate(nodes):
            if settable:
                lines.append(f'    if (bits[{index}] == "1") force {node} = 1\'b1; else force {node} = 1\'b0;')
        if not settable:
            lines += ['    $display("BENCH FAIL: this run reads the flops but sets none");', '    $finish;']
        lines += ['  endtask', '']
        lines.append(f'  task automatic release_chain_{number}();')
        lines += [f'    release {node};' for node in nodes if settable]
        lines += ['  endtask', '']
        lines.append(f'  function automatic logic [LONGEST-1:0] read_chain_{number}();')
        lines.append(f'    logic [LONGEST-1:0] state = \'x;')
        for index, cell in enumerate(cells):
            net = netlist.by_name[cell.name].pins['Q'].bits[0]
            lines.append(f'    state[{index}] = pattern_tb.dut.core.{bit_reference(net)};')
        lines += ['    return state;', '  endfunction', '']
    for verb, arguments, call in (('force', 'int chain, string bits', 'force_chain_{}(bits)'),
                                  ('release', 'int chain', 'release_chain_{}()')):
        lines += [f'  task automatic {verb}_chain({arguments});', '    case (chain)']
        lines += [f'      {number}: {call.format(number)};' for number in sorted(chains)]
        lines += ['    endcase', '  endtask', '']
    lines += ['  function automatic logic [LONGEST-1:0] read_chain(int chain);', '    case (chain)']
    lines += [f'      {number}: return read_chain_{number}();' for number in sorted(chains)]
    lines += ['    endcase', "    return 'x;", '  endfunction', '', 'endmodule', '']
    Path(path).write_text('\n'.join(lines))


# -----------------------------------------------------------------------------
# Vectors
# -----------------------------------------------------------------------------

def flip(bit, inversion):
    return bit if bit == 'X' or not inversion else '10'[int(bit)]


# Shift order of a load_unload: cycle j drives scan_in with the bit of cell
# M - 1 - j, after leading filler, and strobes cell L - 1 - j ahead of that
# cycle's edge
def shift_strings(chains, longest, load, unload):
    inputs, outputs = [], []
    for number, (cells, out_inversion) in sorted(chains.items()):
        length = len(cells)
        entering, leaving = [], [out_inversion] * length
        parity = 0
        for cell in cells:
            parity ^= cell.inversion
            entering.append(parity)
        for index in range(length - 2, -1, -1):
            leaving[index] = leaving[index + 1] ^ cells[index + 1].inversion
        scan_in = ['0'] * longest
        scan_out = ['X'] * longest
        for index in range(length):
            if load:
                scan_in[longest - 1 - index] = flip(load[number][index], entering[index])
            if unload:
                scan_out[length - 1 - index] = flip(unload[number][index], leaving[index])
        inputs.append(''.join(scan_in))
        outputs.append(''.join(scan_out))
    return inputs, outputs


# A flush has no capture, so it only means something through the chains
def serial_choice(patterns, serial):
    chosen = set()
    counts = {}
    for pattern in patterns:
        counts[pattern.procedure] = counts.get(pattern.procedure, 0) + 1
        if serial == 'all' or pattern.procedure == 'flush' or counts[pattern.procedure] <= int(serial):
            chosen.add(pattern.index)
    return chosen


def write_vectors(path, patterns, chains, applied, serial):
    longest = max(len(cells) for cells, _ in chains.values())
    lines = [f'bench {len(chains)} {longest} {len(applied)}']

    def states(values):
        return [values[number] for number in sorted(chains)]

    pending = None
    for pattern in applied:
        if serial:
            inputs, outputs = shift_strings(chains, longest, pattern.load, pending.unload if pending else None)
            lines += [f'shift {pending.index if pending else -1} {pattern.index}'] + inputs + outputs
        else:
            lines += [f'force {pattern.index}'] + states(pattern.load)
        lines += [f'load {pattern.index}'] + states(pattern.load)
        lines += [f'capture {pattern.index} {pattern.procedure}', pattern.pi or '-', pattern.po or '-']
        if serial:
            pending = pattern
        else:
            lines += [f'read {pattern.index}'] + states(pattern.unload)
    if pending:
        inputs, outputs = shift_strings(chains, longest, None, pending.unload)
        lines += [f'shift {pending.index} -1'] + inputs + outputs
    lines.append('done')
    Path(path).write_text('\n'.join(lines) + '\n')


def prepare(arguments):
    patterns = load_patterns(arguments)
    netlist = Netlist(arguments.netlist)
    if patterns.design != netlist.top:
        fail(f"patterns for {patterns.design}, netlist of {netlist.top}")
    if patterns.netlist_md5 and patterns.netlist_md5 != netlist.md5:
        fail(f"patterns made from a netlist with MD5 {patterns.netlist_md5}, "
             f"{arguments.netlist} has {netlist.md5}")
    chains = trace_chains(netlist, patterns.chains)
    if arguments.chains:
        check_chain_report(chains, arguments.chains)
    for pattern in patterns.patterns:
        if pattern.procedure == 'flush' and set(pattern.po) != {'X'} and pattern.po:
            fail(f"{pattern.line}: flush pattern {pattern.index} compares outputs without a capture cycle")

    applied = [pattern for pattern in patterns.patterns if arguments.last is None or pattern.index <= arguments.last]
    if not applied:
        fail(f"no pattern up to {arguments.last}")
    # The serial patterns run in a simulation of their own, because one with
    # the forces compiled in shifts about forty times slower
    serial_set = serial_choice(applied, arguments.serial)
    parts = {'serial': [pattern for pattern in applied if pattern.index in serial_set],
             'direct': [pattern for pattern in applied if pattern.index not in serial_set]}

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_package(out / 'pattern_setup.sv', patterns, chains)
    held = write_wrapper(out / 'pattern_dut.sv', netlist, patterns)
    runs = []
    for part, members in parts.items():
        if not members:
            continue
        (out / part).mkdir(exist_ok=True)
        write_access(out / part / 'pattern_cells.sv', netlist, chains, settable=(part == 'direct'))
        write_vectors(out / part / 'vectors.txt', patterns, chains, members, serial=(part == 'serial'))
        runs.append(part)

    inverted = sum(cell.inversion for cells, _ in chains.values() for cell in cells)
    source = arguments.stil or arguments.records
    summary = [
        f"patterns   {source}",
        f"netlist    {arguments.netlist}",
        f"md5        {netlist.md5}",
        f"file       {len(patterns.patterns)} patterns, {len(patterns.pi_order)} inputs, "
        f"{len(patterns.po_order)} outputs",
        f"chains     {' '.join(str(len(cells)) for cells, _ in chains.values())} cells, traced from "
        f"scan_in to scan_out, {inverted} inverting segments",
        f"to apply   {len(applied)}",
        f"serial     {len(parts['serial'])}",
        f"direct     {len(parts['direct'])}",
    ]
    if held:
        summary.append(f"held at 0  {' '.join(held)}")
    (out / 'summary.txt').write_text('\n'.join(summary) + '\n')
    (out / 'runs.txt').write_text(' '.join(runs) + '\n')
    print('\n'.join(summary))


# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

def edit(text, changes):
    for start, end, replacement in sorted(changes, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def net_text(bit):
    return bit if bit.startswith("1'b") else bit_reference(bit)


def pin_with(pin, position, value):
    bits = [net_text(bit) for bit in pin.bits]
    bits[position] = value
    return bits[0] if len(bits) == 1 else '{' + ', '.join(bits) + '}'


# An input pin is tied to the stuck value; an output pin is cut and its
# net driven by an assign, so every reader of that net sees the fault
def inject(netlist, outputs, instance_name, pin_name, stuck):
    instance = netlist.by_name.get(instance_name)
    if instance is None:
        fail(f"no instance {instance_name}")
    base, _, position = pin_name.partition('[')
    if base not in instance.pins:
        fail(f"{instance_name} has no pin {base}")
    pin = instance.pins[base]
    position = len(pin.bits) - 1 - int(position.rstrip(']')) if position else 0
    if instance.cell not in outputs:
        fail(f"no model of {instance.cell}")
    if base in outputs[instance.cell]:
        net = pin.bits[position]
        replacement = pin_with(pin, position, '') if len(pin.bits) == 1 else \
            '{' + ', '.join(net_text(bit) if index != position else f'stuck_open_{index}'
                            for index, bit in enumerate(pin.bits)) + '}'
        changes = [(pin.start, pin.end, replacement)]
        declaration = '' if len(pin.bits) == 1 else f'wire stuck_open_{position};\n'
        end = netlist.text.rindex('endmodule')
        changes.append((end, end, f"{declaration}assign {net_text(net)} = 1'b{stuck};\n"))
        return edit(netlist.text, changes), f"output net {net} driven to {stuck}"
    return edit(netlist.text, [(pin.start, pin.end, pin_with(pin, position, f"1'b{stuck}"))]), f"input tied to {stuck}"


DETECTED = ('DS', 'DR', 'DC')
UNTESTABLE = ('UT', 'UO', 'UI', 'UM', 'UC', 'RE')


def read_faults(path, classes):
    faults = []
    for number, line in enumerate(open(path), 1):
        words = line.split('|')[0].split()
        if not words or words[0].startswith('#'):
            continue
        if len(words) < 3 or words[1] not in ('sa0', 'sa1'):
            fail(f"{path}:{number}: fault line not read: {line.strip()}")
        if words[2] not in classes:
            continue
        fault = {'site': words[0], 'stuck': words[1][2], 'class': words[2], 'line': line.strip()}
        if words[2] in DETECTED:
            if len(words) != 5 or not words[3].isdigit():
                fail(f"{path}:{number}: detected fault without pattern and observation point")
            kind, _, place = words[4].partition(':')
            if kind == 'chain' and re.match(r'^\d+:\d+$', place):
                chain, index = place.split(':')
                fault['where'] = f"chain {chain} cell {index}"
            elif kind == 'po' and place:
                fault['where'] = f"output {place}"
            else:
                fail(f"{path}:{number}: observation point {words[4]} not read")
            fault['pattern'] = int(words[3])
        faults.append(fault)
    return faults


# One fault of each class first, so that the chain test, the reset
# procedure and every untestable class are sampled, then the rest at random
def sample_faults(faults, classes, count, seed):
    generator = random.Random(seed)
    chosen = []
    for kind in classes:
        members = [fault for fault in faults if fault['class'] == kind]
        if members:
            chosen.append(generator.choice(members))
    rest = [fault for fault in faults if fault not in chosen]
    if len(rest) < count - len(chosen):
        fail(f"only {len(faults)} faults of the classes {' '.join(classes)}")
    return chosen + generator.sample(rest, max(count - len(chosen), 0))


def bad_faults(arguments):
    netlist = Netlist(arguments.netlist)
    outputs = read_models(arguments.models)
    classes = UNTESTABLE if arguments.untestable else DETECTED
    chosen = sample_faults(read_faults(arguments.faults, classes), classes, arguments.count, arguments.seed)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    names = []
    for position, fault in enumerate(chosen):
        instance_name, _, pin_name = fault['site'].rpartition('/')
        text, how = inject(netlist, outputs, instance_name, pin_name, fault['stuck'])
        name = f"fault_{position}"
        folder = out / name
        folder.mkdir(exist_ok=True)
        (folder / 'netlist.v').write_text(text)
        described = f"{fault['site']} stuck-at-{fault['stuck']} {fault['class']} ({how})"
        if 'pattern' in fault:
            (folder / 'expect.txt').write_text(f"{fault['pattern']} {fault['where']}\n")
            described += f", detected at pattern {fault['pattern']} {fault['where']}"
        (folder / 'fault.txt').write_text(described + '\n')
        print(f"{name}  {described}")
        names.append(name)
    (out / 'faults.txt').write_text(' '.join(names) + '\n')


# A fault list of one detected fault that claims to be untestable by
# structure, for the untestable check to reject
def relabel(arguments):
    fault = sample_faults(read_faults(arguments.faults, ('DS',)), (), 1, arguments.seed)[0]
    site, polarity = fault['line'].split()[:2]
    Path(arguments.out).write_text(f"{site} {polarity} UT | relabelled from: {fault['line']}\n")
    print(f"{site} {polarity} relabelled UT, detected at pattern {fault['pattern']} {fault['where']}")


def bad_undriven(arguments):
    netlist = Netlist(arguments.netlist)
    outputs = read_models(arguments.models)
    patterns = load_patterns(arguments)
    header = dict(patterns.chains)
    chains = trace_chains(netlist, header)
    drivers = {}
    for instance in netlist.instances:
        for pin in instance.pins.values():
            if pin.name in outputs.get(instance.cell, ()) and len(pin.bits) == 1:
                drivers[pin.bits[0]] = (instance, pin)
    pattern = next((pattern for pattern in patterns.patterns if pattern.procedure == 'capture_core'), None)
    if pattern is None:
        fail("no capture_core pattern")
    # A flop expected to change from its load is clocked in the capture, so
    # it takes whatever reaches D
    candidates = []
    for number, (cells, _) in sorted(chains.items()):
        for index, cell in enumerate(cells):
            if pattern.unload[number][index] in ('X', pattern.load[number][index]):
                continue
            net = netlist.by_name[cell.name].pins['D'].bits[0]
            driver = drivers.get(net)
            if driver and not FLOP.match(driver[0].cell) and not TIE.match(driver[0].cell) \
                    and driver[0].cell.startswith('sg13g2_'):
                candidates.append((number, index, cell.name, driver))
    if not candidates:
        fail(f"pattern {pattern.index} compares no flop behind a logic cell")
    number, index, name, (instance, pin) = random.Random(arguments.seed).choice(candidates)
    Path(arguments.out).write_text(edit(netlist.text, [(pin.start, pin.end, '')]))
    print(f"{instance.name}/{pin.name} ({instance.cell}) left open, net {pin.bits[0]} undriven; "
          f"it feeds D of {name}")
    Path(arguments.expect).write_text(f"{pattern.index} chain {number} cell {index}\nunknown\n")
    print(f"expected at pattern {pattern.index} chain {number} cell {index}, "
          f"expected {pattern.unload[number][index]}, seen x or z")


def bad_flip(arguments):
    patterns = load_patterns(arguments)
    captures = [pattern for pattern in patterns.patterns if pattern.procedure != 'flush'][:arguments.within]
    choices = [(pattern, number, index) for pattern in captures
               for number, bits in pattern.unload.items() for index, bit in enumerate(bits) if bit != 'X']
    if not choices:
        fail("no compared bit to flip")
    pattern, number, index = random.Random(arguments.seed).choice(choices)
    bits = pattern.unload[number]
    pattern.unload[number] = bits[:index] + '10'[int(bits[index])] + bits[index + 1:]
    lines = [f'design {patterns.design}']
    if patterns.netlist_md5:
        lines.append(f'netlist_md5 {patterns.netlist_md5}')
    lines += [f'chain {number} {scan_in} {scan_out} {length}'
              for number, (scan_in, scan_out, length) in sorted(patterns.chains.items())]
    lines += ['pi_order ' + ' '.join(patterns.pi_order), 'po_order ' + ' '.join(patterns.po_order)]
    for each in patterns.patterns:
        lines += [f'pattern {each.index} {each.procedure}', f'pi {each.pi}']
        lines += [f'load {chain} {each.load[chain]}' for chain in sorted(each.load)]
        lines.append(f'po {each.po}')
        lines += [f'unload {chain} {each.unload[chain]}' for chain in sorted(each.unload)]
        lines.append('end')
    Path(arguments.out).write_text('\n'.join(lines) + '\n')
    Path(arguments.expect).write_text(f"{pattern.index} chain {number} cell {index}\n")
    print(f"unload bit of pattern {pattern.index} chain {number} cell {index} flipped to "
          f"{pattern.unload[number][index]}")


# The logs must hold a mismatch in the unload or outputs at the pattern and
# place named, as the bench writes it ("mismatch  pattern P  chain C  cell
# I ..." or "... output NAME ..."), and an x or z there where the
# expectation says unknown. A wrong load alone does not count.
def caught(arguments):
    expect = open(arguments.expect).read().splitlines()
    words = expect[0].split()
    unknown = 'unknown' in expect[1:]
    pattern, place = words[0], ' +'.join(re.escape(word) for word in words[1:])
    wanted = re.compile(rf'^mismatch +pattern +{pattern} +{place} ')
    lines = [line for log in arguments.log for line in open(log, errors='replace').read().splitlines()]
    hits = [line for line in lines if wanted.search(line) and not line.endswith('(load)')]
    if not hits:
        others = [line for line in lines if line.startswith('mismatch')][:3]
        fail(f"no mismatch at pattern {' '.join(words)}; first others: {others}")
    if unknown and not any(re.search(r'seen +[xz] ', line) for line in hits):
        fail(f"the mismatch at pattern {' '.join(words)} is not an x or z: {hits[0]}")
    first = next(line for line in lines if line.startswith('mismatch'))
    print(hits[0] if first == hits[0] else f"{hits[0]} (first mismatch: {first})")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

SUMMARY = re.compile(r'^patterns applied (\d+) of (\d+) \((\d+) shifted serially\), '
                     r'bits compared (\d+), mismatches (\d+)$')
LOADS = re.compile(r'^load bits checked (\d+), load mismatches (\d+)$')
CYCLES = re.compile(r'^tester cycles (\d+), simulated time (\d+) ns$')


def read_run(folder):
    figures = {}
    try:
        lines = (folder / 'sim.log').read_text(errors='replace').splitlines()
        status = int((folder / 'status').read_text())
        figures['seconds'] = int((folder / 'seconds').read_text())
    except (OSError, ValueError) as error:
        return figures, [], f"run not complete: {error}"
    for pattern, keys in ((SUMMARY, ('applied', 'expected', 'serial', 'bits', 'mismatches')),
                          (LOADS, ('load_bits', 'load_mismatches')),
                          (CYCLES, ('cycles', 'time_ns'))):
        match = next((pattern.match(line.strip()) for line in lines if pattern.match(line.strip())), None)
        if not match:
            verdicts = [line.strip() for line in lines if line.startswith('BENCH ')]
            ended = f"simulation ended with status {status} before its summary"
            return figures, [], verdicts[-1] if verdicts else ended
        figures.update(zip(keys, map(int, match.groups())))
    listed = [line for line in lines if line.startswith('mismatch ') or line.startswith('only the first')]
    verdicts = [line.strip() for line in lines if line.startswith('BENCH ')]
    problem = ''
    if figures['applied'] != figures['expected']:
        problem = f"{figures['applied']} of {figures['expected']} patterns applied"
    elif figures['mismatches']:
        problem = f"{figures['mismatches']} mismatches"
    elif not verdicts or verdicts[-1] != 'BENCH PASS':
        problem = verdicts[-1] if verdicts else "no verdict"
    elif status != 0:
        problem = f"simulation ended with status {status}"
    return figures, listed, problem


def report(arguments):
    folder = Path(arguments.dir)
    problems = []
    try:
        summary = (folder / 'summary.txt').read_text()
        runs = (folder / 'runs.txt').read_text().split()
        to_apply = int(re.search(r'^to apply\s+(\d+)', summary, re.M).group(1))
    except (OSError, AttributeError) as error:
        summary, runs, to_apply = '', [], 0
        problems.append(f"vectors not prepared: {error}")

    rows, listed = [], []
    totals = dict.fromkeys(('applied', 'serial', 'bits', 'mismatches', 'load_bits', 'load_mismatches',
                            'cycles', 'seconds'), 0)
    for run in runs:
        figures, lines, problem = read_run(folder / run)
        listed += lines
        if problem:
            problems.append(f"{run}: {problem}")
        if 'cycles' not in figures:
            continue
        for key in totals:
            totals[key] += figures[key]
        rows.append(f"{run:<8} {figures['applied']:>9} {figures['cycles']:>11} {figures['bits']:>13} "
                    f"{figures['mismatches']:>11} {figures['load_bits']:>12} {figures['seconds']:>9}")
    if totals['applied'] != to_apply or not to_apply:
        problems.append(f"{totals['applied']} of {to_apply} patterns applied")

    lines = [arguments.title, '', summary.rstrip(), '']
    lines.append(f"{'run':<8} {'patterns':>9} {'cycles':>11} {'bits compared':>13} "
                 f"{'mismatches':>11} {'load bits':>12} {'seconds':>9}")
    lines += rows
    lines += ['', *listed[:arguments.listed]]
    if len(listed) > arguments.listed:
        lines.append(f"{len(listed) - arguments.listed} more mismatch lines in the logs")
    lines.append(f"patterns applied {totals['applied']} of {to_apply} ({totals['serial']} shifted serially), "
                 f"bits compared {totals['bits']}, mismatches {totals['mismatches']}")
    lines.append(f"load bits checked {totals['load_bits']}, load mismatches {totals['load_mismatches']}, "
                 f"tester cycles {totals['cycles']}, simulation {totals['seconds']} s")
    lines += ['', 'PASS' if not problems else 'FAIL: ' + '; '.join(problems)]
    Path(arguments.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if problems else 0)


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Vectors and bad inputs of the gate-level pattern check.")
    commands = parser.add_subparsers(dest='command', required=True)

    def pattern_source(command):
        source = command.add_mutually_exclusive_group(required=True)
        source.add_argument('--stil', help="STIL pattern file, read back by stil.py")
        source.add_argument('--records', help="pattern interchange file")

    command = commands.add_parser('prepare', help="bench files and vectors in a folder")
    pattern_source(command)
    command.add_argument('--netlist', required=True, help="netlist the patterns were made from")
    command.add_argument('--chains', help="stitching report to hold the traced chains to")
    command.add_argument('--out', required=True)
    command.add_argument('--serial', default='2', help="patterns of each procedure shifted serially, or all")
    command.add_argument('--last', type=int, help="last pattern applied")
    command.set_defaults(run=prepare)

    command = commands.add_parser('faults', help="netlist copies with one stuck-at fault each")
    command.add_argument('--faults', required=True)
    command.add_argument('--netlist', required=True)
    command.add_argument('--models', nargs='+', required=True)
    command.add_argument('--count', type=int, default=5)
    command.add_argument('--seed', type=int, default=27)
    command.add_argument('--untestable', action='store_true', help="sample untestable and redundant faults")
    command.add_argument('--out', required=True)
    command.set_defaults(run=bad_faults)

    command = commands.add_parser('relabel', help="fault list of one detected fault classed untestable")
    command.add_argument('--faults', required=True)
    command.add_argument('--seed', type=int, default=27)
    command.add_argument('--out', required=True)
    command.set_defaults(run=relabel)

    command = commands.add_parser('undriven', help="netlist copy with a cell output left open")
    pattern_source(command)
    command.add_argument('--netlist', required=True)
    command.add_argument('--models', nargs='+', required=True)
    command.add_argument('--seed', type=int, default=27)
    command.add_argument('--out', required=True)
    command.add_argument('--expect', required=True)
    command.set_defaults(run=bad_undriven)

    command = commands.add_parser('flip', help="pattern file with one expected bit flipped")
    pattern_source(command)
    command.add_argument('--seed', type=int, default=27)
    command.add_argument('--within', type=int, default=1, help="flip in the first N capture patterns")
    command.add_argument('--out', required=True)
    command.add_argument('--expect', required=True)
    command.set_defaults(run=bad_flip)

    command = commands.add_parser('report', help="report and verdict of the runs in a folder")
    command.add_argument('--dir', required=True)
    command.add_argument('--report', required=True)
    command.add_argument('--title', required=True)
    command.add_argument('--listed', type=int, default=50)
    command.set_defaults(run=report)

    command = commands.add_parser('caught', help="check a log for the mismatch a bad input must give")
    command.add_argument('--log', nargs='+', required=True)
    command.add_argument('--expect', required=True)
    command.set_defaults(run=caught)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == '__main__':
    main()
