#!/usr/bin/env python3
"""Faulty copies of hand-off files for the hand-off checks"""

import argparse
import pathlib
import re
import shutil
import sys


def drop_pin(args):
    """Copy a timing model without one pin's group"""
    lines = args.model.read_text().split("\n")
    start = next((number for number, line in enumerate(lines)
                  if re.fullmatch(rf'\s*pin\s*\(\s*"{re.escape(args.pin)}"\s*\)\s*\{{\s*', line)), None)
    if start is None:
        sys.exit(f"fault: no pin {args.pin} in {args.model}")
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    args.output.write_text("\n".join(lines[:start] + lines[end + 1:]))
    print(f"fault: {args.output} without pin {args.pin}, lines {start + 1} to {end + 1}")


def double_m7(args):
    """Copy an abstract that closes M7 twice"""
    text = args.abstract.read_text()
    obs = text.find("\n  OBS\n")
    block = re.search(r"\n\s*LAYER M7 ;\n\s*RECT[^\n]*\n", text[obs:]) if obs >= 0 else None
    if block is None:
        sys.exit(f"fault: no closed M7 layer in {args.abstract}")
    at = obs + block.end()
    args.output.write_text(text[:at] + block.group(0)[1:] + text[at:])
    print(f"fault: {args.output} closes M7 twice")


def move_reference(args):
    """Copy constraints whose budgets of one clock count from its latest register"""
    values = None
    for line in args.reference.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == args.clock and len(fields) == 9:
            values = fields
    if values is None:
        sys.exit(f"fault: no reference of {args.clock} in {args.reference}")
    register, latency, latest, latest_time = values[1], float(values[2]), values[7], float(values[8])
    if args.output.exists():
        shutil.rmtree(args.output)
    shutil.copytree(args.sdc, args.output)
    path = args.output / "port_reference.sdc"
    text = path.read_text()
    pattern = re.compile(rf"(\n    {args.corner} \{{\n(?:        .*\n)*?        {re.escape(args.clock)} \{{register \{{)"
                         rf"{re.escape(register)}(\}} latency_ps )[-\d.]+")
    text, count = pattern.subn(lambda match: f"{match.group(1)}{latest}{match.group(2)}{latest_time:.3f}", text)
    if count != 1:
        sys.exit(f"fault: {register} of {args.clock} at {args.corner} not found in {path}")
    path.write_text(text)
    print(f"fault: {args.clock} at {args.corner} counts from {latest} ({latest_time:.1f} ps), "
          f"not {register} ({latency:.1f} ps)")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    command = commands.add_parser("drop-pin", help=drop_pin.__doc__)
    command.add_argument("model", type=pathlib.Path)
    command.add_argument("pin")
    command.add_argument("output", type=pathlib.Path)
    command.set_defaults(run=drop_pin)
    command = commands.add_parser("double-m7", help=double_m7.__doc__)
    command.add_argument("abstract", type=pathlib.Path)
    command.add_argument("output", type=pathlib.Path)
    command.set_defaults(run=double_m7)
    command = commands.add_parser("move-reference", help=move_reference.__doc__)
    command.add_argument("sdc", type=pathlib.Path, help="hand-off constraints folder")
    command.add_argument("reference", type=pathlib.Path, help="reference registers of the corner")
    command.add_argument("corner")
    command.add_argument("clock")
    command.add_argument("output", type=pathlib.Path)
    command.set_defaults(run=move_reference)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
