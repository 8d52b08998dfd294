#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# same_layout.py    Hand-off GDS, DEF and netlist against the signed-off layout
# -----------------------------------------------------------------------------

import argparse
import re
import sys
import tomllib
from collections import Counter
from itertools import zip_longest
from pathlib import Path

from check_views import Report

DIODE = 'sg13g2_antennanp'
SHOWN = 3


def signed_off(config):
    """GDS and DEF that the sign-off configuration reads"""
    files = tomllib.loads(Path(config).read_text()).get('files', {})
    paths = {}
    for kind in ('gds', 'def'):
        if kind not in files:
            raise ValueError(f'{config}: [files] names no {kind}')
        if re.search(r'[$*]', files[kind]):
            raise ValueError(f'{config}: [files] {kind} = {files[kind]} is not a plain path')
        paths[kind] = Path(files[kind])
    return paths


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------

def texts(layout, index):
    """Every text of one layer, flat, as (string, x, y)"""
    import klayout.db

    found = Counter()
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = klayout.db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[text.string, text.x, text.y] += 1
        shapes.next()
    return found


def compare_gds(report, signed, view, cell, name):
    """XOR of every layer, hierarchical, and the texts of every layer, flat.
    Apart from the top cell's name the two must be the same."""
    import klayout.db

    layouts = []
    for path in (signed, view):
        layout = klayout.db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    before, after = layouts

    # Cells
    if before.dbu != after.dbu:
        report.fail(f'GDS {view.name}: database unit {after.dbu} um, {signed.name} has {before.dbu} um')
        return
    tops = ([top.name for top in before.top_cells()], [top.name for top in after.top_cells()])
    if tops != ([cell], [name]):
        report.fail(f'GDS {view.name}: top cells {" ".join(tops[1])}, {signed.name} has '
                    f'{" ".join(tops[0])}; {name} and {cell} alone expected')
        return
    signed_cells = {c.name for c in before.each_cell()} - {cell}
    view_cells = {c.name for c in after.each_cell()} - {name}
    if signed_cells - view_cells:
        report.fail(f'GDS {view.name}: {len(signed_cells - view_cells)} cells of {signed.name} missing, '
                    f'such as {" ".join(sorted(signed_cells - view_cells)[:SHOWN])}')
    if view_cells - signed_cells:
        report.fail(f'GDS {view.name}: {len(view_cells - signed_cells)} cells that {signed.name} lacks, '
                    f'such as {" ".join(sorted(view_cells - signed_cells)[:SHOWN])}')

    # Layers
    def indexes(layout):
        return {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}
    layers = [indexes(layout) for layout in layouts]
    keys = sorted(set(layers[0]) | set(layers[1]))
    store = klayout.db.DeepShapeStore()
    dbu = before.dbu
    texts_compared = 0
    for key in keys:
        label = f'{key[0]}/{key[1]}'
        sides = [(layout, table.get(key)) for layout, table in zip(layouts, layers)]
        regions = [klayout.db.Region() if index is None else
                   klayout.db.Region(layout.top_cell().begin_shapes_rec(index), store)
                   for layout, index in sides]
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            box = difference.bbox()
            report.fail(f'GDS {view.name} layer {label}: XOR with {signed.name} leaves {difference.count()} '
                        f'shapes within ({box.left * dbu:.3f} {box.bottom * dbu:.3f}) '
                        f'({box.right * dbu:.3f} {box.top * dbu:.3f}) um')

        # Texts carry the pin names, which no boolean sees
        found = [Counter() if index is None else texts(layout, index) for layout, index in sides]
        texts_compared += sum(found[0].values())
        if found[0] != found[1]:
            changed = sorted((found[0] - found[1]) + (found[1] - found[0]))
            report.fail(f'GDS {view.name} layer {label}: {len(changed)} texts differ, such as '
                        f'{" ".join(f"{s}@({x * dbu:.3f},{y * dbu:.3f})" for s, x, y in changed[:SHOWN])}')
    report.note(f'GDS {view.name} against {signed}: {len(keys)} layers by XOR, '
                f'{texts_compared} texts, {len(signed_cells)} cells beside the top cell')


# -----------------------------------------------------------------------------
# DEF and netlist
# -----------------------------------------------------------------------------

def compare_lines(report, view, signed, pairs):
    """Lines of the view against those of the signed-off file, in order, each
    given with its line number"""
    differ = 0
    for before, after in pairs:
        old_number, old = before or ('end', 'end of file')
        new_number, new = after or ('end', 'end of file')
        if old == new:
            continue
        differ += 1
        if differ <= SHOWN:
            report.fail(f'{view.name} line {new_number}: {new.strip()!r}, '
                        f'{signed.name} line {old_number}: {old.strip()!r}')
    return differ


def compare_def(report, signed, view, cell, name):
    """Equal line by line once the DESIGN statement is renamed"""
    renamed = 0

    def signed_lines(text):
        nonlocal renamed
        for number, line in enumerate(text, 1):
            if line == f'DESIGN {cell} ;\n':
                renamed += 1
                line = f'DESIGN {name} ;\n'
            yield number, line
    with open(signed) as before, open(view) as after:
        differ = compare_lines(report, view, signed, zip_longest(signed_lines(before), enumerate(after, 1)))
    if renamed != 1:
        report.fail(f'{signed.name}: {renamed} statements DESIGN {cell}, one expected')
    report.note(f'DEF {view.name} against {signed}: {differ} lines differ after DESIGN {cell} '
                f'became {name}')


def def_diodes(path):
    """Antenna diodes of a DEF and the net of each"""
    diodes = {}
    nets = {}
    section = None
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] in (['COMPONENTS'], ['NETS']):
                section = words[0]
            elif words[:1] == ['END']:
                section = None
            elif section == 'COMPONENTS' and words[:1] == ['-'] and words[2:3] == [DIODE]:
                diodes[words[1]] = None
            elif section == 'NETS':
                if words[:1] == ['-']:
                    net = words[1].replace('\\', '')
                for instance in re.findall(r'\( (\S+) \S+ \)', line):
                    if instance in diodes:
                        nets[instance] = net
    return {diode: nets.get(diode) for diode in diodes}


def compare_netlist(report, signed, view, cell, name, final_def):
    """Equal line by line once the module is renamed, but for comments and
    the antenna diodes. The hand-off netlist keeps the diodes, whose pins the
    parasitics name, and each must be one of the signed-off DEF's on the same
    net."""
    diode_line = re.compile(rf'^\s*{DIODE} (\S+) \(\.A\((.*)\)\);$')
    kept = {}

    def lines(path, rename):
        renamed = 0
        with open(path) as text:
            for number, line in enumerate(text, 1):
                if line.startswith('//'):
                    continue
                diode = diode_line.match(line)
                if diode:
                    if not rename:
                        kept[diode.group(1)] = diode.group(2).replace('\\', '').strip()
                    continue
                if rename and line.startswith(f'module {cell} ('):
                    renamed += 1
                    line = f'module {name} (' + line[len(f'module {cell} ('):]
                yield number, line
        if rename and renamed != 1:
            report.fail(f'{path.name}: {renamed} statements module {cell}, one expected')
    differ = compare_lines(report, view, signed, zip_longest(lines(signed, True), lines(view, False)))

    placed = def_diodes(final_def)
    for diode in sorted(set(placed) | set(kept)):
        if diode not in kept:
            report.fail(f'{view.name}: antenna diode {diode} of {final_def.name} missing')
        elif diode not in placed:
            report.fail(f'{view.name}: antenna diode {diode} is not in {final_def.name}')
        elif kept[diode] != placed[diode]:
            report.fail(f'{view.name}: antenna diode {diode} on {kept[diode]}, in {final_def.name} '
                        f'on {placed[diode]}')
    report.note(f'netlist {view.name} against {signed}: {differ} lines differ after module {cell} '
                f'became {name}, {len(kept)} antenna diodes kept, as placed in {final_def.name}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--signoff', required=True, help='sign-off configuration whose [files] are compared')
    parser.add_argument('--netlist', required=True, help='final netlist of the signed-off layout')
    parser.add_argument('--views', required=True, help='hand-off folder')
    parser.add_argument('--cell', required=True, help='top cell of the signed-off layout')
    parser.add_argument('--name', required=True, help='top cell of the hand-off views')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    report = Report()
    views = Path(args.views)
    try:
        files = signed_off(args.signoff)
        compare_gds(report, files['gds'], views / f'{args.name}.gds', args.cell, args.name)
        compare_def(report, files['def'], views / f'{args.name}.def', args.cell, args.name)
        compare_netlist(report, Path(args.netlist), views / f'{args.name}.v', args.cell, args.name,
                        files['def'])
    except (OSError, ValueError, RuntimeError, ImportError, tomllib.TOMLDecodeError) as error:
        report.fail(f'cannot compare the views: {error}')
    verdict = 'FAIL' if report.failures else 'PASS'
    report.lines.append(f'same_layout: {verdict}, {report.failures} failures')
    text = '\n'.join(report.lines) + '\n'
    Path(args.report).write_text(text)
    print(text, end='')
    return 1 if report.failures else 0


if __name__ == '__main__':
    sys.exit(main())
