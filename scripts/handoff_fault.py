#!/usr/bin/env python3
"""Faulty copies of hand-off files for the hand-off checks"""

import argparse
import pathlib
import re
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
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
