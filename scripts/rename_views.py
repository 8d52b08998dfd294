#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rename_views.py    Hand-off views under the product's top cell name
# -----------------------------------------------------------------------------

import argparse
import re
import shutil
import sys
from pathlib import Path

# File stem of the database's GDS, DEF and netlist
DATABASE_STEM = '6_final'


def substitute(text, pattern, replacement, path):
    """One statement renamed; any other count means the writer's format has
    changed and the view cannot be trusted"""
    renamed, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise ValueError(f'{path.name}: {count} statements match {pattern!r}, one expected')
    return renamed


def rename_text(path, old, new):
    text = path.read_text()
    name = re.escape(old)
    if path.suffix == '.def':
        return substitute(text, rf'^DESIGN {name} ;$', f'DESIGN {new} ;', path)
    if path.suffix == '.lef':
        text = substitute(text, rf'^MACRO {name}$', f'MACRO {new}', path)
        text = substitute(text, rf'^(\s+FOREIGN) {name} ', rf'\1 {new} ', path)
        return substitute(text, rf'^END {name}$', f'END {new}', path)
    if path.suffix == '.v':
        return substitute(text, rf'^module {name} \(', f'module {new} (', path)
    if path.suffix == '.spef':
        return substitute(text, rf'^\*DESIGN "{name}"$', f'*DESIGN "{new}"', path)
    if path.suffix == '.lib':
        text = substitute(text, rf'^library \({name}(_\w+)?\) \{{', rf'library ({new}\1) {{', path)
        return substitute(text, rf'^(\s+cell \(\s*"?){name}("?\s*\) \{{)', rf'\g<1>{new}\2', path)
    raise ValueError(f'{path.name}: no rule to rename this kind of view')


def rename_gds(source, target, old, new):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(str(source))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [old]:
        raise ValueError(f'{source.name}: top cells {tops}, {old} alone expected')
    if layout.has_cell(new):
        raise ValueError(f'{source.name}: a cell {new} exists already')
    layout.top_cell().name = new
    layout.write(str(target))


def target_name(path, old, new):
    if path.stem == DATABASE_STEM:
        return new + path.suffix
    if path.name.startswith(old):
        return new + path.name[len(old):]
    raise ValueError(f'{path.name}: named neither {DATABASE_STEM} nor {old}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cell', required=True, help='top cell of the database')
    parser.add_argument('--name', required=True, help='top cell of the hand-off views')
    parser.add_argument('--out', required=True)
    parser.add_argument('views', nargs='+')
    args = parser.parse_args()

    out = Path(args.out)
    try:
        for source in map(Path, args.views):
            target = out / target_name(source, args.cell, args.name)
            if target.exists():
                raise ValueError(f'{target} exists already')
            if args.cell == args.name:
                shutil.copyfile(source, target)
            elif source.suffix == '.gds':
                rename_gds(source, target, args.cell, args.name)
            else:
                target.write_text(rename_text(source, args.cell, args.name))
            print(f'rename_views: {target.name} from {source.name}')
    except (OSError, ValueError, ImportError) as error:
        print(f'rename_views: FAIL, {error}')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
