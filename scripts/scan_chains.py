#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py    Chain lengths and broken netlist copies
# -----------------------------------------------------------------------------

import argparse
import re
import sys

CHAIN_COUNT = 8


# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == 'chain' and len(words) == 4 and words[1].isdigit():
            chains.setdefault(int(words[1]), []).append(words[2].replace('\\', ''))
        elif words[0] == 'lockup' and len(words) == 5 and words[3] == '->':
            continue
        else:
            sys.exit(f"scan_chains: {path}:{number}: unparsed line: {line.strip()}")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        sys.exit(f"scan_chains: {path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


# Lockup latches are transparent while their clock is low, so they add no
# edge to a chain and only the flops are counted
def lengths(arguments):
    chains = read_chains(arguments.chains)
    print(' '.join(f'+length{chain}={len(chains[chain])}' for chain in sorted(chains)))


# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r'^\s*(sg13g2_sdfrbpq_\d+)\s+(\\\S+|\S+)\s*\(', re.M)
SCAN_PIN = re.compile(r'\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def scan_pin_span(text, name):
    for match in INSTANCE.finditer(text):
        if match.group(2).lstrip('\\') == name:
            end = text.index(');', match.end())
            pin = SCAN_PIN.search(text, match.end(), end)
            if pin:
                return pin.start(1), pin.end(1)
    sys.exit(f"scan_chains: scan flop {name} not found in the netlist")


# Swapping the scan inputs of flops a quarter into the longest chain and three
# quarters into the shortest joins each chain's head to the other's tail, so
# both lengths change
def swap(arguments):
    chains = read_chains(arguments.chains)
    ordered = sorted(chains, key=lambda chain: len(chains[chain]))
    shortest, longest = ordered[0], ordered[-1]
    first = chains[longest][len(chains[longest]) // 4]
    second = chains[shortest][3 * len(chains[shortest]) // 4]
    text = open(arguments.netlist).read()
    spans = sorted([scan_pin_span(text, first), scan_pin_span(text, second)])
    (start_a, end_a), (start_b, end_b) = spans
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    open(arguments.output, 'w').write(text)
    print(f"scan_chains: swapped the scan inputs of {first} (chain {longest}) "
          f"and {second} (chain {shortest})")


STATEMENT = re.compile(r'^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)')


def pins_of(statement):
    return {pin.group(1): pin for pin in PIN.finditer(statement.group(3))}


# scan_out[chain] is driven instead from the last flop of its chain whose reset
# pin is held by a tie cell, as a stitching without the reset rule could leave it
def unreset(arguments):
    chains = read_chains(arguments.chains)
    text = open(arguments.netlist).read()
    statements = list(STATEMENT.finditer(text))
    tied = {pins['L_HI'].group(2).strip() for statement in statements
            if statement.group(1).startswith('sg13g2_tiehi')
            for pins in [pins_of(statement)] if 'L_HI' in pins}
    flops = {statement.group(2).lstrip('\\'): pins_of(statement) for statement in statements
             if statement.group(1).startswith('sg13g2_sdfrbpq_')}

    port = f'scan_out[{arguments.chain}]'
    driver = None
    for statement in statements:
        pins = pins_of(statement)
        if 'A' in pins and any(pin.group(2).strip() == port for name, pin in pins.items() if name != 'A'):
            driver = statement, pins['A']
    if driver is None:
        sys.exit(f"scan_chains: no buffer drives {port}")

    flop = next((name for name in reversed(chains[arguments.chain])
                 if flops[name]['RESET_B'].group(2).strip() in tied), None)
    if flop is None:
        sys.exit(f"scan_chains: chain {arguments.chain} has no flop with its reset tied off")
    q_net = flops[flop]['Q'].group(2)

    statement, pin = driver
    start = statement.start(3) + pin.start(2)
    end = statement.start(3) + pin.end(2)
    open(arguments.output, 'w').write(text[:start] + q_net + text[end:])
    print(f"scan_chains: {port} now driven by {flop}, whose reset is tied off")


def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths, or a netlist copy with a broken chain.")
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('lengths', help="simulator arguments with each chain's length")
    command.add_argument('chains')
    command.set_defaults(run=lengths)
    command = commands.add_parser('swap', help="netlist copy with two scan inputs swapped")
    command.add_argument('chains')
    command.add_argument('netlist')
    command.add_argument('output')
    command.set_defaults(run=swap)
    command = commands.add_parser('unreset', help="netlist copy with one chain ending on a flop without reset")
    command.add_argument('chains')
    command.add_argument('netlist')
    command.add_argument('output')
    command.add_argument('--chain', type=int, default=1)
    command.set_defaults(run=unreset)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == '__main__':
    main()
