# -----------------------------------------------------------------------------
# engine.py    Simulation circuit and the fault simulator library
# -----------------------------------------------------------------------------

import ctypes
from collections import defaultdict

import numpy as np

from model import (CONST0, CONST1, OP_CONST0, OP_CONST1, OP_IN, OPCODES, Gate,
                   NetlistError)

ALL = (1 << 64) - 1

PROGRAM_BUFFER = [('in', 0)]
PROGRAM_OR2 = [('in', 0), ('in', 1), ('or',)]
PROGRAM_AND2 = [('in', 0), ('in', 1), ('and',)]
# Inputs (A, B, S): S ? B : A
PROGRAM_MUX = [('in', 2), ('not',), ('in', 0), ('and',), ('in', 2), ('in', 1), ('and',), ('or',)]


class Circuit:
    def __init__(self, model, library_path, threads):
        self.model = model
        self.gates = list(model.gates)
        names = model.net_names

        def new_net(name):
            names.append(name)
            return len(names) - 1

        def add(program, inputs, output, kind):
            self.gates.append(Gate(None, program, inputs, output, kind))
            return len(self.gates) - 1

        # Clock gates: enable and gated clock
        for gate in model.clock_gates:
            cell = model.cells[gate.cell].name
            enable = new_net(f'__enable__{cell}')
            if gate.sce is not None:
                gate.enable_gate = add(PROGRAM_OR2, [gate.gate, gate.sce], enable, 'enable')
            else:
                gate.enable_gate = add(PROGRAM_BUFFER, [gate.gate], enable, 'enable')
            gate.gclk_gate = add(PROGRAM_AND2, [gate.clock, enable], gate.gclk, 'gclk')

        # Flops: next state, reset and clock guards, captured state
        self.guards = []
        self.clock_guards = []
        for flop in model.flops:
            cell = model.cells[flop.cell].name
            next_net = new_net(f'__next__{cell}')
            flop.next_gate = add(PROGRAM_MUX, [flop.d, flop.scd, flop.sce], next_net, 'next')
            reset_net = new_net(f'__reset__{cell}')
            flop.reset_gate = add(PROGRAM_BUFFER, [flop.reset], reset_net, 'guard')
            flop.reset_state = new_net(f'__reset_state__{cell}')
            add(PROGRAM_AND2, [flop.q, reset_net], flop.reset_state, 'reset')
            clock_net = new_net(f'__clock__{cell}')
            flop.clock_gate = add(PROGRAM_BUFFER, [flop.clock], clock_net, 'guard')
            self.guards += [reset_net, clock_net]
            self.clock_guards.append(clock_net)
            enables = [model.clock_gates[k].enable_gate for k in flop.gates]
            if not enables:
                flop.captured = next_net
                continue
            enable = self.gates[enables[0]].output
            for other in enables[1:]:
                joined = new_net(f'__enable_and__{cell}')
                add(PROGRAM_AND2, [enable, self.gates[other].output], joined, 'enable')
                enable = joined
            captured = new_net(f'__captured__{cell}')
            add(PROGRAM_MUX, [flop.q, next_net, enable], captured, 'captured')
            flop.captured = captured

        self.net_count = len(names)
        self.levelize()
        self.compile(library_path, threads)

    # -------------------------------------------------------------------------
    # Levels
    # -------------------------------------------------------------------------

    def levelize(self):
        driver = {}
        for index, gate in enumerate(self.gates):
            driver[gate.output] = index
        level = [-1] * len(self.gates)
        order = []
        state = [0] * len(self.gates)
        for start in range(len(self.gates)):
            if state[start]:
                continue
            stack = [(start, 0)]
            while stack:
                index, position = stack.pop()
                if position == 0:
                    if state[index] == 2:
                        continue
                    state[index] = 1
                inputs = self.gates[index].inputs
                while position < len(inputs):
                    source = driver.get(inputs[position])
                    if source is not None and state[source] != 2:
                        if state[source] == 1:
                            name = self.model.net_names[inputs[position]]
                            raise NetlistError(f"combinational loop through net {name}")
                        stack.append((index, position + 1))
                        stack.append((source, 0))
                        break
                    position += 1
                else:
                    deepest = -1
                    for net in inputs:
                        source = driver.get(net)
                        if source is not None:
                            deepest = max(deepest, level[source])
                    level[index] = deepest + 1
                    state[index] = 2
                    order.append(index)
        order.sort(key=lambda i: (level[i], i))
        self.order = order
        self.position = {gate: position for position, gate in enumerate(order)}
        self.level = level
        self.driver = driver

    # -------------------------------------------------------------------------
    # Library arrays
    # -------------------------------------------------------------------------

    def compile(self, library_path, threads):
        programs = {}
        program_ops = []
        program_start = [0]
        gate_program, gate_output, gate_level, in_start, in_nets = [], [], [], [0], []
        for index in self.order:
            gate = self.gates[index]
            key = tuple(gate.program)
            if key not in programs:
                programs[key] = len(programs)
                for op in gate.program:
                    if op[0] == 'in':
                        program_ops += [OP_IN, op[1]]
                    elif op[0] == 'const':
                        program_ops += [OP_CONST1 if op[1] else OP_CONST0, 0]
                    else:
                        program_ops += [OPCODES[op[0]], 0]
                program_start.append(len(program_ops))
            gate_program.append(programs[key])
            gate_output.append(gate.output)
            gate_level.append(self.level[index])
            in_nets += gate.inputs
            in_start.append(len(in_nets))

        def array(values, kind=np.int32):
            return np.ascontiguousarray(np.array(values, dtype=kind))

        self.arrays = [array(gate_program), array(gate_output), array(gate_level),
                       array(in_start), array(in_nets), array(program_start), array(program_ops)]
        library = ctypes.CDLL(library_path)
        pointer = ctypes.c_void_p
        library.fs_create.restype = pointer
        library.fs_create.argtypes = [ctypes.c_int, ctypes.c_int, pointer, pointer, pointer,
                                      pointer, pointer, ctypes.c_int, pointer, pointer, ctypes.c_int]
        library.fs_set_observe.argtypes = [pointer, ctypes.c_int, pointer, pointer]
        library.fs_set_guard.argtypes = [pointer, ctypes.c_int, pointer]
        library.fs_good.argtypes = [pointer, ctypes.c_int, pointer, pointer, pointer]
        library.fs_get.argtypes = [pointer, ctypes.c_int, pointer, pointer, pointer]
        library.fs_faults.argtypes = [pointer, ctypes.c_int, pointer, pointer, pointer, pointer,
                                      ctypes.c_uint64, pointer, pointer, pointer]
        library.fs_destroy.argtypes = [pointer]
        library.fs_fault_values.argtypes = [pointer, ctypes.c_int, ctypes.c_int, ctypes.c_int,
                                            ctypes.c_int, ctypes.c_int, pointer, pointer, pointer]
        library.fs_fault_values.restype = ctypes.c_int
        self.library = library
        a = self.arrays
        self.handle = library.fs_create(self.net_count, len(self.order), a[0].ctypes.data,
                                        a[1].ctypes.data, a[2].ctypes.data, a[3].ctypes.data,
                                        a[4].ctypes.data, len(programs), a[5].ctypes.data,
                                        a[6].ctypes.data, threads)
        self.allocate_room()
        guards = array(self.guards)
        library.fs_set_guard(self.handle, len(guards), guards.ctypes.data)

    # -------------------------------------------------------------------------
    # Calls
    # -------------------------------------------------------------------------

    def set_observe(self, nets, codes):
        nets = np.ascontiguousarray(np.array(nets, dtype=np.int32))
        codes = np.ascontiguousarray(np.array(codes, dtype=np.int64))
        self._observe = (nets, codes)
        self.library.fs_set_observe(self.handle, len(nets), nets.ctypes.data, codes.ctypes.data)

    def set_guard(self, nets):
        nets = np.ascontiguousarray(np.array(nets, dtype=np.int32))
        self.library.fs_set_guard(self.handle, len(nets), nets.ctypes.data)

    def good(self, sources):
        """sources: dict net -> (hi, lo) words"""
        nets = np.array(list(sources.keys()), dtype=np.int32)
        hi = np.array([v[0] for v in sources.values()], dtype=np.uint64)
        lo = np.array([v[1] for v in sources.values()], dtype=np.uint64)
        self.library.fs_good(self.handle, len(nets), nets.ctypes.data, hi.ctypes.data, lo.ctypes.data)

    def get(self, nets):
        nets = np.ascontiguousarray(np.array(nets, dtype=np.int32))
        hi = np.zeros(len(nets), dtype=np.uint64)
        lo = np.zeros(len(nets), dtype=np.uint64)
        self.library.fs_get(self.handle, len(nets), nets.ctypes.data, hi.ctypes.data, lo.ctypes.data)
        return hi, lo

    def faults(self, kinds, first, second, stuck, valid):
        count = len(kinds)
        detected = np.zeros(count, dtype=np.uint64)
        first_bit = np.zeros(count, dtype=np.int32)
        first_code = np.zeros(count, dtype=np.int64)
        if count:
            self.library.fs_faults(self.handle, count, kinds.ctypes.data, first.ctypes.data,
                                   second.ctypes.data, stuck.ctypes.data, ctypes.c_uint64(valid),
                                   detected.ctypes.data, first_bit.ctypes.data, first_code.ctypes.data)
        return detected, first_bit, first_code


    def fault_values(self, kind, first, second, stuck):
        """Nets that the fault changes, with their faulty (hi, lo) words"""
        room = len(self._room_nets)
        count = self.library.fs_fault_values(self.handle, int(kind), int(first), int(second),
                                             int(stuck), room, self._room_nets.ctypes.data,
                                             self._room_hi.ctypes.data, self._room_lo.ctypes.data)
        if count < 0:
            raise RuntimeError('fault touches more nets than the buffer holds')
        return (self._room_nets[:count].copy(), self._room_hi[:count].copy(),
                self._room_lo[:count].copy())

    def allocate_room(self):
        self._room_nets = np.zeros(self.net_count, dtype=np.int32)
        self._room_hi = np.zeros(self.net_count, dtype=np.uint64)
        self._room_lo = np.zeros(self.net_count, dtype=np.uint64)

    def shift(self, arrays, sources, initial, loads, good, faults):
        """Chain test of the faults (kind, first, second, stuck arrays) over
        the scan loads in turn, each unloaded by the next: first strobe that
        is wrong or X and whether one is known wrong; with good None, the
        good machine's strobes instead"""
        library = self.library
        pointer = ctypes.c_void_p
        library.fs_shift.restype = ctypes.c_int
        library.fs_shift.argtypes = [pointer] + [ctypes.c_int] + [pointer] * 8 + \
            [ctypes.c_int, pointer, pointer, pointer, ctypes.c_int, pointer, ctypes.c_int,
             pointer, pointer, pointer, ctypes.c_int, ctypes.c_int, pointer, pointer, pointer,
             pointer, pointer, ctypes.c_int, pointer, pointer, pointer, pointer, pointer, pointer,
             pointer]

        def ints(values):
            return np.ascontiguousarray(np.array(values, dtype=np.int32))

        flops = arrays['flops']
        per_flop = [ints(flops[key]) for key in ('q', 'next', 'clock', 'reset', 'scd', 'sce', 'd',
                                                  'always_d')]
        source_nets = ints(list(sources))
        source_hi = np.ascontiguousarray(np.array([v[0] for v in sources.values()], dtype=np.uint64))
        source_lo = np.ascontiguousarray(np.array([v[1] for v in sources.values()], dtype=np.uint64))
        clock_nets = ints(arrays['clock_ports'])
        scan_in, scan_out, lengths = (ints(arrays[key]) for key in ('scan_in', 'scan_out', 'lengths'))
        shift = int(arrays['shift'])
        window = len(scan_in) * shift
        count_loads = len(loads)
        if any(len(load) != window for load in loads):
            raise RuntimeError('chain test load of the wrong length')
        load_data = ctypes.create_string_buffer(''.join(loads).encode(), window * count_loads)
        strobes = window * (count_loads - 1)
        initial_hi = np.ascontiguousarray(initial[0].astype(np.uint64))
        initial_lo = np.ascontiguousarray(initial[1].astype(np.uint64))
        kinds, firsts, seconds, stucks = (ints(values) for values in faults)
        count = len(kinds)
        first_cycle = np.full(max(count, 1), -1, dtype=np.int32)
        first_chain = np.full(max(count, 1), -1, dtype=np.int32)
        detected = np.zeros(max(count, 1), dtype=np.int32)
        if good is None:
            good_buffer = None
            good_out = ctypes.create_string_buffer(b'X' * strobes, strobes)
        else:
            good_buffer = ctypes.create_string_buffer(good.encode(), len(good))
            good_out = None
        status = library.fs_shift(
            self.handle, len(per_flop[0]), *[a.ctypes.data for a in per_flop],
            len(source_nets), source_nets.ctypes.data, source_hi.ctypes.data,
            source_lo.ctypes.data, len(clock_nets), clock_nets.ctypes.data, len(scan_in),
            scan_in.ctypes.data, scan_out.ctypes.data, lengths.ctypes.data, shift, count_loads,
            load_data, good_buffer, good_out, initial_hi.ctypes.data, initial_lo.ctypes.data, count,
            kinds.ctypes.data, firsts.ctypes.data, seconds.ctypes.data, stucks.ctypes.data,
            first_cycle.ctypes.data, first_chain.ctypes.data, detected.ctypes.data)
        if status != 0:
            raise RuntimeError('chain test simulation refused its arguments')
        if good is None:
            return good_out.raw.decode()
        return first_cycle[:count], first_chain[:count], detected[:count] != 0
