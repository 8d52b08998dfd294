#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# atpg.py    Stuck-at pattern generation and fault classes
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'atpg'))

import netlist as verilog                                       # noqa: E402
from model import NetlistError, build                           # noqa: E402
from engine import Circuit                                      # noqa: E402
import scan                                                     # noqa: E402
import faults as faultlist                                      # noqa: E402
import generate                                                 # noqa: E402
import report                                                   # noqa: E402

TEST_MODE = 'test_mode'
SCAN_ENABLE = 'scan_en'

# Second count: faults that a macro or a test-mode constant blocks stay in
# the denominator, as commercial ATPG counts them
DETECTED = ('DS', 'DR', 'DC')
EXCLUDED = ('UT', 'UO', 'RE')


def main():
    parser = argparse.ArgumentParser(description='Stuck-at patterns of a flat full-scan netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True, help='stitching report')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--library', required=True, help='fault simulator shared library')
    parser.add_argument('--out', required=True)
    parser.add_argument('--clocks', default='clk:capture_core,s_axi_aclk:capture_core,'
                                            'rpt_clk:capture_report',
                        help='clock ports and the capture procedure that pulses each')
    parser.add_argument('--resets', default='rst_n,rpt_rst_n,s_axi_aresetn')
    parser.add_argument('--chain-count', type=int, default=8)
    parser.add_argument('--seed', type=int, default=2201)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--second-flush', choices=('random', 'complement'), default='random',
                        help='scan data of the second flush pattern')
    parser.add_argument('--random-only', action='store_true',
                        help='random patterns with good responses only')
    parser.add_argument('--sat-seconds', type=float, default=1800.0,
                        help='time limit of the deterministic phase')
    parser.add_argument('--conflicts', type=int, default=20000,
                        help='SAT conflict limit of one fault')
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        run(arguments, start)
    except (NetlistError, OSError) as error:
        sys.exit(f"atpg: {error}")


def run(arguments, start):
    clocks = dict(item.split(':') for item in arguments.clocks.split(','))
    resets = arguments.resets.split(',')
    for procedure in clocks.values():
        if procedure not in ('capture_core', 'capture_report'):
            raise NetlistError(f"unknown capture procedure {procedure}")
    netlist_text = open(arguments.netlist, 'rb').read()
    md5 = hashlib.md5(netlist_text).hexdigest()

    # Netlist and library
    library = {}
    for path in arguments.liberty:
        verilog.read_liberty(path, library)
    parsed = verilog.read_verilog(arguments.netlist)
    model = build(parsed, library)
    for port in list(clocks) + resets + [TEST_MODE, SCAN_ENABLE]:
        if port not in model.inputs:
            raise NetlistError(f"input port {port} is missing")
    scan_in = [f'scan_in[{i}]' for i in range(arguments.chain_count)]
    scan_out = [f'scan_out[{i}]' for i in range(arguments.chain_count)]

    # Clocks, chains and resets
    scan.trace_clocks(model, clocks)
    chains = scan.trace_chains(model, scan_in, scan_out)
    scan.compare_chain_report(model, chains, arguments.chains)
    for chain in chains:
        roots = {model.flops[f].root for f in chain['cells']}
        if len(roots) != 1:
            raise NetlistError(f"chain {chain['number']} mixes clocks {sorted(roots)}")
    circuit = Circuit(model, arguments.library, arguments.threads)
    ties = {net: value for _, net, value in model.ties}
    scan.check_resets(model, circuit, resets, TEST_MODE, ties)
    log(start, f"netlist {model.top}: {len(model.cells)} cells, {len(model.flops)} flops, "
               f"{len(model.clock_gates)} clock gates, {len(model.macros)} macros")

    control = set(clocks) | set(resets) | {TEST_MODE, SCAN_ENABLE} | set(scan_in)
    setup = generate.Setup(model, circuit, chains, ties,
                           pi_order=[b for b in model.input_order if b not in control],
                           po_order=[b for b in model.output_order if b not in set(scan_out)],
                           clocks=clocks, resets=resets, test_mode=TEST_MODE,
                           scan_enable=SCAN_ENABLE, scan_in=scan_in, scan_out=scan_out)

    # Faults
    faults = faultlist.FaultList(model, circuit, setup)
    log(start, f"faults: {faults.total} uncollapsed, {len(faults.representatives)} collapsed")

    # Patterns
    generator = generate.Generator(setup, faults, arguments.seed, start, arguments.second_flush)
    generator.prepare()
    generator.random_phase()
    if arguments.random_only:
        generator.write_patterns(os.path.join(arguments.out, 'patterns.txt'), md5)
        log(start, "random patterns written")
        return
    generator.reset_phase()
    generator.structural_classes()
    generator.deterministic_phase(arguments.sat_seconds, arguments.conflicts)
    generator.chain_final()
    generator.write_patterns(os.path.join(arguments.out, 'patterns.txt'), md5)
    report.write_faults(os.path.join(arguments.out, 'faults.txt'), setup, faults, generator)
    report.write_summary(os.path.join(arguments.out, 'summary.txt'), setup, faults, generator,
                         arguments, md5, time.time() - start)
    add_blocked_count(os.path.join(arguments.out, 'summary.txt'))
    log(start, "done")


# -----------------------------------------------------------------------------
# Coverage with the blocked faults
# -----------------------------------------------------------------------------

# Read from the class table of the summary itself, so that the two counts
# always come from the same figures
def blocked_counts(text):
    columns = {'uncollapsed': {}, 'collapsed': {}}
    table = False
    for line in text.splitlines():
        if line.startswith('Faults by class'):
            table = True
            continue
        if table and not line.strip():
            break
        if table:
            match = re.match(r'^  ([A-Z]{2}|total)\b.*?(\d+)\s+(\d+)\s*$', line)
            if not match:
                raise NetlistError(f"summary class line not read: {line.strip()}")
            columns['uncollapsed'][match.group(1)] = int(match.group(2))
            columns['collapsed'][match.group(1)] = int(match.group(3))
    lines = []
    for label, counts in columns.items():
        missing = [name for name in DETECTED + EXCLUDED + ('total',) if name not in counts]
        if missing:
            raise NetlistError(f"summary has no class {' '.join(missing)}")
        kept = counts['total'] - sum(counts[name] for name in EXCLUDED)
        value = sum(counts[name] for name in DETECTED) / kept if kept > 0 else 0.0
        lines.append(f"{'test_coverage_' + label + '_with_blocked':<38} {100 * value:7.3f} %")
    return lines


def add_blocked_count(path):
    lines = open(path).read().splitlines()
    added = blocked_counts('\n'.join(lines))
    place = next((index for index, line in enumerate(lines) if line.startswith('fault_coverage_collapsed')), None)
    if place is None:
        raise NetlistError(f"{path} has no fault_coverage_collapsed line")
    lines[place + 1:place + 1] = ['', 'Test coverage with UI, UM and UC kept in the denominator'] + added
    with open(path, 'w') as out:
        out.write('\n'.join(lines) + '\n')


def log(start, message):
    print(f"[{time.time() - start:7.1f} s] {message}", flush=True)


if __name__ == '__main__':
    main()
