#!/usr/bin/env python3
"""Net splice and comparison of two DEF files"""

import argparse
import re
import sys
from collections import Counter

ROUTING_START = re.compile(r"\s\+ (ROUTED|FIXED|COVER|NOSHIELD)\s")
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
BRANCH_PREFIX = "metal_branch_"


class DefError(Exception):
    pass


def read_lines(path):
    with open(path, newline="") as handle:
        return handle.read().splitlines(keepends=True)


def section_bounds(lines, name, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{name} \d+ ;", line):
            start = index
        elif start is not None and line.startswith(f"END {name}"):
            end = index
            break
    if start is None or end is None:
        raise DefError(f"{path}: no {name} section")
    return start, end


def read_nets(path):
    """Split the NETS section into statements, keeping every byte."""
    lines = read_lines(path)
    start, end = section_bounds(lines, "NETS", path)
    statements = []
    current = None
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if current is None:
            match = re.match(r"    - (\S+)", line)
            if not match:
                raise DefError(f"{path}:{number}: no net statement begins here: {line.strip()[:60]}")
            current = [match.group(1), number, line]
        else:
            current[2] += line
        if line.rstrip().endswith(";"):
            statements.append(tuple(current))
            current = None
    if current is not None:
        raise DefError(f"{path}:{current[1]}: net {current[0]} has no end")
    if "".join(text for _, _, text in statements) != "".join(lines[start + 1:end]):
        raise DefError(f"{path}: the net statements do not rebuild the NETS section")
    declared = int(lines[start].split()[1])
    if declared != len(statements):
        raise DefError(f"{path}: NETS declares {declared} nets, {len(statements)} found")
    names = [name for name, _, _ in statements]
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is declared twice")
    return lines, start, end, statements


def split_statement(text):
    """Connections and properties, and the routing, of one net."""
    match = ROUTING_START.search(text)
    if match is None:
        header, routing = text, ""
    else:
        header, routing = text[:match.start()], text[match.start():]
    header = header.rstrip().rstrip(";").rstrip()
    return header, routing


def connection_count(header):
    return len(re.findall(r"\(\s*\S+\s+\S+\s*\)", header))


def read_net_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path}: no nets listed")
    if len(set(names)) != len(names):
        raise DefError(f"{path}: a net is listed twice")
    return names


def via_section(lines, path):
    try:
        first, last = section_bounds(lines, "VIAS", path)
    except DefError:
        return []
    return lines[first:last + 1]


def path_box(element):
    """Centre line of a straight one-segment path, or None."""
    points = [index for index, word in enumerate(element) if word == "("]
    if len(points) != 2 or len(element) != points[1] + 4:
        return None
    x1, y1 = (int(value) for value in element[points[0] + 1:points[0] + 3])
    x2, y2 = (x1 if value == "*" else int(value) for value in element[points[1] + 1:points[1] + 2]), None
    x2 = next(x2)
    y2 = element[points[1] + 2]
    y2 = y1 if y2 == "*" else int(y2)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def inside(element, boxes):
    box = path_box(element)
    return box is not None and any(layer == element[0] and other[0] <= box[0] and box[2] <= other[2]
                                   and other[1] <= box[1] and box[3] <= other[3] for layer, other in boxes)


def splice(args):
    base_lines, base_start, base_end, base_nets = read_nets(args.base)
    routed_lines, _, _, routed_nets = read_nets(args.routed)
    listed = read_net_list(args.nets)

    # Take nothing from a routing run that made vias of its own
    if via_section(base_lines, args.base) != via_section(routed_lines, args.routed):
        raise DefError(f"{args.routed}: the VIAS section differs from {args.base}")

    routed_text = {name: text for name, _, text in routed_nets}
    base_text = {name: text for name, _, text in base_nets}
    kept = set()
    with open(args.plan) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["kept"]:
                kept.add(words[1])
    replacement = {}
    extended = 0
    for name in listed:
        if name not in base_text:
            raise DefError(f"{args.base}: listed net {name} is missing")
        if name in kept:
            # Append the new branch after the kept wiring
            branch = routed_text.get(BRANCH_PREFIX + name)
            if branch is None:
                continue
            header, routing = split_statement(base_text[name])
            _, branch_routing = split_statement(branch)
            if not routing or not branch_routing:
                raise DefError(f"{args.routed}: net {name} or its branch has no routing")
            # Leave out branch wires that lie on the kept wire, where the
            # router drew onto its pin
            old_elements = split_elements(routing)
            old_boxes = [(element[0], box) for element in old_elements if "RECT" not in element
                         for box in [path_box(element)] if box]
            new_elements = [element for element in split_elements(branch_routing)
                            if not inside(element, old_boxes)]
            elements = old_elements + new_elements
            replacement[name] = (f"{header}\n      + ROUTED "
                                 + "\n      NEW ".join(" ".join(element) for element in elements) + " ;\n")
            extended += 1
            continue
        if name not in routed_text:
            raise DefError(f"{args.routed}: listed net {name} is missing")
        replacement[name] = routed_text[name]

    # Replace the listed nets' statements whole, the rest stays as read
    output = base_lines[:base_start + 1]
    for name, number, text in base_nets:
        if name in replacement and name in kept:
            output.append(replacement[name])
        elif name in replacement:
            base_header, _ = split_statement(text)
            routed_header, _ = split_statement(replacement[name])
            if base_header != routed_header:
                raise DefError(f"{args.routed}: net {name} has other connections than in {args.base}")
            output.append(replacement[name])
        else:
            output.append(text)
    output.extend(base_lines[base_end:])
    with open(args.out, "w", newline="") as handle:
        handle.write("".join(output))
    print(f"def_splice: {len(listed) - len(kept)} nets from {args.routed} into {args.out}, "
          f"{extended} of {len(kept)} kept nets extended")


def read_layers(path):
    """Routing and cut layers in their order, and each via's layers."""
    layers = []
    routing_layers = set()
    vias = {}
    name = None
    via = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                name = words[1]
            elif words[0] == "TYPE" and name is not None:
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(name)
                if words[1] == "ROUTING":
                    routing_layers.add(name)
                name = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via is not None and words[0] == "LAYER":
                vias[via].add(words[1])
            elif via is not None and words[0] == "END" and words[1:2] == [via]:
                via = None
    if not layers:
        raise DefError(f"{path}: no routing layers")
    return layers, routing_layers, vias


def read_design_vias(lines, path):
    vias = {}
    try:
        start, end = section_bounds(lines, "VIAS", path)
    except DefError:
        return vias
    text = "".join(lines[start + 1:end])
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise DefError(f"{path}: unread via statement: {statement.strip()[:60]}")
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word in ("RECT", "POLYGON"):
                layers.add(words[index + 1])
        vias[words[1]] = layers
    return vias


def read_routing(routing, vias, routing_layers, where):
    """Layers, vias and wire length (DEF units) of one net's routing."""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    used_layers = set()
    used_vias = set()
    length = {}
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and tokens[index + 1] in ROUTING_KEYWORDS:
            index += 1
            word = "NEW"
        if word == "NEW":
            layer = tokens[index + 1]
            used_layers.add(layer)
            last = None
            index += 2
        elif word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                raise DefError(f"{where}: unread point {' '.join(values)}")
            point = [last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2])]
            if last is not None:
                length[layer] = length.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            index = close + 1
        elif word == "RECT":
            close = tokens.index(")", index)
            if close - index != 6:
                raise DefError(f"{where}: unread RECT")
            index = close + 1
        elif word == "MASK":
            index += 2
        elif word == ";":
            index += 1
        elif word in vias:
            used_vias.add(word)
            used_layers.update(vias[word])
            # A path goes on from a via on the via's other metal
            other = (vias[word] & routing_layers) - {layer}
            if len(other) != 1:
                raise DefError(f"{where}: via {word} does not leave {layer}")
            layer = other.pop()
            index += 1
        else:
            raise DefError(f"{where}: unread word {word}")
    return used_layers, used_vias, length


def read_geometry(paths):
    """Default widths, via shapes and macro pin shapes (DEF units) from LEFs."""
    widths = {}
    via_shapes = {}
    macros = {}
    for path in paths:
        layer = via = macro = pin = None
        in_port = False
        shape_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if macro is None and via is None and key == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif layer is not None and key == "WIDTH" and words[2:3] == [";"] and layer not in widths:
                    widths[layer] = round(float(words[1]) * 1000)
                elif layer is not None and key == "END" and words[1:2] == [layer]:
                    layer = None
                elif macro is None and key == "VIA" and len(words) >= 2:
                    via = words[1]
                    via_shapes[via] = []
                elif via is not None and key == "LAYER":
                    shape_layer = words[1]
                elif via is not None and key == "RECT":
                    via_shapes[via].append((shape_layer, scaled_rect(words[1:5])))
                elif via is not None and key == "END" and words[1:2] == [via]:
                    via = None
                elif key == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": (0, 0), "pins": {}}
                elif macro is not None and key == "SIZE":
                    macros[macro]["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                elif macro is not None and key == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif pin is not None and key == "PORT":
                    in_port = True
                elif in_port and key == "LAYER":
                    shape_layer = words[1]
                elif in_port and key == "RECT":
                    macros[macro]["pins"][pin].append((shape_layer, scaled_rect(words[1:5])))
                elif in_port and key == "END" and len(words) == 1:
                    in_port = False
                elif pin is not None and key == "END" and words[1:2] == [pin]:
                    pin = None
                elif macro is not None and key == "END" and words[1:2] == [macro]:
                    macro = None
    return widths, via_shapes, macros


def scaled_rect(values):
    x1, y1, x2, y2 = (round(float(value) * 1000) for value in values)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def read_components(lines, path, names):
    """Master, place and orientation of the named instances."""
    start, end = section_bounds(lines, "COMPONENTS", path)
    found = {}
    for line in lines[start + 1:end]:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1] in names:
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match is None:
                raise DefError(f"{path}: unread component {words[1]}")
            found[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    missing = set(names) - set(found)
    if missing:
        raise DefError(f"{path}: no placed component {sorted(missing)[0]}")
    return found


def pin_shapes(component, pin, macros):
    master, x, y, orient = component
    if master not in macros or pin not in macros[master]["pins"]:
        raise DefError(f"no LEF pin {master}/{pin}")
    width, height = macros[master]["size"]
    shapes = []
    for layer, (x1, y1, x2, y2) in macros[master]["pins"][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            raise DefError(f"orientation {orient} of {master} is not handled")
        shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
    return shapes


def connections(header):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)


def split_elements(routing):
    """One net's routing as a list of paths, each a list of words."""
    words = routing.split()
    elements = []
    index = 0
    while index < len(words):
        if words[index] == "+" and words[index + 1] in ROUTING_KEYWORDS:
            elements.append([])
            index += 2
        elif words[index] == "NEW":
            elements.append([])
            index += 1
        elif words[index] == ";":
            index += 1
        elif not elements:
            raise DefError(f"unread routing start {' '.join(words[:4])}")
        else:
            elements[-1].append(words[index])
            index += 1
    return elements


def element_shapes(element, widths, via_shapes, routing_layers, where):
    """Rectangles of one path, with their layers."""
    shapes = []
    layer = element[0]
    last = None
    index = 1
    while index < len(element):
        word = element[index]
        if word == "(":
            close = element.index(")", index)
            values = element[index + 1:close]
            point = [last[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2])]
            if last is not None and layer in widths:
                half = widths[layer] // 2
                extension = int(values[2]) if len(values) == 3 else half
                shapes.append((layer, (min(last[0], point[0]) - (extension if last[0] != point[0] else half),
                                       min(last[1], point[1]) - (extension if last[1] != point[1] else half),
                                       max(last[0], point[0]) + (extension if last[0] != point[0] else half),
                                       max(last[1], point[1]) + (extension if last[1] != point[1] else half))))
            last = point
            index = close + 1
        elif word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in element[index + 2:index + 6])
            shapes.append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            index += 7
        elif word == "MASK":
            index += 2
        elif word in via_shapes:
            for via_layer, (x1, y1, x2, y2) in via_shapes[word]:
                shapes.append((via_layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            other = {via_layer for via_layer, _ in via_shapes[word]} & routing_layers - {layer}
            if len(other) != 1:
                raise DefError(f"{where}: via {word} does not leave {layer}")
            layer = other.pop()
            index += 1
        else:
            raise DefError(f"{where}: unread word {word} (no shape for it)")
    return shapes


def touches(first, second):
    return any(layer == other_layer and box[0] <= other[2] and other[0] <= box[2]
               and box[1] <= other[3] and other[1] <= box[3]
               for layer, box in first for other_layer, other in second)


def element_layers(element, vias, routing_layers):
    layers = {element[0]}
    for word in element:
        if word in vias:
            layers.update(vias[word])
    return layers


def read_kinds(base_nets, start_nets, listed, vias, routing_layers, allowed):
    """Kind of each listed net: routed whole where it has no wires, as a new
    net has, or kept with its lost and gained pins against the start
    layout."""
    start_text = {name: text for name, _, text in start_nets}
    base_text = {name: text for name, _, text in base_nets}
    kinds = {}
    for name in listed:
        header, routing = split_statement(base_text[name])
        elements = split_elements(routing)
        high = [element for element in elements if element_layers(element, vias, routing_layers) - allowed]
        if not elements or name not in start_text:
            kinds[name] = ("whole", [], [])
            continue
        start_header, _ = split_statement(start_text[name])
        old_pins = connections(start_header)
        new_pins = connections(header)
        lost = [pin for pin in old_pins if pin not in new_pins]
        gained = [pin for pin in new_pins if pin not in old_pins]
        # A net with wires above the top layer keeps them
        if high:
            kinds[name] = ("kept", lost, gained)
        else:
            kinds[name] = ("whole", [], [])
    return kinds


def prune(name, elements, lost_shapes, kept_shapes, shapes, movable, wires):
    """Remove the branch that served only the lost pins, from the pins back
    to a branch point, another pin or a wire that must stay."""
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if touches(shapes[first], shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    removed = set()

    def joined(members, skip):
        if not members:
            return True
        members = list(members)
        seen = {members[0]}
        stack = [members[0]]
        while stack:
            current = stack.pop()
            for other in neighbours[current]:
                if other not in seen and other not in removed and other != skip:
                    seen.add(other)
                    stack.append(other)
        return all(member in seen for member in members)

    queue = [index for index in range(count) if touches(shapes[index], lost_shapes)]
    while queue:
        index = queue.pop(0)
        if index in removed or not movable[index] or touches(shapes[index], kept_shapes):
            continue
        # Keep the wire that lands on an upper via, whose enclosure alone
        # would break the minimum area. A via down from that wire goes,
        # or its lower enclosure is left alone.
        if wires[index] and any(not movable[other] for other in neighbours[index]):
            continue
        if not joined(neighbours[index] - removed, index):
            continue
        removed.add(index)
        queue.extend(sorted(neighbours[index] - removed))
    left = [index for index in range(count) if index not in removed and touches(shapes[index], lost_shapes)]
    if left:
        raise DefError(f"net {name} still touches a lost pin with {' '.join(elements[left[0]])}")
    return removed


def landing_patches(elements, shapes, movable, wires, removed, routing_layers):
    """Metal of each removed via under a landing wire, on the layers that it
    shares with what stays, so that the landing keeps its area."""
    patches = []
    staying = [index for index in range(len(elements)) if index not in removed]
    for index in sorted(removed):
        if wires[index] or not any(not movable[other] and touches(shapes[index], shapes[other]) for other in staying):
            continue
        x, y = int(elements[index][2]), int(elements[index][3])
        for layer, box in shapes[index]:
            if layer in routing_layers and any(touches([(layer, box)], shapes[other]) for other in staying):
                patches.append([layer, "(", str(x), str(y), ")", "RECT", "(", str(box[0] - x), str(box[1] - y),
                                str(box[2] - x), str(box[3] - y), ")"])
    return patches


def clear_pieces(box, avoid, reach):
    """The pieces of a wire's box along its length that lie farther than
    reach from every point to avoid."""
    along = 0 if box[2] - box[0] > box[3] - box[1] else 1
    pieces = [(box[along], box[along + 2])]
    for point in avoid:
        across = point[1 - along]
        if across < box[1 - along] - reach or across > box[3 - along] + reach:
            continue
        low, high = point[along] - reach, point[along] + reach
        pieces = [piece for start, end in pieces
                  for piece in ((start, min(end, low)), (max(start, high), end)) if piece[1] > piece[0]]
    result = []
    for start, end in pieces:
        if along == 0:
            result.append((start, box[1], end, box[3]))
        else:
            result.append((box[0], start, box[2], end))
    return result


def nearest_wire(pin, elements, shapes, layers, shortest, margin=150, avoid=(), reach=0):
    """Nearest point of a net's wires on the given layers to a pin, on a
    wire long enough to give the router a few ways onto it, and clear of
    the points where an earlier try left the router a marker."""
    boxes = [box for layer, box in pin]
    px = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) // 2
    py = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) // 2
    best = None
    for element, element_boxes in zip(elements, shapes):
        if element[0] not in layers or "RECT" in element:
            continue
        for layer, box in element_boxes:
            if layer != element[0]:
                continue
            # Keep the pin clear of the vias at the wire's ends
            if box[2] - box[0] > box[3] - box[1]:
                box = (box[0] + margin, box[1], box[2] - margin, box[3])
            else:
                box = (box[0], box[1] + margin, box[2], box[3] - margin)
            for piece in clear_pieces(box, avoid, reach):
                if max(piece[2] - piece[0], piece[3] - piece[1]) < shortest:
                    continue
                x = min(max(px, piece[0]), piece[2])
                y = min(max(py, piece[1]), piece[3])
                distance = abs(x - px) + abs(y - py)
                if best is None or distance < best[0]:
                    best = (distance, layer, piece, x, y)
    return best


def read_branch_avoid(path, units):
    """Points on a kept net's wires where a branch left the router a
    marker in an earlier try: lines 'branch NET X Y' in um."""
    avoid = {}
    if not path:
        return avoid
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] != "branch" or len(words) != 4:
                raise DefError(f"{path}:{number}: not a line 'branch NET X Y': {line.strip()}")
            avoid.setdefault(words[1], []).append((round(float(words[2]) * units), round(float(words[3]) * units)))
    return avoid


def trim(args):
    layers, routing_layers, vias = read_layers(args.lef[0])
    allowed = set(layers[:layers.index(args.top_layer) + 1])
    branch_layers = [layer for layer in layers[layers.index("M2"):layers.index(args.top_layer) + 1]
                     if layer in routing_layers]
    widths, via_shapes, macros = read_geometry(args.lef)
    listed = read_net_list(args.nets)
    base_lines, base_start, base_end, base_nets = read_nets(args.base)
    _, _, _, start_nets = read_nets(args.start)
    vias.update(read_design_vias(base_lines, args.base))
    kinds = read_kinds(base_nets, start_nets, listed, vias, routing_layers, allowed)

    instances = {instance for kind, lost, gained in kinds.values() for instance, _ in lost + gained}
    base_text = {name: text for name, _, text in base_nets}
    for name, (kind, lost, gained) in kinds.items():
        if kind == "kept":
            instances.update(instance for instance, _ in connections(split_statement(base_text[name])[0]))
    instances.discard("PIN")
    components = read_components(base_lines, args.base, instances)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "".join(base_lines[:200])).group(1))
    branch_avoid = read_branch_avoid(args.avoid, units)

    def shapes_of(pins):
        return [shape for instance, pin in pins if instance != "PIN"
                for shape in pin_shapes(components[instance], pin, macros)]

    plan = []
    replacement = {}
    counts = {"whole": 0, "trimmed": 0, "extended": 0}
    for name in listed:
        kind, lost, gained = kinds[name]
        if kind == "whole":
            counts["whole"] += 1
            plan.append(f"whole {name}")
            continue
        header, routing = split_statement(base_text[name])
        elements = split_elements(routing)
        shapes = [element_shapes(element, widths, via_shapes, routing_layers, f"{args.base}: {name}")
                  for element in elements]
        plan.append(f"kept {name}")
        if lost:
            movable = [not (element_layers(element, vias, routing_layers) - allowed) for element in elements]
            kept_pins = [pin for pin in connections(header) if pin not in gained]
            wires = [not any(word in vias for word in element[1:]) for element in elements]
            removed = prune(name, elements, shapes_of(lost), shapes_of(kept_pins), shapes, movable, wires)
            patches = landing_patches(elements, shapes, movable, wires, removed, routing_layers)
            elements = [element for index, element in enumerate(elements) if index not in removed] + patches
            shapes = [shape for index, shape in enumerate(shapes) if index not in removed] + [
                element_shapes(patch, widths, via_shapes, routing_layers, f"{args.base}: {name}") for patch in patches]
            replacement[name] = (f"{header}\n      + ROUTED " + "\n      NEW ".join(" ".join(element) for element in elements)
                                 + " ;\n")
            counts["trimmed"] += 1
            plan.append(f"trimmed {name}")
            print(f"def_trim: {name} lost {' '.join('/'.join(pin) for pin in lost)}, "
                  f"{len(removed)} of {len(removed) + len(elements)} paths pruned")
        avoid = branch_avoid.get(name, [])
        for instance, pin in gained:
            # Fall back to a short wire where the net has no long one low enough
            pin_boxes = shapes_of([(instance, pin)])
            best = (nearest_wire(pin_boxes, elements, shapes, branch_layers, args.shortest,
                                 avoid=avoid, reach=args.avoid_reach)
                    or nearest_wire(pin_boxes, elements, shapes, branch_layers, 0, 0,
                                    avoid=avoid, reach=args.avoid_reach))
            if best is None:
                raise DefError(f"net {name} has no wire on {branch_layers[0]} to {args.top_layer} for {instance}/{pin}")
            distance, layer, box, x, y = best
            window = args.window
            if box[2] - box[0] > box[3] - box[1]:
                box = (max(box[0], x - window), box[1], min(box[2], x + window), box[3])
            else:
                box = (box[0], max(box[1], y - window), box[2], min(box[3], y + window))
            plan.append(f"branch {name} {instance} {pin} {layer} {' '.join(str(value) for value in box)} {distance}")
            print(f"def_trim: {name} gained {instance}/{pin}, {distance / 1000.0:.1f} um from its wire on {layer}")
        counts["extended"] += bool(gained)

    output = base_lines[:base_start + 1]
    for name, number, text in base_nets:
        output.append(replacement.get(name, text))
    output.extend(base_lines[base_end:])
    with open(args.out, "w", newline="") as handle:
        handle.write("".join(output))
    with open(args.plan, "w") as handle:
        handle.write("\n".join(plan) + "\n")
    print(f"def_trim: {counts['whole']} nets to route whole, {len(listed) - counts['whole']} keep wires above "
          f"{args.top_layer}: {counts['trimmed']} trimmed, {counts['extended']} to extend")


def compare(args):
    layers, routing_layers, vias = read_layers(args.lef[0])
    if args.top_layer not in layers:
        raise DefError(f"{args.lef[0]}: no layer {args.top_layer}")
    allowed = set(layers[:layers.index(args.top_layer) + 1])
    listed = read_net_list(args.nets)

    base_lines, base_start, base_end, base_nets = read_nets(args.base)
    result_lines, result_start, result_end, result_nets = read_nets(args.result)
    vias.update(read_design_vias(base_lines, args.base))
    failures = []

    # Everything outside the nets' statements: header, components, pins,
    # blockages, special nets and fill
    outside = [(0, base_lines[:base_start + 1], result_lines[:result_start + 1]),
               (base_end, base_lines[base_end:], result_lines[result_end:])]
    compared_lines = 0
    for first, base_part, result_part in outside:
        compared_lines += len(base_part)
        if base_part != result_part:
            for offset, (old, new) in enumerate(zip(base_part, result_part)):
                if old != new:
                    failures.append(f"line {first + offset + 1} outside NETS differs: "
                                    f"{old.strip()[:100]} | {new.strip()[:100]}")
                    break
            else:
                failures.append("a part outside NETS differs in length")

    base_names = [name for name, _, _ in base_nets]
    result_names = [name for name, _, _ in result_nets]
    if base_names != result_names:
        failures.append("the nets or their order differ")
    for name in set(listed) - set(base_names):
        failures.append(f"listed net {name} is not in {args.base}")
    listed = [name for name in listed if name in base_names]

    # Sort the listed nets into those routed whole and those that keep
    # wires above the top layer, with their pins against the start layout
    start_nets = []
    if args.start:
        start_lines, _, _, start_nets = read_nets(args.start)
        vias.update(read_design_vias(start_lines, args.start))
    kept_names = []
    for name, _, text in base_nets:
        if name in listed:
            _, routing = split_statement(text)
            if split_elements(routing):
                kept_names.append(name)
    if kept_names and not args.start:
        raise DefError(f"{len(kept_names)} listed nets keep wires above {args.top_layer}, "
                       f"and no start layout was given to compare them with")
    kinds = read_kinds(base_nets, start_nets, kept_names, vias, routing_layers, allowed) if kept_names else {}
    kinds = {name: kind for name, kind in kinds.items() if kind[0] == "kept"}

    # Held nets must match to the byte, listed nets keep their connections
    base_text = {name: text for name, _, text in base_nets}
    result_text = {name: text for name, _, text in result_nets}
    held = rerouted = trimmed = extended = 0
    length = {}
    for name, number, text in result_nets:
        old = base_text.get(name)
        if old is None:
            continue
        if name not in listed:
            if text != old:
                failures.append(f"held net {name} changed (line {number})")
            held += 1
            continue
        old_header, old_routing = split_statement(old)
        header, routing = split_statement(text)
        if header != old_header:
            failures.append(f"listed net {name} has other connections")
        if connection_count(header) >= 2 and not routing:
            failures.append(f"listed net {name} is not routed")
        new_elements = split_elements(routing) if routing else []
        if name in kinds:
            # Old wiring stays but for pieces on the top layer and below
            old_keys = Counter(" ".join(element) for element in split_elements(old_routing))
            new_keys = Counter(" ".join(element) for element in new_elements)
            for key in (old_keys - new_keys):
                if element_layers(key.split(), vias, routing_layers) - allowed:
                    failures.append(f"kept net {name} lost {key}")
            added = []
            for key in (new_keys - old_keys).elements():
                added.append(key.split())
                if element_layers(key.split(), vias, routing_layers) - allowed:
                    failures.append(f"kept net {name} gained {key}")
            trimmed += bool(old_keys - new_keys)
            extended += bool(added)
            _, _, net_length = read_routing("+ ROUTED " + " NEW ".join(" ".join(element) for element in added),
                                            vias, routing_layers, f"{args.result}: {name}") if added else (0, 0, {})
        else:
            if old_routing:
                old_layers, _, _ = read_routing(old_routing, vias, routing_layers, f"{args.base}: {name}")
                if old_layers - allowed:
                    failures.append(f"listed net {name} had wires on {' '.join(sorted(old_layers - allowed))}")
            used_layers, _, net_length = read_routing(routing, vias, routing_layers, f"{args.result}: {name}")
            if used_layers - allowed:
                failures.append(f"listed net {name} uses {' '.join(sorted(used_layers - allowed))}")
            rerouted += routing != ""
        for layer, value in net_length.items():
            length[layer] = length.get(layer, 0) + value

    # Every listed net keeps exactly its start wires above the top layer
    if args.start:
        start_text = {name: text for name, _, text in start_nets}
        for name in listed:
            high = []
            for text in (start_text.get(name, ""), result_text.get(name, "")):
                _, routing = split_statement(text)
                elements = split_elements(routing) if routing else []
                high.append(Counter(" ".join(element) for element in elements
                                    if element_layers(element, vias, routing_layers) - allowed))
            if high[0] != high[1]:
                changed = list((high[0] - high[1]) + (high[1] - high[0]))
                failures.append(f"listed net {name} changed above {args.top_layer} against {args.start}: "
                                f"{changed[0]}")

    # A kept net that lost a pin must no longer touch it
    lost_pins = {name: lost for name, (_, lost, _) in kinds.items() if lost}
    if lost_pins:
        widths, via_shapes, macros = read_geometry(args.lef)
        instances = {instance for lost in lost_pins.values() for instance, _ in lost}
        components = read_components(result_lines, args.result, instances)
        for name, lost in lost_pins.items():
            pins = [shape for instance, pin in lost for shape in pin_shapes(components[instance], pin, macros)]
            _, routing = split_statement(result_text[name])
            for element in split_elements(routing):
                if touches(element_shapes(element, widths, via_shapes, routing_layers, name), pins):
                    failures.append(f"kept net {name} still touches its lost pin with {' '.join(element)}")

    units = 1000.0
    summary = " ".join(f"{layer} {value / units:.1f}" for layer, value in sorted(length.items()))
    print(f"def_compare: {compared_lines} lines outside NETS, {held} held nets, "
          f"{len(listed)} listed nets of which {rerouted} routed whole and {len(kinds)} kept above {args.top_layer} "
          f"({trimmed} trimmed, {extended} extended)")
    print(f"def_compare: new wire in um: {summary or 'none'}")
    for failure in failures[:50]:
        print(f"def_compare: FAIL {failure}")
    if failures:
        print(f"def_compare: FAIL {len(failures)} differences")
        return 1
    lowest = next(layer for layer in layers if layer in routing_layers)
    print(f"def_compare: PASS {args.result} equals {args.base} but for the listed nets, "
          f"whose changed wires stay on {lowest} to {args.top_layer}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("--base", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--nets", required=True)
    splice_command.add_argument("--out", required=True)
    splice_command.add_argument("--plan", required=True)
    trim_command = commands.add_parser("trim")
    trim_command.add_argument("--base", required=True)
    trim_command.add_argument("--start", required=True)
    trim_command.add_argument("--nets", required=True)
    trim_command.add_argument("--lef", required=True, nargs="+")
    trim_command.add_argument("--top-layer", required=True)
    trim_command.add_argument("--window", type=int, default=2000)
    trim_command.add_argument("--shortest", type=int, default=200)
    trim_command.add_argument("--avoid", help="points where a branch must not join its kept net")
    trim_command.add_argument("--avoid-reach", type=int, default=1500)
    trim_command.add_argument("--out", required=True)
    trim_command.add_argument("--plan", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--base", required=True)
    compare_command.add_argument("--result", required=True)
    compare_command.add_argument("--nets", required=True)
    compare_command.add_argument("--lef", required=True, nargs="+")
    compare_command.add_argument("--top-layer", required=True)
    compare_command.add_argument("--start")
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args)
            return 0
        if args.command == "trim":
            trim(args)
            return 0
        return compare(args)
    except (DefError, OSError, ValueError) as error:
        print(f"def_{args.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
