#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py    Placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import os
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Outline, macro places, pairs and pin rules are the product's own and come
# from its targets file (--targets). These hold for every product.
ROW_HEIGHT_UM    = 3.78
CHAIN_COUNT      = 8
SIGNAL_LAYERS    = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']
GRID_LAYERS      = {'Metal1', 'Metal5', 'TopMetal1', 'TopMetal2'}
SUPPLY_PIN_LAYER = 'TopMetal2'
SRAM             = 'RM_IHPSG13_1P_256x48_c2_bm_bist'
FIXED            = ('FIXED', 'FIRM', 'COVER')

# The upper macro of a pair is unrotated and the lower one mirrored, so that
# both pin edges face the channel. Only these two orientations keep the
# macros' Metal4 supply pins upright, across the Metal5 straps.
UPPER            = 'N'
LOWER            = 'FS'
ORIENTATIONS     = {'R0': 'N', 'MX': 'FS', 'N': 'N', 'FS': 'FS'}

SCAN_FLOP   = re.compile(r'^sg13g2_sdfrbpq_\d$')
LOCKUP      = re.compile(r'^sg13g2_dllrq_\d$')
BUFFER      = re.compile(r'^sg13g2_buf_\d+$')
INVERTER    = re.compile(r'^sg13g2_inv_\d+$')
CLOCK_GATE  = re.compile(r'^sg13g2_slgcp_\d$')


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    masters = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'size': (0.0, 0.0), 'outputs': set(), 'class': ''}
            elif name and words[0] == 'CLASS' and not masters[name]['class']:
                masters[name]['class'] = words[1]
            elif name and words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'PIN':
                pin = words[1]
            elif name and pin and words[:2] == ['DIRECTION', 'OUTPUT']:
                masters[name]['outputs'].add(pin)
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = pin = None
    return masters


def read_make_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r'\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2)
            match = re.match(r'#\s*(\w+)\s*=\s*([\d.]+)', line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_targets(path):
    targets = json.load(open(path))
    places = dict(targets.get('macro_places', {}))
    if 'macro_list' in targets:
        listed = os.path.join(os.path.dirname(path), targets['macro_list'])
        lines = [line for line in open(listed) if line.strip() and not line.startswith('#')]
        for row in csv.DictReader(lines):
            places[row['instance']] = [row['x_um'], row['y_um'], row['orient']]
    targets['macro_places'] = {wrapper: (float(x), float(y), ORIENTATIONS[orient])
                               for wrapper, (x, y, orient) in places.items()}
    if not targets['macro_places']:
        raise ValueError(f'{path} places no macros')
    return targets


def read_def(path):
    text = open(path).read()
    design = {'components': {}, 'pins': {}, 'blockages': [], 'nets': {}, 'special': {},
              'rows': []}
    design['units'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    design['die'] = tuple(int(value) for value in die.groups())

    for match in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)',
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design['rows'].append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))

    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.M | re.S).group(1)
    for match in re.finditer(r'- (\S+) (\S+)(.*?);', section, re.S):
        name, master, rest = match.groups()
        place = re.search(r'\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', rest)
        status, x, y, orient = place.groups() if place else ('UNPLACED', 0, 0, 'N')
        design['components'][name] = {'master': master, 'status': status,
                                      'x': int(x), 'y': int(y), 'orient': orient}

    section = re.search(r'^PINS \d+ ;(.*?)^END PINS', text, re.M | re.S).group(1)
    for block in section.split('\n    - ')[1:]:
        name = block.split()[0]
        layer = re.search(r'\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', block)
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', block)
        design['pins'][name] = {
            'layer': layer.group(1) if layer else None,
            'at': (int(place.group(1)), int(place.group(2))) if place else None,
            'special': '+ SPECIAL' in block,
            'use': (re.search(r'\+ USE (\w+)', block) or [None, 'SIGNAL'])[1],
        }

    match = re.search(r'^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES', text, re.M | re.S)
    if match:
        for rect in re.finditer(r'- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)',
                                match.group(1)):
            design['blockages'].append(tuple(int(value) for value in rect.groups()))

    section = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.M | re.S)
    if section:
        for block in section.group(1).split('\n    - ')[1:]:
            name = block.split()[0]
            # Wires only: a via is written on its lower layer with width 0
            design['special'][name] = {layer for layer, width in
                                       re.findall(r'(?:ROUTED|NEW) (\w+) (\d+)', block)
                                       if int(width) > 0}

    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.M | re.S).group(1)
    for block in section.split('\n    - ')[1:]:
        name = block.split()[0]
        terminals = re.findall(r'\( (\S+) (\S+) \)', block.split('+')[0])
        layers = set(re.findall(r'(?:ROUTED|NEW) (\w+)', block))
        design['nets'][name] = {'terminals': terminals, 'layers': layers}
    return design


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def bbox(component, masters, units):
    width, height = masters[component['master']]['size']
    width, height = round(width * units), round(height * units)
    if component['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return (component['x'], component['y'], component['x'] + width, component['y'] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def port_key(name):
    match = re.match(r'^(\w+)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def core_box(design):
    rows = design['rows']
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows),
            max(row[3] for row in rows) + round(ROW_HEIGHT_UM * design['units']))


def check_outline(design, masters, settings, targets, frozen_core, faults, figures):
    units = design['units']
    die = design['die']
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    core = core_box(design)
    expected = tuple(round(float(value) * units) for value in settings['CORE_AREA'].split())
    if core != expected:
        faults.append(f'rows span {core}, not the core {expected} of the floorplan')
    aspect = die_height / die_width
    target = targets['aspect']
    figures['die_um'] = f'{die_width:.2f} x {die_height:.2f}'
    figures['aspect'] = f'{aspect:.4f}'
    if abs(aspect - target['value']) > target['tolerance']:
        faults.append(f'die aspect {aspect:.4f} is not {target["value"]}')

    # Once the outline is frozen, logic that shrinks lowers the starting
    # utilization, and only logic that grows past the plan breaks it
    start = float(settings['utilization'])
    ceiling = targets['start_utilization']['ceiling']
    tolerance = targets['start_utilization']['tolerance']
    figures['start_utilization'] = f'{100 * start:.2f}%'
    if frozen_core:
        core_size = ((core[2] - core[0]) / units, (core[3] - core[1]) / units)
        if any(abs(size - frozen) > 0.005 for size, frozen in zip(core_size, frozen_core)):
            faults.append(f'core {core_size[0]:.2f} x {core_size[1]:.2f} um is not the frozen '
                          f'{frozen_core[0]:.2f} x {frozen_core[1]:.2f} um')
        if start > ceiling + tolerance:
            faults.append(f'starting utilization {100 * start:.2f}% is over {100 * ceiling:.4g}% '
                          f'in the frozen outline')
    elif abs(start - ceiling) > tolerance:
        faults.append(f'starting utilization {100 * start:.2f}% is not {100 * ceiling:.4g}%')

    core_area = (expected[2] - expected[0]) * (expected[3] - expected[1]) / units ** 2
    area = 0.0
    for component in design['components'].values():
        master = masters.get(component['master'])
        if master is None:
            faults.append(f'no LEF for {component["master"]}')
            continue
        if master['class'] in ('CORE', 'BLOCK'):
            area += master['size'][0] * master['size'][1]
    placed = area / core_area
    final = targets['final_utilization']['ceiling']
    figures['placed_utilization'] = f'{100 * placed:.2f}%'
    if placed > final:
        faults.append(f'placed utilization {100 * placed:.2f}% is over {100 * final:.4g}%')


def macro_boxes(design, masters, targets):
    components = design['components']
    boxes = {}
    for wrapper in targets['macro_places']:
        component = components.get(f'{wrapper}.u_macro')
        if component and component['master'] == SRAM:
            boxes[wrapper] = bbox(component, masters, design['units'])
    return boxes


def check_macros(design, masters, targets, faults, figures):
    units = design['units']
    components = design['components']
    core = core_box(design)
    places = targets['macro_places']
    boxes = macro_boxes(design, masters, targets)

    # Every SRAM at its listed place
    listed = {f'{wrapper}.u_macro' for wrapper in places}
    for name, component in sorted(components.items()):
        if component['master'] == SRAM and name not in listed:
            faults.append(f'SRAM {name} has no place in the macro list')
    for wrapper, (x, y, orient) in places.items():
        name = f'{wrapper}.u_macro'
        if wrapper not in boxes:
            faults.append(f'no SRAM {name}')
            continue
        component = components[name]
        if component['status'] not in FIXED:
            faults.append(f'{name} is not fixed')
        if component['orient'] not in (UPPER, LOWER):
            faults.append(f'{name} is placed {component["orient"]}, not {UPPER} or {LOWER}, '
                          f'so its Metal4 supply pins no longer cross the Metal5 straps')
        if (component['x'], component['y'], component['orient']) != \
                (round(x * units), round(y * units), orient):
            at = (component['x'] / units, component['y'] / units)
            faults.append(f'{name} is at ({at[0]:.2f}, {at[1]:.2f}) {component["orient"]}, '
                          f'not at its place ({x:.2f}, {y:.2f}) {orient}')
        if not inside(boxes[wrapper], core):
            faults.append(f'{name} lies outside the core')
    figures['macros'] = {wrapper: (box[0] / units, box[1] / units) for wrapper, box in boxes.items()}

    wrappers = sorted(boxes)
    for index, first in enumerate(wrappers):
        for second in wrappers[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                faults.append(f'{first} and {second} overlap')

    # Facing pairs
    channel_um = targets['channel_um']
    for upper, lower in targets['pairs']:
        if upper not in boxes or lower not in boxes:
            faults.append(f'pair {upper} and {lower} has no place')
            continue
        for wrapper, orient in ((upper, UPPER), (lower, LOWER)):
            placed = components[f'{wrapper}.u_macro']['orient']
            if placed != orient:
                faults.append(f'{wrapper}.u_macro is placed {placed}, its pin edge must '
                              f'face the channel ({orient})')
        if boxes[upper][0] != boxes[lower][0]:
            faults.append(f'{upper} does not stand above {lower}')
        channel = (boxes[upper][1] - boxes[lower][3]) / units
        if abs(channel - channel_um) > 0.01:
            faults.append(f'channel between {upper} and {lower} is {channel:.2f} um, '
                          f'not {channel_um:g} um')

    # Back-to-back gaps, where no cell could be reached, must be blocked
    limit = round(targets['back_gap_um'] * units)
    gaps = 0
    for first in wrappers:
        for second in wrappers:
            low, high = boxes[first], boxes[second]
            spans = []
            if min(low[2], high[2]) > max(low[0], high[0]) and 0 < high[1] - low[3] <= limit:
                spans.append((max(low[0], high[0]), low[3], min(low[2], high[2]), high[1]))
            if min(low[3], high[3]) > max(low[1], high[1]) and 0 < high[0] - low[2] <= limit:
                spans.append((low[2], max(low[1], high[1]), high[0], min(low[3], high[3])))
            for gap in spans:
                gaps += 1
                if not any(inside(gap, blockage) for blockage in design['blockages']):
                    faults.append(f'gap between {first} and {second} has no placement blockage')
    figures['back_gaps'] = gaps

    for name, component in components.items():
        master = masters.get(component['master'])
        if not master or master['class'] != 'CORE':
            continue
        box = bbox(component, masters, units)
        for blockage in design['blockages']:
            if overlaps(box, blockage):
                faults.append(f'cell {name} lies in a keep-out')
                break


def check_pins(design, masters, targets, faults):
    units = design['units']
    die = design['die']
    pins = design['pins']
    order = targets['pin_edges']
    edges = {'west': [], 'north': [], 'south': [], 'east': []}
    for name, pin in pins.items():
        if pin['special']:
            if pin['layer'] != SUPPLY_PIN_LAYER:
                faults.append(f'supply pin {name} is on {pin["layer"]}, not {SUPPLY_PIN_LAYER}')
            continue
        if pin['at'] is None:
            faults.append(f'pin {name} is not placed')
            continue
        if pin['layer'] not in SIGNAL_LAYERS:
            faults.append(f'pin {name} is on {pin["layer"]}')
        x, y = pin['at']
        distances = {'west': x - die[0], 'east': die[2] - x, 'south': y - die[1], 'north': die[3] - y}
        edge = min(distances, key=distances.get)
        edges[edge].append((y if edge in ('west', 'east') else x, name))

    for edge, names in order.items():
        placed = [name for _, name in sorted(edges[edge])]
        expected = sorted((name for name in pins if not pins[name]['special']
                           and port_key(name)[0] in names),
                          key=lambda name: (names.index(port_key(name)[0]), port_key(name)[1]))
        if placed != expected:
            wrong = next((index for index, (a, b) in enumerate(zip(placed, expected)) if a != b),
                         min(len(placed), len(expected)))
            faults.append(f'{edge} edge order differs from position {wrong} on: '
                          f'{placed[wrong:wrong + 3]} where {expected[wrong:wrong + 3]} belong')
    for edge in sorted(set(edges) - set(order)):
        if edges[edge]:
            faults.append(f'pins on the {edge} edge: {[name for _, name in edges[edge]][:5]}')

    boxes = macro_boxes(design, masters, targets)

    def positions(ports, axis):
        return [pins[name]['at'][axis] for name in pins
                if port_key(name)[0] in ports and pins[name]['at'] and not pins[name]['special']]

    # Wide ports opposite their channels
    for rule in targets['pins_opposite_channels']:
        if any(wrapper not in boxes for pair in rule['pairs'] for wrapper in pair):
            continue
        reach = round(rule['reach_um'] * units)
        low = min(boxes[lower][3] for _, lower in rule['pairs']) - reach
        high = max(boxes[upper][1] for upper, _ in rule['pairs']) + reach
        found = positions(rule['ports'], 1)
        channels = ', '.join('/'.join(pair) for pair in rule['pairs'])
        if not found:
            faults.append(f'no {rule["label"]} pins')
        elif not (low <= min(found) and max(found) <= high):
            faults.append(f'{rule["label"]} pins at y {min(found) / units:.2f} to '
                          f'{max(found) / units:.2f} um are not opposite the channels of '
                          f'{channels} ({low / units:.2f} to {high / units:.2f} um)')

    # Ports over their macros
    for rule in targets['pins_over_macros']:
        if any(wrapper not in boxes for wrapper in rule['macros']):
            continue
        low = min(boxes[wrapper][0] for wrapper in rule['macros'])
        high = max(boxes[wrapper][2] for wrapper in rule['macros'])
        found = positions(rule['ports'], 0)
        if not found:
            faults.append(f'no {rule["label"]} pins')
        elif not (low <= min(found) and max(found) <= high):
            faults.append(f'{rule["label"]} pins at x {min(found) / units:.2f} to '
                          f'{max(found) / units:.2f} um are not over their macros '
                          f'({low / units:.2f} to {high / units:.2f} um)')

    # No pin where a macro against the same edge of the core blocks its route
    core = core_box(design)
    for edge in targets['pins_clear_of_edge_macros']:
        side, axis = {'west': (0, 1), 'south': (1, 0), 'east': (2, 1), 'north': (3, 0)}[edge]
        for wrapper, box in sorted(boxes.items()):
            if box[side] != core[side]:
                continue
            above = [name for position, name in sorted(edges[edge])
                     if box[axis] <= position <= box[axis + 2]]
            if above:
                faults.append(f'{edge} pins {above[:3]} lie over {wrapper}, which stands against '
                              f'the {edge} edge of the core')


def check_layers(design, settings, faults):
    low = settings.get('MIN_ROUTING_LAYER')
    high = settings.get('MAX_ROUTING_LAYER')
    if low not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        faults.append(f'routing layers {low} to {high}, not within Metal1 to Metal5')
    for name, net in design['nets'].items():
        above = net['layers'] - set(SIGNAL_LAYERS)
        if above:
            faults.append(f'net {name} is routed on {sorted(above)}')
            break
    for name, layers in design['special'].items():
        if not layers:
            faults.append(f'supply net {name} has no grid')
        extra = layers - GRID_LAYERS
        if extra:
            faults.append(f'supply net {name} uses {sorted(extra)}')
        for layer in GRID_LAYERS:
            if layer not in layers:
                faults.append(f'supply net {name} has no {layer}')


def check_scan(design, masters, chains_file, faults, figures):
    components = design['components']
    nets = design['nets']
    net_of = {}
    loads = {}
    driver = {}
    for name, net in nets.items():
        for instance, pin in net['terminals']:
            net_of[(instance, pin)] = name
            if instance == 'PIN':
                if port_key(pin)[0] != 'scan_out' and pin not in ('scan_out',):
                    driver.setdefault(name, ('PIN', pin))
                continue
            master = masters.get(components[instance]['master'], {'outputs': set()})
            if pin in master['outputs']:
                driver[name] = (instance, pin)
            else:
                loads.setdefault(name, []).append((instance, pin))

    def clock_root(instance):
        net = net_of.get((instance, 'CLK'))
        for _ in range(100):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == 'PIN':
                return pin
            master = components[source]['master']
            if CLOCK_GATE.match(master):
                net = net_of.get((source, 'CLK'))
            elif passes(master):
                net = net_of.get((source, 'A'))
            else:
                return None
        return None

    def passes(master):
        return BUFFER.match(master) or INVERTER.match(master)

    def next_stage(net):
        """Scan flops and lockup latches reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for instance, pin in loads.get(current, []):
                master = components[instance]['master']
                if (SCAN_FLOP.match(master) and pin == 'SCD') or (LOCKUP.match(master) and pin == 'D'):
                    found.append((instance, inversions % 2))
                elif passes(master):
                    output = 'Y' if INVERTER.match(master) else 'X'
                    pending.append((net_of.get((instance, output)),
                                    inversions + bool(INVERTER.match(master))))
        return found

    def reaches_port(net, port):
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if ('PIN', port) in nets[current]['terminals']:
                return inversions % 2 == 0
            for instance, pin in loads.get(current, []):
                master = components[instance]['master']
                if passes(master):
                    output = 'Y' if INVERTER.match(master) else 'X'
                    pending.append((net_of.get((instance, output)),
                                    inversions + bool(INVERTER.match(master))))
        return False

    flops = {name for name, component in components.items() if SCAN_FLOP.match(component['master'])}
    if not flops:
        faults.append('no scan flops')
        return
    plain = [name for name, component in components.items()
             if re.match(r'^sg13g2_dfrbpq?_\d$', component['master'])]
    if plain:
        faults.append(f'{len(plain)} flops without scan, such as {plain[0]}')

    scan_en = net_of.get(('PIN', 'scan_en'))
    for flop in sorted(flops):
        net = net_of.get((flop, 'SCE'))
        steps = 0
        while net is not None and net != scan_en and steps < 200:
            source = driver.get(net, (None, None))[0]
            net = net_of.get((source, 'A')) if source and source != 'PIN' else None
            steps += 1
        if net != scan_en:
            faults.append(f'scan enable of {flop} does not come from scan_en')
            break

    seen = set()
    lengths = []
    for chain in range(CHAIN_COUNT):
        start = net_of.get(('PIN', f'scan_in[{chain}]'))
        if start is None:
            faults.append(f'scan_in[{chain}] drives nothing')
            continue
        members = []
        domains = []
        current = start
        last = None
        while True:
            stages = next_stage(current)
            if not stages:
                break
            if len(stages) > 1:
                faults.append(f'chain {chain} forks after {last}')
                break
            stage, inverted = stages[0]
            if inverted:
                faults.append(f'chain {chain} inverts its data before {stage}')
            if LOCKUP.match(components[stage]['master']):
                domains.append(None)
                current = net_of.get((stage, 'Q'))
                continue
            if stage in seen:
                faults.append(f'{stage} lies on two chains')
                break
            seen.add(stage)
            members.append(stage)
            root = clock_root(stage)
            if domains and domains[-1] is not None and root != domains[-1]:
                faults.append(f'chain {chain} changes clock at {stage} without a lockup latch')
            domains.append(root)
            last = stage
            current = net_of.get((stage, 'Q'))
            if current is None:
                break
        lengths.append(len(members))
        if last is None:
            faults.append(f'chain {chain} is empty')
            continue
        if current is None or not reaches_port(current, f'scan_out[{chain}]'):
            faults.append(f'chain {chain} does not end on scan_out[{chain}]')
        functional = [(instance, pin) for instance, pin in loads.get(current, [])
                      if not passes(components[instance]['master'])]
        if len(functional) == 1 and functional[0][1] == 'D' and \
                SCAN_FLOP.match(components[functional[0][0]]['master']):
            faults.append(f'chain {chain} ends on {last}, which feeds only a flop (synchronizer stage)')

    missing = flops - seen
    if missing:
        faults.append(f'{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}')
    figures['chains'] = lengths

    listed = {}
    for line in open(chains_file):
        words = line.split()
        if words and words[0] == 'chain':
            listed.setdefault(int(words[1]), []).append(words[2].replace('\\', ''))
    if sum(len(members) for members in listed.values()) != len(seen):
        faults.append(f'{chains_file} lists {sum(len(m) for m in listed.values())} flops, '
                      f'the layout chains {len(seen)}')


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Hold a placed DEF to the floorplan and scan targets.')
    parser.add_argument('def_file')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--floorplan', required=True, help='make fragment written by flow/floorplan.py')
    parser.add_argument('--config', required=True, help='flow/config.mk')
    parser.add_argument('--chains', required=True, help='chain report of the stitching step')
    parser.add_argument('--targets', required=True, help="the product's floorplan targets (JSON)")
    parser.add_argument('--frozen-core', nargs=2, type=float, metavar=('WIDTH', 'HEIGHT'),
                        help='core size in um fixed at the RTL freeze')
    args = parser.parse_args()

    faults = []
    figures = {}
    try:
        masters = read_lef(args.lef)
        settings = read_make_settings([args.config, args.floorplan])
        targets = read_targets(args.targets)
        design = read_def(args.def_file)
        check_outline(design, masters, settings, targets, args.frozen_core, faults, figures)
        check_macros(design, masters, targets, faults, figures)
        check_pins(design, masters, targets, faults)
        check_layers(design, settings, faults)
        check_scan(design, masters, args.chains, faults, figures)
    except (OSError, KeyError, AttributeError, ValueError, TypeError) as error:
        print(f'check_floorplan: FAIL: could not read the inputs ({type(error).__name__}: {error})')
        return 1

    for name, value in figures.items():
        print(f'check_floorplan: {name:20} {value}')
    if faults:
        for fault in faults[:30]:
            print(f'check_floorplan: FAIL: {fault}')
        print(f'check_floorplan: FAIL, {len(faults)} faults')
        return 1
    print('check_floorplan: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
