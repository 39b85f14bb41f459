#!/usr/bin/env python3
"""Ports of the hand-off views against the netlist's"""

import argparse
import pathlib
import re
import sys


def netlist_ports(path):
    """Return {port: direction} of the netlist's top module"""
    text = path.read_text()
    match = re.search(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"handoff_views: no module in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;",
                                                match.group(0), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        sys.exit(f"handoff_views: no port in {path}")
    return ports


def model_ports(path):
    """Return {pin: direction} of a Liberty model's signal pins"""
    ports = {}
    pin = None
    for line in path.read_text().splitlines():
        if re.match(r"\s*bus\s*\(", line):
            pin = None
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match:
            pin = match.group(1)
            if pin in ports:
                sys.exit(f"handoff_views: {path} has pin {pin} twice")
            ports[pin] = None
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match and pin is not None and ports[pin] is None:
            ports[pin] = match.group(1)
    return ports


def abstract_ports(path):
    """Return {pin: direction} of an abstract's signal pins"""
    ports = {}
    pin = None
    use = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
        if match:
            pin = match.group(1)
            if pin in ports:
                sys.exit(f"handoff_views: {path} has pin {pin} twice")
            ports[pin] = None
            continue
        match = re.match(r"\s*DIRECTION\s+(\w+)\s*;", line)
        if match and pin is not None:
            ports[pin] = match.group(1).lower()
        match = re.match(r"\s*USE\s+(\w+)\s*;", line)
        if match and pin is not None:
            use[pin] = match.group(1)
        if re.match(rf"\s*END\s+{re.escape(pin or '')}\s*$", line):
            pin = None
    return {name: direction for name, direction in ports.items() if use.get(name) not in ("POWER", "GROUND")}


def compare(view, found, expected):
    """Return the faults of one view against the netlist's ports"""
    faults = []
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    if missing:
        faults.append(f"{view} lacks {len(missing)} signal ports of the netlist, first {missing[0]}")
    if extra:
        faults.append(f"{view} has {len(extra)} ports that the netlist lacks, first {extra[0]}")
    if turned:
        faults.append(f"{view} gives {len(turned)} ports another direction, first {turned[0]} "
                      f"({found[turned[0]]}, not {expected[turned[0]]})")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path, help="hand-off netlist of the top")
    parser.add_argument("views", type=pathlib.Path, nargs="+", help="timing models (.lib) and abstracts (.lef)")
    parser.add_argument("--record", type=pathlib.Path, help="file that lists the views checked")
    args = parser.parse_args()

    expected = netlist_ports(args.netlist)
    faults = []
    lines = []
    for view in args.views:
        if not view.is_file():
            sys.exit(f"handoff_views: no view {view}")
        if view.suffix == ".lib":
            found = model_ports(view)
        elif view.suffix == ".lef":
            found = abstract_ports(view)
        else:
            sys.exit(f"handoff_views: {view} is neither a timing model nor an abstract")
        view_faults = compare(view.name, found, expected)
        faults += view_faults
        line = f"{view.name}: {len(found)} signal ports, {'FAIL' if view_faults else 'as the netlist'}"
        lines.append(line)
        print(f"handoff_views: {line}")

    if faults:
        for fault in faults:
            print(f"handoff_views: {fault}")
        sys.exit(f"handoff_views: FAIL, {len(faults)} faults against {args.netlist.name}")
    if args.record:
        args.record.write_text("\n".join(lines) + "\n")
    print(f"handoff_views: every view has the {len(expected)} ports of {args.netlist.name}")


if __name__ == "__main__":
    main()
