#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_grid.py    Places of the spare-cell clusters and the revision ties
# -----------------------------------------------------------------------------
#
# Writes two generated files, both committed with this script:
#   flow/spare_places.csv   every spare cell and revision tie cell with its
#                           lower-left corner in um, read by flow/spare_place.tcl
#   rtl/thp_spare_set.sv    one thp_spare_cluster instance per cluster
#
# The standard-cell area is the frozen core less the SRAM column that
# flow/macro_place.tcl builds (its channel, back gap and halo are read from
# that script) and the row cut around each macro. Each channel between the
# SRAMs of a pair gets two clusters; the rest (the part beside the column
# and the part above it) gets the points of a diamond lattice, moved into the
# area, at the lattice offset that ends with fewest clusters. Any sample of
# the area still farther than RADIUS - MARGIN from every cluster centre then
# gets the free place that covers most of such samples, clusters that the
# others make redundant are dropped, and a check on 2 um samples ends it.
# One extra cluster goes to the centre of each control unit's region
# (UNIT_CENTRES), and the revision ties stand three rows below the first.
#
#     python3 flow/spare_grid.py --macro-lef SRAM.lef [--check]

import argparse
import re
import sys

import numpy as np

# Frozen core (Specification, floorplan), um
CORE = (20.16, 22.68, 1300.80, 2090.34)
SITE_W = 0.48
ROW_H = 3.78

# Largest Manhattan distance from a standard-cell place to a cluster centre
# that the spare set allows (200 um)
RADIUS = 200.0
MARGIN = 2.0        # held below RADIUS for the sampled check, since a cell
                   # centre lies up to half a site off the samples
SAMPLE = 8.0       # um between coverage samples of the greedy cover
SLACK = 8.0        # um by which the lattice pitch stays below the reach
FINE = 2.0         # um between the samples of the final check

# Cells of one cluster, in their order along the row: (kind, master)
CLUSTER = [
    ('tielo', 'sg13g2_tielo', 1.92),
    ('nand2_0', 'sg13g2_nand2_1', 1.92),
    ('nand2_1', 'sg13g2_nand2_1', 1.92),
    ('nor2_0', 'sg13g2_nor2_1', 1.92),
    ('nor2_1', 'sg13g2_nor2_1', 1.92),
    ('inv_0', 'sg13g2_inv_2', 1.92),
    ('inv_1', 'sg13g2_inv_2', 1.92),
    ('and2', 'sg13g2_and2_1', 2.40),
    ('or2', 'sg13g2_or2_1', 2.40),
    ('xor2', 'sg13g2_xor2_1', 3.84),
    ('mux2', 'sg13g2_mux2_1', 4.80),
    ('a21oi', 'sg13g2_a21oi_1', 2.40),
    ('o21ai', 'sg13g2_o21ai_1', 2.40),
    ('buf', 'sg13g2_buf_2', 2.40),
    ('dff', 'sg13g2_sdfrbpq_1', 16.80),
]
CLUSTER_W = sum(w for _, _, w in CLUSTER)

# Centres of the control units' regions, in um: the median place of each
# unit's cells in the final layout of release 1.1 (commit 494cbf6). For the
# report FIFO only its core side counts, taken as its core-clock registers
# (UNIT_CELLS), since the rest of it lies on the report clock. The
# sequencer's is that of the first routed layout of release 2.3, where the
# memory test's quiet terms and bank clear drew it 433 um north.
UNIT_CENTRES = [
    ('regs_axi', 'u_regs u_axi', 456.96, 2041.20),
    ('est_wr', 'u_est_wr', 1004.16, 1682.10),
    ('seq', 'u_seq', 704.88, 1177.47),
    ('rpt_fifo', 'u_rpt_fifo', 980.64, 1829.52),
]

# Name prefixes of the cells that make a unit's region where they are not
# all the cells of its modules
UNIT_CELLS = {
    'rpt_fifo': ('u_rpt_fifo.out_data_q', 'u_rpt_fifo.out_valid_q', 'u_rpt_fifo.rd_',
                 'u_rpt_fifo.wr_gray_seen_q'),
}

# Revision ties: eight pairs of tie-high and tie-low cells in one row, the
# pair of bit b side by side, beside the u_regs cluster
REVISION_BITS = 8
TIE_W = 1.92


def read_macro_place(path):
    text = open(path).read()
    values = {}
    for name in ('channel', 'back_gap', 'halo'):
        match = re.search(r'^set\s+%s\s+([\d.]+)' % name, text, re.M)
        if not match:
            sys.exit(f'spare_grid.py: no {name} in {path}')
        values[name] = float(match.group(1))
    return values


def read_macro_size(path):
    text = open(path).read()
    match = re.search(r'MACRO RM_IHPSG13_1P_256x48_c2_bm_bist.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.S)
    if not match:
        sys.exit(f'spare_grid.py: no macro size in {path}')
    return float(match.group(1)), float(match.group(2))


def keepouts(place, width, height):
    """Boxes where no standard cell stands: the macros with their halo and
    the gaps between back-to-back pairs (as in flow/macro_place.tcl)"""
    lx, ly, ux, uy = CORE
    halo = place['halo']
    column_x = ux - width
    boxes = []
    y = ly
    pair_tops = []
    for _ in range(5):
        upper_y = y + height + place['channel']
        boxes.append((column_x - halo, y - halo, ux + halo, y + height + halo))
        boxes.append((column_x - halo, upper_y - halo, ux + halo, upper_y + height + halo))
        pair_tops.append((y, upper_y + height))
        y = upper_y + height + place['back_gap']
    for (_, top), (bottom, _) in zip(pair_tops[:-1], pair_tops[1:]):
        boxes.append((column_x - halo, top, ux, bottom))
    return boxes


def free_mask(xs, ys, boxes):
    mask = np.ones((len(ys), len(xs)), dtype=bool)
    for bx0, by0, bx1, by1 in boxes:
        mask[np.ix_((ys >= by0) & (ys <= by1), (xs >= bx0) & (xs <= bx1))] = False
    return mask


def fits(x, y, boxes, width=CLUSTER_W):
    """Cluster box with lower-left (x, y) inside the core and clear of keep-outs"""
    lx, ly, ux, uy = CORE
    if x < lx or y < ly or x + width > ux or y + ROW_H > uy:
        return False
    for bx0, by0, bx1, by1 in boxes:
        if x < bx1 and x + width > bx0 and y < by1 and y + ROW_H > by0:
            return False
    return True


def snap(centre_x, centre_y, width=CLUSTER_W):
    lx, ly, _, _ = CORE
    x = lx + round((centre_x - width / 2 - lx) / SITE_W) * SITE_W
    y = ly + round((centre_y - ROW_H / 2 - ly) / ROW_H) * ROW_H
    return round(x, 2), round(y, 2)


def nearest_fit(centre_x, centre_y, boxes, taken):
    """Legal cluster place nearest to a wanted centre, searched on rows"""
    best = None
    for dy in range(0, 400):
        for sign_y in ((0,) if dy == 0 else (1, -1)):
            for dx in range(0, 200):
                for sign_x in ((0,) if dx == 0 else (1, -1)):
                    cx = centre_x + sign_x * dx * 4 * SITE_W
                    cy = centre_y + sign_y * dy * ROW_H
                    x, y = snap(cx, cy)
                    if fits(x, y, boxes) and not overlaps(x, y, taken):
                        cost = abs(cx - centre_x) + abs(cy - centre_y)
                        if best is None or cost < best[0]:
                            best = (cost, x, y)
                        break
            if best is not None and dy * ROW_H > best[0]:
                return best[1], best[2]
    if best is None:
        sys.exit(f'spare_grid.py: no place near ({centre_x}, {centre_y})')
    return best[1], best[2]


def overlaps(x, y, taken, width=CLUSTER_W, gap=2 * ROW_H):
    for tx, ty, tw in taken:
        if x < tx + tw + gap and x + width + gap > tx and abs(y - ty) < ROW_H + gap:
            return True
    return False


def coverage(centres, xs, ys, mask):
    gx, gy = np.meshgrid(xs, ys)
    best = np.full(gx.shape, np.inf)
    for cx, cy in centres:
        best = np.minimum(best, np.abs(gx - cx) + np.abs(gy - cy))
    best[~mask] = 0.0
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--macro-lef', required=True)
    parser.add_argument('--macro-place', default='flow/macro_place.tcl')
    parser.add_argument('--csv', default='flow/spare_places.csv')
    parser.add_argument('--rtl', default='rtl/thp_spare_set.sv')
    args = parser.parse_args()

    place = read_macro_place(args.macro_place)
    width, height = read_macro_size(args.macro_lef)
    boxes = keepouts(place, width, height)
    lx, ly, ux, uy = CORE
    xs = np.arange(lx, ux + 1e-6, SAMPLE)
    ys = np.arange(ly, uy + 1e-6, SAMPLE)
    mask = free_mask(xs, ys, boxes)

    # Candidate centres: legal cluster places on a 16 um grid
    reach = RADIUS - MARGIN
    cand = []
    for cy in np.arange(ly + ROW_H / 2, uy, 8.0):
        for cx in np.arange(lx + CLUSTER_W / 2, ux, 8.0):
            x, y = snap(cx, cy)
            if fits(x, y, boxes):
                cand.append((x + CLUSTER_W / 2, y + ROW_H / 2))
    cand = np.unique(np.array(cand), axis=0)
    gx, gy = np.meshgrid(xs, ys)
    sx = gx[mask]
    sy = gy[mask]

    def cover(centres):
        taken = [(cx - CLUSTER_W / 2, cy - ROW_H / 2, CLUSTER_W) for cx, cy in centres]
        centres = list(centres)
        open_samples = np.ones(len(sx), dtype=bool)
        for cx, cy in centres:
            open_samples &= (np.abs(sx - cx) + np.abs(sy - cy)) > reach
        # Each open sample farthest from the core's middle first: of the
        # candidates that reach it, the one that covers most open samples
        while open_samples.any():
            index = np.flatnonzero(open_samples)
            far = index[np.argmax(np.abs(sx[index] - (lx + ux) / 2) + np.abs(sy[index] - (ly + uy) / 2))]
            near = np.flatnonzero(np.abs(cand[:, 0] - sx[far]) + np.abs(cand[:, 1] - sy[far]) <= reach)
            best = None
            for c in near:
                cx, cy = cand[c]
                if overlaps(cx - CLUSTER_W / 2, cy - ROW_H / 2, taken):
                    continue
                gain = np.count_nonzero(open_samples & ((np.abs(sx - cx) + np.abs(sy - cy)) <= reach))
                if best is None or gain > best[0]:
                    best = (gain, cx, cy)
            if best is None:
                sys.exit('spare_grid.py: a sample that no free place reaches')
            _, cx, cy = best
            centres.append((cx, cy))
            taken.append((cx - CLUSTER_W / 2, cy - ROW_H / 2, CLUSTER_W))
            open_samples &= (np.abs(sx - cx) + np.abs(sy - cy)) > reach
        # Drop any cluster that the others make redundant, last placed first
        index = len(centres) - 1
        while index >= 0:
            rest = centres[:index] + centres[index + 1:]
            still = np.ones(len(sx), dtype=bool)
            for cx, cy in rest:
                still &= (np.abs(sx - cx) + np.abs(sy - cy)) > reach
            if not still.any():
                del centres[index]
            index -= 1
        return centres

    # Each channel between the two SRAMs of a pair is as long as a macro is
    # wide and 70 um high: two clusters on its middle line, each reaching
    # its half to the full height
    column_x = ux - width
    channel_seeds = []
    y = ly
    for _ in range(5):
        mid_y = y + height + place['channel'] / 2
        half_h = place['channel'] / 2 - place['halo']
        for cx in (column_x + reach - half_h - 8.0, ux - reach + half_h + 8.0):
            x, yy = snap(cx, mid_y)
            channel_seeds.append((x + CLUSTER_W / 2, yy + ROW_H / 2))
        y += 2 * height + place['channel'] + place['back_gap']

    # The rest of the area is the L of the west part (beside the column)
    # and the north part (above it). Seeds: the points of a diamond lattice
    # (Manhattan balls of radius reach tile the plane on it) whose ball meets
    # the L, each moved into the L, which only widens what it covers there;
    # the lattice offset is the one that ends with fewest clusters.
    column_top = ly + 5 * (2 * height + place['channel'] + place['back_gap']) - place['back_gap']
    parts = [(lx, ly, column_x - place['halo'], uy),
             (column_x - place['halo'], column_top + place['halo'], ux, uy)]

    def into_l(cx, cy):
        best_part = None
        for px0, py0, px1, py1 in parts:
            dx = max(px0 + CLUSTER_W / 2 - cx, 0, cx - (px1 - CLUSTER_W / 2))
            dy = max(py0 + ROW_H / 2 - cy, 0, cy - (py1 - ROW_H / 2))
            if best_part is None or dx + dy < best_part[0]:
                best_part = (dx + dy, min(max(cx, px0 + CLUSTER_W / 2), px1 - CLUSTER_W / 2),
                             min(max(cy, py0 + ROW_H / 2), py1 - ROW_H / 2))
        return best_part

    # The lattice pitch stays below reach by SLACK, so that snapping the
    # centres to sites and rows leaves no hole between the balls
    pitch = reach - SLACK
    best = None
    for offset_x in np.arange(0.0, 2 * pitch, pitch / 8):
        for offset_y in np.arange(0.0, pitch, pitch / 8):
            seeds = []
            for i in range(-3, int((ux - lx) / pitch) + 4):
                for j in range(-3, int((uy - ly) / pitch) + 4):
                    if (i + j) % 2:
                        continue
                    cx = lx + offset_x + i * pitch
                    cy = ly + offset_y + j * pitch
                    distance, mx, my = into_l(cx, cy)
                    if distance >= reach:
                        continue
                    x, y = snap(mx, my)
                    if not fits(x, y, boxes):
                        x, y = nearest_fit(mx, my, boxes, [])
                    seeds.append((x + CLUSTER_W / 2, y + ROW_H / 2))
            if best is not None and len(seeds) + len(channel_seeds) > len(best[0]) + 3:
                continue
            centres = cover(seeds + channel_seeds)
            if best is None or len(centres) < len(best[0]):
                best = (centres, offset_x, offset_y)
    centres, offset_x, offset_y = best
    taken = [(cx - CLUSTER_W / 2, cy - ROW_H / 2, CLUSTER_W) for cx, cy in centres]

    # Final check on fine samples; any place still too far gets a cluster
    xs = np.arange(lx, ux + 1e-6, FINE)
    ys = np.arange(ly, uy + 1e-6, FINE)
    mask = free_mask(xs, ys, boxes)
    while True:
        dist = coverage(centres, xs, ys, mask)
        worst = np.unravel_index(np.argmax(dist), dist.shape)
        if dist[worst] <= RADIUS - MARGIN:
            break
        x, y = nearest_fit(xs[worst[1]], ys[worst[0]], boxes, taken)
        taken.append((x, y, CLUSTER_W))
        centres.append((x + CLUSTER_W / 2, y + ROW_H / 2))
    grid_count = len(taken)

    # The extra clusters of the control units, and the revision ties beside
    # the first of them
    units = []
    for name, modules, cx, cy in UNIT_CENTRES:
        x, y = nearest_fit(cx, cy, boxes, taken)
        taken.append((x, y, CLUSTER_W))
        units.append((name, modules))
    rev_w = 2 * REVISION_BITS * TIE_W
    regs_x, regs_y, _ = taken[grid_count]
    rev_x, rev_y = nearest_fit(regs_x + CLUSTER_W / 2, regs_y - 3 * ROW_H, boxes,
                               taken)
    taken.append((rev_x, rev_y, rev_w))

    dist = coverage([(x + CLUSTER_W / 2, y + ROW_H / 2) for x, y, w in taken[:-1]], xs, ys, mask)
    clusters = taken[:-1]

    with open(args.csv, 'w') as out:
        out.write('# Generated by flow/spare_grid.py; do not edit.\n')
        out.write(f'# {grid_count} grid clusters (greedy cover of the standard-cell area within '
                  f'{RADIUS - MARGIN:.0f} um) and {len(units)} unit clusters; '
                  f'largest sampled distance {dist.max():.1f} um\n')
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

    print(f'spare_grid.py: {grid_count} grid clusters + {len(units)} unit clusters, '
          f'{len(clusters) * CLUSTER_W * ROW_H:.0f} um2, largest sampled distance {dist.max():.1f} um')


if __name__ == '__main__':
    main()
