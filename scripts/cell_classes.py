#!/usr/bin/env python3
"""Placed cells by class, and their growth from synthesis"""

import argparse
import os
import re
import sys
from collections import Counter

import netlist

# Cell classes in table order: key, label, counted as placed cells
CLASSES = [
    ("logic", "combinational logic", True),
    ("rebuilt", "logic rebuilt by setup repair", True),
    ("scan_flop", "scan flops", True),
    ("register", "non-scan registers", True),
    ("scan_buffer", "scan chain buffers", True),
    ("clock_gate", "clock gates", True),
    ("clock_tree", "clock tree buffers", True),
    ("sram_clock", "SRAM clock buffers", True),
    ("root_delay", "clock root delay buffers", True),
    ("hold", "hold buffers", True),
    ("setup", "setup repair buffers", True),
    ("slew", "slew and load repair buffers", True),
    ("port", "port buffers", True),
    ("tie", "tie cells", True),
    ("spare", "spare cells and their tie cells", True),
    ("tap", "tap cells", False),
    ("end_cap", "end caps", False),
    ("filler", "fillers", False),
    ("decap", "decaps", False),
    ("sram", "SRAM macros", False),
    ("partition", "partitions", False),
]
LABEL = {key: label for key, label, counted in CLASSES}
COUNTED = [key for key, label, counted in CLASSES if counted]
PHYSICAL = [key for key, label, counted in CLASSES if not counted]

# Kinds of standard cell by master name
KIND_BY_NAME = [
    (re.compile(r"^SDF"), "scan_flop"),
    (re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)"), "register"),
    (re.compile(r"^ICG"), "clock_gate"),
    (re.compile(r"^(BUF|HB)"), "buffer"),
    (re.compile(r"^(INV|CKINV)"), "inverter"),
]

# Cells that the layout adds, by the names that the flow and the router
# give them: name, class, allowed kinds, DEF source (None for cells that the
# flow's own scripts create in the database)
BUFFERS = {"buffer", "inverter"}
ADDED = [
    (r"clkbuf_\S+", "clock_tree", BUFFERS, "TIMING"),
    (r"sram_clock_buffer_\d+", "sram_clock", {"buffer"}, None),
    (r"sram_clock_delay_\d+", "sram_clock", {"buffer"}, "TIMING"),
    (r"clock_delay_\d+", "root_delay", {"buffer"}, "TIMING"),
    (r"hold\d+", "hold", {"buffer"}, "TIMING"),
    (r"hold_pad_\d+", "hold", {"buffer"}, "TIMING"),
    (r"rebuffer\d+", "setup", BUFFERS, "TIMING"),
    (r"load_slew\d+", "slew", BUFFERS, "TIMING"),
    (r"fanout\d+", "slew", BUFFERS, "TIMING"),
    (r"wire\d+", "slew", BUFFERS, "TIMING"),
    (r"remap\d+", "rebuilt", BUFFERS | {"logic"}, "TIMING"),
    (r"(top_|late_)?port_buffer_\d+", "port", {"buffer"}, "TIMING"),
    (r"scan_out_buffer_\d+", "scan_buffer", {"buffer"}, None),
    # Spare cells, every input tied low, and their tie cells
    (r"spare_\d+_\d+_inverter", "spare", {"inverter"}, None),
    (r"spare_\d+_\d+_buffer", "spare", {"buffer"}, None),
    (r"spare_\d+_\d+_(nand|nor|and|or|aoi|oai|xor|mux)", "spare", {"logic"}, None),
    (r"spare_\d+_\d+_flop", "spare", {"register"}, None),
    (r"spare_\d+_tie", "spare", {"tie"}, None),
    (r"TAP_TAPCELL_ROW_\S+", "tap", {"tap"}, "DIST"),
    (r"PHY_EDGE_ROW_\S+", "end_cap", {"tap"}, "DIST"),
    (r"FILLER_\S+", None, {"filler", "decap"}, "DIST"),
]
ADDED = [(re.compile(pattern + "$"), key, kinds, source) for pattern, key, kinds, source in ADDED]

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def say(text):
    print(text, flush=True)


class Level:
    def __init__(self, name):
        self.name = name
        self.placed = Counter()
        self.synthesized = Counter()
        self.added = Counter()
        self.removed = Counter()
        self.moved = Counter()
        self.resized = 0
        self.threshold_swapped = 0
        self.blocks = Counter()
        self.flow_count = None


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    classes.setdefault(macro, None)
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return classes


def master_kind(master, lef_classes, levels):
    if master not in lef_classes:
        raise ValueError(f"master {master} is in no LEF that was read")
    lef_class = lef_classes[master]
    base = FLAVOR.sub("", master)
    if lef_class is None:
        raise ValueError(f"master {master} has no CLASS in its LEF")
    if lef_class.startswith("BLOCK"):
        if master in levels:
            return "partition"
        if master.startswith("fakeram"):
            return "sram"
        raise ValueError(f"block {master} is neither an SRAM nor a level")
    if lef_class == "CORE SPACER":
        if base.startswith("FILLER"):
            return "filler"
        if base.startswith("DECAP"):
            return "decap"
        raise ValueError(f"spacer {master} is neither a filler nor a decap")
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if lef_class != "CORE" or not FLAVOR.search(master):
        raise ValueError(f"master {master} of LEF class '{lef_class}' is no known cell kind")
    for pattern, kind in KIND_BY_NAME:
        if pattern.match(base):
            return kind
    return "logic"


def class_of_kind(kind):
    """Class of a cell that synthesis made, by its kind"""
    if kind in BUFFERS:
        return "logic"
    if kind in ("tap", "filler", "decap"):
        raise ValueError(f"synthesis made a {kind} cell")
    return kind


def read_def(path):
    """Name, master and source of every component, in file order"""
    components = []
    declared = None
    statement = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"{path}: unparsed component '{' '.join(words)}'")
            source = None
            if "SOURCE" in words:
                source = words[words.index("SOURCE") + 1]
            components.append((words[1].replace("\\", ""), words[2], source))
        else:
            raise ValueError(f"{path} has no complete COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path} declares {declared} components and holds {len(components)}")
    return components


def read_instances(path, top):
    modules = netlist.read_netlists([path])
    if top not in modules:
        raise ValueError(f"{path} has no module {top}")
    instances = {}
    for instance in modules[top].instances:
        if instance.name in instances:
            raise ValueError(f"{path}: instance {instance.name} twice")
        instances[instance.name] = instance.cell
    return instances


def read_flow_count(path):
    with open(path) as handle:
        match = re.search(r"^cells (\d+),", handle.read(), re.MULTILINE)
    if not match:
        raise ValueError(f"{path} holds no 'cells N,' line")
    return int(match.group(1))


def classify_added(name, kind, source):
    for pattern, key, kinds, expected_source in ADDED:
        if not pattern.match(name):
            continue
        if kind not in kinds:
            raise ValueError(f"{name} is a {kind}, which its name does not allow")
        if source != expected_source:
            raise ValueError(f"{name} has DEF source {source}, expected {expected_source}")
        return key if key else kind
    if kind == "tie" and source == "TIMING":
        return "tie"
    raise ValueError(f"{name} is in no class")


def classify_level(level, paths, lef_classes, levels):
    say(f"cell-classes: {level.name}: reading {paths['synth']}")
    synthesized = read_instances(paths["synth"], level.name)
    say(f"cell-classes: {level.name}: reading {paths['def']}")
    components = read_def(paths["def"])
    say(f"cell-classes: {level.name}: reading {paths['netlist']}")
    final = read_instances(paths["netlist"], level.name)

    # Class the synthesized cells
    synthesized_kinds = {}
    for name, master in synthesized.items():
        kind = master_kind(master, lef_classes, levels)
        synthesized_kinds[name] = kind
        level.synthesized[class_of_kind(kind)] += 1

    # Class each placed cell, by its synthesized name or the name it was given
    errors = []
    placed_names = set()
    for name, master, source in components:
        placed_names.add(name)
        try:
            kind = master_kind(master, lef_classes, levels)
            if name in synthesized:
                if source not in (None, "NETLIST"):
                    raise ValueError(f"{name} bears a synthesized name but DEF source {source}")
                before = class_of_kind(synthesized_kinds[name])
                key = class_of_kind(kind)
                if before != key and (before, key) != ("register", "scan_flop"):
                    raise ValueError(f"{name} was {synthesized[name]} and is now {master}")
                if before != key:
                    level.moved[(before, key)] += 1
                elif FLAVOR.sub("", master) != FLAVOR.sub("", synthesized[name]):
                    level.resized += 1
                elif master != synthesized[name]:
                    level.threshold_swapped += 1
            else:
                key = classify_added(name, kind, source)
                level.added[key] += 1
            if kind in ("partition", "sram"):
                level.blocks[master] += 1
            level.placed[key] += 1
        except ValueError as error:
            errors.append(f"{name} ({master}): {error}")

    # Count the synthesized cells that are gone
    for name, kind in synthesized_kinds.items():
        if name not in placed_names:
            level.removed[class_of_kind(kind)] += 1

    # Hold the netlist to the DEF: the same cells, without the fillers
    for name, master, source in components:
        if name in final:
            if final.pop(name) != master:
                errors.append(f"{name}: the netlist and the DEF give other masters")
        elif not FLAVOR.sub("", master).startswith(("FILLER", "DECAP")):
            errors.append(f"{name} ({master}) is in the DEF but not in {paths['netlist']}")
    for name in sorted(final)[:10]:
        errors.append(f"{name} is in {paths['netlist']} but not in the DEF")

    if errors:
        for line in errors[:20]:
            say(f"cell-classes: {level.name}: ERROR {line}")
        raise ValueError(f"{len(errors)} of its cells unclassified or inconsistent")

    # Compare with the flow's own count
    level.flow_count = read_flow_count(paths["report"])
    counted = sum(level.placed[key] for key in COUNTED)
    if counted != level.flow_count:
        raise ValueError(f"{counted} cells counted, the flow's report says {level.flow_count}")
    say(f"cell-classes: {level.name}: {len(components)} instances, {counted} counted, "
        f"as the flow's report says")


def growth(level):
    """Rows of the change from synthesis to placement, by cause"""
    added = level.added
    ties = added["tie"] - level.removed["tie"]
    swapped = level.moved[("register", "scan_flop")]
    removed = sum(count for key, count in level.removed.items() if key not in ("tie", "sram", "partition"))
    rows = [
        (f"scan chain buffers ({swapped} flops swapped in place)", added["scan_buffer"]),
        ("clock tree, SRAM clock and root delay", added["clock_tree"] + added["sram_clock"] + added["root_delay"]),
        ("hold buffers", added["hold"]),
        ("setup repair buffers", added["setup"]),
        ("slew and load repair buffers", added["slew"]),
        ("logic rebuilt by setup repair", added["rebuilt"]),
        ("synthesized cells removed or merged", -removed),
        ("port buffers", added["port"]),
        ("tie cells", ties),
        ("spare cells and their tie cells", added["spare"]),
    ]
    synthesized = sum(level.synthesized[key] for key in COUNTED)
    placed = sum(level.placed[key] for key in COUNTED)
    if sum(count for label, count in rows) != placed - synthesized:
        raise ValueError(f"{level.name}: the growth by cause does not add up to {placed - synthesized}")
    return rows


def print_level(level, copies):
    say("")
    say(f"{level.name} (placed {copies} time{'s' if copies > 1 else ''})")
    say(f"  {'class':32s} {'synthesized':>11s} {'placed':>8s} {'added':>7s} {'removed':>8s}")
    for key in COUNTED:
        say(f"  {LABEL[key]:32s} {level.synthesized[key]:11d} {level.placed[key]:8d} "
            f"{level.added[key]:7d} {level.removed[key]:8d}")
    synthesized = sum(level.synthesized[key] for key in COUNTED)
    placed = sum(level.placed[key] for key in COUNTED)
    say(f"  {'cells':32s} {synthesized:11d} {placed:8d}")
    say(f"  {'cells without spares':32s} {synthesized:11d} {placed - level.placed['spare']:8d}")
    say("  not counted:")
    for key in PHYSICAL:
        say(f"  {LABEL[key]:32s} {level.synthesized[key]:11d} {level.placed[key]:8d}")
    say(f"  synthesized cells that changed master: {level.resized} resized, "
        f"{level.threshold_swapped} to another threshold only")
    say("  growth from synthesis:")
    for label, count in growth(level):
        say(f"    {label:48s} {count:+7d}")
    say(f"    {'total':48s} {placed - synthesized:+7d}")


def copies_of(levels):
    """How often each level is placed, from the partitions in the DEFs"""
    parents = {name: [] for name in levels}
    for name, level in levels.items():
        for master, count in level.blocks.items():
            if master in levels:
                parents[master].append((name, count))
    copies = {}

    def resolve(name, path):
        if name in path:
            raise ValueError(f"{name} places itself")
        if name not in copies:
            if not parents[name]:
                copies[name] = 1
            else:
                copies[name] = sum(count * resolve(parent, path + [name]) for parent, count in parents[name])
        return copies[name]

    for name in levels:
        resolve(name, [])
    return copies


def print_totals(levels, copies):
    names = list(levels)
    say("")
    say("Placed cells of the whole design")
    header = "".join(f" {name + ' x' + str(copies[name]):>15s}" for name in names)
    say(f"  {'class':32s}{header} {'total':>8s}")
    totals = Counter()
    for key in COUNTED:
        line = ""
        for name in names:
            line += f" {levels[name].placed[key]:15d}"
            totals[key] += copies[name] * levels[name].placed[key]
        say(f"  {LABEL[key]:32s}{line} {totals[key]:8d}")
    placed = sum(totals.values())
    synthesized = sum(copies[name] * levels[name].synthesized[key] for name in names for key in COUNTED)
    line = "".join(f" {sum(levels[name].placed[key] for key in COUNTED):15d}" for name in names)
    say(f"  {'cells':32s}{line} {placed:8d}")
    line = "".join(f" {sum(levels[name].placed[key] for key in COUNTED) - levels[name].placed['spare']:15d}"
                   for name in names)
    say(f"  {'cells without spares':32s}{line} {placed - totals['spare']:8d}")
    line = "".join(f" {sum(levels[name].synthesized[key] for key in COUNTED):15d}" for name in names)
    say(f"  {'synthesized':32s}{line} {synthesized:8d}")
    say("  not counted:")
    for key in PHYSICAL:
        line = "".join(f" {levels[name].placed[key]:15d}" for name in names)
        total = sum(copies[name] * levels[name].placed[key] for name in names)
        say(f"  {LABEL[key]:32s}{line} {total:8d}")
    say("  growth from synthesis:")
    rows = {}
    for name in names:
        for label, count in growth(levels[name]):
            label = re.sub(r" \(.*\)", "", label)
            rows[label] = rows.get(label, 0) + copies[name] * count
    for label, count in rows.items():
        say(f"    {label:48s} {count:+8d}")
    say(f"    {'total':48s} {placed - synthesized:+8d} ({100.0 * (placed - synthesized) / synthesized:.1f}%)")


def level_paths(name, build, overrides):
    paths = {
        "def": os.path.join(build, name, "layout", "final.def"),
        "netlist": os.path.join(build, name, "layout", "final.v"),
        "report": os.path.join(build, name, "layout", "final_report.txt"),
        "synth": os.path.join(build, name, "synth", f"{name}.v"),
    }
    for kind, values in overrides.items():
        for value in values or []:
            level, _, path = value.partition("=")
            if level == name:
                paths[kind] = path
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="level names, such as dsr_lane")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells, SRAMs and partitions")
    for kind in ("def", "netlist", "report", "synth"):
        parser.add_argument(f"--{kind}", action="append", metavar="LEVEL=PATH",
                            help=f"{kind} file of a level in place of the build folder's")
    arguments = parser.parse_args()

    overrides = {kind: getattr(arguments, kind) for kind in ("def", "netlist", "report", "synth")}
    levels = {}
    try:
        lef_classes = read_lef_classes(arguments.lef)
        for name in arguments.levels:
            levels[name] = Level(name)
            classify_level(levels[name], level_paths(name, arguments.build, overrides), lef_classes,
                           set(arguments.levels))
        copies = copies_of(levels)
        for name, level in levels.items():
            print_level(level, copies[name])
        print_totals(levels, copies)
    except (OSError, ValueError) as error:
        say(f"cell-classes: FAIL: {error}")
        return 1
    say("cell-classes: PASS, every cell in exactly one class")
    return 0


if __name__ == "__main__":
    sys.exit(main())
