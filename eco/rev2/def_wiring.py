#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# def_wiring.py    Wiring of changed nets between DEF files
# -----------------------------------------------------------------------------

"""Trims, taps and splices the regular wiring of the nets that rev2 changes.

prune:  keeps the base wiring of each changed net where it still joins the
        net's pins, picks the point of that wiring nearest to the pins that
        the net gained (the tap), and writes the DEF for the routing step.
splice: adds the routed branches to the kept wiring and writes the final
        DEF, in which every other net and every other section is the base's
        text unchanged.
"""

import argparse
import re
import sys

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TAP_LAYERS = ["Metal2", "Metal3", "Metal4"]


def fail(message):
    print(f"ERROR def_wiring: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# DEF text
# -----------------------------------------------------------------------------

def split_def(text):
    """Head up to the NETS entries, the entries by name, and the tail."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail("no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return text[:start.end()], entries, order, text[end.start():]


def join_def(head, entries, order, tail):
    return head + "".join(entries[name] for name in order) + tail


def split_entry(chunk):
    """Connection part and the list of wiring elements of one net."""
    match = re.search(r"\n\s*\+ ROUTED ", chunk)
    if not match:
        return chunk.rstrip().rstrip(";").rstrip(), []
    head = chunk[:match.start()]
    wiring = chunk[match.end():].rstrip().rstrip(";").rstrip()
    elements = [element.strip() for element in re.split(r"\n\s*NEW ", wiring)]
    return head, elements


def make_entry(head, elements):
    if not elements:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + elements[0]]
    lines += ["      NEW " + element for element in elements[1:]]
    return "\n".join(lines) + " ;\n"


# -----------------------------------------------------------------------------
# Geometry of one wiring element
# -----------------------------------------------------------------------------

def via_layers(def_text, lef_paths):
    """Bottom and top routing layer of every via that the DEF may name."""
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1\b", text, re.M | re.S | re.I):
            names = [name for name in re.findall(r"LAYER\s+(\S+)\s*;", match.group(0))
                     if name in ROUTING_LAYERS]
            if names:
                order = sorted(set(names), key=ROUTING_LAYERS.index)
                layers[match.group(1)] = (order[0], order[-1])
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if vias:
        for match in re.finditer(r"- (\S+)(.*?);", vias.group(1), re.S):
            names = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", match.group(2))
            if names:
                layers[match.group(1)] = (names.group(1), names.group(2))
    return layers


def element_shapes(element, vias):
    """Segments (layer, x1, y1, x2, y2) and via sites (bottom, top, x, y)."""
    tokens = re.findall(r"\(\s*[^)]*\)|\S+", element)
    layer = tokens[0]
    segments = []
    sites = []
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token.startswith("("):
            fields = token.strip("()").split()
            x = last[0] if fields[0] == "*" else int(fields[0])
            y = last[1] if fields[1] == "*" else int(fields[1])
            if last is not None and (x, y) != last:
                segments.append((layer, last[0], last[1], x, y))
            last = (x, y)
        elif token == "RECT":
            segments.append((layer, last[0], last[1], last[0], last[1]))
            index += 1
        elif token in ("MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
            if token in ("MASK", "TAPERRULE", "STYLE"):
                index += 1
        elif token in vias:
            bottom, top = vias[token]
            sites.append((bottom, top, last[0], last[1]))
            layer = top if layer == bottom else bottom
        else:
            fail(f"unread wiring token {token} in: {element}")
        index += 1
    if last is not None and not segments and not sites:
        segments.append((layer, last[0], last[1], last[0], last[1]))
    return segments, sites


def on_segment(layer, x, y, segment):
    seg_layer, x1, y1, x2, y2 = segment
    return (layer == seg_layer and min(x1, x2) <= x <= max(x1, x2)
            and min(y1, y2) <= y <= max(y1, y2))


def contacts(shapes):
    """Every (layer, x, y) at which an element can meet another."""
    segments, sites = shapes
    points = []
    for layer, x1, y1, x2, y2 in segments:
        points += [(layer, x1, y1), (layer, x2, y2)]
    for bottom, top, x, y in sites:
        points += [(bottom, x, y), (top, x, y)]
    return points


def touches(shapes_a, shapes_b):
    for layer, x, y in contacts(shapes_a):
        if any(on_segment(layer, x, y, segment) for segment in shapes_b[0]):
            return True
        if any((layer, x, y) in ((bottom, sx, sy), (top, sx, sy))
               for bottom, top, sx, sy in shapes_b[1]):
            return True
    for layer, x, y in contacts(shapes_b):
        if any(on_segment(layer, x, y, segment) for segment in shapes_a[0]):
            return True
    return False


def on_pin(shapes, box):
    """An element meets a cell pin where it has a Metal1 point in its box."""
    x1, y1, x2, y2 = box
    for layer, x, y in contacts(shapes):
        if layer == "Metal1" and x1 <= x <= x2 and y1 <= y <= y2:
            return True
    return False


# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------

def read_changes(path):
    nets = {}
    name = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "net":
            name = fields[1]
            nets[name] = {"gained": [], "lost": [], "pins": {}, "lost_boxes": []}
        elif fields[0] in ("gained", "lost"):
            nets[name][fields[0]].append(fields[1])
            if fields[0] == "lost":
                nets[name]["lost_boxes"].append(tuple(int(value) for value in fields[2:6]))
        elif fields[0] == "pin":
            nets[name]["pins"][fields[1]] = tuple(int(value) for value in fields[2:6])
    return nets


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]") if "\\" not in name else name


def prune(name, elements, shapes, groups):
    """Keeps the elements on the paths that join the anchor groups (the
    pins that stay and the tap), and the patches that sit on them."""
    count = len(elements)
    neighbours = {index: set() for index in range(count)}
    for a in range(count):
        for b in range(a + 1, count):
            if touches(shapes[a], shapes[b]):
                neighbours[a].add(b)
                neighbours[b].add(a)
    groups = [group for group in groups if group]
    kept = set(groups[0]) if groups else set()
    for group in groups[1:]:
        if group & kept:
            continue
        parent = {index: None for index in kept}
        queue = list(kept)
        found = None
        while queue and found is None:
            next_queue = []
            for index in queue:
                for other in sorted(neighbours[index]):
                    if other not in parent:
                        parent[other] = index
                        if other in group:
                            found = other
                            break
                        next_queue.append(other)
                if found is not None:
                    break
            queue = next_queue
        if found is None:
            fail(f"the kept wiring of {name} does not join every pin that stays")
        while found is not None and found not in kept:
            kept.add(found)
            found = parent[found]
    # Patches fill notches and minimum areas of the wires they sit on
    points = {point for index in kept for point in contacts(shapes[index])}
    wires = [segment for index in kept for segment in shapes[index][0]]
    for index in range(count):
        segments, sites = shapes[index]
        if index not in kept and not sites and all(
                x1 == x2 and y1 == y2 and ((layer, x1, y1) in points
                                           or any(on_segment(layer, x1, y1, wire) for wire in wires))
                for layer, x1, y1, x2, y2 in segments):
            kept.add(index)
    return sorted(kept)


def nearest_tap(elements, shapes, target):
    tx, ty = target
    best = None
    for index, (segments, _) in enumerate(shapes):
        for layer, x1, y1, x2, y2 in segments:
            if layer not in TAP_LAYERS or (x1 == x2 and y1 == y2):
                continue
            x = min(max(tx, min(x1, x2)), max(x1, x2))
            y = min(max(ty, min(y1, y2)), max(y1, y2))
            distance = abs(x - tx) + abs(y - ty)
            if best is None or distance < best[0]:
                best = (distance, index, layer, x, y)
    return best


def command_prune(args):
    text = open(args.edited).read()
    vias = via_layers(text, args.lef)
    head, entries, order, tail = split_def(text)
    changes = read_changes(args.changed)
    taps = []
    report = []
    for name, change in sorted(changes.items()):
        key = def_name(name)
        if key not in entries:
            fail(f"changed net {name} is not in the edited DEF")
        connection, elements = split_entry(entries[key])
        if not elements:
            report.append(f"{name}: no base wiring, {len(change['pins'])} pins")
            continue
        shapes = [element_shapes(element, vias) for element in elements]
        gained = [pin for pin in change["gained"] if pin in change["pins"]]
        kept_pins = [box for pin, box in change["pins"].items() if pin not in gained]
        # Pin boxes overlap where cell pins are not rectangles, so every
        # element on a pin that stays is kept, each joined to the rest
        groups = [{index} for index, shape in enumerate(shapes)
                  if any(on_pin(shape, box) for box in kept_pins)]
        tap = None
        if gained:
            boxes = [change["pins"][pin] for pin in gained]
            centre = (sum((box[0] + box[2]) // 2 for box in boxes) // len(boxes),
                      sum((box[1] + box[3]) // 2 for box in boxes) // len(boxes))
            tap = nearest_tap(elements, shapes, centre)
            if tap is None:
                fail(f"{name} has no wiring on {', '.join(TAP_LAYERS)} to tap")
            groups.append({tap[1]})
        # Wiring on Metal5 and above stays as the base has it, so each such
        # element is kept with the path that joins it to the pins
        held = [index for index, (segments, sites) in enumerate(shapes)
                if any(layer not in ROUTING_LAYERS[:4] for layer, *_ in segments)
                or any(top not in ROUTING_LAYERS[:4] for _, top, _, _ in sites)]
        # A via up to Metal5 keeps the Metal4 wire below it, which gives its
        # Metal4 enclosure the minimum area
        held += [index for index, (segments, _) in enumerate(shapes)
                 if index not in held and any(layer == "Metal4" and (x1, y1) != (x2, y2)
                                              for layer, x1, y1, x2, y2 in segments)
                 and any(touches(shapes[index], shapes[via]) for via in held)]
        groups += [{index} for index in held]
        alive = prune(name, elements, shapes, groups)
        dropped = len(elements) - len(alive)
        if tap is not None and tap[1] not in alive:
            fail(f"the tap of {name} was pruned")
        entries[key] = make_entry(connection, [elements[index] for index in alive])
        if tap is not None:
            taps.append(f"{name} {tap[2]} {tap[3]} {tap[4]}")
        report.append(f"{name}: {len(elements)} base elements, {dropped} dropped"
                      + (f", tap on {tap[2]} at {tap[3]} {tap[4]}, {tap[0] / 1000:.1f} um from the new pins"
                         if tap else ""))
    open(args.out, "w").write(join_def(head, entries, order, tail))
    open(args.taps, "w").write("\n".join(taps) + "\n")
    print("\n".join(report))


def command_splice(args):
    pruned_text = open(args.pruned).read()
    head, entries, order, tail = split_def(pruned_text)
    _, branches, _, _ = split_def(open(args.branches).read())
    changes = read_changes(args.changed)
    for name in sorted(changes):
        key = def_name(name)
        connection, kept = split_entry(entries[key])
        _, routed = split_entry(branches[key])
        if len(changes[name]["pins"]) > 1 and not kept + routed:
            fail(f"{name} has pins to join and no wiring")
        entries[key] = make_entry(connection, kept + routed)
        print(f"{name}: {len(kept)} base elements kept, {len(routed)} routed")
    open(args.out, "w").write(join_def(head, entries, order, tail))


def command_compare(args):
    """Every net but the changed ones, and every other section, as in the base."""
    # The layout tool's provenance comment is not part of the layout
    def read(path):
        return "".join(line for line in open(path) if not line.startswith("#"))
    base = split_def(read(args.base))
    final = split_def(read(args.final))
    changed = {def_name(name) for name in read_changes(args.changed)}
    problems = []
    if base[0] != final[0]:
        problems.append("the sections before NETS differ")
    if base[3] != final[3]:
        problems.append("the sections after NETS differ")
    if base[2] != final[2]:
        problems.append("the nets are not the same in the same order")
    for name in base[2]:
        if name not in changed and base[1][name] != final[1].get(name):
            problems.append(f"net {name} differs")
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    print(f"compare: {len(base[2]) - len(changed)} nets unchanged, {len(changed)} changed, "
          f"{len(problems)} problems")
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prune")
    command.add_argument("edited")
    command.add_argument("changed")
    command.add_argument("--lef", action="append", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--taps", required=True)
    command = commands.add_parser("splice")
    command.add_argument("pruned")
    command.add_argument("branches")
    command.add_argument("changed")
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare")
    command.add_argument("base")
    command.add_argument("final")
    command.add_argument("changed")
    args = parser.parse_args()
    {"prune": command_prune, "splice": command_splice, "compare": command_compare}[args.command](args)


if __name__ == "__main__":
    main()
