# -----------------------------------------------------------------------------
# sat.py    Test generation of one fault by SAT on its cone
# -----------------------------------------------------------------------------

from collections import deque

from pysat.solvers import Solver

from faults import BRANCH, STEM


class Encoder:
    """CNF of the good and faulty cone of a fault in one capture frame.

    In three-valued mode each net has two rails, (can be 1, can be 0), so a
    test found is one that the pessimistic simulator also confirms.
    """

    def __init__(self, structure, constants, observed, controllable):
        self.structure = structure
        self.circuit = structure.circuit
        self.gates = structure.gates
        self.readers = structure.readers
        self.constants = constants
        self.observed = observed
        self.controllable = controllable
        self.guards = set(self.circuit.guards)
        self.position = {gate: position for position, gate in enumerate(self.circuit.order)}

    # -------------------------------------------------------------------------
    # Cones
    # -------------------------------------------------------------------------

    def fanout_cone(self, net, gate):
        start = [gate] if gate is not None else [g for g, _ in self.readers[net]]
        cone = set(start)
        queue = deque(start)
        while queue:
            index = queue.popleft()
            for reader, _ in self.readers[self.gates[index].output]:
                if reader not in cone:
                    cone.add(reader)
                    queue.append(reader)
        return sorted(cone, key=self.position.__getitem__)

    def support(self, nets):
        gates = set()
        sources = set()
        queue = deque(nets)
        seen = set(nets)
        driver = self.circuit.driver
        while queue:
            net = queue.popleft()
            if self.constants[net] >= 0:
                continue
            index = driver.get(net)
            if index is None:
                sources.add(net)
                continue
            gates.add(index)
            for source in self.gates[index].inputs:
                if source not in seen:
                    seen.add(source)
                    queue.append(source)
        return sorted(gates, key=self.position.__getitem__), sources

    # -------------------------------------------------------------------------
    # CNF
    # -------------------------------------------------------------------------

    def build(self, net, gate, pin, stuck, binary=False):
        """Clauses and source variables; None when nothing can be observed.
        With binary set, uncontrolled sources are free as well."""
        cone = self.fanout_cone(net, gate)
        cone_nets = {self.gates[g].output for g in cone}
        if gate is None:
            cone_nets.add(net)
        points = [n for n in cone_nets if n in self.observed]
        if not points:
            return None
        guards = [n for n in cone_nets if n in self.guards]
        needed = set()
        for index in cone:
            needed.update(self.gates[index].inputs)
        needed.add(net)
        needed.update(cone_nets)
        support_gates, sources = self.support(needed)
        three_valued = not binary and any(not self.controllable[s] for s in sources)
        if not binary:
            self.x_sources = [s for s in sources if not self.controllable[s]]

        clauses = []
        counter = [1]

        def new():
            counter[0] += 1
            return counter[0]

        true = 1
        clauses.append([true])
        good = {}

        def constant_rails(value):
            if three_valued:
                return (true, -true) if value else (-true, true)
            return true if value else -true

        def good_of(n):
            if n in good:
                return good[n]
            if self.constants[n] >= 0:
                return constant_rails(int(self.constants[n]))
            raise KeyError(n)

        source_vars = {}
        for s in sorted(sources):
            if self.controllable[s]:
                v = new()
                source_vars[s] = v
                good[s] = (v, -v) if three_valued else v
            elif three_valued:
                good[s] = (true, true)
            else:
                good[s] = new()

        for index in support_gates:
            g = self.gates[index]
            good[g.output] = self.encode(g.program, [good_of(n) for n in g.inputs],
                                         clauses, new, three_valued)

        forced = constant_rails(stuck)
        faulty = {}
        if gate is None:
            faulty[net] = forced

        def faulty_of(n):
            return faulty[n] if n in faulty else good_of(n)

        for index in cone:
            g = self.gates[index]
            inputs = [faulty_of(n) for n in g.inputs]
            if index == gate:
                inputs[pin] = forced
            faulty[g.output] = self.encode(g.program, inputs, clauses, new, three_valued)

        # Detection at one point at least, and no change at a guard
        detect = []
        for n in points:
            a, b = good_of(n), faulty[n]
            d = new()
            detect.append(d)
            if three_valued:
                (gh, gl), (fh, fl) = a, b
                up, down = new(), new()
                clauses += [[-d, up, down]]
                clauses += [[-up, gh], [-up, -gl], [-up, fl], [-up, -fh]]
                clauses += [[-down, gl], [-down, -gh], [-down, fh], [-down, -fl]]
            else:
                clauses += [[-d, a, b], [-d, -a, -b]]
        clauses.append(detect)
        for n in guards:
            a, b = good_of(n), faulty[n]
            if three_valued:
                clauses += [[-a[0], b[0]], [a[0], -b[0]], [-a[1], b[1]], [a[1], -b[1]]]
            else:
                clauses += [[-a, b], [a, -b]]
        return clauses, source_vars, three_valued, points

    def encode(self, program, inputs, clauses, new, three_valued):
        stack = []
        for op in program:
            kind = op[0]
            if kind == 'in':
                stack.append(inputs[op[1]])
            elif kind == 'const':
                stack.append((1, -1) if three_valued and op[1] else (-1, 1) if three_valued
                             else (1 if op[1] else -1))
            elif kind == 'not':
                a = stack.pop()
                stack.append((a[1], a[0]) if three_valued else -a)
            else:
                b, a = stack.pop(), stack.pop()
                if three_valued:
                    if kind == 'and':
                        stack.append((gate_and(a[0], b[0], clauses, new), gate_or(a[1], b[1], clauses, new)))
                    elif kind == 'or':
                        stack.append((gate_or(a[0], b[0], clauses, new), gate_and(a[1], b[1], clauses, new)))
                    else:
                        hi = gate_or(gate_and(a[0], b[1], clauses, new),
                                     gate_and(a[1], b[0], clauses, new), clauses, new)
                        lo = gate_or(gate_and(a[0], b[0], clauses, new),
                                     gate_and(a[1], b[1], clauses, new), clauses, new)
                        stack.append((hi, lo))
                else:
                    if kind == 'and':
                        stack.append(gate_and(a, b, clauses, new))
                    elif kind == 'or':
                        stack.append(gate_or(a, b, clauses, new))
                    else:
                        stack.append(gate_xor(a, b, clauses, new))
        return stack[0]


def gate_and(a, b, clauses, new):
    if a == 1:
        return b
    if b == 1:
        return a
    if a == -1 or b == -1:
        return -1
    out = new()
    clauses += [[-out, a], [-out, b], [out, -a, -b]]
    return out


def gate_or(a, b, clauses, new):
    if a == -1:
        return b
    if b == -1:
        return a
    if a == 1 or b == 1:
        return 1
    out = new()
    clauses += [[out, -a], [out, -b], [-out, a, b]]
    return out


def gate_xor(a, b, clauses, new):
    if a in (1, -1):
        return -b if a == 1 else b
    if b in (1, -1):
        return -a if b == 1 else a
    out = new()
    clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
    return out


class Search:
    """One solver per fault, kept while the fault waits for a pattern"""

    def __init__(self, clauses, source_vars, conflicts):
        self.solver = Solver(name='m22', bootstrap_with=clauses)
        self.source_vars = source_vars
        self.conflicts = conflicts

    def solve(self, cube=None):
        assumptions = []
        if cube:
            for net, var in self.source_vars.items():
                if net in cube:
                    assumptions.append(var if cube[net] else -var)
        self.solver.conf_budget(self.conflicts)
        result = self.solver.solve_limited(assumptions=assumptions)
        if result is None:
            return 'abort', None
        if not result:
            return 'unsat', None
        model = self.solver.get_model()
        values = {}
        for net, var in self.source_vars.items():
            values[net] = 1 if model[var - 1] > 0 else 0
        return 'sat', values

    def close(self):
        self.solver.delete()
