#!/usr/bin/env python3
# Clock arrivals by level

import argparse
import pathlib
import re
import statistics
import sys

LINE = re.compile(r"^\{?(\S+?)\}? (\S+) (-?[0-9.]+) (-?[0-9.]+)$")
LEVELS = ["top", "u_encoder", "u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def fail(text):
    print(f"clock levels: FAIL, {text}")
    sys.exit(1)


def read_summary(folder):
    path = folder / "summary.txt"
    if not path.is_file():
        fail(f"no {path}")
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    for name in ("core_register_clock_pins", "sram_clock_pins", "ring_register_clock_pins", "core_all_spread"):
        if name not in figures:
            fail(f"no {name} in {path}")
    return figures


# Split the pins as the skew run writes them: core registers, then SRAM
# clock pins, then ring registers, in the counts that its summary gives
def read_run(folder):
    folder = pathlib.Path(folder)
    print(f"clock levels: reading {folder}")
    figures = read_summary(folder)
    path = folder / "arrivals.txt"
    if not path.is_file():
        fail(f"no {path}")
    pins = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = LINE.match(line.strip())
        if not match:
            fail(f"{path} line {number} not understood: {line}")
        name, level, late, early = match.groups()
        if level not in LEVELS:
            fail(f"{path} line {number} names an unknown level {level}")
        pins.append((name, level, float(late), float(early)))
    core = int(figures["core_register_clock_pins"])
    sram = int(figures["sram_clock_pins"])
    ring = int(figures["ring_register_clock_pins"])
    if len(pins) != core + sram + ring:
        fail(f"{path} holds {len(pins)} pins where the summary counts {core + sram + ring}")
    groups = {"registers": pins[:core], "SRAMs": pins[core:core + sram], "ring": pins[core + sram:]}
    if any(name.endswith("/clk") for name, *_ in groups["registers"] + groups["ring"]):
        fail(f"{path} has an SRAM clock pin among the registers")
    if not all(name.endswith("/clk") for name, *_ in groups["SRAMs"]):
        fail(f"{path} has a register among the SRAM clock pins")

    # Check the spread against the skew run's own figure
    late = [pin[2] for pin in groups["registers"]]
    spread = max(late) - min(late)
    if abs(spread - float(figures["core_all_spread"])) > 0.1:
        fail(f"spread {spread:.1f} ps where the summary gives {figures['core_all_spread']}")
    return groups, figures


def stats(values):
    return min(values), statistics.fmean(values), max(values)


def table(groups):
    rows = {}
    for kind in ("registers", "SRAMs"):
        for level in LEVELS:
            entries = [pin for pin in groups[kind] if pin[1] == level]
            if not entries:
                if kind == "registers":
                    fail(f"no registers at level {level}")
                continue
            rows[(level, kind)] = (len(entries), stats([pin[2] for pin in entries]), stats([pin[3] for pin in entries]))
    if groups["ring"]:
        rows[("top", "ring")] = (len(groups["ring"]), stats([pin[2] for pin in groups["ring"]]),
                                 stats([pin[3] for pin in groups["ring"]]))
    return rows


def extremes(groups):
    pins = groups["registers"]
    earliest = min(pins, key=lambda pin: pin[2])
    latest = max(pins, key=lambda pin: pin[2])
    return earliest, latest


def print_table(label, rows, groups):
    print(f"\n{label}")
    print(f"{'level':10} {'pins':9} {'count':>5}   {'late min':>8} {'mean':>6} {'max':>6}   {'early min':>9} {'mean':>6} {'max':>6}")
    for (level, kind), (count, late, early) in rows.items():
        print(f"{level:10} {kind:9} {count:5d}   {late[0]:8.1f} {late[1]:6.1f} {late[2]:6.1f}   "
              f"{early[0]:9.1f} {early[1]:6.1f} {early[2]:6.1f}")
    earliest, latest = extremes(groups)
    print(f"spread of the core registers {latest[2] - earliest[2]:.1f} ps, "
          f"from {earliest[0]} ({earliest[1]}, {earliest[2]:.1f}) to {latest[0]} ({latest[1]}, {latest[2]:.1f})")


parser = argparse.ArgumentParser(description="Print the clock arrivals of a flat skew run by level")
parser.add_argument("runs", nargs="+", help="output folders of flat skew runs, the first taken as the reference")
arguments = parser.parse_args()

results = []
for folder in arguments.runs:
    groups, figures = read_run(folder)
    rows = table(groups)
    print_table(f"{folder} (ps)", rows, groups)
    results.append((folder, groups, rows))

# Compare each run with the first
reference_folder, reference_groups, reference_rows = results[0]
for folder, groups, rows in results[1:]:
    print(f"\n{folder} against {reference_folder} (ps)")
    print(f"{'level':10} {'pins':9}   {'late min':>8} {'mean':>6} {'max':>6}   {'early min':>9} {'mean':>6} {'max':>6}")
    for key, (count, late, early) in rows.items():
        if key not in reference_rows:
            fail(f"{key[0]} {key[1]} missing from {reference_folder}")
        _, old_late, old_early = reference_rows[key]
        print(f"{key[0]:10} {key[1]:9}   " + " ".join(f"{new - old:+{width}.1f}" for new, old, width in
              zip(late + early, old_late + old_early, (8, 6, 6, 9, 6, 6))))
    old_earliest, old_latest = extremes(reference_groups)
    earliest, latest = extremes(groups)
    later_end = latest[2] - old_latest[2]
    earlier_end = earliest[2] - old_earliest[2]
    print(f"spread {old_latest[2] - old_earliest[2]:.1f} to {latest[2] - earliest[2]:.1f} ps: "
          f"latest register {later_end:+.1f} ({old_latest[1]} to {latest[1]}), "
          f"earliest register {earlier_end:+.1f} ({old_earliest[1]} to {earliest[1]})")
print("\nclock levels: done")
