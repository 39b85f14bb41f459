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
HELPER_LINE = re.compile(r"^(\s*)source\s+" + re.escape(HELPER) + r"\s*$")
REFERENCE_FILE = "port_reference.sdc"
CORNERS = ("ss", "tt", "ff")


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


def read_reference(path):
    """Return {clock: (register, latency, mean, registers)} of one corner"""
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 9:
            sys.exit(f"handoff_sdc: {path}:{number} is not a reference line: {line}")
        clock, register, latency, mean, count = fields[:5]
        if clock in found:
            sys.exit(f"handoff_sdc: {path} names {clock} twice")
        found[clock] = (register, float(latency), float(mean), int(count))
    if not found:
        sys.exit(f"handoff_sdc: {path} names no clock")
    return found


def reference_text(references, config):
    """Return port_reference.sdc for {corner: {clock: ...}}"""
    lines = [
        "# Port budget references",
        "",
        "# Written by scripts/handoff_sdc.py from the final layout that",
        f"# {config} signs off. At each corner a clock's budgets count",
        "# from the clock pin of the register whose arrival lies nearest the mean",
        f"# over the clock's registers. Set handoff_corner to {', '.join(CORNERS[:-1])} or {CORNERS[-1]}",
        "# before you read a mode.",
        "set port_references {",
    ]
    for corner in CORNERS:
        lines.append(f"    {corner} {{")
        for clock, (register, latency, mean, count) in sorted(references[corner].items()):
            lines.append(f"        {clock} {{register {{{register}}} latency_ps {latency:.3f}}}")
        lines.append("    }")
    lines += [
        "}",
        "",
        "proc port_reference {clock} {",
        "    global handoff_corner port_references",
        "    if {![info exists handoff_corner] || ![dict exists $port_references $handoff_corner]} {",
        "        error \"port_reference: set handoff_corner to one of [dict keys $port_references]\"",
        "    }",
        "    if {![dict exists $port_references $handoff_corner $clock]} {",
        "        error \"port_reference: no reference register of $clock\"",
        "    }",
        "    set register [dict get $port_references $handoff_corner $clock register]",
        "    set pin [get_pins $register]",
        "    if {[llength $pin] != 1} {",
        "        error \"port_reference: $register matches [llength $pin] pins\"",
        "    }",
        "    return [list -clock $clock -reference_pin $pin]",
        "}",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", type=pathlib.Path, help="sign-off configuration of the revision")
    parser.add_argument("output", type=pathlib.Path, help="folder for the constraints")
    parser.add_argument("--reference", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="reference registers of the main mode at one corner")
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

    # Read the reference registers of every corner
    references = {}
    for corner, path in args.reference:
        if corner not in CORNERS or corner in references:
            sys.exit(f"handoff_sdc: reference of an unknown or repeated corner {corner}")
        references[corner] = read_reference(pathlib.Path(path))
    helper_used = any(HELPER_LINE.match(line) for path in copies.values() for line in path.read_text().splitlines())
    if helper_used and sorted(references) != sorted(CORNERS):
        sys.exit(f"handoff_sdc: the constraints source {HELPER}, and references are given for "
                 f"{sorted(references) or 'no corner'}, not for {', '.join(CORNERS)}")
    if references and len({tuple(sorted(found)) for found in references.values()}) != 1:
        sys.exit("handoff_sdc: the corners' references name different clocks")

    # Copy them with the reference file in place of the helper, with a note
    # of which files make each mode
    if args.output.exists():
        shutil.rmtree(args.output)
    args.output.mkdir(parents=True)
    for name, path in sorted(copies.items()):
        text = "\n".join(HELPER_LINE.sub(rf"\1source [file join [file dirname [info script]] {REFERENCE_FILE}]", line)
                         for line in path.read_text().split("\n"))
        text = re.sub(r"\bat_mean_arrival\b", "port_reference", text)
        for word in (HELPER, "at_mean_arrival", "mean_clock_arrival"):
            if word in text:
                sys.exit(f"handoff_sdc: the copy of {path} still names {word}")
        (args.output / name).write_text(text)
    if helper_used:
        (args.output / REFERENCE_FILE).write_text(reference_text(references, args.config))
        for corner in CORNERS:
            for clock, (register, latency, mean, count) in sorted(references[corner].items()):
                print(f"handoff_sdc: {corner} {clock} budgets from {register} at {latency:.1f} ps, "
                      f"mean {mean:.1f} ps of {count} registers")
    note = [
        f"Constraints of each mode, copied by scripts/handoff_sdc.py from the committed",
        f"files that {args.config} times. Read the files of a mode in the order given,",
        "from this folder.",
        "",
        *lines,
    ]
    if helper_used:
        clocks = sorted(references[CORNERS[0]])
        note += [
            "",
            f"The port budgets count from the clock pin of one register of this layout,",
            f"which {REFERENCE_FILE} names for each corner: the register whose clock",
            "arrival lies nearest the mean over the clock's registers, as sign-off takes",
            f"it. Set handoff_corner to {', '.join(CORNERS[:-1])} or {CORNERS[-1]} before you read a mode.",
            "",
            f"{'corner':8}{'clock':10}{'latency (ps)':>14}  register",
        ]
        for corner in CORNERS:
            for clock in clocks:
                register, latency, mean, count = references[corner][clock]
                note.append(f"{corner:8}{clock:10}{latency:14.1f}  {register}")
    (args.output / "modes.txt").write_text("\n".join(note) + "\n")
    written = len(copies) + helper_used
    print(f"handoff_sdc: wrote {written} files and modes.txt to {args.output}")


if __name__ == "__main__":
    main()
