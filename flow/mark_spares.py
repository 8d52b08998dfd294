#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mark_spares.py    Spare clusters marked on the layout picture
# -----------------------------------------------------------------------------
"""Draws a ring round each spare cluster (white; a unit's own cluster in
cyan) and round the revision ties (orange) of flow/spare_places.csv onto a
picture that spans exactly the die, with ImageMagick's convert. Clusters that
a metal change uses (--used) get a black ring twice as large."""

import argparse
import collections
import csv
import subprocess


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--places', default='flow/spare_places.csv')
    parser.add_argument('--die', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--radius', type=float, default=6.0, help='ring radius in pixels')
    parser.add_argument('--used', default='', help='clusters that a metal change uses, separated by commas')
    parser.add_argument('picture')
    parser.add_argument('out')
    args = parser.parse_args()

    size = subprocess.run(['identify', '-format', '%w %h', args.picture],
                          check=True, capture_output=True, text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    die_x, die_y = args.die[0], args.die[1]
    scale_x = width / (args.die[2] - die_x)
    scale_y = height / (args.die[3] - die_y)

    boxes = collections.OrderedDict()
    with open(args.places) as handle:
        rows = csv.reader(line for line in handle if not line.startswith('#'))
        next(rows)
        for name, master, x, y, cluster, role in rows:
            x, y = float(x), float(y)
            key = (cluster, 'revision' if cluster == 'revision' else role)
            x0, y0, x1, y1 = boxes.get(key, (x, y, x, y))
            boxes[key] = (min(x0, x), min(y0, y), max(x1, x + 2.0), max(y1, y + 3.78))

    draw = ['-fill', 'none', '-strokewidth', '2']
    for (cluster, role), (x0, y0, x1, y1) in boxes.items():
        colour = 'orange' if role == 'revision' else 'cyan' if role.startswith('unit') else 'white'
        radius = args.radius
        if cluster in args.used.split(','):
            colour, radius = 'black', 2 * args.radius
        cx = ((x0 + x1) / 2 - die_x) * scale_x
        cy = height - ((y0 + y1) / 2 - die_y) * scale_y
        draw += ['-stroke', colour, '-draw',
                 f'circle {cx:.1f},{cy:.1f} {cx + radius:.1f},{cy:.1f}']
    subprocess.run(['convert', args.picture] + draw + ['+dither', '-colors', '32', args.out], check=True)
    print(f'mark_spares.py: {len(boxes)} marks on {width} x {height} pixels')


if __name__ == '__main__':
    main()
