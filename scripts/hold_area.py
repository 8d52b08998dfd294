#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_area.py    Hold-buffer area against the standard-cell area
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# Hold repair names each buffer that it inserts hold1, hold2 and so on
HOLD_NAME = r'hold\d+'
LIMIT_PCT = 8.0

# Fill, tap and decap cells are not logic and count in neither area
LEFT_OUT_CLASSES = {'SPACER', 'WELLTAP'}
LEFT_OUT_NAME    = re.compile(r'decap|fill', re.I)


def fail(message):
    sys.exit(f"hold_area: {message}")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.replace(';', ' ; ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'class': [], 'area': None}
            elif name and words[0] == 'CLASS' and not masters[name]['class']:
                masters[name]['class'] = [word for word in words[1:] if word != ';']
            elif name and words[0] == 'SIZE':
                masters[name]['area'] = float(words[1]) * float(words[3])
            elif name and words[:2] == ['END', name]:
                name = None
    return masters


def read_components(path):
    components = []
    inside = False
    statement = ''
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text.startswith('COMPONENTS'):
            inside = True
            continue
        if not inside:
            continue
        if text.startswith('END COMPONENTS'):
            return components
        statement += ' ' + text
        if not statement.rstrip().endswith(';'):
            continue
        words = statement.split()
        statement = ''
        if len(words) < 3 or words[0] != '-':
            fail(f"{path}:{number}: unparsed component: {text}")
        components.append((words[1], words[2]))
    fail(f"{path}: no COMPONENTS section")


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the area of hold buffers with a share of the cell area.")
    parser.add_argument('def_file', metavar='DEF')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--limit-pct', type=float, default=LIMIT_PCT)
    parser.add_argument('--pattern', default=HOLD_NAME, help="instance name of a hold buffer")
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    components = read_components(arguments.def_file)
    hold_name = re.compile(arguments.pattern + r'$')

    cell_area = 0.0
    hold_area = 0.0
    hold_cells = {}
    for name, master in components:
        if master not in masters or masters[master]['area'] is None:
            fail(f"{master} of {name} is in no LEF given")
        kind = masters[master]['class']
        if not kind or kind[0] != 'CORE' or LEFT_OUT_CLASSES & set(kind[1:]) or LEFT_OUT_NAME.search(master):
            continue
        area = masters[master]['area']
        cell_area += area
        if hold_name.match(name):
            hold_area += area
            hold_cells[master] = hold_cells.get(master, 0) + 1

    if cell_area == 0.0:
        fail(f"{arguments.def_file}: no standard cell found")
    share = 100.0 * hold_area / cell_area
    passed = share < arguments.limit_pct

    lines = [
        "Hold-buffer area",
        "",
        f"layout         {arguments.def_file}",
        f"hold buffers   instances named {arguments.pattern}",
        f"cell area      standard cells, fill, tap and decap left out",
        "",
        "Hold buffers by cell:",
    ]
    for master in sorted(hold_cells):
        lines.append(f"  {master:<16} {hold_cells[master]:6d}")
    lines += [
        "",
        f"hold buffers   {sum(hold_cells.values()):8d} cells  {hold_area:10.1f} um2",
        f"cell area      {'':14s}{cell_area:10.1f} um2",
        f"share          {share:8.2f} %   limit {arguments.limit_pct:.2f} %",
        "",
        "PASS" if passed else f"FAIL: hold buffers take {share:.2f} % of the cell area",
    ]
    text = '\n'.join(lines) + '\n'
    open(arguments.report, 'w').write(text)
    print(text, end='')
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
