# -----------------------------------------------------------------------------
# generate.py    Random and deterministic pattern generation
# -----------------------------------------------------------------------------

import time

import numpy as np

from analysis import Structure, flush_bits, second_flush_bits
from chaintest import ChainTest
from engine import ALL
from faults import NONE
from model import CONST0, CONST1
from sat import Encoder, Search

ONE = (ALL, 0)
ZERO = (0, ALL)
PO_CODE = 0
CELL_CODE = 1_000_000
PROCEDURES = ('flush', 'capture_core', 'capture_report', 'reset')


class Setup:
    def __init__(self, model, circuit, chains, ties, pi_order, po_order, clocks, resets,
                 test_mode, scan_enable, scan_in, scan_out):
        self.model = model
        self.circuit = circuit
        self.chains = chains
        self.ties = ties
        self.pi_order = pi_order
        self.po_order = po_order
        self.clocks = clocks
        self.resets = resets
        self.test_mode = test_mode
        self.scan_enable = scan_enable
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.pi_nets = [model.inputs[b] for b in pi_order]
        self.po_nets = [model.outputs[b] for b in po_order]
        self.scan_out_nets = [model.outputs[b] for b in scan_out]
        self.flop_count = len(model.flops)
        self.position = {}
        for chain in chains:
            for cell, flop in enumerate(chain['cells']):
                self.position[flop] = (chain['number'], cell)
        self.clocked = {}
        for procedure in ('capture_core', 'capture_report'):
            self.clocked[procedure] = np.array(
                [clocks[flop.root] == procedure for flop in model.flops], dtype=bool)

    def code(self, flop):
        chain, cell = self.position[flop]
        return CELL_CODE + chain * 100_000 + cell

    def describe(self, code):
        if code < CELL_CODE:
            return f'po:{self.po_order[code]}'
        chain, cell = divmod(code - CELL_CODE, 100_000)
        return f'chain:{chain}:{cell}'

    def constants(self, procedure):
        model = self.model
        sources = {CONST0: ZERO, CONST1: ONE}
        for net, value in self.ties.items():
            sources[net] = ONE if value else ZERO
        sources[model.inputs[self.test_mode]] = ONE
        sources[model.inputs[self.scan_enable]] = ZERO
        for port in self.clocks:
            sources[model.inputs[port]] = ZERO
        for port in self.resets:
            sources[model.inputs[port]] = ZERO if procedure == 'reset' else ONE
        return sources


def pack(bits):
    """bits: array (patterns <= 64, signals) of 0/1 -> uint64 word per signal"""
    count, signals = bits.shape
    padded = np.zeros((64, signals), dtype=np.uint8)
    padded[:count] = bits
    return np.packbits(padded, axis=0, bitorder='little').T.copy().view(np.uint64).ravel()


def set_of(generator):
    if getattr(generator, '_active_version', None) is not generator.active:
        generator._active_set = set(generator.active.tolist())
        generator._active_version = generator.active
    return generator._active_set


class Block:
    """Up to 64 patterns of one procedure"""

    def __init__(self, procedure, pi, load):
        self.procedure = procedure
        self.pi = pi
        self.load = load
        self.count = pi.shape[0]


class Generator:
    def __init__(self, setup, faults, seed, start, second_flush='random'):
        self.setup = setup
        self.faults = faults
        self.seed = seed
        self.second_flush = second_flush
        self.start = start
        self.random = np.random.Generator(np.random.PCG64(seed))
        self.patterns = []
        total = faults.total
        self.fault_class = np.array(['ND'] * total, dtype='<U2')
        self.detect_pattern = np.full(total, -1, dtype=np.int64)
        self.detect_code = np.full(total, -1, dtype=np.int64)
        self.notes = {}
        reps = np.array(faults.representatives, dtype=np.int64)
        self.active = reps[faults.kind[reps] != NONE]
        self.counts = {}

    def log(self, message):
        print(f"[{time.time() - self.start:7.1f} s] {message}", flush=True)

    # -------------------------------------------------------------------------
    # Simulation of one block
    # -------------------------------------------------------------------------

    def simulate_good(self, block):
        setup, circuit, model = self.setup, self.setup.circuit, self.setup.model
        sources = setup.constants(block.procedure)
        pi_words = pack(block.pi)
        for net, word in zip(setup.pi_nets, pi_words):
            sources[net] = (int(word), int(word) ^ ALL)
        load_words = pack(block.load)
        for flop, word in zip(model.flops, load_words):
            sources[flop.q] = (int(word), int(word) ^ ALL)
        circuit.good(sources)

    def observe(self, procedure):
        setup, model, circuit = self.setup, self.setup.model, self.setup.circuit
        if procedure == 'reset':
            nets = [flop.reset_state for flop in model.flops]
            codes = [setup.code(index) for index in range(len(model.flops))]
            circuit.set_guard(circuit.clock_guards)
        else:
            nets = list(setup.po_nets)
            codes = list(range(len(nets)))
            for index, flop in enumerate(model.flops):
                if setup.clocked[procedure][index]:
                    nets.append(flop.captured)
                    codes.append(setup.code(index))
            circuit.set_guard(circuit.guards)
        circuit.set_observe(nets, codes)

    def responses(self, block):
        """Expected po and unload characters of every pattern in the block"""
        setup, circuit, model = self.setup, self.setup.circuit, self.setup.model
        hi, lo = circuit.get(setup.po_nets)
        po = decode(hi, lo, block.count)
        if block.procedure == 'reset':
            po[:] = ord('X')
            hi, lo = circuit.get([flop.reset_state for flop in model.flops])
            return po, decode(hi, lo, block.count)
        clocked = setup.clocked.get(block.procedure)
        captured = [flop.captured for flop in model.flops]
        hi, lo = circuit.get(captured)
        after = decode(hi, lo, block.count)
        loaded = block.load.astype(np.uint8) + ord('0')
        unload = np.where(clocked[None, :], after, loaded)
        return po, unload

    def run_faults(self, block, faults):
        f = self.faults
        valid = ALL if block.count == 64 else (1 << block.count) - 1
        kinds = np.ascontiguousarray(f.kind[faults])
        first = np.ascontiguousarray(f.first[faults])
        second = np.ascontiguousarray(f.second[faults])
        stuck = np.ascontiguousarray(f.stuck[faults])
        return self.setup.circuit.faults(kinds, first, second, stuck, valid)

    def apply_block(self, block, record_class='DS', candidates=None):
        """Good and fault simulation of a block; keeps patterns that detect"""
        self.simulate_good(block)
        self.observe(block.procedure)
        active = self.active if candidates is None else candidates
        detected, first_bit, first_code = self.run_faults(block, active)
        hits = detected != 0
        keep = sorted(set(first_bit[hits].tolist()))
        if not keep:
            return 0
        po, unload = self.responses(block)
        index_of = {}
        for bit in keep:
            index_of[bit] = len(self.patterns)
            self.patterns.append({'procedure': block.procedure, 'pi': block.pi[bit].copy(),
                                  'load': block.load[bit].copy(), 'po': po[bit].copy(),
                                  'unload': unload[bit].copy()})
        for fault, bit, code in zip(active[hits], first_bit[hits], first_code[hits]):
            self.fault_class[fault] = record_class
            self.detect_pattern[fault] = index_of[int(bit)]
            self.detect_code[fault] = int(code)
        done = set(active[hits].tolist())
        self.active = np.array([f for f in self.active.tolist() if f not in done], dtype=np.int64)
        return int(hits.sum())

    # -------------------------------------------------------------------------
    # Structure and the chain test
    # -------------------------------------------------------------------------

    def prepare(self):
        setup, f = self.setup, self.faults
        self.structure = Structure(setup, f)
        self.log("structure: constants and observability done")

        # Two leading flushes
        # The second is loaded over the known state that the first leaves, so
        # its unload strobes bits that a flop held in functional mode took
        # from a known state rather than from the power-up X.
        flushes = [[flush_bits(len(chain['cells'])) for chain in setup.chains],
                   [second_flush_bits(len(chain['cells']), chain['number'], self.second_flush,
                                      self.seed) for chain in setup.chains]]
        for chains in flushes:
            load = np.zeros(setup.flop_count, dtype=np.uint8)
            for chain, bits in zip(setup.chains, chains):
                load[chain['cells']] = bits
            self.patterns.append({'procedure': 'flush',
                                  'pi': np.zeros(len(setup.pi_nets), np.uint8), 'load': load,
                                  'po': np.full(len(setup.po_nets), ord('X'), np.uint8),
                                  'unload': load.astype(np.uint8) + ord('0')})
        self.flush_count = len(flushes)

        # Faults on the shift paths: the flushes are simulated before any
        # capture pattern exists, so the next load's scan data are X here and
        # the observation points are taken again once that load is known
        structure = self.structure
        self.shift_values = self.shift_constants()
        shift_obs, shift_pins = structure.observability(structure.shift_points, self.shift_values)
        candidates = [fault for fault in self.active.tolist()
                      if structure.observable(fault, shift_obs, shift_pins)]
        self.chain_test = ChainTest(setup, self.shift_values, flushes)
        self.splits = {fault: self.unknown_flops(fault) for fault in candidates}
        found, split = self.chain_test.run(self.faults, candidates, splits=self.splits)
        for fault, (pattern, code) in found.items():
            self.fault_class[fault] = 'DC'
            self.detect_pattern[fault] = pattern
            self.detect_code[fault] = code
        self.shift_candidates = set(candidates)
        self.shift_unknown = self.shift_candidates - set(found)
        self.active = np.array([f for f in self.active.tolist() if f not in found], dtype=np.int64)
        self.log(f"chain test: {len(candidates)} faults on the shift paths, {len(found)} detected "
                 f"by the flushes ({split} of them under every power-up state of the flops they "
                 f"hold), {len(self.shift_unknown)} not")

    def unknown_flops(self, fault, limit=2):
        """Flops whose power-up state the flush is tried with. Of a larger set
        only the last flop of a chain is split, which stays sound because the
        other flops are left at X."""
        structure, model = self.structure, self.setup.model
        net, gate, pin = structure.site(fault)
        start = [(gate, pin)] if gate is not None else list(structure.readers[net])
        owner = getattr(self, '_pin_owner', None)
        if owner is None:
            owner = {}
            for index, flop in enumerate(model.flops):
                owner[(flop.clock_gate, 0)] = index
                owner[(flop.reset_gate, 0)] = index
                owner[(flop.next_gate, 2)] = index
            self._pin_owner = owner
        flops, seen, queue = set(), set(), list(start)
        while queue:
            reader = queue.pop()
            if reader in seen:
                continue
            seen.add(reader)
            if reader in owner:
                flops.add(owner[reader])
                continue
            if len(seen) > 5000:
                return []
            queue.extend(structure.readers[structure.gates[reader[0]].output])
        if len(flops) <= limit:
            return sorted(flops)
        last = {}
        for flop in flops:
            chain, cell = self.setup.position[flop]
            if cell >= last.get(chain, (-1, 0))[0]:
                last[chain] = (cell, flop)
        ends = sorted(((cell, -chain, flop) for chain, (cell, flop) in last.items()), reverse=True)
        return sorted(flop for _, _, flop in ends[:limit])

    def chain_final(self):
        """Flushes again with the first capture load shifting in last"""
        first = self.flush_count
        if len(self.patterns) > first:
            load = self.patterns[first]['load']
        else:
            load = np.zeros(self.setup.flop_count, dtype=np.uint8)
        candidates = sorted(f for f in self.shift_candidates
                            if self.fault_class[f] not in ('DS', 'DR'))
        found, _ = self.chain_test.run(self.faults, candidates, load, self.splits)
        lost = [f for f in candidates if self.fault_class[f] == 'DC' and f not in found]
        if lost:
            fault = lost[0]
            raise RuntimeError(f"{len(lost)} faults detected by the flushes with X scan data are "
                               f"not detected with pattern {first}'s, first "
                               f"{self.faults.site(fault)} sa{self.faults.stuck[fault]}")
        gained = 0
        for fault, (pattern, code) in found.items():
            if self.fault_class[fault] != 'DC':
                gained += 1
                self.notes.pop(fault, None)
            self.fault_class[fault] = 'DC'
            self.detect_pattern[fault] = pattern
            self.detect_code[fault] = code
        self.shift_unknown -= set(found)
        self.log(f"chain test with pattern {first}'s load: {len(found)} detected, {gained} more "
                 f"than with X scan data")

    def shift_constants(self):
        structure, setup, model = self.structure, self.setup, self.setup.model
        sources = dict(structure.tie_sources)
        sources[model.inputs[setup.test_mode]] = ONE
        sources[model.inputs[setup.scan_enable]] = ONE
        for port in setup.resets:
            sources[model.inputs[port]] = ONE
        values = structure.constants(sources)
        structure.shift_setup()
        return values

    # -------------------------------------------------------------------------
    # Random patterns
    # -------------------------------------------------------------------------

    def random_block(self, procedure, count=64):
        setup = self.setup
        pi = self.random.integers(0, 2, size=(count, len(setup.pi_nets)), dtype=np.uint8)
        load = self.random.integers(0, 2, size=(count, setup.flop_count), dtype=np.uint8)
        return Block(procedure, pi, load)

    def random_phase(self, blocks=(('capture_core', 400, 4), ('capture_report', 40, 2))):
        for procedure, limit, idle in blocks:
            quiet = 0
            for number in range(limit):
                before = len(self.patterns)
                found = self.apply_block(self.random_block(procedure))
                self.log(f"random {procedure} block {number}: {found} detected, "
                         f"{len(self.patterns) - before} kept, {len(self.active)} left")
                quiet = quiet + 1 if found < 4 else 0
                if quiet >= idle:
                    break
        self.counts['random'] = sum(p['procedure'].startswith('capture') for p in self.patterns)

    # -------------------------------------------------------------------------
    # Reset procedure
    # -------------------------------------------------------------------------

    def reset_phase(self):
        setup = self.setup
        ones = np.ones((1, setup.flop_count), dtype=np.uint8)
        pi = np.zeros((1, len(setup.pi_nets)), dtype=np.uint8)
        blocks = [Block('reset', pi, ones), self.random_block('reset', 1)]
        before = int((self.fault_class == 'DR').sum())
        for block in blocks:
            candidates = self.reset_candidates()
            self.apply_block(block, record_class='DR', candidates=candidates)
        self.log(f"reset procedure: {int((self.fault_class == 'DR').sum()) - before} detected")

    def reset_candidates(self):
        """Faults whose RESET_B stays a function of the reset ports alone"""
        setup, model, circuit = self.setup, self.setup.model, self.setup.circuit
        sources = setup.constants('reset')
        del sources[model.inputs[setup.scan_enable]]
        circuit.good(sources)
        resets = {circuit.gates[flop.reset_gate].output for flop in model.flops}
        structure = self.structure
        values = structure.constants(sources)
        reach, pins = structure.observability(resets, values)
        circuit.good(sources)
        f = self.faults
        kept = []
        for fault in self.active.tolist():
            if not structure.observable(fault, reach, pins):
                continue
            nets, hi, lo = circuit.fault_values(int(f.kind[fault]), int(f.first[fault]),
                                                int(f.second[fault]), int(f.stuck[fault]))
            ok = True
            for net, h, l in zip(nets.tolist(), hi.tolist(), lo.tolist()):
                if net in resets and (h & 1) == (l & 1):
                    ok = False
                    break
            if ok:
                kept.append(fault)
        return np.array(kept, dtype=np.int64)

    # -------------------------------------------------------------------------
    # Structural classes
    # -------------------------------------------------------------------------

    def structural_classes(self):
        structure = self.structure
        conflicts = []
        remaining = []
        for fault in self.faults.representatives:
            result = structure.classify(fault)
            if result is None:
                if self.fault_class[fault] == 'ND' and fault not in self.shift_unknown:
                    remaining.append(fault)
                continue
            if self.fault_class[fault] in ('DS', 'DR'):
                conflicts.append((fault, result))
                continue
            if self.fault_class[fault] == 'DC' and result[0] != 'UC':
                conflicts.append((fault, result))
                continue
            if self.fault_class[fault] != 'ND':
                continue
            if result[0] == 'UC' and fault in self.shift_candidates:
                net = self.structure.site(fault)[0]
                if self.shift_values[net] != int(self.faults.stuck[fault]):
                    self.notes[fault] = 'held in capture, changes shifting but the flushes ' \
                                        'show no known difference'
                    continue
            self.fault_class[fault] = result[0]
            self.notes[fault] = result[1]
        self.conflicts = conflicts
        if conflicts:
            for fault, result in conflicts[:10]:
                self.log(f"conflict: {self.faults.site(fault)} s-a-{self.faults.stuck[fault]} "
                         f"is {self.fault_class[fault]} and {result[0]} ({result[1]})")
            raise RuntimeError(f"{len(conflicts)} faults are detected and structurally untestable")
        for fault in self.shift_unknown:
            if self.fault_class[fault] == 'ND' and fault not in self.notes:
                self.notes[fault] = 'changes shifting but the flushes show no known difference'
        self.active = np.array(remaining, dtype=np.int64)
        self.log(f"structural classes done, {len(remaining)} faults left for the search")

    # -------------------------------------------------------------------------
    # Deterministic patterns
    # -------------------------------------------------------------------------

    def frame_constants(self, procedure):
        setup, model = self.setup, self.setup.model
        return self.structure.constants(setup.constants(procedure))

    def deterministic_phase(self, seconds, conflicts, open_limit=6):
        setup, model, f = self.setup, self.setup.model, self.faults
        controllable = np.zeros(setup.circuit.net_count, dtype=bool)
        for net in setup.pi_nets:
            controllable[net] = True
        for flop in model.flops:
            controllable[flop.q] = True
        encoders = {}
        for procedure in ('capture_core', 'capture_report'):
            observed = set(setup.po_nets)
            for index, flop in enumerate(model.flops):
                if setup.clocked[procedure][index]:
                    observed.add(flop.captured)
            encoders[procedure] = Encoder(self.structure, self.frame_constants(procedure),
                                          observed, controllable)
        deadline = time.time() + seconds
        pending = {p: [] for p in encoders}
        cubes = {p: [] for p in encoders}
        self.x_blocked = set()
        tried = 0
        order = self.active.tolist()
        targeted = set()
        unconfirmed = set()

        def flush_pending(procedure, force=False):
            cubes_now = cubes[procedure]
            if not force and len(cubes_now) + len(pending[procedure]) < 64:
                return
            pending[procedure] += cubes_now
            cubes[procedure] = []
            if not pending[procedure]:
                return
            block = self.cube_block(procedure, pending[procedure])
            pending[procedure] = []
            self.apply_block(block)

        for fault in order:
            if self.fault_class[fault] != 'ND' or fault not in set_of(self):
                continue
            if time.time() > deadline:
                self.notes[fault] = 'not tried, time limit of the search'
                continue
            tried += 1
            net, gate, pin = self.structure.site(fault)
            stuck = int(f.stuck[fault])
            outcome = None
            for procedure in ('capture_core', 'capture_report'):
                built = encoders[procedure].build(net, gate, pin, stuck)
                if built is None:
                    continue
                clauses, source_vars, three_valued, points = built
                search = Search(clauses, source_vars, conflicts)
                merged = False
                for cube in cubes[procedure]:
                    result, values = search.solve(cube)
                    if result == 'sat':
                        cube.update(values)
                        merged = True
                        break
                if merged:
                    outcome = 'sat'
                    search.close()
                    break
                result, values = search.solve()
                search.close()
                if result == 'sat':
                    cubes[procedure].append(dict(values))
                    if len(cubes[procedure]) > open_limit:
                        pending[procedure].append(cubes[procedure].pop(0))
                    outcome = 'sat'
                    break
                if result == 'abort':
                    outcome = 'abort'
                    continue
                if three_valued:
                    x_sources = encoders[procedure].x_sources
                    binary = encoders[procedure].build(net, gate, pin, stuck, binary=True)
                    clauses, source_vars, _, _ = binary
                    proof = Search(clauses, source_vars, conflicts)
                    result, _ = proof.solve()
                    proof.close()
                    if result == 'sat':
                        outcome = outcome or 'xblocked'
                    elif result == 'abort':
                        outcome = 'abort'
                    elif outcome is None:
                        outcome = 'unsat'
                elif outcome is None:
                    outcome = 'unsat'
            if outcome == 'sat':
                targeted.add(fault)
            elif outcome == 'unsat':
                if self.reaches_guard(fault):
                    self.notes[fault] = 'no capture test, effect reaches a reset or clock pin'
                else:
                    self.fault_class[fault] = 'RE'
                    self.notes[fault] = 'no test in either capture procedure (SAT unsatisfiable)'
            elif outcome == 'abort':
                self.fault_class[fault] = 'AB'
                self.notes[fault] = f'SAT conflict limit {conflicts} hit'
            elif outcome == 'xblocked':
                self.x_blocked.add(fault)
                kinds = sorted({model.drivers.get(n, ('undriven',))[0] for n in x_sources})
                what = ' or '.join({'macro': 'an SRAM output', 'port': 'a scan input',
                                    'undriven': 'an undriven net'}.get(k, k) for k in kinds)
                self.notes[fault] = f'a test needs a value at {what}'
            for procedure in encoders:
                flush_pending(procedure)
            if tried % 500 == 0:
                self.log(f"search: {tried} tried, {len(self.patterns)} patterns, "
                         f"{int(np.isin(self.fault_class, ['DS']).sum())} capture-detected")
        for procedure in encoders:
            flush_pending(procedure, force=True)
        for fault in targeted:
            if self.fault_class[fault] == 'ND':
                unconfirmed.add(fault)
                self.notes[fault] = 'test found but not confirmed by simulation'
        self.unconfirmed = unconfirmed
        self.counts['deterministic'] = sum(p['procedure'].startswith('capture')
                                           for p in self.patterns) - self.counts['random']
        self.log(f"search done: {tried} tried, {len(unconfirmed)} tests not confirmed")

    def reaches_guard(self, fault):
        structure = self.structure
        net, gate, pin = structure.site(fault)
        encoder_readers = structure.readers
        start = [gate] if gate is not None else [g for g, _ in encoder_readers[net]]
        seen = set(start)
        queue = list(start)
        guards = set(structure.circuit.guards)
        while queue:
            index = queue.pop()
            output = structure.gates[index].output
            if output in guards:
                return True
            for reader, _ in encoder_readers[output]:
                if reader not in seen:
                    seen.add(reader)
                    queue.append(reader)
        return False

    def cube_block(self, procedure, cube_list):
        setup, model = self.setup, self.setup.model
        count = len(cube_list)
        block = self.random_block(procedure, count)
        pi_index = {net: i for i, net in enumerate(setup.pi_nets)}
        q_index = {flop.q: i for i, flop in enumerate(model.flops)}
        for row, cube in enumerate(cube_list):
            for net, value in cube.items():
                if net in pi_index:
                    block.pi[row, pi_index[net]] = value
                elif net in q_index:
                    block.load[row, q_index[net]] = value
        return block

    # -------------------------------------------------------------------------
    # Pattern file
    # -------------------------------------------------------------------------

    def write_patterns(self, path, md5):
        setup = self.setup
        with open(path, 'w') as out:
            out.write(f"# Stuck-at patterns written by scripts/atpg.py, seed {self.seed}\n")
            out.write(f"design {setup.model.top}\n")
            out.write(f"netlist_md5 {md5}\n")
            for chain in setup.chains:
                out.write(f"chain {chain['number']} {chain['in']} {chain['out']} "
                          f"{len(chain['cells'])}\n")
            out.write("pi_order " + ' '.join(setup.pi_order) + "\n")
            out.write("po_order " + ' '.join(setup.po_order) + "\n")
            for index, pattern in enumerate(self.patterns):
                out.write(f"pattern {index} {pattern['procedure']}\n")
                out.write("pi " + ''.join('1' if b else '0' for b in pattern['pi']) + "\n")
                load = pattern['load']
                for chain in setup.chains:
                    bits = ''.join('1' if load[f] else '0' for f in chain['cells'])
                    out.write(f"load {chain['number']} {bits}\n")
                out.write("po " + pattern['po'].tobytes().decode() + "\n")
                unload = pattern['unload']
                for chain in setup.chains:
                    bits = unload[chain['cells']].tobytes().decode()
                    out.write(f"unload {chain['number']} {bits}\n")
                out.write("end\n")


def decode(hi, lo, count):
    """(signals,) words -> (count, signals) array of '0', '1', 'X' bytes"""
    hi_bits = np.unpackbits(hi.view(np.uint8).reshape(-1, 8), axis=1, bitorder='little')[:, :count]
    lo_bits = np.unpackbits(lo.view(np.uint8).reshape(-1, 8), axis=1, bitorder='little')[:, :count]
    out = np.full(hi_bits.shape, ord('X'), dtype=np.uint8)
    out[(hi_bits == 1) & (lo_bits == 0)] = ord('1')
    out[(hi_bits == 0) & (lo_bits == 1)] = ord('0')
    return out.T.copy()
