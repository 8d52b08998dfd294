# -----------------------------------------------------------------------------
# netlist.py    Liberty functions and flat Verilog netlist reader
# -----------------------------------------------------------------------------

import re


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\[\]!\'*+^&|~-]+|[(){}:;,]')


def liberty_groups(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    root = {'type': 'root', 'name': '', 'attrs': {}, 'groups': []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ':':
            value = tokens[index + 2].strip('"')
            stack[-1]['attrs'][token] = value
            index += 3
            if index < len(tokens) and tokens[index] == ';':
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == '(':
            close = tokens.index(')', index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ',']
            index = close + 1
            if index < len(tokens) and tokens[index] == '{':
                group = {'type': token, 'name': arguments[0] if arguments else '',
                         'attrs': {}, 'groups': []}
                stack[-1]['groups'].append(group)
                stack.append(group)
                index += 1
            elif index < len(tokens) and tokens[index] == ';':
                index += 1
            continue
        index += 1
    return root


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = 'logic'
        self.sequential = None


def read_liberty(path, cells=None):
    cells = {} if cells is None else cells
    root = liberty_groups(open(path).read())
    for library in root['groups']:
        for group in library['groups']:
            if group['type'] != 'cell':
                continue
            cell = CellType(group['name'])
            buses = {}
            for item in group['groups']:
                if item['type'] == 'bus':
                    buses[item['name']] = item
            for item in group['groups']:
                if item['type'] == 'pin':
                    direction = item['attrs'].get('direction', '')
                    if direction == 'input':
                        cell.inputs.append(item['name'])
                    elif direction == 'output':
                        cell.outputs.append(item['name'])
                        if 'three_state' in item['attrs']:
                            cell.kind = 'unsupported'
                        if 'function' in item['attrs']:
                            cell.functions[item['name']] = item['attrs']['function']
                    elif direction == 'inout':
                        cell.kind = 'unsupported'
                elif item['type'] == 'bus':
                    direction = item['attrs'].get('direction', '')
                    (cell.inputs if direction == 'input' else cell.outputs).append(item['name'])
                elif item['type'] in ('ff', 'latch', 'statetable'):
                    cell.sequential = item
            if cell.kind == 'unsupported':
                pass
            elif buses:
                cell.kind = 'macro'
                pass
            elif not cell.inputs and not cell.outputs:
                cell.kind = 'none'
            elif not cell.outputs:
                cell.kind = 'none'
            elif cell.sequential is not None:
                cell.kind = 'sequential'
            elif any(o not in cell.functions for o in cell.outputs):
                cell.kind = 'unsupported'
            elif len(cell.outputs) != 1:
                cell.kind = 'unsupported'
            elif cell.functions[cell.outputs[0]].strip() in ('0', '1'):
                cell.kind = 'tie'
            cells[cell.name] = cell
    return cells


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------

# Postfix program over the cell's input pins: ('in', k), ('and',), ('or',),
# ('xor',), ('not',), ('const', v)
def compile_function(expression, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*&+|^']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        program = parse_xor()
        while peek() in ('+', '|'):
            take()
            program += parse_xor() + [('or',)]
        return program

    def parse_xor():
        program = parse_and()
        while peek() == '^':
            take()
            program += parse_and() + [('xor',)]
        return program

    def parse_and():
        program = parse_unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            program += parse_unary() + [('and',)]
        return program

    def parse_unary():
        token = take()
        if token == '!':
            program = parse_unary() + [('not',)]
        elif token == '(':
            program = parse_or()
            if take() != ')':
                raise NetlistError(f"bad function '{expression}'")
        elif token in ('0', '1'):
            program = [('const', int(token))]
        elif token in inputs:
            program = [('in', inputs.index(token))]
        else:
            raise NetlistError(f"function '{expression}' names unknown pin {token}")
        while peek() == "'":
            take()
            program.append(('not',))
        return program

    program = parse_or()
    if position != len(tokens):
        raise NetlistError(f"bad function '{expression}'")
    return program


def evaluate(program, values):
    stack = []
    for op in program:
        if op[0] == 'in':
            stack.append(values[op[1]])
        elif op[0] == 'const':
            stack.append(op[1])
        elif op[0] == 'not':
            stack.append(1 - stack.pop())
        else:
            b, a = stack.pop(), stack.pop()
            stack.append(a & b if op[0] == 'and' else a | b if op[0] == 'or' else a ^ b)
    return stack[0]


# -----------------------------------------------------------------------------
# Verilog
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")


class Instance:
    __slots__ = ('name', 'type', 'pins')

    def __init__(self, name, cell_type, pins):
        self.name = name
        self.type = cell_type
        self.pins = pins


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def display(name):
    return name[1:] if name.startswith('\\') else name


def constant_bits(token):
    size, rest = token.split("'")
    rest = rest.lstrip('sS')
    base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    if any(c in 'xXzZ' for c in digits):
        raise NetlistError(f"constant {token} holds X or Z")
    value = int(digits, base)
    width = int(size) if size else 32
    return ['1\'b1' if (value >> bit) & 1 else "1'b0" for bit in reversed(range(width))]


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = [t if not t.startswith('\\') else t for t in VERILOG_TOKEN.findall(text)]
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise NetlistError(f"expected '{token}' near token {position}: "
                               f"{' '.join(tokens[max(0, position - 5):position + 5])}")
        position += 1

    def parse_range():
        nonlocal position
        expect('[')
        msb = int(tokens[position])
        position += 1
        expect(':')
        lsb = int(tokens[position])
        position += 1
        expect(']')
        return msb, lsb

    def expand(name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]

    def parse_expression():
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = []
            while True:
                if tokens[position].isdigit() and tokens[position + 1] == '{':
                    repeat = int(tokens[position])
                    position += 1
                    inner = parse_expression()
                    bits += inner * repeat
                else:
                    bits += parse_expression()
                if tokens[position] == ',':
                    position += 1
                    continue
                expect('}')
                return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        if position < count and tokens[position] == '[':
            position += 1
            first = int(tokens[position])
            position += 1
            if tokens[position] == ':':
                position += 1
                second = int(tokens[position])
                position += 1
                expect(']')
                return expand(token, first, second)
            expect(']')
            return [f'{token}[{first}]']
        if token in netlist.ranges:
            return expand(token, *netlist.ranges[token])
        return [token]

    modules = 0
    while position < count:
        token = tokens[position]
        if token == 'module':
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: the netlist must be flat")
            netlist.top = tokens[position + 1]
            position += 2
            if tokens[position] == '(':
                while tokens[position] != ';':
                    position += 1
            position += 1
        elif token in ('input', 'output', 'inout', 'wire'):
            position += 1
            bit_range = None
            if tokens[position] == '[':
                bit_range = parse_range()
            while True:
                name = tokens[position]
                position += 1
                if bit_range:
                    netlist.ranges[name] = bit_range
                if token in ('input', 'output', 'inout'):
                    if token == 'inout':
                        raise NetlistError(f"inout port {name} is not supported")
                    netlist.ports.append(name)
                    netlist.directions[name] = token
                if tokens[position] == ',':
                    position += 1
                    continue
                expect(';')
                break
        elif token == 'assign':
            position += 1
            left = parse_expression()
            expect('=')
            right = parse_expression()
            expect(';')
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
            netlist.assigns += list(zip(left, right))
        elif token == 'endmodule':
            position += 1
        else:
            cell_type = token
            position += 1
            if tokens[position] == '#':
                raise NetlistError(f"parameterized instance of {cell_type}")
            name = tokens[position]
            position += 1
            expect('(')
            pins = {}
            while tokens[position] != ')':
                expect('.')
                pin = tokens[position]
                position += 1
                expect('(')
                pins[pin] = parse_expression() if tokens[position] != ')' else []
                expect(')')
                if tokens[position] == ',':
                    position += 1
            expect(')')
            expect(';')
            netlist.instances.append(Instance(name, cell_type, pins))
    if netlist.top is None:
        raise NetlistError("no module found")
    return netlist


def port_bits(netlist, port):
    if port in netlist.ranges:
        msb, lsb = netlist.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f'{port}[{i}]' for i in range(msb, lsb + step, step)]
    return [port]
