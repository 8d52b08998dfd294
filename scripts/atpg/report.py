# -----------------------------------------------------------------------------
# report.py    Fault list and summary report
# -----------------------------------------------------------------------------

import re
from collections import Counter

from faults import CLASS_NAMES

DETECTED = ('DS', 'DR', 'DC')
UNTESTABLE = ('UT', 'UO', 'UI', 'UM', 'UC')
CLOCK_PERIOD_NS = 40.0
CAPTURE_CYCLES = {'flush': 0, 'capture_core': 1, 'capture_report': 1, 'reset': 3}
SETUP_CYCLES   = 1


def member_classes(faults, generator):
    return [generator.fault_class[root] for root in faults.parent]


def unit_name(name):
    name = re.sub(r'^__[a-z_]+?__\\?', '', name)
    if name.startswith('spare_set.'):
        return 'spare cells'
    return name.split('.')[0] if '.' in name else None


class Units:
    """Unit of a fault: its cell's own, else that of the nearest named cell or
    flop that its cone reaches, forward first"""

    def __init__(self, setup, faults):
        self.setup, self.faults = setup, faults
        circuit = setup.circuit
        self.readers = {}
        for index, gate in enumerate(circuit.gates):
            for net in gate.inputs:
                self.readers.setdefault(net, []).append(index)
        self.flop_of_net = {}
        for flop in setup.model.flops:
            name = setup.model.cells[flop.cell].name.lstrip('\\')
            for net in (flop.captured, circuit.gates[flop.next_gate].output):
                self.flop_of_net[net] = name
        for bit, net in setup.model.outputs.items():
            self.flop_of_net.setdefault(net, 'port ' + bit)

    def __call__(self, fault):
        site = self.faults.site(fault)
        own = unit_name(site.split('/')[0])
        if own:
            return own
        circuit = self.setup.circuit
        net = int(self.faults.net[fault])
        queue, seen = [net], {net}
        for _ in range(5000):
            if not queue:
                break
            net = queue.pop(0)
            name = self.flop_of_net.get(net) or self.setup.model.net_names[net].lstrip('\\')
            unit = unit_name(name) if not name.startswith('port ') else None
            if unit:
                return unit
            if name.startswith('port '):
                return 'ports'
            for index in self.readers.get(net, []):
                output = circuit.gates[index].output
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
        return 'unnamed'


def coverage(counts):
    total = sum(counts.values())
    detected = sum(counts[c] for c in DETECTED)
    excluded = sum(counts[c] for c in UNTESTABLE) + counts['RE']
    test = detected / (total - excluded) if total > excluded else 0.0
    return detected, total, test, detected / total if total else 0.0


def test_time(setup, generator):
    longest = max(len(chain['cells']) for chain in setup.chains)
    cycles = SETUP_CYCLES + longest
    cycles += sum(longest + CAPTURE_CYCLES[p['procedure']] for p in generator.patterns)
    return cycles, cycles * CLOCK_PERIOD_NS * 1e-9


def write_faults(path, setup, faults, generator):
    with open(path, 'w') as out:
        out.write("# Collapsed stuck-at faults written by scripts/atpg.py\n")
        out.write("# site polarity class pattern observation | note\n")
        for root in faults.representatives:
            cls = generator.fault_class[root]
            line = f"{faults.site(root)} sa{faults.stuck[root]} {cls}"
            if cls in DETECTED:
                line += f" {generator.detect_pattern[root]} " \
                        f"{setup.describe(int(generator.detect_code[root]))}"
            note = generator.notes.get(root)
            if note:
                line += f" | {note}"
            out.write(line + "\n")


def write_summary(path, setup, faults, generator, arguments, md5, seconds):
    collapsed = Counter(generator.fault_class[root] for root in faults.representatives)
    full = Counter(member_classes(faults, generator))
    for name in CLASS_NAMES:
        collapsed.setdefault(name, 0)
        full.setdefault(name, 0)
    procedures = Counter(p['procedure'] for p in generator.patterns)
    cycles, seconds_on_tester = test_time(setup, generator)
    lines = []
    lines.append(f"design        {setup.model.top}")
    lines.append(f"netlist       {arguments.netlist}")
    lines.append(f"netlist_md5   {md5}")
    lines.append(f"seed          {arguments.seed}")
    lines.append(f"second_flush  {arguments.second_flush}")
    lines.append(f"threads       {arguments.threads}")
    lines.append(f"run_time_s    {seconds:.1f}")
    lines.append("")
    lines.append("Faults by class          uncollapsed   collapsed")
    for name, text in CLASS_NAMES.items():
        lines.append(f"  {name}  {text:<68} {full[name]:>9} {collapsed[name]:>9}")
    lines.append(f"  total{'':<68} {sum(full.values()):>9} {sum(collapsed.values()):>9}")
    lines.append("")
    for label, counts in (('uncollapsed', full), ('collapsed', collapsed)):
        detected, total, test, fault = coverage(counts)
        lines.append(f"test_coverage_{label:<12} {100 * test:7.3f} %")
        lines.append(f"fault_coverage_{label:<11} {100 * fault:7.3f} %")
    lines.append("")
    lines.append("Patterns by procedure")
    for name in ('flush', 'capture_core', 'capture_report', 'reset'):
        lines.append(f"  {name:<16} {procedures[name]:>6}")
    lines.append(f"  {'total':<16} {len(generator.patterns):>6}")
    lines.append(f"  random           {generator.counts.get('random', 0):>6}")
    lines.append(f"  deterministic    {generator.counts.get('deterministic', 0):>6}")
    lines.append("")
    longest = max(len(chain['cells']) for chain in setup.chains)
    lines.append(f"longest_chain     {longest}")
    lines.append(f"tester_cycles     {cycles}")
    lines.append(f"test_time_ms      {1e3 * seconds_on_tester:.3f}   (25 MHz)")
    lines.append("")

    # What limits coverage
    unit_of = Units(setup, faults)
    open_faults = [r for r in faults.representatives
                   if generator.fault_class[r] in ('ND', 'AB')]
    lines.append("Faults not detected (collapsed) by unit and reason")
    table = Counter()
    for root in open_faults:
        table[(unit_of(root), generator.notes.get(root, 'no test found'))] += 1
    for (unit, note), count in sorted(table.items(), key=lambda item: -item[1]):
        lines.append(f"  {count:>6}  {unit:<16} {note}")
    lines.append("")
    lines.append("Untestable and redundant faults (collapsed) by unit")
    table = Counter()
    for root in faults.representatives:
        cls = generator.fault_class[root]
        if cls in UNTESTABLE or cls == 'RE':
            table[(unit_of(root), cls)] += 1
    for (unit, cls), count in sorted(table.items(), key=lambda item: -item[1])[:40]:
        lines.append(f"  {count:>6}  {unit:<16} {cls}")
    lines.append("")
    lines.append("Untestable and redundant faults (collapsed) by cell pin")
    table = Counter()
    for root in faults.representatives:
        cls = generator.fault_class[root]
        if cls in UNTESTABLE or cls == 'RE':
            cell = setup.model.cells[int(faults.cell[root])]
            table[(f"{cell.type}/{faults.pin[root]} sa{faults.stuck[root]}", cls)] += 1
    for (pin, cls), count in sorted(table.items(), key=lambda item: -item[1])[:20]:
        lines.append(f"  {count:>6}  {pin:<36} {cls}")
    lines.append("")
    lines.append("Collapsing rules applied")
    for rule, count in faults.rules.items():
        lines.append(f"  {rule:<20} {count}")
    lines.append("")
    lines.append("Cells without a logic function (no faults)")
    for cell_type, count in sorted(setup.model.unmodeled.items()):
        lines.append(f"  {cell_type:<24} {count}")
    if not setup.model.unmodeled:
        lines.append("  none in this netlist")
    with open(path, 'w') as out:
        out.write("\n".join(lines) + "\n")
