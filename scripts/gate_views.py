#!/usr/bin/env python3
"""Register views without the condition on clock gate arcs"""

import argparse
import pathlib
import re
import sys

# The condition under which a gate passes its clock: enable or test enable
OPEN = re.compile(r'\s*when\s*:\s*"\(ENA\)\s*\+\s*\(!ENA\s*\*\s*SE\)"\s*;\s*')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path, help="the kit's Liberty file")
    parser.add_argument("output", type=pathlib.Path, help="copy to write, outside the repository")
    args = parser.parse_args()

    # Drop that condition from the arcs of each clock gate's output pin
    kept = []
    depth = 0
    gate_pin = None
    timing = None
    removed = 0
    for line in args.source.read_text().split("\n"):
        if re.match(r"\s*pin\s*\(", line):
            gate_pin = None
            pin_depth = depth
        if re.match(r"\s*clock_gate_out_pin\s*:\s*true\s*;", line):
            gate_pin = pin_depth
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", line) and gate_pin is not None:
            timing = depth
        if timing is not None and OPEN.fullmatch(line):
            removed += 1
            continue
        kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing:
            timing = None
        if gate_pin is not None and depth <= gate_pin:
            gate_pin = None
    if depth != 0:
        sys.exit(f"gate_views: unbalanced braces in {args.source}")
    if removed == 0:
        sys.exit(f"gate_views: no condition on a clock gate arc in {args.source}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(kept))
    print(f"gate_views: {args.output.name} without {removed} clock gate arc conditions")


if __name__ == "__main__":
    main()
