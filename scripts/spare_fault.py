#!/usr/bin/env python3
"""Faulty copy of a DEF for the spare check's own test"""

import argparse
import re
import sys

import numpy

import check_spares


def say(text):
    print(text, flush=True)


def worst_cluster(layout, spares, functional):
    """Cluster whose loss leaves a functional cell farthest from a spare flop"""
    flops = sorted((cluster, name) for name, (cluster, kind) in spares.items() if kind == "flop")
    if len(flops) < 2:
        raise RuntimeError("fewer than two clusters with a spare flop")
    points = numpy.array([layout.components[name].centre for name in functional])
    targets = numpy.array([layout.components[name].centre for _cluster, name in flops])
    best = (-1.0, None)
    for index, (cluster, _name) in enumerate(flops):
        others = numpy.delete(targets, index, axis=0)
        distances, _nearest = check_spares.nearest(points, others)
        best = max(best, (float(distances.max()), cluster))
    return best[1], best[0]


def net_statement(text, name):
    """Start and end of one net's statement in the DEF text"""
    match = re.search(rf"^\s*- {re.escape(name)}( |\n)", text, re.M)
    if match is None:
        raise RuntimeError(f"no net {name} in the text")
    end = text.index(";", match.end())
    return match.start(), end + 1


def move_pin(text, instance, pin, old_net, new_net):
    """Take one pin off its net and put it on another"""
    reference = f"( {instance} {pin} )"
    start, end = net_statement(text, old_net)
    statement = text[start:end]
    if statement.count(reference) != 1:
        raise RuntimeError(f"{reference} is not on {old_net} once")
    text = text[:start] + statement.replace(reference, "", 1) + text[end:]
    start, end = net_statement(text, new_net)
    header = re.match(rf"\s*- {re.escape(new_net)}", text[start:end])
    place = start + header.end()
    return text[:place] + " " + reference + text[place:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    macros = check_spares.read_lefs(arguments.lef)
    layout = check_spares.read_def(arguments.def_file)
    spares, ties, functional, _other = check_spares.read_cells(layout, macros, arguments.level)
    with open(arguments.def_file) as handle:
        text = handle.read()

    # Delete the cluster whose loss hurts most, with its tie net
    cluster, distance = worst_cluster(layout, spares, functional)
    names = [name for name, entry in spares.items() if entry[0] == cluster] + [ties[cluster]]
    for name in names:
        text, count = re.subn(rf"^\s*- {re.escape(name)} [^;]*;\n", "", text, count=1, flags=re.M)
        if count != 1:
            raise RuntimeError(f"no component {name} in the text")
    start, end = net_statement(text, f"spare_{cluster}_tie_lo")
    text = text[:start] + text[end:].lstrip(" ").removeprefix("\n")
    text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - len(names)} ;",
                  text, count=1, flags=re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda match: f"NETS {int(match.group(1)) - 1} ;", text, count=1, flags=re.M)
    say(f"spare fault: cluster {cluster} deleted ({len(names)} cells), the farthest cell now "
        f"{distance:.1f} um from a spare flop")

    # Take spares of the lowest remaining cluster off their tie net: onto a
    # logic net, a clock net and a scan net
    clocks = check_spares.clock_nets(layout, macros, set(spares) | set(ties.values()))
    scans = check_spares.scan_nets(layout, macros)
    target = min(entry[0] for entry in spares.values() if entry[0] != cluster)
    tie_net = f"spare_{target}_tie_lo"
    plain = next(name for name in sorted(layout.nets)
                 if name not in clocks and name not in scans and not name.startswith("spare_")
                 and layout.nets[name].use in (None, "SIGNAL") and layout.nets[name].pins)
    clock = min(clocks, key=lambda name: (layout.nets[name].use != "CLOCK", name))
    # One scan net that serves the chains alone, and one functional net that
    # also feeds a scan pin, which only a used spare may read
    spare_names = set(spares) | set(ties.values())
    scan_only = [name for name in sorted(scans) if not layout.nets[name].ports
                 and not check_spares.functional_load(layout, macros, name, spare_names)]
    scan_functional = [name for name in sorted(scans) if not layout.nets[name].ports
                       and check_spares.functional_load(layout, macros, name, spare_names)]
    if not scan_only or not scan_functional:
        raise RuntimeError(f"found {len(scan_only)} scan-only and {len(scan_functional)} functional scan nets")
    scan = scan_only[0]
    moves = [(f"spare_{target}_4_nand", "B", plain), (f"spare_{target}_0_inverter", "A", clock),
             (f"spare_{target}_2_buffer", "A", scan), (f"spare_{target}_3_buffer", "A", scan_functional[0])]
    for instance, pin, net in moves:
        if instance not in spares:
            raise RuntimeError(f"no spare {instance}")
        text = move_pin(text, instance, pin, tie_net, net)
        say(f"spare fault: {instance} {pin} moved from {tie_net} to {net}")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
