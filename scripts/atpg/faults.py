# -----------------------------------------------------------------------------
# faults.py    Stuck-at fault list and equivalence collapsing
# -----------------------------------------------------------------------------

from collections import defaultdict

import numpy as np

from netlist import display

STEM, BRANCH, NONE = 0, 1, -1

# Classes
UNKNOWN = 'ND'
CLASS_NAMES = {
    'DS': 'detected by a capture pattern',
    'DR': 'detected by the reset procedure',
    'DC': 'detected by the chain test',
    'UT': 'untestable, behind a tie',
    'UO': 'untestable, no path to an observed point',
    'UI': 'untestable, at a macro input that nothing observes',
    'UM': 'untestable, behind a macro output that nothing controls',
    'UC': 'untestable, held by the constant test_mode or scan_en of capture',
    'RE': 'redundant, no test exists',
    'AB': 'aborted, search limit hit',
    'ND': 'not detected',
}


def kleene(program, values):
    """Three-valued evaluation: values are 0, 1 or None"""
    stack = []
    for op in program:
        if op[0] == 'in':
            stack.append(values[op[1]])
        elif op[0] == 'const':
            stack.append(op[1])
        elif op[0] == 'not':
            a = stack.pop()
            stack.append(None if a is None else 1 - a)
        else:
            b, a = stack.pop(), stack.pop()
            if op[0] == 'and':
                stack.append(0 if 0 in (a, b) else None if None in (a, b) else 1)
            elif op[0] == 'or':
                stack.append(1 if 1 in (a, b) else None if None in (a, b) else 0)
            else:
                stack.append(None if None in (a, b) else a ^ b)
    return stack[0]


class FaultList:
    def __init__(self, model, circuit, setup):
        self.model = model
        cells, pins, stuck, kinds, first, second, nets, directions = [], [], [], [], [], [], [], []
        gate_of_cell = {gate.cell: index for index, gate in enumerate(model.gates)}
        position = circuit.position
        flop_of_cell = {flop.cell: flop for flop in model.flops}
        clock_gate_of_cell = {gate.cell: gate for gate in model.clock_gates}

        for index, cell in enumerate(model.cells):
            for pin, direction, net in cell.pins:
                kind, a, b = NONE, 0, 0
                if direction == 'out':
                    kind, a = STEM, net
                elif cell.kind == 'logic':
                    gate = gate_of_cell[index]
                    labels = [p for p, d, _ in cell.pins if d == 'in']
                    kind, a, b = BRANCH, position[gate], labels.index(pin)
                elif cell.kind == 'flop':
                    flop = flop_of_cell[index]
                    if pin in ('D', 'SCD', 'SCE'):
                        kind, a, b = BRANCH, position[flop.next_gate], ('D', 'SCD', 'SCE').index(pin)
                    elif pin == 'RESET_B':
                        kind, a = BRANCH, position[flop.reset_gate]
                    elif pin == 'CLK':
                        kind, a = BRANCH, position[flop.clock_gate]
                elif cell.kind == 'clockgate':
                    gate = clock_gate_of_cell[index]
                    if pin == 'GATE':
                        kind, a = BRANCH, position[gate.enable_gate]
                    elif pin == 'SCE':
                        kind, a, b = BRANCH, position[gate.enable_gate], 1
                    elif pin == 'CLK':
                        kind, a = BRANCH, position[gate.gclk_gate]
                for value in (0, 1):
                    cells.append(index)
                    pins.append(pin)
                    stuck.append(value)
                    kinds.append(kind)
                    first.append(a)
                    second.append(b)
                    nets.append(net)
                    directions.append(direction)

        self.total = len(cells)
        self.cell = np.array(cells, dtype=np.int32)
        self.pin = pins
        self.stuck = np.array(stuck, dtype=np.int32)
        self.kind = np.array(kinds, dtype=np.int32)
        self.first = np.array(first, dtype=np.int32)
        self.second = np.array(second, dtype=np.int32)
        self.net = np.array(nets, dtype=np.int32)
        self.direction = directions
        self.collapse(model, setup)

    # -------------------------------------------------------------------------
    # Collapsing
    # -------------------------------------------------------------------------

    def collapse(self, model, setup):
        parent = list(range(self.total))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def join(i, j):
            a, b = find(i), find(j)
            if a != b:
                parent[max(a, b)] = min(a, b)

        # Fault index of each pin and polarity
        index_of = {}
        readers = defaultdict(list)
        drivers = {}
        for i in range(0, self.total, 2):
            key = (int(self.cell[i]), self.pin[i])
            index_of[key] = i
            if self.direction[i] == 'in':
                readers[int(self.net[i])].append(i)
            else:
                drivers[int(self.net[i])] = i
        observed = set(setup.po_nets) | set(setup.scan_out_nets)

        # Rule 1: a net with one reader pin and no port
        self.rules = defaultdict(int)
        for net, pins in readers.items():
            if len(pins) == 1 and net in drivers and net not in observed:
                for value in (0, 1):
                    join(drivers[net] + value, pins[0] + value)
                self.rules['single fanout'] += 2

        # Rule 2: an input value that alone decides the cell output
        gate_map = {gate.cell: gate for gate in model.gates}
        for index, cell in enumerate(model.cells):
            if cell.kind != 'logic':
                continue
            gate = gate_map[index]
            program = gate.program
            inputs = [p for p, d, _ in cell.pins if d == 'in']
            output = [p for p, d, _ in cell.pins if d == 'out'][0]
            for position, pin in enumerate(inputs):
                for value in (0, 1):
                    values = [None] * len(inputs)
                    values[position] = value
                    result = kleene(program, values)
                    if result is not None:
                        join(index_of[(index, pin)] + value, index_of[(index, output)] + result)
                        self.rules['controlling input'] += 1

        self.parent = [find(i) for i in range(self.total)]
        self.representatives = sorted(set(self.parent))
        self.members = defaultdict(list)
        for i, root in enumerate(self.parent):
            self.members[root].append(i)

    def site(self, i):
        cell = self.model.cells[int(self.cell[i])]
        return f'{display(cell.name)}/{self.pin[i]}'
