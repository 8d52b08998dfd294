#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# closure_paths.py    Table of the worst paths of each class
# -----------------------------------------------------------------------------
"""Summarize the path reports of closure_paths.tcl as a table.

Each class gives its five worst endpoints with the slack, the data arrival
and required times, the launch and capture clock latency, the library setup
or hold time, the number of cells and the slowest cell on the path.
"""

import argparse
import json
import pathlib
import sys

CLASSES = [
    ('input_to_register', 'input to register'),
    ('engine_registers', 'register to register in the engine'),
    ('other_registers', 'register to register, other units'),
    ('sram_read', 'SRAM read'),
    ('register_to_output', 'register to output'),
    ('crossing_axi_clk_core_clk', 'crossing axi_clk to core_clk'),
    ('crossing_core_clk_axi_clk', 'crossing core_clk to axi_clk'),
    ('crossing_rpt_clk_core_clk', 'crossing rpt_clk to core_clk'),
    ('crossing_core_clk_rpt_clk', 'crossing core_clk to rpt_clk'),
]


def clock_latency(points):
    return points[-1]['arrival'] if points else 0.0


def slowest_stage(points):
    worst = (0.0, '')
    for before, after in zip(points, points[1:]):
        if before.get('instance') and before.get('instance') == after.get('instance'):
            delay = after['arrival'] - before['arrival']
            if delay > worst[0]:
                worst = (delay, after['cell'])
    return worst


def rows_of(path):
    text = path.read_text()
    if not text.strip():
        return []
    report = json.loads(text)
    rows = []
    for check in report.get('checks', []):
        source = check.get('source_path', [])
        launch = clock_latency(check.get('source_clock_path', []))
        capture = clock_latency(check.get('target_clock_path', []))
        cells = len({point['instance'] for point in source if point.get('instance')})
        stage, cell = slowest_stage(source)
        rows.append({
            'slack': check['slack'] * 1e9,
            'start': check['startpoint'],
            'end': check['endpoint'],
            'launch': launch * 1e9,
            'capture': capture * 1e9,
            'arrival': check['data_arrival_time'] * 1e9,
            'required': check['required_time'] * 1e9,
            'margin': check.get('margin', 0.0) * 1e9,
            'cells': cells,
            'stage': f'{stage * 1e9:.2f} {cell}' if cell else '',
        })
    return sorted(rows, key=lambda row: row['slack'])[:5]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('folder', help='folder of one corner and mode')
    parser.add_argument('--title', required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    print(args.title)
    print()
    missing = []
    for name, label in CLASSES:
        path = folder / f'{name}.json'
        if not path.exists():
            missing.append(name)
            continue
        rows = rows_of(path)
        print(f'{label}')
        if not rows:
            print('  no constrained path')
            continue
        print(f'  {"slack":>7} {"arrival":>7} {"required":>8} {"launch":>7} {"capture":>7} {"lib":>6} {"cells":>5}  '
              f'{"slowest stage":24} startpoint -> endpoint')
        for row in rows:
            print(f'  {row["slack"]:7.3f} {row["arrival"]:7.3f} {row["required"]:8.3f} {row["launch"]:7.3f} {row["capture"]:7.3f} '
                  f'{row["margin"]:6.3f} {row["cells"]:5d}  {row["stage"]:24} {row["start"]} -> {row["end"]}')
        print()
    if missing:
        sys.exit(f'closure_paths.py: no report for {", ".join(missing)} in {folder}')


if __name__ == '__main__':
    main()
