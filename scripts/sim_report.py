#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sim_report.py    Short report from a check bench log
# -----------------------------------------------------------------------------

import argparse
import re
import sys

OUTPUT_PORT = re.compile(r'^\s*output\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)', re.M)


# A port is judged when a result line names it whole or names each of its bits
def unjudged_outputs(source, results):
    named = {line.split()[1] for line in results if line.startswith('output ') and len(line.split()) > 1}
    missing = []
    for match in OUTPUT_PORT.finditer(open(source).read()):
        high, low, name = match.groups()
        bits = [f'{name}[{index}]' for index in range(int(low), int(high) + 1)] if high else []
        if name not in named and not (bits and all(bit in named for bit in bits)):
            missing.append(name)
    return missing


def main():
    parser = argparse.ArgumentParser(description="Write the report of a check bench and give its verdict.")
    parser.add_argument('--log', required=True)
    parser.add_argument('--status', type=int, required=True, help="exit status of the simulation step")
    parser.add_argument('--report', required=True)
    parser.add_argument('--title', required=True)
    parser.add_argument('--input', action='append', default=[], help="NAME=VALUE line for the header")
    parser.add_argument('--keep', required=True, help="pattern of the result lines to keep")
    parser.add_argument('--outputs', help="source of the top module, each of whose outputs needs an 'output NAME' line")
    arguments = parser.parse_args()

    try:
        lines = open(arguments.log, errors='replace').read().splitlines()
    except OSError as error:
        lines = []
        problem = f"log not readable: {error}"
    else:
        problem = ''

    keep = re.compile(arguments.keep)
    results = [line for line in lines if keep.search(line)]
    verdicts = [line.strip() for line in lines if line.strip().startswith('BENCH ')]

    if problem:
        pass
    elif arguments.status != 0 and not verdicts:
        problem = f"simulation ended with status {arguments.status} before a verdict"
    elif not verdicts:
        problem = "no BENCH line in the log"
    elif not results:
        problem = "no result line in the log"
    elif verdicts[-1] != 'BENCH PASS':
        problem = verdicts[-1]
    elif arguments.status != 0:
        problem = f"simulation ended with status {arguments.status}"
    if arguments.outputs and not problem:
        missing = unjudged_outputs(arguments.outputs, results)
        if missing:
            problem = f"outputs not judged: {' '.join(missing)}"

    with open(arguments.report, 'w') as report:
        report.write(f"{arguments.title}\n\n")
        for item in arguments.input:
            name, _, value = item.partition('=')
            report.write(f"{name:<10} {value}\n")
        report.write(f"{'log':<10} {arguments.log}\n\n")
        for line in results:
            report.write(line.rstrip() + "\n")
        report.write("\n" + ("PASS\n" if not problem else f"FAIL: {problem}\n"))

    print(open(arguments.report).read(), end='')
    sys.exit(1 if problem else 0)


if __name__ == '__main__':
    main()
