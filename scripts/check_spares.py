#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

KINDS = ("inverter", "buffer", "nand", "nor", "and", "or", "aoi", "oai", "xor", "mux", "flop")
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie$")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clk|clknet)")
MACRO_CLOCK_PIN = re.compile(r"(^|_)clk$", re.IGNORECASE)
SCAN_PORT = re.compile(r"^(scan_in|scan_out|scan_en)(\[\d+\])?$")
SETTING = re.compile(r"^\s*set\s+spare_distance\s+([^\s;]+)\s*(;\s*#.*)?$", re.MULTILINE)

# Rotated orientations swap the cell's width and height
TURNED = {"E", "W", "FE", "FW"}


def say(text):
    print(text, flush=True)


class Macro:
    def __init__(self, name):
        self.name = name
        self.lef_class = None
        self.size = None
        self.pins = {}


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.pins = {}
        self.centre = None


class Net:
    def __init__(self, name):
        self.name = name
        self.pins = []
        self.ports = []
        self.use = None


def read_lefs(paths):
    """Class, size and pin directions of every macro"""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.lef_class = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        raise ValueError(f"{path}: unparsed SIZE of {macro.name}")
                    macro.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro.pins[pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    macro.pins[pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    macro.pins[pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        if macro.size is None:
                            raise ValueError(f"{path}: macro {macro.name} has no SIZE")
                        known = macros.get(macro.name)
                        if known and (known.size != macro.size or known.lef_class != macro.lef_class):
                            raise ValueError(f"{path}: macro {macro.name} differs from an earlier LEF")
                        macros[macro.name] = macro
                        macro = None
    return macros


def statements(handle, path, section, keep_rest):
    """Statements of one DEF section: the text up to the first '+', the rest
    where asked for (the routes of a net are dropped) and the USE keyword"""
    head = rest = None
    closed = False
    use = None
    for line in handle:
        if line.startswith(f"END {section}"):
            if head is not None:
                raise ValueError(f"{path}: unfinished statement at the end of {section}: '{head[:60]}'")
            return
        stripped = line.strip()
        if head is None:
            if not stripped:
                continue
            if not stripped.startswith("- "):
                raise ValueError(f"{path}: unparsed line in {section}: '{stripped[:60]}'")
            head, rest, closed, use = "", "", False, None
        if closed:
            if keep_rest:
                rest += line
        else:
            plus = re.search(r"(^|\s)\+\s", line)
            if plus:
                head += line[:plus.start()] + " "
                rest += line[plus.start():] if keep_rest else ""
                closed = True
            else:
                head += line
        found = re.search(r"\+\s+USE\s+(\w+)", line)
        if found:
            use = found.group(1)
        if stripped.endswith(";"):
            yield head.replace(";", " ").strip(), rest, use
            head = None
    raise ValueError(f"{path}: no END {section}")


def read_def(path):
    """Components, ports and nets of a DEF"""
    layout = argparse.Namespace(units=None, components={}, ports={}, nets={}, design=None)
    declared = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                declared[section] = int(words[1])
                if section == "COMPONENTS":
                    read_components(handle, path, layout)
                elif section == "PINS":
                    read_pins(handle, path, layout)
                else:
                    read_nets(handle, path, layout)
    if layout.units is None or layout.design is None:
        raise ValueError(f"{path} has no UNITS DISTANCE MICRONS or DESIGN line")
    for section, found in (("COMPONENTS", layout.components), ("PINS", layout.ports), ("NETS", layout.nets)):
        if section not in declared:
            raise ValueError(f"{path} has no {section} section")
        if len(found) != declared[section]:
            raise ValueError(f"{path} declares {declared[section]} {section.lower()} and holds {len(found)}")
    return layout


def read_components(handle, path, layout):
    for head, rest, _use in statements(handle, path, "COMPONENTS", True):
        words = head.split()
        if len(words) != 3:
            raise ValueError(f"{path}: unparsed component '{head[:60]}'")
        text = head + " " + rest
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        elif re.search(r"\+\s+UNPLACED", text):
            status, x, y, orient = "UNPLACED", None, None, None
        else:
            status, x, y, orient = None, None, None, None
        if words[1] in layout.components:
            raise ValueError(f"{path}: component {words[1]} twice")
        layout.components[words[1]] = Component(words[1], words[2], status, x, y, orient)


def read_pins(handle, path, layout):
    for head, rest, use in statements(handle, path, "PINS", True):
        words = head.split()
        text = head + " " + rest
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        if len(words) != 2 or not net:
            raise ValueError(f"{path}: unparsed pin '{text.strip()[:60]}'")
        layout.ports[words[1]] = {"net": net.group(1), "direction": direction.group(1) if direction else None,
                                  "use": use or "SIGNAL"}


def read_nets(handle, path, layout):
    for head, _rest, use in statements(handle, path, "NETS", False):
        match = re.match(r"-\s+(\S+)\s*", head)
        if not match:
            raise ValueError(f"{path}: unparsed net '{head[:60]}'")
        net = Net(match.group(1))
        net.use = use
        body = head[match.end():]
        for connection in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            instance, pin = connection.groups()
            if instance == "PIN":
                net.ports.append(pin)
            elif instance == "*":
                raise ValueError(f"{path}: net {net.name} connects a pin of every cell")
            else:
                net.pins.append((instance, pin))
        leftover = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", body).strip()
        if leftover:
            raise ValueError(f"{path}: unparsed text in net {net.name}: '{leftover[:60]}'")
        if net.name in layout.nets:
            raise ValueError(f"{path}: net {net.name} twice")
        layout.nets[net.name] = net


def read_distance(path):
    with open(path) as handle:
        found = [value for value, _comment in SETTING.findall(handle.read())]
    if not found:
        raise ValueError(f"{path} sets no spare_distance")
    if len(found) > 1:
        raise ValueError(f"{path} sets spare_distance {len(found)} times")
    try:
        distance = float(found[0])
    except ValueError:
        raise ValueError(f"{path}: spare_distance '{found[0]}' is not a number in um")
    if distance <= 0:
        raise ValueError(f"{path}: spare_distance {distance} is not positive")
    return distance


def read_used(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line.replace(",", " ").split()[0])
    return names


class Check:
    def __init__(self, level):
        self.level = level
        self.lines = []
        self.failures = 0

    def result(self, ok, text):
        line = f"{'PASS' if ok else 'FAIL'} {text}"
        self.lines.append(line)
        self.failures += not ok
        say(f"spares: {self.level}: {line}")

    def note(self, text):
        self.lines.append(f"NOTE {text}")
        say(f"spares: {self.level}: note: {text}")


def classify(layout, macros):
    """Spares, spare ties and functional cells; counts of the rest"""
    spares = {}
    ties = {}
    functional = []
    other = Counter()
    errors = []
    for name, component in layout.components.items():
        macro = macros.get(component.master)
        if macro is None:
            errors.append(f"{name}: master {component.master} is in no LEF that was read")
            continue
        lef_class = macro.lef_class or ""
        spare = SPARE.match(name)
        tie = SPARE_TIE.match(name)
        if spare:
            if spare.group(3) not in KINDS:
                errors.append(f"{name}: spare of unknown kind {spare.group(3)}")
                continue
            spares[name] = (int(spare.group(1)), spare.group(3))
        elif tie:
            if not lef_class.startswith("CORE TIE"):
                errors.append(f"{name}: {component.master} is no tie cell")
                continue
            ties[int(tie.group(1))] = name
        elif name.startswith("spare_"):
            errors.append(f"{name}: named as a spare, but neither a spare nor its tie cell")
            continue
        elif lef_class.startswith("BLOCK"):
            other["macros"] += 1
            continue
        elif lef_class in ("CORE SPACER", "CORE WELLTAP") or lef_class.startswith("ENDCAP") \
                or PHYSICAL.match(component.master):
            other["taps, fillers and decaps"] += 1
            continue
        elif lef_class.startswith("CORE TIE"):
            other["tie cells of the logic"] += 1
            continue
        else:
            functional.append(name)
        if component.status not in ("PLACED", "FIXED", "COVER"):
            errors.append(f"{name}: not placed ({component.status})")
            continue
        width, height = macro.size
        if component.orient in TURNED:
            width, height = height, width
        component.centre = (component.x / layout.units + width / 2, component.y / layout.units + height / 2)
    return spares, ties, functional, other, errors


def connect(layout, macros):
    """Net of every connected pin, and the pins that no LEF knows"""
    errors = []
    for net in layout.nets.values():
        for instance, pin in net.pins:
            component = layout.components.get(instance)
            if component is None:
                errors.append(f"net {net.name} connects {instance}, which is no component")
                continue
            if pin not in macros[component.master].pins:
                errors.append(f"net {net.name} connects {instance} pin {pin}, which {component.master} lacks")
                continue
            component.pins[pin] = net.name
        for port in net.ports:
            if port not in layout.ports:
                errors.append(f"net {net.name} connects port {port}, which the PINS section lacks")
    return errors


def read_cells(layout, macros, level):
    """Classify and connect every component, or stop on the first that cannot be read"""
    spares, ties, functional, other, errors = classify(layout, macros)
    if not errors:
        errors = connect(layout, macros)
    if errors:
        for line in errors[:20]:
            say(f"spares: {level}: ERROR {line}")
        raise ValueError(f"{len(errors)} components or connections could not be read, such as {errors[0]}")
    if not spares:
        raise ValueError("the layout holds no spare cell")
    return spares, ties, functional, other


def signal_pins(macro):
    return {pin: view for pin, view in macro.pins.items() if view["use"] not in ("POWER", "GROUND")}


def usage(name, component, macro, tie_net, layout):
    """Why a spare counts as used: inputs off its tie net, outputs that drive a load"""
    reasons = []
    floating = []
    for pin, view in sorted(signal_pins(macro).items()):
        net = component.pins.get(pin)
        if view["direction"] == "INPUT":
            if net is None:
                floating.append(pin)
            elif net != tie_net:
                reasons.append(f"input {pin} on {net}")
        elif view["direction"] == "OUTPUT":
            if net is not None:
                others = [entry for entry in layout.nets[net].pins if entry != (name, pin)]
                if others or layout.nets[net].ports:
                    reasons.append(f"output {pin} drives {net}")
        else:
            reasons.append(f"pin {pin} of direction {view['direction']}")
    return reasons, floating


def clock_nets(layout, macros, spare_names):
    """Nets of the clock network, each with the first reason found"""
    reasons = {}

    def mark(net, reason):
        if net is not None and net not in reasons:
            reasons[net] = reason
            return True
        return False

    for net in layout.nets.values():
        if net.use == "CLOCK":
            mark(net.name, "USE CLOCK")
        elif CLOCK_NAME.match(net.name):
            mark(net.name, "named as a clock")
    pending = []
    for port, view in layout.ports.items():
        if view["direction"] == "INPUT" and (view["use"] == "CLOCK" or "clk" in port.lower()):
            if mark(view["net"], f"from clock port {port}"):
                pending.append(view["net"])
    while pending:
        net = pending.pop()
        for instance, pin in layout.nets[net].pins:
            component = layout.components[instance]
            base = FLAVOR.sub("", component.master)
            if BUFFER.match(base) and pin == "A":
                output = component.pins.get("Y")
            elif CLOCK_GATE.match(base) and pin == "CLK":
                output = component.pins.get("GCLK")
            else:
                continue
            if mark(output, f"clock tree through {instance}"):
                pending.append(output)

    # The spare flops keep their clock pins on the tie nets, so they make no clock net
    for net in layout.nets.values():
        for instance, pin in net.pins:
            if instance in spare_names:
                continue
            macro = macros[layout.components[instance].master]
            is_block = (macro.lef_class or "").startswith("BLOCK")
            if macro.pins[pin]["use"] == "CLOCK" or (is_block and MACRO_CLOCK_PIN.search(pin)):
                mark(net.name, f"clock pin {pin} of {instance}")
                break
    return reasons


def scan_nets(layout, macros):
    """Nets of the scan chains and the scan enable tree"""
    reasons = {}
    forward = []
    backward = []
    for port, view in layout.ports.items():
        if SCAN_PORT.match(port):
            reasons.setdefault(view["net"], f"port {port}")
            (backward if view["direction"] == "OUTPUT" else forward).append(view["net"])
    for net in layout.nets.values():
        for instance, pin in net.pins:
            macro = macros[layout.components[instance].master]
            is_block = (macro.lef_class or "").startswith("BLOCK")
            if pin in ("SI", "SE") or (is_block and SCAN_PORT.match(pin)):
                reasons.setdefault(net.name, f"scan pin {pin} of {instance}")
                backward.append(net.name)
                break

    # Follow the buffers from the scan inputs and back from the scan pins
    while forward:
        net = forward.pop()
        for instance, pin in layout.nets[net].pins:
            component = layout.components[instance]
            if pin == "A" and BUFFER.match(FLAVOR.sub("", component.master)):
                output = component.pins.get("Y")
                if output and output not in reasons:
                    reasons[output] = f"{reasons[net]} through {instance}"
                    forward.append(output)
    while backward:
        net = backward.pop()
        for instance, pin in layout.nets[net].pins:
            component = layout.components[instance]
            if pin == "Y" and BUFFER.match(FLAVOR.sub("", component.master)):
                source = component.pins.get("A")
                if source and source not in reasons:
                    reasons[source] = f"{reasons[net]} through {instance}"
                    backward.append(source)
    return reasons


def functional_load(layout, macros, net, spare_names):
    """Whether a net, or a copy of it behind buffers, reaches a load that is
    neither a scan pin nor a spare: a metal change may read such a net's
    value even where the net also feeds a scan pin"""
    seen = {net}
    pending = [net]
    while pending:
        current = pending.pop()
        for instance, pin in layout.nets[current].pins:
            if instance == "PIN":
                continue
            component = layout.components[instance]
            direction = macros[component.master].pins.get(pin, {}).get("direction")
            is_block = (macros[component.master].lef_class or "").startswith("BLOCK")
            if (direction != "INPUT" or instance in spare_names or pin in ("SI", "SE")
                    or (is_block and SCAN_PORT.match(pin))):
                continue
            if pin == "A" and BUFFER.match(FLAVOR.sub("", component.master)):
                output = component.pins.get("Y")
                if output and output not in seen:
                    seen.add(output)
                    pending.append(output)
                continue
            return True
        for port, view in layout.ports.items():
            if view["net"] == current and view["direction"] == "OUTPUT" and not SCAN_PORT.match(port):
                return True
    return False


def nearest(points, targets):
    """Manhattan distance from each point to its nearest target, and that target's index"""
    best = numpy.full(len(points), numpy.inf)
    index = numpy.zeros(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        distances = (numpy.abs(chunk[:, None, 0] - targets[None, :, 0])
                     + numpy.abs(chunk[:, None, 1] - targets[None, :, 1]))
        index[start:start + 4096] = distances.argmin(axis=1)
        best[start:start + 4096] = distances.min(axis=1)
    return best, index


def write_list(path, layout, spares, ties, used):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["instance", "cell", "kind", "cluster", "centre_x_um", "centre_y_um", "used"])
        rows = [(cluster, int(SPARE.match(name).group(2)), name, kind) for name, (cluster, kind) in spares.items()]
        rows += [(cluster, -1, name, "tie") for cluster, name in ties.items()]
        for cluster, _index, name, kind in sorted(rows):
            component = layout.components[name]
            x, y = component.centre
            writer.writerow([name, component.master, kind, cluster, f"{x:.3f}", f"{y:.3f}",
                             "yes" if name in used else "no"])


def check_level(arguments, check):
    say(f"spares: {check.level}: reading {len(arguments.lef)} LEF files")
    macros = read_lefs(arguments.lef)
    say(f"spares: {check.level}: reading {arguments.def_file}")
    layout = read_def(arguments.def_file)
    say(f"spares: {check.level}: design {layout.design}, {len(layout.components)} components, "
        f"{len(layout.nets)} nets, {len(layout.ports)} ports")
    if layout.design not in (check.level, check.level.removesuffix("_1200").removesuffix("_clear").removesuffix("_metal").removesuffix("_eco")):
        raise ValueError(f"{arguments.def_file} holds the design {layout.design}, not {check.level}")
    spares, ties, functional, other = read_cells(layout, macros, check.level)

    # Sort out the used spares and check the unused ones' ties
    listed = read_used(arguments.allow_used) if arguments.allow_used else set()
    used = set()
    faults = []
    tie_faults = []
    for cluster, tie_name in sorted(ties.items()):
        tie = layout.components[tie_name]
        outputs = [pin for pin, view in signal_pins(macros[tie.master]).items() if view["direction"] == "OUTPUT"]
        tie_net = f"spare_{cluster}_tie_lo"
        if [tie.pins.get(pin) for pin in outputs] != [tie_net]:
            tie_faults.append(f"{tie_name} does not drive {tie_net} alone")
        net = layout.nets.get(tie_net)
        if net is None:
            continue
        strangers = [f"{instance} {pin}" for instance, pin in net.pins
                     if instance != tie_name and spares.get(instance, (None,))[0] != cluster]
        if strangers or net.ports:
            tie_faults.append(f"{tie_net} reaches {', '.join((strangers + net.ports)[:3])}, "
                              "which are not spares of its cluster")
            used.add(tie_name)
    for cluster in sorted({cluster for cluster, _kind in spares.values()}):
        if cluster not in ties or f"spare_{cluster}_tie_lo" not in layout.nets:
            tie_faults.append(f"cluster {cluster} has no tie cell driving spare_{cluster}_tie_lo")
    for name, (cluster, kind) in sorted(spares.items()):
        component = layout.components[name]
        tie_net = f"spare_{cluster}_tie_lo"
        reasons, floating = usage(name, component, macros[component.master], tie_net, layout)
        if floating:
            faults.append(f"{name}: input {', '.join(floating)} unconnected")
        if reasons:
            used.add(name)
            if name not in listed:
                faults.append(f"{name}: {'; '.join(reasons[:3])}, not on {tie_net} and open")
    unknown = sorted(listed - set(spares))
    if unknown:
        faults.append(f"{len(unknown)} listed spares are not in the layout, such as {unknown[0]}")
    stale = sorted(name for name in listed & set(spares) if name not in used)
    for name in stale:
        faults.append(f"{name}: listed as used, yet all its inputs are on its tie net and its outputs open")
    unused = {name: entry for name, entry in spares.items() if name not in used and name not in listed}
    judged = len(spares) - len(listed & set(spares))
    if faults or tie_faults:
        check.result(False, f"ties: {len(faults) + len(tie_faults)} faults in {judged} unlisted spares "
                            f"and {len(ties)} tie cells")
    else:
        check.result(True, f"ties: every input of {judged} unlisted spares on its cluster's tie net and no "
                           f"output connected, and each of {len(ties)} tie cells drives its own cluster alone")
    for line in (tie_faults + faults)[:40]:
        check.result(False, f"tie: {line}")
    if listed:
        check.note(f"{len(listed & set(spares))} spares listed as used in {arguments.allow_used}: "
                   f"{', '.join(sorted(listed & set(spares))[:8])}; distances are measured to unused spares only")

    # No spare pin on the clock network or a scan chain
    spare_names = set(spares) | set(ties.values())
    clocks = clock_nets(layout, macros, spare_names)
    scans = scan_nets(layout, macros)
    say(f"spares: {check.level}: {len(clocks)} clock nets and {len(scans)} scan nets found")
    hits = []
    for name in sorted(spare_names):
        component = layout.components[name]
        kind = spares.get(name, (None, "tie"))[1]
        for pin, net in sorted(component.pins.items()):
            if net in clocks:
                if name in listed and kind == "flop" and macros[component.master].pins[pin]["use"] == "CLOCK":
                    check.note(f"{name} pin {pin} on clock net {net}, as a used flop must be")
                else:
                    hits.append(f"{name} pin {pin} on clock net {net} ({clocks[net]})")
            if net in scans:
                # A used spare may read a functional value whose net also
                # feeds a scan pin; it may not drive a scan net, nor read a
                # net that serves the scan chains alone
                direction = macros[component.master].pins[pin]["direction"]
                if (name in listed and direction == "INPUT"
                        and functional_load(layout, macros, net, spare_names)):
                    check.note(f"{name} pin {pin} reads {net}, a functional net that also feeds a scan pin "
                               f"({scans[net]})")
                else:
                    hits.append(f"{name} pin {pin} on scan net {net} ({scans[net]})")
    if hits:
        check.result(False, f"clock and scan: {len(hits)} pins of spares or tie cells on a clock or scan net")
    else:
        check.result(True, f"clock and scan: no pin of {len(spare_names)} spares and tie cells on a clock or "
                           f"scan net")
    for line in hits[:40]:
        check.result(False, f"clock and scan: {line}")
    if not clocks or not scans:
        check.result(False, f"clock and scan: found {len(clocks)} clock nets and {len(scans)} scan nets, "
                            "where the design has both")

    # Distance from every functional cell to the nearest unused spare of each kind
    limit = arguments.distance
    points = numpy.array([layout.components[name].centre for name in functional])
    check.note(f"{len(functional)} functional cells: all but spares, tie cells, taps, fillers, decaps and macros")
    if not functional:
        check.result(False, "distance: no functional cell found")
    for kind in KINDS:
        names = sorted(name for name, entry in unused.items() if entry[1] == kind)
        if not names:
            check.result(False, f"distance {kind}: no unused spare of this kind")
            continue
        if not functional:
            continue
        targets = numpy.array([layout.components[name].centre for name in names])
        distances, index = nearest(points, targets)
        far = int(distances.argmax())
        worst = float(distances[far])
        beyond = int((distances > limit).sum())
        cell = functional[far]
        x, y = points[far]
        text = (f"distance {kind}: worst {worst:.1f} um (limit {limit:g}) from {cell} at ({x:.1f}, {y:.1f}) "
                f"to {names[index[far]]}, {beyond} cells beyond the limit, {len(names)} unused spares")
        # The stated distance holds on the base layers; a metal revision's
        # change uses spares, and the distance left is reported, not judged
        if listed:
            check.note(f"left after the change, not judged: {text}")
        else:
            check.result(worst <= limit, text)

    # Counts by kind and share of the placed cells
    placed = len(functional) + len(spares) + len(ties) + other["tie cells of the logic"]
    by_kind = Counter(kind for _cluster, kind in spares.values())
    used_by_kind = Counter(spares[name][1] for name in used if name in spares)
    clusters = sorted({cluster for cluster, _kind in spares.values()})
    masters = defaultdict(Counter)
    for name, (_cluster, kind) in spares.items():
        masters[kind][layout.components[name].master] += 1
    check.note(f"{len(spares)} spares in {len(clusters)} clusters and {len(ties)} tie cells, "
               f"{100.0 * (len(spares) + len(ties)) / placed:.2f}% of {placed} placed cells "
               f"({100.0 * len(spares) / placed:.2f}% without the tie cells)")
    for kind in KINDS:
        cells = ", ".join(f"{count} {master}" for master, count in sorted(masters[kind].items()))
        check.note(f"count {kind:8s} {by_kind[kind]:5d} spares, {used_by_kind[kind]:3d} used, "
                   f"{100.0 * by_kind[kind] / placed:.3f}% of placed cells: {cells or 'none'}")
    for label, count in sorted(other.items()):
        check.note(f"not judged: {count} {label}")
    return layout, spares, ties, used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name, such as dsr_lane")
    parser.add_argument("def_file", metavar="DEF", help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells, SRAMs and partitions")
    parser.add_argument("--settings", help="flow settings that set spare_distance; default flow/settings/LEVEL.tcl")
    parser.add_argument("--allow-used", metavar="FILE",
                        help="spares that a metal change uses, one instance name a line")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--list", metavar="CSV", help="write the spare list")
    parser.add_argument("--list-only", action="store_true", help="write the spare list and judge nothing")
    arguments = parser.parse_args()

    check = Check(arguments.level)
    try:
        if arguments.list_only:
            if not arguments.list:
                raise ValueError("--list-only needs --list")
            macros = read_lefs(arguments.lef)
            layout = read_def(arguments.def_file)
            spares, ties, _functional, _other = read_cells(layout, macros, arguments.level)
            used = set()
            for name, (cluster, _kind) in spares.items():
                component = layout.components[name]
                reasons, _floating = usage(name, component, macros[component.master],
                                           f"spare_{cluster}_tie_lo", layout)
                if reasons:
                    used.add(name)
            write_list(arguments.list, layout, spares, ties, used)
            say(f"spares: {arguments.level}: {len(spares)} spares and {len(ties)} tie cells, {len(used)} used, "
                f"listed in {arguments.list}")
            return 0
        settings = arguments.settings or os.path.join("flow", "settings", f"{arguments.level}.tcl")
        arguments.distance = read_distance(settings)
        check.note(f"spare_distance {arguments.distance:g} um from {settings}")
        layout, spares, ties, used = check_level(arguments, check)
        if arguments.list:
            write_list(arguments.list, layout, spares, ties, used)
    except (OSError, ValueError, KeyError, IndexError) as error:
        check.result(False, f"cannot run: {error}")

    verdict = f"SPARES {'FAIL' if check.failures else 'PASS'} {arguments.level}: {check.failures} failures"
    say(verdict)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(f"Spare cells of {arguments.level} in {arguments.def_file}\n\n")
            handle.write("\n".join(check.lines + [verdict]) + "\n")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
