#!/usr/bin/env python3
"""Net splice and comparison of two DEF files"""

import argparse
import re
import sys

ROUTING_START = re.compile(r"\s\+ (ROUTED|FIXED|COVER|NOSHIELD)\s")
ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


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


def splice(args):
    base_lines, base_start, base_end, base_nets = read_nets(args.base)
    routed_lines, _, _, routed_nets = read_nets(args.routed)
    listed = read_net_list(args.nets)

    # Take nothing from a routing run that made vias of its own
    if via_section(base_lines, args.base) != via_section(routed_lines, args.routed):
        raise DefError(f"{args.routed}: the VIAS section differs from {args.base}")

    routed_text = {name: text for name, _, text in routed_nets}
    base_names = {name for name, _, _ in base_nets}
    replacement = {}
    for name in listed:
        if name not in base_names:
            raise DefError(f"{args.base}: listed net {name} is missing")
        if name not in routed_text:
            raise DefError(f"{args.routed}: listed net {name} is missing")
        replacement[name] = routed_text[name]

    # Replace the listed nets' statements whole, the rest stays as read
    output = base_lines[:base_start + 1]
    for name, number, text in base_nets:
        if name in replacement:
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
    print(f"def_splice: {len(listed)} nets from {args.routed} into {args.out}")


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


def compare(args):
    layers, routing_layers, vias = read_layers(args.lef)
    if args.top_layer not in layers:
        raise DefError(f"{args.lef}: no layer {args.top_layer}")
    allowed = set(layers[:layers.index(args.top_layer) + 1])
    listed = set(read_net_list(args.nets))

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
    for name in listed - set(base_names):
        failures.append(f"listed net {name} is not in {args.base}")

    # Held nets must match to the byte, listed nets keep their connections
    base_text = {name: text for name, _, text in base_nets}
    held = rerouted = 0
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
        if old_routing:
            old_layers, _, _ = read_routing(old_routing, vias, routing_layers, f"{args.base}: {name}")
            if old_layers - allowed:
                failures.append(f"listed net {name} had wires on {' '.join(sorted(old_layers - allowed))}")
        if connection_count(header) >= 2 and not routing:
            failures.append(f"listed net {name} is not routed")
        used_layers, _, net_length = read_routing(routing, vias, routing_layers, f"{args.result}: {name}")
        if used_layers - allowed:
            failures.append(f"listed net {name} uses {' '.join(sorted(used_layers - allowed))}")
        for layer, value in net_length.items():
            length[layer] = length.get(layer, 0) + value
        rerouted += routing != ""

    # A listed net that had wires above the top layer in the start layout
    # lost them in the patch, which changes the upper layers as well
    if args.start:
        start_lines, _, _, start_nets = read_nets(args.start)
        start_vias = dict(vias)
        start_vias.update(read_design_vias(start_lines, args.start))
        for name, number, text in start_nets:
            if name in listed:
                _, routing = split_statement(text)
                used_layers, _, _ = read_routing(routing, start_vias, routing_layers, f"{args.start}: {name}")
                if used_layers - allowed:
                    failures.append(f"listed net {name} had wires on "
                                    f"{' '.join(sorted(used_layers - allowed))} in {args.start}")

    units = 1000.0
    summary = " ".join(f"{layer} {value / units:.1f}" for layer, value in sorted(length.items()))
    print(f"def_compare: {compared_lines} lines outside NETS, {held} held nets, "
          f"{len(listed)} listed nets of which {rerouted} routed")
    print(f"def_compare: new wire in um: {summary or 'none'}")
    for failure in failures[:50]:
        print(f"def_compare: FAIL {failure}")
    if failures:
        print(f"def_compare: FAIL {len(failures)} differences")
        return 1
    lowest = next(layer for layer in layers if layer in routing_layers)
    print(f"def_compare: PASS {args.result} equals {args.base} but for the listed nets, "
          f"whose wires stay on {lowest} to {args.top_layer}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("--base", required=True)
    splice_command.add_argument("--routed", required=True)
    splice_command.add_argument("--nets", required=True)
    splice_command.add_argument("--out", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--base", required=True)
    compare_command.add_argument("--result", required=True)
    compare_command.add_argument("--nets", required=True)
    compare_command.add_argument("--lef", required=True)
    compare_command.add_argument("--top-layer", required=True)
    compare_command.add_argument("--start")
    args = parser.parse_args()
    try:
        if args.command == "splice":
            splice(args)
            return 0
        return compare(args)
    except (DefError, OSError, ValueError) as error:
        print(f"def_{args.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
