#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# break_views.py    Copies of the hand-off views with one fault
# -----------------------------------------------------------------------------

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# A row and the smallest fill cell of the kit, and its boundary layer
# (prBoundary), which the GDS's bounding box follows
ROW_UM         = 3.78
SITE_UM        = 0.48
FILL_UM2       = SITE_UM * ROW_UM
BOUNDARY_LAYER = (189, 4)
METAL2_LAYER   = (10, 0)


def pin_block(text, name, start='PIN', end='END'):
    match = re.search(rf'^  {start} {re.escape(name)}\n.*?^  {end} {re.escape(name)}\n', text, re.S | re.M)
    if not match:
        raise ValueError(f'{name} not found')
    return match


def liberty_pin(text, name):
    match = re.search(rf'^    pin\("{re.escape(name)}"\) \{{\n.*?^    \}}\n', text, re.S | re.M)
    if not match:
        raise ValueError(f'{name} not found')
    return match


def lef_pin_moved(text):
    block = pin_block(text, 'sym_valid')
    moved = re.sub(r'RECT  ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;',
                   lambda m: f'RECT  {m.group(1)} {float(m.group(2)) + 8.4:.2f} '
                             f'{m.group(3)} {float(m.group(4)) + 8.4:.2f} ;', block.group(0))
    return text[:block.start()] + moved + text[block.end():]


def lef_supply_signal(text):
    block = pin_block(text, 'VDD')
    return text[:block.start()] + block.group(0).replace('USE POWER', 'USE SIGNAL') + text[block.end():]


def liberty_no_setup(text):
    block = liberty_pin(text, 'sym_valid')
    pin = re.sub(r'\n      timing\(\) \{\n        related_pin : "clk";\n        timing_type : setup_rising;.*?\n      \}',
                 '', block.group(0), flags=re.S)
    if pin == block.group(0):
        raise ValueError('sym_valid has no setup arc to remove')
    return text[:block.start()] + pin + text[block.end():]


def liberty_direction(text):
    block = liberty_pin(text, 'sym_ready')
    return text[:block.start()] + block.group(0).replace('direction : output;', 'direction : input;', 1) \
        + text[block.end():]


def liberty_slow_output(text):
    block = liberty_pin(text, 'ifft_valid')

    def later(match):
        values = re.sub(r'-?\d+\.\d+', lambda v: f'{float(v.group(0)) + 5.0:.5f}', match.group(2))
        return match.group(1) + values + match.group(3)
    pin = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\n)(.*?)(\n        \})', later, block.group(0), flags=re.S)
    return text[:block.start()] + pin + text[block.end():]


def liberty_optimistic(text):
    """Setup constraints of one input 1 ps short: a model optimistic by less
    than any sign-off margin, which only the table points show"""
    block = liberty_pin(text, 'ifft_ready')

    def shorter(match):
        values = re.sub(r'-?\d+\.\d+', lambda v: f'{float(v.group(0)) - 0.001:.5f}', match.group(2))
        return match.group(1) + values + match.group(3)
    setup = re.search(r'timing_type : setup_rising;.*?\n      \}', block.group(0), re.S)
    if not setup:
        raise ValueError('ifft_ready has no setup arc')
    arc = re.sub(r'((?:rise|fall)_constraint\(\w+\) \{\n)(.*?)(\n        \})', shorter,
                 setup.group(0), flags=re.S)
    pin = block.group(0)[:setup.start()] + arc + block.group(0)[setup.end():]
    return text[:block.start()] + pin + text[block.end():]


def netlist_width(text):
    broken = text.replace('input [47:0] sym_data;', 'input [46:0] sym_data;', 1)
    if broken == text:
        raise ValueError('sym_data declaration not found')
    return broken


def def_pins_swapped(text):
    places = {}
    for name in ('sym_data[0]', 'sym_data[1]'):
        match = re.search(rf'- {re.escape(name)} \+ NET.*?(\+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) \w+)', text, re.S)
        places[name] = match
    first, second = places['sym_data[0]'], places['sym_data[1]']
    return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])


def lef_other_name(text, cell, other):
    broken, count = re.subn(rf'^(MACRO|  FOREIGN|END) {re.escape(cell)}\b', rf'\1 {other}', text, flags=re.M)
    if count != 3:
        raise ValueError(f'MACRO, FOREIGN and END of {cell} not found')
    return broken


def liberty_area(text):
    """Area of a model one fill cell larger"""
    broken = re.sub(r'^(    area : )([\d.]+);',
                    lambda m: f'{m.group(1)}{float(m.group(2)) + FILL_UM2:.3f};', text, count=1, flags=re.M)
    if broken == text:
        raise ValueError('no cell area')
    return broken


def gds_taller(source, target):
    """Boundary one row taller"""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    box = top.dbbox()
    layer = layout.layer(*BOUNDARY_LAYER)
    top.shapes(layer).insert(klayout.db.DBox(box.left, box.top, box.right, box.top + ROW_UM))
    layout.write(str(target))


def gds_shape_moved(source, target):
    """One Metal2 shape of the top cell one site to the east"""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(source))
    shapes = layout.top_cell().shapes(layout.layer(*METAL2_LAYER))
    if shapes.is_empty():
        raise ValueError('no Metal2 shape in the top cell')
    shape = next(iter(shapes.each()))
    shape.transform(klayout.db.DTrans(SITE_UM, 0))
    layout.write(str(target))


def netlist_instance_renamed(text):
    broken, count = re.subn(r'^( sg13g2_sdfrbpq_\d )(\S+)(\s+\()', r'\1\2_renamed\3', text, count=1, flags=re.M)
    if count != 1:
        raise ValueError('no scan flop to rename')
    return broken


def def_component_moved(text):
    """One logic cell one site to the east"""
    def moved(match):
        return f'{match.group(1)}{int(match.group(2)) + round(SITE_UM * 1000)}{match.group(3)}'
    broken, count = re.subn(r'^(    - \S+ sg13g2_nand2_1 \+ PLACED \( )(\d+)( \d+ \) \w+ ;)$', moved, text,
                            count=1, flags=re.M)
    if count != 1:
        raise ValueError('no placed sg13g2_nand2_1')
    return broken


def library_renamed(text, cell):
    """The capture model under the shift model's library name as well"""
    broken, count = re.subn(r'^library \(\S+\) \{', f'library ({cell}_shift_slow) {{', text, count=1,
                            flags=re.M)
    if count != 1:
        raise ValueError('no library statement')
    return broken


def sdc_no_output_delay(text):
    kept = [line for line in text.splitlines()
            if not (line.startswith('set_output_delay') and '{sym_ready}' in line)]
    if len(kept) == len(text.splitlines()):
        raise ValueError('no output delay on sym_ready')
    return '\n'.join(kept) + '\n'


# File of each fault: the shared views, named for the top cell (CELL), or the
# models and constraints of the grade that NAME stands for. A third entry is
# the file that the broken one is made from, and a fourth what the read-back
# must say of it.
CASES = {
    'lef_pin':            ('CELL.lef', lef_pin_moved),
    'lef_supply':         ('CELL.lef', lef_supply_signal),
    'slow_setup':         ('NAME_slow.lib', liberty_no_setup),
    'typ_direction':      ('NAME_typ.lib', liberty_direction),
    'fast_output':        ('NAME_fast.lib', liberty_slow_output),
    'slow_setup_1ps':     ('NAME_slow.lib', liberty_optimistic),
    'netlist':            ('CELL.v', netlist_width),
    'def_order':          ('CELL.def', def_pins_swapped),
    'sdc':                ('NAME_func_fast.sdc', sdc_no_output_delay),
    'lef_other_name':     ('CELL.lef', lef_other_name),
    'slow_area':          ('NAME_slow.lib', liberty_area),
    'gds_taller':         ('CELL.gds', gds_taller),
    'mode_model':         ('NAME_shift_slow.lib', None, 'NAME_capture_slow.lib',
                           'library CELL_capture_slow, a model of the capture mode'),
    'mode_model_renamed': ('NAME_shift_slow.lib', library_renamed, 'NAME_capture_slow.lib',
                           'NAME_shift_slow.lib at its table points'),
    'gds_shape':          ('CELL.gds', gds_shape_moved, 'CELL.gds', 'CELL.gds layer 10/0: XOR'),
    'netlist_instance':   ('CELL.v', netlist_instance_renamed, 'CELL.v', 'CELL.v line'),
    'def_component':      ('CELL.def', def_component_moved, 'CELL.def', 'CELL.def line'),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views')
    parser.add_argument('out')
    parser.add_argument('case', choices=sorted(CASES))
    parser.add_argument('--name', required=True, help='file name of the grade\'s models and constraints')
    parser.add_argument('--cell', required=True, help='top cell of the views')
    parser.add_argument('--other', required=True, help='top cell of the other product\'s views')
    args = parser.parse_args()

    views, out = Path(args.views), Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    name, fault, source, says = (CASES[args.case] + (None, ''))[:4]

    def named(pattern):
        return pattern.replace('NAME', args.name).replace('CELL', args.cell)
    name, source, says = named(name), named(source or name), named(says)
    for path in views.iterdir():
        if path.name != name:
            (out / path.name).symlink_to(path.resolve())
    Path(f'{out}.says').write_text(says + '\n')
    if fault is None:
        shutil.copyfile(views / source, out / name)
        print(f'break_views: {args.case}: {source} copied to {name} in {out}')
        return 0
    if name.endswith('.gds'):
        fault(views / source, out / name)
        print(f'break_views: {args.case}: {name} broken in {out}')
        return 0
    text = (views / source).read_text()
    if fault is lef_other_name:
        broken = fault(text, args.cell, args.other)
    elif fault is library_renamed:
        broken = fault(text, args.cell)
    else:
        broken = fault(text)
    if broken == text:
        raise SystemExit(f'break_views: {args.case} changed nothing')
    (out / name).write_text(broken)

    # The pin order is written from the layout, so a moved pin reaches it too
    if name == f'{args.cell}.def':
        pins = out / f'{args.cell}_pins.txt'
        pins.unlink()
        subprocess.run([sys.executable, str(Path(__file__).with_name('pin_order.py')), 'write',
                        str(out / name), str(pins)], check=True)
    print(f'break_views: {args.case}: {name} broken in {out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
