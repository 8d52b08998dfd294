# -----------------------------------------------------------------------------
# scan.py    Clock, chain and reset tracing of the scan netlist
# -----------------------------------------------------------------------------

from collections import defaultdict

from model import NetlistError, display, is_buffer, is_inverter


def port_of(model):
    return {net: bit for bit, net in model.inputs.items()}


# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

def trace_clocks(model, clock_ports):
    """Root port, clock gates and clock nets behind every flop's CLK pin"""
    ports = port_of(model)
    memo = {}

    def trace(net):
        path = []
        gates = []
        inverted = 0
        while True:
            if net in memo:
                root, more_gates, more_nets, more_inverted = memo[net]
                return root, gates + more_gates, path + more_nets, inverted ^ more_inverted
            path.append(net)
            kind, index = model.drivers.get(net, (None, None))
            if kind == 'port':
                root = ports[net]
                if root not in clock_ports:
                    raise NetlistError(f"clock net {display(model.net_names[path[0]])} "
                                       f"comes from port {root}, which is no clock")
                return root, gates, path, inverted
            if kind == 'gate' and (is_buffer(model.gates[index]) or is_inverter(model.gates[index])):
                inverted ^= is_inverter(model.gates[index])
                net = model.gates[index].inputs[0]
            elif kind == 'clockgate':
                gates.append(index)
                net = model.clock_gates[index].clock
            else:
                what = kind if kind else 'nothing'
                raise NetlistError(f"clock net {display(model.net_names[net])} is driven by "
                                   f"{what}, not a buffer, inverter or clock gate")

    for flop in model.flops:
        root, gates, nets, inverted = trace(flop.clock)
        memo[flop.clock] = (root, gates, nets, inverted)
        if inverted:
            raise NetlistError(f"{display(model.cells[flop.cell].name)} is clocked on the "
                               f"falling edge of {root}")
        flop.root = root
        flop.gates = gates
        flop.clock_nets = nets
    for gate in model.clock_gates:
        root, gates, nets, inverted = trace(gate.clock)
        gate.root = root
        gate.clock_nets = nets
        if gates:
            raise NetlistError(f"clock gate {display(model.cells[gate.cell].name)} is behind "
                               f"another clock gate")


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

def trace_chains(model, scan_in, scan_out):
    """Flops of each chain in order from its scan-in port"""
    buffers = defaultdict(list)
    for index, gate in enumerate(model.gates):
        if is_buffer(gate) or is_inverter(gate):
            buffers[gate.inputs[0]].append(index)
    scd_readers = defaultdict(list)
    for index, flop in enumerate(model.flops):
        scd_readers[flop.scd].append(index)
    outputs = defaultdict(list)
    for bit, net in model.outputs.items():
        outputs[net].append(bit)
    scan_out_set = set(scan_out)

    def successors(net):
        found = []
        inverted = {net: 0}
        stack = [net]
        while stack:
            current = stack.pop()
            for flop in scd_readers.get(current, []):
                found.append(('flop', flop, inverted[current]))
            for bit in outputs.get(current, []):
                if bit in scan_out_set:
                    found.append(('out', bit, inverted[current]))
            for index in buffers.get(current, []):
                gate = model.gates[index]
                if gate.output not in inverted:
                    inverted[gate.output] = inverted[current] ^ is_inverter(gate)
                    stack.append(gate.output)
        return found

    chains = []
    seen = set()
    for number, port in enumerate(scan_in):
        cells = []
        parity = []
        net = model.inputs[port]
        while True:
            found = successors(net)
            if len(found) != 1:
                where = display(model.net_names[net])
                raise NetlistError(f"chain {number}: net {where} reaches {len(found)} scan "
                                   f"inputs or scan outputs, expected one")
            kind, target, inverted = found[0]
            parity.append(inverted)
            if kind == 'out':
                if target != scan_out[number]:
                    raise NetlistError(f"chain {number} from {port} ends at {target}, "
                                       f"expected {scan_out[number]}")
                break
            if target in seen:
                raise NetlistError(f"chain {number} runs into a flop twice")
            seen.add(target)
            cells.append(target)
            net = model.flops[target].q
        chains.append({'number': number, 'in': port, 'out': scan_out[number],
                       'cells': cells, 'parity': parity})
    missing = [index for index in range(len(model.flops)) if index not in seen]
    if missing:
        raise NetlistError(f"{len(missing)} flops are on no chain, first "
                           f"{display(model.cells[model.flops[missing[0]].cell].name)}")
    return chains


def compare_chain_report(model, chains, path):
    listed = defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] != 'chain' or len(words) != 4 or not words[1].isdigit():
            raise NetlistError(f"{path}:{number}: unparsed line: {line.strip()}")
        listed[int(words[1])].append((words[2].replace('\\', ''), words[3]))
    if sorted(listed) != [chain['number'] for chain in chains]:
        raise NetlistError(f"{path}: chains {sorted(listed)} differ from the netlist's "
                           f"{[chain['number'] for chain in chains]}")
    for chain in chains:
        traced = [(display(model.cells[model.flops[f].cell].name), model.flops[f].root)
                  for f in chain['cells']]
        report = listed[chain['number']]
        if len(report) != len(traced):
            raise NetlistError(f"chain {chain['number']}: {len(report)} cells in the report, "
                               f"{len(traced)} in the netlist")
        for position, (mine, theirs) in enumerate(zip(traced, report)):
            if mine != theirs:
                raise NetlistError(f"chain {chain['number']} cell {position}: netlist has "
                                   f"{mine[0]} ({mine[1]}), report has {theirs[0]} ({theirs[1]})")


# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

def check_resets(model, circuit, reset_ports, test_mode, ties):
    """Every RESET_B must be a function of the reset ports alone in test mode"""
    combos = 1 << len(reset_ports)
    sources = {0: (0, (1 << 64) - 1), 1: ((1 << 64) - 1, 0)}
    for net, value in ties.items():
        sources[net] = sources[value]
    sources[model.inputs[test_mode]] = sources[1]
    for position, port in enumerate(reset_ports):
        hi = 0
        for combo in range(combos):
            if (combo >> position) & 1:
                hi |= 1 << combo
        outside = ((1 << 64) - 1) ^ ((1 << combos) - 1)
        sources[model.inputs[port]] = (hi | outside, (((1 << combos) - 1) & ~hi) | outside)
    circuit.good(sources)
    nets = [flop.reset for flop in model.flops]
    hi, lo = circuit.get(nets)
    mask = (1 << combos) - 1
    for index, flop in enumerate(model.flops):
        h, l = int(hi[index]) & mask, int(lo[index]) & mask
        name = display(model.cells[flop.cell].name)
        if h & l:
            raise NetlistError(f"RESET_B of {name} depends on more than the reset ports "
                               f"in test mode")
        if not (h >> (combos - 1)) & 1:
            raise NetlistError(f"RESET_B of {name} is low with every reset port inactive")
        flop.reset_ports = [port for position, port in enumerate(reset_ports)
                            if not (h >> (mask ^ (1 << position))) & 1]
        flop.reset_low = ~h & mask
