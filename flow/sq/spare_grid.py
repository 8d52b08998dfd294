#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_grid.py    Derivative's spare-cluster and revision-tie places
# -----------------------------------------------------------------------------
#
# Writes flow/sq/spare_places.csv, read by flow/spare_place.tcl, and checks
# that the spare-set RTL of release 2.0 (rtl/thp_spare_set.sv) still has one
# cluster for each place, since the derivative keeps that RTL. The clusters
# and cells are release 2.0's (flow/spare_grid.py); only their places differ.
#
# The standard-cell area is the frozen core less the macros of the macro list
# with their halo and the gaps between them. A diamond lattice of Manhattan
# balls covers it as in release 2.0, clusters that others make redundant are
# dropped, and the grid clusters left over from release 2.0's count go, one at
# a time, to the free place farthest from every cluster. One extra cluster
# goes to the middle of each control unit (UNIT_CENTRES), and the revision
# ties stand three rows below the first of them.
#
#     python3 flow/sq/spare_grid.py --macro-lef SRAM.lef [--macro-places CSV]

import argparse
import importlib.util
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
spec = importlib.util.spec_from_file_location('release_grid', os.path.join(HERE, '..', 'spare_grid.py'))
base = importlib.util.module_from_spec(spec)
spec.loader.exec_module(base)

# Frozen core of the derivative (Specification, section 10.7), um
CORE = (20.16, 22.68, 1512.48, 1512.00)
base.CORE = CORE

RADIUS = base.RADIUS
MARGIN = base.MARGIN
SAMPLE = base.SAMPLE
SLACK = base.SLACK
FINE = base.FINE
CLUSTER = base.CLUSTER
CLUSTER_W = base.CLUSTER_W
ROW_H = base.ROW_H
REVISION_BITS = base.REVISION_BITS
TIE_W = base.TIE_W
HALO = 5.0
BACK_GAP = 10.0

# Clusters of the spare-set RTL: 47 on the grid and 4 in control units
GRID_CLUSTERS = 47

# Centres of the control units, in um: the median place of each unit's cells
# in the derivative's first placement (run record Release 2.1 Floorplan).
# The register interface and the estimate writer take theirs from the first
# routed layout of release 2.3, in which both had moved away from them.
UNIT_CENTRES = [
    ('regs_axi', 'u_regs u_axi', 390.48, 1122.66),
    ('est_wr', 'u_est_wr', 1301.04, 1158.57),
    ('seq', 'u_seq', 814.30, 521.60),
    ('rpt_fifo', 'u_rpt_fifo', 1295.80, 1360.80),
]
UNIT_CELLS = base.UNIT_CELLS


def read_macros(path, width, height):
    macros = []
    for line in open(path):
        words = line.strip().split(',')
        if not line.strip() or line.startswith('#') or words[0] == 'instance':
            continue
        name, x, y, orient = words
        macros.append((name, float(x), float(y), float(x) + width, float(y) + height))
    if len(macros) != 10:
        sys.exit(f'spare_grid.py: {path} lists {len(macros)} macros, not 10')
    return macros


def keepouts(macros):
    """Macros with their halo, and the gaps of up to BACK_GAP between two
    macros (as flow/sq/macro_place.tcl blocks them)"""
    boxes = [(x0 - HALO, y0 - HALO, x1 + HALO, y1 + HALO) for _, x0, y0, x1, y1 in macros]
    for _, ax0, ay0, ax1, ay1 in macros:
        for _, bx0, by0, bx1, by1 in macros:
            if max(ax0, bx0) < min(ax1, bx1) and 0 <= by0 - ay1 <= BACK_GAP:
                boxes.append((max(ax0, bx0), ay1, min(ax1, bx1), by0))
            if max(ay0, by0) < min(ay1, by1) and 0 <= bx0 - ax1 <= BACK_GAP:
                boxes.append((ax1, max(ay0, by0), bx0, min(ay1, by1)))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--macro-places', default='flow/sq/macro_places.csv')
    parser.add_argument('--csv', default='flow/sq/spare_places.csv')
    parser.add_argument('--rtl', default=None, help='where to write the spare-set RTL it implies')
    args = parser.parse_args()

    width, height = base.read_macro_size(args.macro_lef)
    boxes = keepouts(read_macros(args.macro_places, width, height))
    lx, ly, ux, uy = CORE
    reach = RADIUS - MARGIN
    xs = np.arange(lx, ux + 1e-6, SAMPLE)
    ys = np.arange(ly, uy + 1e-6, SAMPLE)
    mask = base.free_mask(xs, ys, boxes)
    gx, gy = np.meshgrid(xs, ys)
    sx, sy = gx[mask], gy[mask]

    # Candidate centres: legal cluster places on an 8 um grid
    cand = []
    for cy in np.arange(ly + ROW_H / 2, uy, 8.0):
        for cx in np.arange(lx + CLUSTER_W / 2, ux, 8.0):
            x, y = base.snap(cx, cy)
            if base.fits(x, y, boxes):
                cand.append((x + CLUSTER_W / 2, y + ROW_H / 2))
    cand = np.unique(np.array(cand), axis=0)

    def uncovered(centres):
        open_samples = np.ones(len(sx), dtype=bool)
        for cx, cy in centres:
            open_samples &= (np.abs(sx - cx) + np.abs(sy - cy)) > reach
        return open_samples

    def cover(centres):
        centres = list(centres)
        taken = [(cx - CLUSTER_W / 2, cy - ROW_H / 2, CLUSTER_W) for cx, cy in centres]
        open_samples = uncovered(centres)
        while open_samples.any():
            index = np.flatnonzero(open_samples)
            far = index[np.argmax(np.abs(sx[index] - (lx + ux) / 2) + np.abs(sy[index] - (ly + uy) / 2))]
            near = np.flatnonzero(np.abs(cand[:, 0] - sx[far]) + np.abs(cand[:, 1] - sy[far]) <= reach)
            best = None
            for c in near:
                cx, cy = cand[c]
                if base.overlaps(cx - CLUSTER_W / 2, cy - ROW_H / 2, taken):
                    continue
                gain = np.count_nonzero(open_samples & ((np.abs(sx - cx) + np.abs(sy - cy)) <= reach))
                if best is None or gain > best[0]:
                    best = (gain, cx, cy)
            if best is None:
                sys.exit('spare_grid.py: a sample that no free place reaches')
            centres.append(best[1:])
            taken.append((best[1] - CLUSTER_W / 2, best[2] - ROW_H / 2, CLUSTER_W))
            open_samples &= (np.abs(sx - best[1]) + np.abs(sy - best[2])) > reach
        index = len(centres) - 1
        while index >= 0:
            if not uncovered(centres[:index] + centres[index + 1:]).any():
                del centres[index]
            index -= 1
        return centres

    # Diamond lattice over the core, each point moved to the nearest legal
    # place; the offset that ends with fewest clusters wins
    pitch = reach - SLACK
    best = None
    for offset_x in np.arange(0.0, 2 * pitch, pitch / 8):
        for offset_y in np.arange(0.0, pitch, pitch / 8):
            seeds = []
            for i in range(-3, int((ux - lx) / pitch) + 4):
                for j in range(-3, int((uy - ly) / pitch) + 4):
                    if (i + j) % 2:
                        continue
                    cx = min(max(lx + offset_x + i * pitch, lx + CLUSTER_W / 2), ux - CLUSTER_W / 2)
                    cy = min(max(ly + offset_y + j * pitch, ly + ROW_H / 2), uy - ROW_H / 2)
                    distance = max(lx - (lx + offset_x + i * pitch), 0, (lx + offset_x + i * pitch) - ux) + \
                        max(ly - (ly + offset_y + j * pitch), 0, (ly + offset_y + j * pitch) - uy)
                    if distance >= reach:
                        continue
                    x, y = base.snap(cx, cy)
                    if not base.fits(x, y, boxes):
                        x, y = base.nearest_fit(cx, cy, boxes, [])
                    if (x + CLUSTER_W / 2, y + ROW_H / 2) not in seeds:
                        seeds.append((x + CLUSTER_W / 2, y + ROW_H / 2))
            if best is not None and len(seeds) > len(best) + 3:
                continue
            centres = cover(seeds)
            if best is None or len(centres) < len(best):
                best = centres
    centres = best
    covering = len(centres)
    if covering > GRID_CLUSTERS:
        sys.exit(f'spare_grid.py: the cover needs {covering} grid clusters, the RTL has {GRID_CLUSTERS}')
    taken = [(cx - CLUSTER_W / 2, cy - ROW_H / 2, CLUSTER_W) for cx, cy in centres]

    # The rest of the grid clusters, each at the free place farthest from
    # every cluster on fine samples
    xs = np.arange(lx, ux + 1e-6, FINE)
    ys = np.arange(ly, uy + 1e-6, FINE)
    mask = base.free_mask(xs, ys, boxes)
    while len(taken) < GRID_CLUSTERS:
        dist = base.coverage([(x + CLUSTER_W / 2, y + ROW_H / 2) for x, y, _ in taken], xs, ys, mask)
        worst = np.unravel_index(np.argmax(dist), dist.shape)
        x, y = base.nearest_fit(xs[worst[1]], ys[worst[0]], boxes, taken)
        taken.append((x, y, CLUSTER_W))
    dist = base.coverage([(x + CLUSTER_W / 2, y + ROW_H / 2) for x, y, _ in taken], xs, ys, mask)
    if dist.max() > RADIUS - MARGIN:
        sys.exit(f'spare_grid.py: a free place lies {dist.max():.1f} um from every cluster')
    grid_count = len(taken)

    # Unit clusters, and the revision ties beside the first of them
    units = []
    for name, modules, cx, cy in UNIT_CENTRES:
        x, y = base.nearest_fit(cx, cy, boxes, taken)
        taken.append((x, y, CLUSTER_W))
        units.append((name, modules))
    rev_w = 2 * REVISION_BITS * TIE_W
    regs_x, regs_y, _ = taken[grid_count]
    rev_x, rev_y = base.nearest_fit(regs_x + CLUSTER_W / 2, regs_y - 3 * ROW_H, boxes, taken)

    clusters = taken
    dist = base.coverage([(x + CLUSTER_W / 2, y + ROW_H / 2) for x, y, _ in clusters], xs, ys, mask)
    with open(args.csv, 'w') as out:
        out.write('# Generated by flow/sq/spare_grid.py; do not edit.\n')
        out.write(f'# {grid_count} grid clusters ({covering} cover the standard-cell area within '
                  f'{RADIUS - MARGIN:.0f} um, {grid_count - covering} at the farthest places) and '
                  f'{len(units)} unit clusters; largest sampled distance {dist.max():.1f} um\n')
        out.write('instance,master,x_um,y_um,cluster,role\n')
        for index, (x, y, _) in enumerate(clusters):
            cluster = f'spare_c{index:02d}'
            role = 'grid' if index < grid_count else 'unit:' + units[index - grid_count][1].replace(' ', '+')
            cx = x
            for kind, master, w in CLUSTER:
                out.write(f'spare_set.{cluster}.spare_{kind},{master},{cx:.2f},{y:.2f},{cluster},{role}\n')
                cx += w
        cx = rev_x
        for bit in range(REVISION_BITS):
            for level, master in (('hi', 'sg13g2_tiehi'), ('lo', 'sg13g2_tielo')):
                out.write(f'u_regs.u_revision.rev_{level}_{bit},{master},{cx:.2f},{rev_y:.2f},revision,bit{bit}\n')
                cx += TIE_W

    # The RTL that these places imply is release 2.0's, unchanged
    if args.rtl:
        with open(args.rtl, 'w') as out:
            out.write('// Generated by flow/spare_grid.py; do not edit.\n')
            out.write('// ---------------------------------------------------------------------------\n')
            out.write('// thp_spare_set.sv    Spare-cell clusters for metal-only changes\n')
            out.write('// ---------------------------------------------------------------------------\n\n')
            out.write('// One cluster per place in flow/spare_places.csv: '
                      f'{grid_count} on the grid, {len(units)} in control units.\n')
            out.write('module thp_spare_set (\n  input logic clk,\n  input logic rst_n,\n'
                      '  input logic scan_en\n);\n\n')
            for index in range(len(clusters)):
                out.write(f'  thp_spare_cluster spare_c{index:02d} (.clk(clk), .rst_n(rst_n), '
                          '.scan_en(scan_en));\n')
            out.write('\nendmodule\n')

    print(f'spare_grid.py: {covering} covering + {grid_count - covering} added grid clusters + '
          f'{len(units)} unit clusters, largest sampled distance {dist.max():.1f} um')


if __name__ == '__main__':
    main()
