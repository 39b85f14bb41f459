#!/usr/bin/env python3
"""Hand-off constraints of one revision, by mode"""

import argparse
import pathlib
import re
import shutil
import sys
import tomllib

SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
HELPER = "/opt/signoff/sdc.tcl"


def sourced_files(path, seen):
    """Return the files that path sources from its own folder, depth first"""
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not re.match(r"^\s*source\b", line):
            continue
        match = SIBLING.match(line)
        if match:
            child = path.parent / match.group(1)
            if not child.is_file():
                sys.exit(f"handoff_sdc: {path}:{number} sources {child}, which does not exist")
            if child.name not in seen:
                seen.add(child.name)
                found.append(child)
                found.extend(sourced_files(child, seen))
        elif line.split()[1:] == [HELPER]:
            continue
        else:
            sys.exit(f"handoff_sdc: {path}:{number} sources a file that is neither a sibling nor the sign-off helper: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=pathlib.Path, help="sign-off configuration of the revision")
    parser.add_argument("output", type=pathlib.Path, help="folder for the constraints")
    args = parser.parse_args()

    # Read the modes that sign-off times
    config = tomllib.loads(args.config.read_text())
    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"handoff_sdc: {args.config} lists no mode")

    # Collect each mode's files and the files that they source
    copies = {}
    lines = []
    for mode in modes:
        read = [pathlib.Path(name) for name in mode["sdc"]]
        seen = {path.name for path in read}
        sourced = []
        for path in read:
            if not path.is_file():
                sys.exit(f"handoff_sdc: mode {mode['name']} names {path}, which does not exist")
            sourced.extend(sourced_files(path, seen))
        for path in read + sourced:
            if copies.setdefault(path.name, path) != path:
                sys.exit(f"handoff_sdc: two files named {path.name}")
        line = f"{mode['name']}: {', then '.join(path.name for path in read)}."
        if sourced:
            names = [path.name for path in sourced]
            listed = names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"
            line += f" {'It sources' if len(read) == 1 else 'They source'} {listed}."
        lines.append(line)
        print(f"handoff_sdc: {line}")

    # Copy them, with a note of which files make each mode
    if args.output.exists():
        shutil.rmtree(args.output)
    args.output.mkdir(parents=True)
    for name, path in sorted(copies.items()):
        shutil.copyfile(path, args.output / name)
    note = [
        f"Constraints of each mode, copied by scripts/handoff_sdc.py from the committed",
        f"files that {args.config} times. Read the files of a mode in the order given,",
        "from this folder.",
        "",
        *lines,
        "",
        f"Each mode sources {HELPER} for at_mean_arrival, which counts the port",
        "budgets from the mean clock arrival at the block's registers.",
    ]
    (args.output / "modes.txt").write_text("\n".join(note) + "\n")
    print(f"handoff_sdc: wrote {len(copies)} files and modes.txt to {args.output}")


if __name__ == "__main__":
    main()
