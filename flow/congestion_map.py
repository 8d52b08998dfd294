#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# congestion_map.py    Route-guide demand against track supply per gcell
# -----------------------------------------------------------------------------
#
# Counts, for every gcell, the route guides that cross it on Metal2 to
# Metal5 against the tracks that global route may use there (the capacity
# cuts of flow/route_layers.tcl, no tracks below Metal5 over a macro), and
# draws the ratio as a picture: black under half, then blue, green, yellow
# and red at full. It is an estimate from the guides, not the router's own
# map, and serves to compare floorplans.

import argparse
import re
import subprocess
import sys

import numpy as np

LAYERS = ['Metal2', 'Metal3', 'Metal4', 'Metal5']
ADJUST = {'Metal2': 0.65, 'Metal3': 0.50, 'Metal4': 0.15, 'Metal5': 0.15}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    pitch = {}
    for match in re.finditer(r'^TRACKS [XY] -?\d+ DO \d+ STEP (\d+) LAYER (\w+)', text, re.M):
        pitch.setdefault(match.group(2), int(match.group(1)))
    macros = []
    for match in re.finditer(r'- \S+ RM_\S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)', text):
        x, y = int(match.group(1)), int(match.group(2))
        macros.append((x, y, x + round(596.48 * units), y + round(118.78 * units)))
    return units, die, pitch, macros


def read_guides(path):
    """Guide rectangles of each net on Metal2 to Metal5"""
    nets = []
    rects = None
    for line in open(path):
        words = line.split()
        if words == ['(']:
            rects = []
        elif words == [')']:
            nets.append(rects)
            rects = None
        elif rects is not None and len(words) == 5 and words[4] in LAYERS:
            rects.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--guides', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    units, die, pitch, macros = read_def(args.def_file)
    nets = read_guides(args.guides)
    rects = [rect for net in nets for rect in net]
    if not rects:
        sys.exit('congestion_map.py: no guides on Metal2 to Metal5')
    sizes = [min(r[2] - r[0], r[3] - r[1]) for r in rects]
    gcell = int(np.bincount(sizes).argmax())
    columns = (die[2] - die[0] + gcell - 1) // gcell
    rows = (die[3] - die[1] + gcell - 1) // gcell

    # A net takes one track of a layer in each gcell that its guides on that
    # layer touch, however many of its guides overlap there
    demand = np.zeros((rows, columns))
    for net in nets:
        cells = set()
        for x0, y0, x1, y1, layer in net:
            c0, c1 = (x0 - die[0]) // gcell, max((x1 - die[0] - 1) // gcell, (x0 - die[0]) // gcell)
            r0, r1 = (y0 - die[1]) // gcell, max((y1 - die[1] - 1) // gcell, (y0 - die[1]) // gcell)
            for r in range(r0, r1 + 1):
                for c in range(c0, c1 + 1):
                    cells.add((layer, r, c))
        for _, r, c in cells:
            demand[r, c] += 1

    supply = np.zeros((rows, columns))
    covered = np.zeros((rows, columns), dtype=bool)
    for x0, y0, x1, y1 in macros:
        covered[(y0 - die[1]) // gcell:(y1 - die[1]) // gcell, (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] = True
    for layer in LAYERS:
        tracks = gcell / pitch[layer] * (1.0 - ADJUST[layer])
        layer_supply = np.full((rows, columns), tracks)
        if layer != 'Metal5':
            layer_supply[covered] = 0.0
        supply += layer_supply
    ratio = demand / np.maximum(supply, 1e-9)

    # Colours by ratio, north up
    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    steps = [(0.5, (0, 0, 200)), (0.7, (0, 180, 0)), (0.85, (230, 230, 0)), (1.0, (230, 0, 0))]
    for low, colour in steps:
        image[ratio >= low] = colour
    image[covered & (ratio < 0.5)] = (60, 60, 60)
    image = np.repeat(np.repeat(image[::-1], 4, axis=0), 4, axis=1)
    header = f'P6 {image.shape[1]} {image.shape[0]} 255\n'.encode()
    subprocess.run(['convert', 'ppm:-', args.out], input=header + image.tobytes(), check=True)

    free = ~covered
    print(f'congestion_map: gcell {gcell / units:.2f} um, {rows} x {columns}')
    for low in (0.5, 0.7, 0.85, 1.0):
        print(f'congestion_map: gcells at {low:.2f} of supply or more: {int((ratio >= low).sum())}'
              f' ({100.0 * (ratio >= low).sum() / ratio.size:.2f}%)')
    print(f'congestion_map: largest ratio {ratio.max():.2f}, mean over free gcells {ratio[free].mean():.2f}')


if __name__ == '__main__':
    main()
