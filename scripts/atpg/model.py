# -----------------------------------------------------------------------------
# model.py    Test model of a flat full-scan netlist
# -----------------------------------------------------------------------------

from collections import defaultdict

from netlist import NetlistError, compile_function, display, port_bits

CONST0 = 0
CONST1 = 1

SCAN_FLOP_STATE = '(SCE*SCD)+(!SCE*D)'

# Opcodes shared with the simulator
OP_IN, OP_AND, OP_OR, OP_XOR, OP_NOT, OP_CONST0, OP_CONST1 = range(7)
OPCODES = {'and': OP_AND, 'or': OP_OR, 'xor': OP_XOR, 'not': OP_NOT}


class Gate:
    __slots__ = ('cell', 'program', 'inputs', 'output', 'kind', 'level')

    def __init__(self, cell, program, inputs, output, kind):
        self.cell = cell
        self.program = program
        self.inputs = inputs
        self.output = output
        self.kind = kind
        self.level = 0


class Cell:
    __slots__ = ('name', 'type', 'kind', 'pins')

    def __init__(self, name, cell_type, kind):
        self.name = name
        self.type = cell_type
        self.kind = kind
        self.pins = []


class Flop:
    def __init__(self, cell):
        self.cell = cell


class ClockGate:
    def __init__(self, cell):
        self.cell = cell


class Model:
    pass


def classify_cell(cell_type):
    if cell_type.kind == 'sequential':
        seq = cell_type.sequential
        attrs = seq['attrs']
        pins = set(cell_type.inputs)
        if seq['type'] == 'ff' and attrs.get('clocked_on') == 'CLK' \
                and attrs.get('clear') == '!RESET_B' and 'preset' not in attrs \
                and attrs.get('next_state', '').replace(' ', '') == SCAN_FLOP_STATE \
                and cell_type.outputs == ['Q']:
            return 'flop'
        if seq['type'] == 'statetable' and cell_type.outputs == ['GCLK'] \
                and pins in ({'CLK', 'GATE', 'SCE'}, {'CLK', 'GATE'}):
            return 'clockgate'
        return 'unsupported'
    return cell_type.kind


def build(netlist, library):
    model = Model()
    model.top = netlist.top
    names = {"1'b0": CONST0, "1'b1": CONST1}
    net_names = ["1'b0", "1'b1"]

    # Aliases from assign statements
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    port_set = set()
    for port in netlist.ports:
        port_set.update(port_bits(netlist, port))
    for left, right in netlist.assigns:
        a, b = find(left), find(right)
        if a == b:
            continue
        if b.startswith("1'b") or (a in port_set and b not in port_set and not a.startswith("1'b")):
            a, b = b, a
        if a.startswith("1'b") and b.startswith("1'b"):
            raise NetlistError(f"assign joins constants {left} = {right}")
        parent[b] = a

    def net_id(name):
        root = find(name)
        if root not in names:
            names[root] = len(net_names)
            net_names.append(root)
        return names[root]

    # Ports
    model.inputs = {}
    model.outputs = {}
    model.input_order = []
    model.output_order = []
    for port in netlist.ports:
        for bit in port_bits(netlist, port):
            if netlist.directions[port] == 'input':
                model.inputs[bit] = net_id(bit)
                model.input_order.append(bit)
            else:
                model.outputs[bit] = net_id(bit)
                model.output_order.append(bit)

    # Cells
    model.cells = []
    model.gates = []
    model.flops = []
    model.clock_gates = []
    model.macros = []
    model.ties = []
    model.unmodeled = defaultdict(int)
    drivers = {}
    for net in model.inputs.values():
        drivers[net] = ('port', None)
    type_programs = {}

    def drive(net, what, cell_name):
        if net in (CONST0, CONST1):
            raise NetlistError(f"{display(cell_name)} drives a constant")
        if net in drivers:
            raise NetlistError(f"net {display(net_names[net])} has two drivers "
                               f"({display(cell_name)} and another)")
        drivers[net] = what

    for instance in netlist.instances:
        cell_type = library.get(instance.type)
        if cell_type is None:
            raise NetlistError(f"unknown cell type {instance.type} ({display(instance.name)})")
        kind = classify_cell(cell_type)
        if kind == 'unsupported':
            raise NetlistError(f"cell type {instance.type} has no supported model "
                               f"({display(instance.name)})")
        if kind == 'none':
            model.unmodeled[instance.type] += 1
            continue
        cell = Cell(instance.name, instance.type, kind)
        cell_index = len(model.cells)
        model.cells.append(cell)
        known = set(cell_type.inputs) | set(cell_type.outputs)
        for pin in instance.pins:
            if pin not in known:
                raise NetlistError(f"{display(instance.name)}: pin {pin} is not a pin of {instance.type}")

        def pin_net(pin, required=True):
            bits = instance.pins.get(pin)
            if not bits:
                if required:
                    raise NetlistError(f"{display(instance.name)}: pin {pin} is unconnected")
                return None
            if len(bits) != 1:
                raise NetlistError(f"{display(instance.name)}: pin {pin} has {len(bits)} bits")
            return net_id(bits[0])

        if kind == 'macro':
            inputs, outputs = [], []
            for pin in cell_type.inputs + cell_type.outputs:
                bits = instance.pins.get(pin, [])
                width = len(bits)
                for offset, bit in enumerate(bits):
                    label = f'{pin}[{width - 1 - offset}]' if width > 1 else pin
                    net = net_id(bit)
                    if pin in cell_type.outputs:
                        drive(net, ('macro', cell_index), instance.name)
                        outputs.append((label, net))
                        cell.pins.append((label, 'out', net))
                    else:
                        inputs.append((label, net))
                        cell.pins.append((label, 'in', net))
            model.macros.append((cell_index, inputs, outputs))
            continue

        if kind == 'tie':
            out = cell_type.outputs[0]
            net = pin_net(out, required=False)
            value = 1 if cell_type.functions[out].strip() == '1' else 0
            if net is not None:
                drive(net, ('tie', cell_index), instance.name)
                cell.pins.append((out, 'out', net))
                model.ties.append((cell_index, net, value))
            continue

        if kind == 'flop':
            flop = Flop(cell_index)
            flop.q = pin_net('Q', required=False)
            flop.d = pin_net('D')
            flop.scd = pin_net('SCD')
            flop.sce = pin_net('SCE')
            flop.reset = pin_net('RESET_B')
            flop.clock = pin_net('CLK')
            if flop.q is None:
                flop.q = net_id(f'__open_q__{instance.name}')
            drive(flop.q, ('flop', len(model.flops)), instance.name)
            cell.pins += [('Q', 'out', flop.q), ('D', 'in', flop.d), ('SCD', 'in', flop.scd),
                          ('SCE', 'in', flop.sce), ('RESET_B', 'in', flop.reset),
                          ('CLK', 'in', flop.clock)]
            model.flops.append(flop)
            continue

        if kind == 'clockgate':
            gate = ClockGate(cell_index)
            gate.gate = pin_net('GATE')
            gate.sce = pin_net('SCE') if 'SCE' in cell_type.inputs else None
            gate.clock = pin_net('CLK')
            gate.gclk = pin_net('GCLK', required=False)
            if gate.gclk is None:
                gate.gclk = net_id(f'__open_gclk__{instance.name}')
            drive(gate.gclk, ('clockgate', len(model.clock_gates)), instance.name)
            cell.pins += [('GCLK', 'out', gate.gclk), ('GATE', 'in', gate.gate)]
            if gate.sce is not None:
                cell.pins.append(('SCE', 'in', gate.sce))
            cell.pins.append(('CLK', 'in', gate.clock))
            model.clock_gates.append(gate)
            continue

        # Combinational cell
        out = cell_type.outputs[0]
        if instance.type not in type_programs:
            type_programs[instance.type] = compile_function(cell_type.functions[out], cell_type.inputs)
        inputs = [pin_net(pin) for pin in cell_type.inputs]
        output = pin_net(out, required=False)
        if output is None:
            output = net_id(f'__open__{instance.name}')
        drive(output, ('gate', len(model.gates)), instance.name)
        cell.pins.append((out, 'out', output))
        for pin, net in zip(cell_type.inputs, inputs):
            cell.pins.append((pin, 'in', net))
        model.gates.append(Gate(cell_index, type_programs[instance.type], inputs, output, 'cell'))

    model.type_programs = type_programs

    # Output ports driven by an input port or a constant need no cell
    for bit, net in model.outputs.items():
        if net not in drivers and net not in (CONST0, CONST1):
            raise NetlistError(f"output {bit} is undriven")

    model.net_names = net_names
    model.drivers = drivers
    model.net_count = len(net_names)
    return model


def fanout_table(model):
    readers = defaultdict(list)
    for index, cell in enumerate(model.cells):
        for pin, direction, net in cell.pins:
            if direction == 'in':
                readers[net].append((index, pin))
    return readers


def is_buffer(gate):
    return gate.program == [('in', 0)]


def is_inverter(gate):
    return gate.program == [('in', 0), ('not',)]
