# -----------------------------------------------------------------------------
# chaintest.py    Flush simulation of faults on the shift paths
# -----------------------------------------------------------------------------

import numpy as np

from engine import ALL
from model import CONST0, CONST1, NetlistError

ONE = (ALL, 0)
ZERO = (0, ALL)
CELL_CODE = 1_000_000


class ChainTest:
    def __init__(self, setup, shift_values, flushes):
        model, circuit = setup.model, setup.circuit
        gates = circuit.gates
        self.setup = setup
        self.circuit = circuit
        flops = model.flops
        self.arrays = {
            'flops': {
                'q': [flop.q for flop in flops],
                'next': [gates[flop.next_gate].output for flop in flops],
                'clock': [gates[flop.clock_gate].output for flop in flops],
                'reset': [gates[flop.reset_gate].output for flop in flops],
                'scd': [flop.scd for flop in flops],
                'sce': [flop.sce for flop in flops],
                'd': [flop.d for flop in flops],
                'always_d': [int(shift_values[flop.sce] != 1) for flop in flops],
            },
            'clock_ports': [model.inputs[port] for port in setup.clocks],
            'scan_in': [model.inputs[port] for port in setup.scan_in],
            'scan_out': setup.scan_out_nets,
            'lengths': [len(chain['cells']) for chain in setup.chains],
        }
        self.shift = max(self.arrays['lengths'])
        self.arrays['shift'] = self.shift

        # Shift pin states
        sources = {CONST0: ZERO, CONST1: ONE}
        for net, value in setup.ties.items():
            sources[net] = ONE if value else ZERO
        sources[model.inputs[setup.test_mode]] = ONE
        sources[model.inputs[setup.scan_enable]] = ONE
        for port in setup.resets:
            sources[model.inputs[port]] = ONE
        for net in setup.pi_nets:
            sources[net] = ZERO
        self.sources = sources
        count = len(flops)
        self.unknown = (np.full(count, ALL, dtype=np.uint64), np.full(count, ALL, dtype=np.uint64))

        # Inversion from scan-in to each cell and from each cell to scan-out
        self.to_cell, self.to_out = [], []
        for chain in setup.chains:
            parity = chain['parity']
            length = len(chain['cells'])
            to_cell = np.bitwise_xor.accumulate(np.array(parity[:length], dtype=np.uint8))
            to_out = [0] * (length + 1)
            for i in range(length - 1, -1, -1):
                to_out[i] = to_out[i + 1] ^ parity[i + 1]
            self.to_cell.append(to_cell)
            self.to_out.append(np.array(to_out[:length], dtype=np.uint8))

        self.flushes = flushes
        self.flush_loads = [self.scan_data(loads) for loads in flushes]
        self.reach = self.chain_reach()

    def chain_reach(self):
        """First and last chain cell that each net reaches through the shift
        paths, to group faults that disturb the same stretch of a chain"""
        setup, circuit = self.setup, self.circuit
        gates = circuit.gates
        far = 1 << 40
        first = np.full(circuit.net_count, far, dtype=np.int64)
        last = np.full(circuit.net_count, -1, dtype=np.int64)
        next_gates = set()
        for chain in setup.chains:
            for cell, index in enumerate(chain['cells']):
                flop = setup.model.flops[index]
                key = chain['number'] * 100_000 + cell
                next_gates.add(flop.next_gate)
                for gate in (flop.next_gate, flop.clock_gate, flop.reset_gate):
                    first[gates[gate].output] = key
                    last[gates[gate].output] = key
        for number, net in enumerate(setup.scan_out_nets):
            first[net] = min(first[net], number * 100_000 + 99_999)
            last[net] = max(last[net], number * 100_000 + 99_999)
        for index in reversed(circuit.order):
            gate = gates[index]
            inputs = gate.inputs[1:] if index in next_gates else gate.inputs
            for net in inputs:
                first[net] = min(first[net], first[gate.output])
                last[net] = max(last[net], last[gate.output])
        return first, last

    def group_order(self, faults, candidates):
        """Candidates sorted so that a group of 64 disturbs few flops"""
        first, last = self.reach
        circuit = self.circuit
        keys = []
        for fault in candidates:
            net = int(faults.first[fault])
            if int(faults.kind[fault]) != 0:
                net = circuit.gates[circuit.order[net]].output
            low, high = int(first[net]), int(last[net])
            keys.append((low // 100_000 != high // 100_000, low, high, fault))
        return [key[-1] for key in sorted(keys)]

    def scan_data(self, loads):
        """Scan-in characters of one load in shift order, chain by chain"""
        text = []
        for number, bits in enumerate(loads):
            length = len(self.setup.chains[number]['cells'])
            row = ['0'] * self.shift
            for i in range(length):
                bit = bits[i]
                row[self.shift - 1 - i] = 'X' if bit is None else str(int(bit) ^ int(self.to_cell[number][i]))
            text.append(''.join(row))
        return ''.join(text)

    def next_load(self, load):
        """Scan-in data of the load after the flushes, X where not yet known"""
        loads = []
        for chain in self.setup.chains:
            if load is None:
                loads.append([None] * len(chain['cells']))
            else:
                loads.append([int(load[flop]) for flop in chain['cells']])
        return self.scan_data(loads)

    def good_machine(self, loads):
        good = self.circuit.shift(self.arrays, self.sources, self.unknown, loads, None,
                                  ([], [], [], []))
        window = len(self.setup.chains) * self.shift
        for flush, chains in enumerate(self.flushes):
            for number, bits in enumerate(chains):
                length = len(bits)
                for j in range(length):
                    cell = length - 1 - j
                    expected = str(int(bits[cell]) ^ int(self.to_out[number][cell]))
                    seen = good[flush * window + number * self.shift + j]
                    if seen != expected:
                        raise NetlistError(f"flush {flush} of chain {number} shows {seen} at "
                                           f"cell {cell}, expected {expected}: the good machine "
                                           f"does not shift")
        return good

    def simulate(self, faults, candidates, loads, good, splits=None, assignment=0):
        """First failing strobe (cycle, chain) of each fault, cycle -1 if none"""
        count = len(self.setup.model.flops)
        given = candidates
        candidates = self.group_order(faults, candidates)
        groups = max((len(candidates) + 63) // 64, 1)
        hi = np.full((groups, count), ALL, dtype=np.uint64)
        lo = np.full((groups, count), ALL, dtype=np.uint64)
        if splits:
            for position, fault in enumerate(candidates):
                group, lane = divmod(position, 64)
                bit = np.uint64(1 << lane)
                for order, flop in enumerate(splits[fault]):
                    if (assignment >> order) & 1:
                        lo[group, flop] &= ~bit
                    else:
                        hi[group, flop] &= ~bit
        candidates = np.array(candidates, dtype=np.int64)
        arrays = (faults.kind[candidates], faults.first[candidates], faults.second[candidates],
                  faults.stuck[candidates])
        cycle, chain, detected = self.circuit.shift(self.arrays, self.sources,
                                                    (hi.ravel(), lo.ravel()), loads, good, arrays)
        place = {fault: position for position, fault in enumerate(candidates.tolist())}
        back = np.array([place[fault] for fault in given], dtype=np.int64)
        return cycle[back], chain[back], detected[back]

    def code(self, cycle, number):
        """Flush pattern and cell of an unload strobe"""
        pattern, j = divmod(cycle, self.shift)
        cell = len(self.setup.chains[number]['cells']) - 1 - j
        return pattern, CELL_CODE + number * 100_000 + cell

    def run(self, faults, candidates, load=None, splits=None):
        """Faults that the flushes detect, with their patterns and observation
        codes. A fault that leaves flops at their unknown power-up state may
        be tried with every assignment of one or two of them and counts only
        if each fails. The observation is always that of the run with every
        flop unknown."""
        loads = self.flush_loads + [self.next_load(load)]
        good = self.good_machine(loads)
        cycle, chain, detected = self.simulate(faults, candidates, loads, good)
        found, failing = {}, {}
        for fault, j, number, hit in zip(candidates, cycle.tolist(), chain.tolist(),
                                         detected.tolist()):
            if hit:
                found[fault] = self.code(j, number)
            elif j >= 0:
                failing[fault] = self.code(j, number)
        split = [f for f in candidates if f in failing and splits and splits.get(f)]
        if not split:
            return found, 0

        # A fault leaves the split at its first assignment that misses it
        remaining = set(split)
        for assignment in range(4):
            tried = [fault for fault in split
                     if fault in remaining and assignment < 1 << len(splits[fault])]
            if not tried:
                break
            _, _, detected = self.simulate(faults, tried, loads, good, splits, assignment)
            remaining -= {fault for fault, hit in zip(tried, detected.tolist()) if not hit}
        for fault in remaining:
            found[fault] = failing[fault]
        return found, len(remaining)
