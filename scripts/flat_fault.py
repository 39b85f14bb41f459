#!/usr/bin/env python3
"""Bad inputs for the flat timing checks."""

import argparse
import re
import sys


def slow_clock(source, target, factor):
    """Scale the wire resistance and capacitance of every clock net of a SPEF."""
    clock_name = re.compile(r"^(core_clk|clknet_\S+)$")
    clock_ids = set()
    scaled = 0
    in_clock_net = False
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if fields and fields[0].startswith("*") and fields[0][1:].isdigit() and len(fields) == 2:
                if clock_name.match(fields[1]):
                    clock_ids.add(fields[0])
            elif fields[:1] == ["*D_NET"]:
                in_clock_net = fields[1] in clock_ids
                section = None
                if in_clock_net:
                    scaled += 1
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
            elif fields[:1] == ["*END"]:
                in_clock_net = False
            elif fields[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
                section = fields[0]
            elif in_clock_net and section in ("*CAP", "*RES") and len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields) + "\n"
            writer.write(line)
    print(f"flat_fault: scaled {scaled} clock nets of {source} by {factor} into {target}")
    if scaled == 0:
        sys.exit("flat_fault: no clock net found")


def open_clock(source, target, count):
    """Move the clock pin of the first scan flops onto an undriven net."""
    cell = re.compile(r"^\s*SDFH\S+ (\S+)\s+\(")
    pin = re.compile(r"\.CLK\([^)]*\)")
    moved = []
    current = None
    with open(source) as reader:
        lines = reader.readlines()
    for number, line in enumerate(lines):
        found = cell.match(line)
        if found:
            current = found.group(1)
        if current and len(moved) < count and pin.search(line):
            lines[number] = pin.sub(".CLK(flat_fault_open_clock)", line)
            moved.append(current)
            current = None
    for number, line in enumerate(lines):
        if line.startswith(" wire "):
            lines.insert(number, " wire flat_fault_open_clock;\n")
            break
    with open(target, "w") as writer:
        writer.writelines(lines)
    print(f"flat_fault: clock pin of {', '.join(moved)} left open in {target}")
    if len(moved) < count:
        sys.exit("flat_fault: too few scan flops found")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    slow = commands.add_parser("slow-clock")
    slow.add_argument("source")
    slow.add_argument("target")
    slow.add_argument("--factor", type=float, default=8.0)
    opened = commands.add_parser("open-clock")
    opened.add_argument("source")
    opened.add_argument("target")
    opened.add_argument("--count", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.command == "slow-clock":
        slow_clock(arguments.source, arguments.target, arguments.factor)
    else:
        open_clock(arguments.source, arguments.target, arguments.count)


if __name__ == "__main__":
    main()
