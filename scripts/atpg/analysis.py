# -----------------------------------------------------------------------------
# analysis.py    Structural fault classes and the chain test
# -----------------------------------------------------------------------------

from collections import defaultdict, deque

import numpy as np

from engine import ALL
from faults import BRANCH, NONE, STEM, kleene
from model import CONST0, CONST1, display
from netlist import evaluate

ONE = (ALL, 0)
ZERO = (0, ALL)


def flush_bits(length):
    return np.array([(i // 2) % 2 for i in range(length)], dtype=np.uint8)


def second_flush_bits(length, number, choice, seed):
    if choice == 'complement':
        return 1 - flush_bits(length)
    if choice == 'random':
        stream = np.random.Generator(np.random.PCG64([seed, number]))
        return stream.integers(0, 2, size=length, dtype=np.uint8)
    raise ValueError(f"unknown second flush {choice}")


class Structure:
    def __init__(self, setup, faults):
        self.setup = setup
        self.faults = faults
        self.model = setup.model
        self.circuit = setup.circuit
        circuit = self.circuit
        self.gates = circuit.gates
        self.reverse_order = list(reversed(circuit.order))
        self.readers = defaultdict(list)
        for index, gate in enumerate(self.gates):
            for pin, net in enumerate(gate.inputs):
                self.readers[net].append((index, pin))

        model = self.model
        ties = {}
        for net, value in setup.ties.items():
            ties[net] = ONE if value else ZERO
        ties[CONST0] = ZERO
        ties[CONST1] = ONE
        self.tie_sources = ties
        self.const_tie = self.constants(ties)
        capture = dict(ties)
        capture[model.inputs[setup.test_mode]] = ONE
        capture[model.inputs[setup.scan_enable]] = ZERO
        self.const_capture = self.constants(capture)

        # Observation points of any procedure
        self.observed = set(setup.po_nets) | set(setup.scan_out_nets) | set(circuit.guards)
        for flop in model.flops:
            self.observed.add(flop.captured)
        self.obs_free, self.pin_free = self.observability(self.observed, None)
        self.obs_tie, self.pin_tie = self.observability(self.observed, self.const_tie)
        self.obs_capture, self.pin_capture = self.observability(self.observed, self.const_capture)
        self.controlled = self.controllability()
        self.macro_inputs = set()
        for _, inputs, _ in model.macros:
            for _, net in inputs:
                self.macro_inputs.add(net)
        self.feeds_macro, _ = self.observability(self.macro_inputs, None)

    # -------------------------------------------------------------------------
    # Constants and observability
    # -------------------------------------------------------------------------

    def constants(self, sources):
        circuit = self.circuit
        circuit.good(sources)
        hi, lo = circuit.get(list(range(circuit.net_count)))
        hi = (hi & np.uint64(1)).astype(bool)
        lo = (lo & np.uint64(1)).astype(bool)
        values = np.full(circuit.net_count, -1, dtype=np.int8)
        values[hi & ~lo] = 1
        values[lo & ~hi] = 0
        return values

    def blocked(self, gate, pin, constants):
        """True when the constants make the output independent of the pin"""
        if constants is None:
            return False
        values = [None if constants[net] < 0 else int(constants[net]) for net in gate.inputs]
        free = [k for k, value in enumerate(values) if value is None and k != pin]
        if len(free) == len(values) - 1:
            return False
        for combo in range(1 << len(free)):
            for position, k in enumerate(free):
                values[k] = (combo >> position) & 1
            values[pin] = 0
            low = evaluate(gate.program, values)
            values[pin] = 1
            if evaluate(gate.program, values) != low:
                return False
        return True

    def observability(self, points, constants):
        circuit = self.circuit
        obs = np.zeros(circuit.net_count, dtype=bool)
        for net in points:
            obs[net] = True
        pins = {}
        for index in self.reverse_order:
            gate = self.gates[index]
            if not obs[gate.output]:
                continue
            for pin, net in enumerate(gate.inputs):
                if self.blocked(gate, pin, constants):
                    pins[(index, pin)] = False
                    continue
                pins[(index, pin)] = True
                obs[net] = True
        return obs, pins

    def controllability(self):
        circuit, model, setup = self.circuit, self.model, self.setup
        controlled = np.zeros(circuit.net_count, dtype=bool)
        for net in model.inputs.values():
            controlled[net] = True
        for flop in model.flops:
            controlled[flop.q] = True
        for index in circuit.order:
            gate = self.gates[index]
            controlled[gate.output] = any(controlled[net] for net in gate.inputs)
        return controlled

    # -------------------------------------------------------------------------
    # Fault sites
    # -------------------------------------------------------------------------

    def site(self, fault):
        """(net at the fault, gate index or None, pin) of a simulated fault"""
        f = self.faults
        kind = int(f.kind[fault])
        if kind == STEM:
            return int(f.first[fault]), None, None
        if kind == BRANCH:
            gate = self.circuit.order[int(f.first[fault])]
            pin = int(f.second[fault])
            return self.gates[gate].inputs[pin], gate, pin
        return int(f.net[fault]), None, None

    def observable(self, fault, obs, pins):
        net, gate, pin = self.site(fault)
        if gate is None:
            return bool(obs[net])
        return bool(pins.get((gate, pin), False))

    def classify(self, fault):
        """Structural class and trace of an undetected fault, or None"""
        f = self.faults
        stuck = int(f.stuck[fault])
        if int(f.kind[fault]) == NONE:
            return 'UI', f"pin of macro {display(self.model.cells[int(f.cell[fault])].name)} " \
                         f"is read by nothing observed"
        net, gate, pin = self.site(fault)
        if not self.observable(fault, self.obs_free, self.pin_free):
            if self.feeds_macro[net] if gate is None else False:
                return 'UI', "every path ends at a macro input"
            return 'UO', "no path to a flop, output port or scan output"
        if self.const_tie[net] == stuck:
            return 'UT', f"held at {stuck} by {self.origin(net, self.const_tie)}"
        if not self.observable(fault, self.obs_tie, self.pin_tie):
            return 'UT', f"every path blocked by tie constants, {self.blocker(fault, self.const_tie)}"
        if not self.controlled[net] and self.const_tie[net] < 0:
            return 'UM', f"driven only by macro outputs, {self.origin_macro(net)}"
        if self.const_capture[net] == stuck:
            return 'UC', f"held at {stuck} by {self.origin(net, self.const_capture)}"
        if not self.observable(fault, self.obs_capture, self.pin_capture):
            return 'UC', f"every path blocked in capture, {self.blocker(fault, self.const_capture)}"
        return None

    # -------------------------------------------------------------------------
    # Traces
    # -------------------------------------------------------------------------

    def origin(self, net, constants):
        """Source of a constant: a tie cell or a port, through the cells between"""
        path = []
        for _ in range(200):
            kind, index = self.model.drivers.get(net, (None, None))
            if kind == 'tie':
                path.append(f"tie {display(self.model.cells[index].name)}")
                break
            if kind == 'port':
                path.append(f"port {self.model.net_names[net]}")
                break
            driver = self.circuit.driver.get(net)
            if driver is None:
                path.append(f"net {display(self.model.net_names[net])}")
                break
            gate = self.gates[driver]
            if gate.cell is not None and len(path) < 1:
                path.append(f"cell {display(self.model.cells[gate.cell].name)}")
            choices = [n for n in gate.inputs if constants[n] >= 0]
            if not choices:
                break
            net = choices[0]
        return ' from '.join(path) if path else 'constant'

    def origin_macro(self, net):
        seen = {net}
        queue = deque([net])
        while queue:
            net = queue.popleft()
            kind, index = self.model.drivers.get(net, (None, None))
            if kind == 'macro':
                return f"macro {display(self.model.cells[index].name)}"
            driver = self.circuit.driver.get(net)
            if driver is None:
                continue
            for source in self.gates[driver].inputs:
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        return 'no source'

    def blocker(self, fault, constants):
        net, gate, pin = self.site(fault)
        queue = deque()
        if gate is None:
            queue.extend(self.readers[net])
        else:
            queue.append((gate, pin))
        seen = set()
        while queue:
            index, pin = queue.popleft()
            if (index, pin) in seen:
                continue
            seen.add((index, pin))
            gate = self.gates[index]
            if self.blocked(gate, pin, constants):
                others = [n for k, n in enumerate(gate.inputs) if k != pin and constants[n] >= 0]
                name = display(self.model.cells[gate.cell].name) if gate.cell is not None \
                    else self.model.net_names[gate.output]
                source = self.origin(others[0], constants) if others else 'constant'
                return f"first at {name} by {source}"
            queue.extend(self.readers[gate.output])
        return 'no reader'

    # -------------------------------------------------------------------------
    # Shift mode and the chain test
    # -------------------------------------------------------------------------

    def shift_setup(self):
        """Good shift-mode values: bit 0 with the clocks low, bit 1 with them high"""
        setup, model, circuit = self.setup, self.model, self.circuit
        sources = dict(self.tie_sources)
        sources[model.inputs[setup.test_mode]] = ONE
        sources[model.inputs[setup.scan_enable]] = ONE
        for port in setup.resets:
            sources[model.inputs[port]] = ONE
        for port in setup.clocks:
            sources[model.inputs[port]] = (0b10 | (ALL ^ 0b11), 0b01 | (ALL ^ 0b11))
        circuit.good(sources)
        self.shift_points = set(circuit.guards) | set(setup.scan_out_nets)
        for flop in model.flops:
            self.shift_points.add(self.gates[flop.next_gate].output)
