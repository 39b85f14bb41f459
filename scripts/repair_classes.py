#!/usr/bin/env python3
"""Repair cells by the paths that they serve, and power by cell class"""

import argparse
import glob
import json
import os
import re
import statistics
import subprocess
import sys
from collections import Counter, defaultdict

import cell_classes
import netlist

TOP = "dsr_top"
LANE_BUS = "u_lane_bus."

# Cells that only pass a signal on, added by the layout
PASSING = {"hold", "setup", "slew", "port", "scan_buffer", "rebuilt"}
BUFFERS = {"buffer", "inverter"}
SEQUENTIAL = {"scan_flop", "register", "clock_gate", "sram", "partition"}

# The encoder's rotate stage: its registered shift amounts, and the row
# accumulators and output column that it feeds
ROTATE_CONTROL = re.compile(r"^u_ldpc\.x_(direct_shift|wrap_shift|split)\[\d+\]\$")
ROTATE_TARGETS = re.compile(r"^(u_ldpc\.g_slice\[\d+\]\.accumulator_bank|u_output\.g_held\[\d+\]\.held_bank)\[\d+\]\$")

# Inputs that fan out to most registers of a level, and the reset
# synchronizers and reset copies that drive such nets at the top
CONTROL_PORTS = {"scan_en", "test_mode", "core_rst_n", "ring_rst_n"}
RESET_REGISTERS = re.compile(r"^(u_\w+_reset_sync\.|\w+_rst_n(\[\d+\])?\$)")

# Hold chain ends in table order
HOLD_ENDS = [
    ("scan", "scan hop (SI pin)"),
    ("functional", "functional path (D pin)"),
    ("sram", "SRAM input pin"),
    ("port", "output port"),
    ("partition", "partition pin"),
    ("lane_bus", "lane bus register (u_lane_bus)"),
    ("scan_enable", "scan enable (SE pin)"),
    ("clock_gate", "clock gate enable"),
]

# Setup repair places in the order in which a cell is given one
SETUP_PLACES = [
    ("control", "scan enable and reset nets"),
    ("partition", "to or from a partition pin"),
    ("rotate", "encoder rotate network"),
    ("sram", "SRAM read cone"),
    ("long_wire", "other long wire"),
    ("other", "other"),
]
SETUP_LABEL = dict(SETUP_PLACES)

# Power rows: label and the cell classes that they hold
POWER_ROWS = [
    ("clock buffers", {"clock_tree"}),
    ("clock gates", {"clock_gate"}),
    ("SRAM clock and root delay buffers", {"sram_clock", "root_delay"}),
    ("registers", {"scan_flop", "register"}),
    ("combinational logic", {"logic"}),
    ("hold buffers", {"hold"}),
    ("setup repair buffers", {"setup"}),
    ("slew repair buffers", {"slew"}),
    ("port buffers", {"port"}),
    ("logic rebuilt by setup repair", {"rebuilt"}),
    ("scan chain buffers and tie cells", {"scan_buffer", "tie"}),
    ("spare cells and their tie cells", {"spare"}),
    ("taps, end caps, fillers and decaps", {"tap", "end_cap", "filler", "decap"}),
]
POWER_GROUPS = [
    ("clock tree", {"clock_tree", "clock_gate", "sram_clock", "root_delay"}),
    ("repair cells", {"hold", "setup", "slew", "port", "rebuilt"}),
]

# Notes printed under the tables
HOLD_NOTES = """\
A chain is followed from its first hold buffer through repair buffers and
logic to register, SRAM, partition and port pins, and classed by the end of
the worst hold path through it (both corners, flow constraints, final
parasitics). From ports and from registers count where that path starts.
Launch gated counts paths from a register whose clock passes a clock gate
that the capture register's clock does not, capture gated the converse.
Capture late is the median capture clock arrival less the launch clock
arrival, chain delay the median delay from the first buffer's input to the
end pin, and slack without the median hold slack less the chain delay, an
estimate of the slack with the chain taken out. Met without counts chains
for which that estimate is 0 ps or more. Untimed chains have no traced path
and are classed by their end pins."""

SETUP_NOTES = """\
Each setup buffer (rebuffer) and rebuilt cell (remap) takes the first place
that fits: a net from scan_en, test_mode, a reset port, a reset synchronizer
or a reset copy register; the logic between a partition pin and the top's
own registers and ports; the encoder's rotate network, the logic that both
follows a registered shift amount (u_ldpc.x_direct_shift, x_wrap_shift,
x_split) and feeds a row accumulator or the output column
(u_ldpc.g_slice[*].accumulator_bank, u_output.g_held[*].held_bank); an SRAM
read cone, the logic behind an SRAM read data pin; a long wire, a net whose
span from its driver to its farthest load, through the repair buffers on it,
exceeds the limit; or other. A rebuilt gate takes the longest span of the
nets at its pins. On nets counts the buffered nets that the buffers sit on,
and span is the median span."""


def say(text):
    print(text, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise ValueError(f"missing input {path}")
    return path


def read_lef_pins(paths):
    """Direction and first shape centre of every pin, and the size, of each macro"""
    views = {}
    for path in paths:
        view = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    view = {"size": None, "pins": {}}
                    views[name] = view
                elif view is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    view["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    view["pins"][pin] = [None, None]
                elif pin and words[0] == "DIRECTION":
                    view["pins"][pin][0] = words[1]
                elif pin and words[0] == "RECT" and view["pins"][pin][1] is None:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    view["pins"][pin][1] = ((x0 + x1) / 2, (y0 + y1) / 2)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        view = None
    return views


def read_placement(path):
    """Lower-left corner in um and orientation of each component, and each port's place"""
    components = {}
    ports = {}
    scale = None
    section = None
    statement = ""
    place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                elif re.match(r"(COMPONENTS|PINS) \d+ ;", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            text = statement
            statement = ""
            words = text.split()
            name = words[1].replace("\\", "")
            match = place.search(text)
            if section == "COMPONENTS":
                if not match:
                    raise ValueError(f"{path}: component {name} is not placed")
                components[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale, match.group(3))
            elif "SPECIAL" not in words:
                if not match:
                    raise ValueError(f"{path}: pin {name} is not placed")
                ports[name] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    if scale is None or not components:
        raise ValueError(f"{path} has no units or no components")
    return components, ports


def pin_place(corner, size, offset):
    """A pin's place from its macro's corner and orientation"""
    x, y, orientation = corner
    width, height = size
    dx, dy = offset
    if orientation == "N":
        return x + dx, y + dy
    if orientation == "S":
        return x + width - dx, y + height - dy
    if orientation == "FN":
        return x + width - dx, y + dy
    if orientation == "FS":
        return x + dx, y + height - dy
    raise ValueError(f"orientation {orientation} is not handled")


class Level:
    """One level's cells, their classes, connections and places"""

    def __init__(self, name, paths, lef_classes, views, levels):
        self.name = name
        self.paths = paths
        self.views = views
        self.reached = {}
        self.classes = {}
        self.kinds = {}
        self.masters = {}
        self.read_classes(lef_classes, levels)
        self.read_connections()
        self.read_places()

    def read_classes(self, lef_classes, levels):
        """Class every placed cell as the placed-cell count does"""
        say(f"repair-classes: {self.name}: reading {self.paths['synth']}")
        synthesized = cell_classes.read_instances(self.paths["synth"], self.name)
        say(f"repair-classes: {self.name}: reading {self.paths['def']}")
        components = cell_classes.read_def(self.paths["def"])
        errors = []
        for name, master, source in components:
            try:
                kind = cell_classes.master_kind(master, lef_classes, levels)
                if name in synthesized:
                    if source not in (None, "NETLIST"):
                        raise ValueError(f"{name} bears a synthesized name but DEF source {source}")
                    before = cell_classes.class_of_kind(cell_classes.master_kind(synthesized[name], lef_classes, levels))
                    key = cell_classes.class_of_kind(kind)
                    if before != key and (before, key) != ("register", "scan_flop"):
                        raise ValueError(f"{name} was {synthesized[name]} and is now {master}")
                else:
                    key = cell_classes.classify_added(name, kind, source)
            except ValueError as error:
                errors.append(f"{name} ({master}): {error}")
                continue
            self.classes[name] = key
            self.kinds[name] = kind
            self.masters[name] = master
        for line in errors[:20]:
            say(f"repair-classes: {self.name}: ERROR {line}")
        if errors:
            raise ValueError(f"{self.name}: {len(errors)} cells could not be classed")
        say(f"repair-classes: {self.name}: {len(components)} cells classed")

    def read_connections(self):
        say(f"repair-classes: {self.name}: reading {self.paths['netlist']}")
        modules = netlist.read_netlists([self.paths["netlist"]])
        if self.name not in modules:
            raise ValueError(f"{self.paths['netlist']} has no module {self.name}")
        module = modules[self.name]
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                if direction == "input":
                    self.driver[bit] = (None, bit)
                elif direction == "output":
                    self.loads[bit].append((None, bit))
        for instance in module.instances:
            name = instance.name
            if name not in self.classes:
                raise ValueError(f"{name} is in {self.paths['netlist']} but not in {self.paths['def']}")
            if instance.cell != self.masters[name]:
                raise ValueError(f"{name}: the netlist and the DEF give other masters")
            pins = self.views[instance.cell]["pins"]
            for pin, bits in instance.pins.items():
                for bit_pin, net in zip(self.bit_pins(instance.cell, pins, pin, len(bits)), bits):
                    if net in ("0", "1", "x"):
                        continue
                    direction = pins[bit_pin][0]
                    if direction == "OUTPUT":
                        if net in self.driver:
                            raise ValueError(f"net {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
                        self.outputs[name].append((bit_pin, net))
                    elif direction == "INPUT":
                        self.loads[net].append((name, bit_pin))
                        self.inputs[name].append((bit_pin, net))
                    else:
                        raise ValueError(f"{name}/{bit_pin} is a signal pin of direction {direction}")

    @staticmethod
    def bit_pins(master, pins, pin, count):
        if count == 1 and pin in pins:
            return [pin]
        names = [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]
        for name in names:
            if name not in pins:
                raise ValueError(f"{master} has no pin {name}")
        return names

    def read_places(self):
        say(f"repair-classes: {self.name}: reading the placement")
        self.corners, self.port_places = read_placement(self.paths["def"])

    def place(self, node):
        """Place in um of a pin, a port, or the centre of a standard cell"""
        instance, pin = node
        if instance is None:
            if pin not in self.port_places:
                raise ValueError(f"{self.name}: port {pin} has no place")
            return self.port_places[pin]
        view = self.views[self.masters[instance]]
        corner = self.corners[instance]
        if self.kinds[instance] in ("sram", "partition"):
            return pin_place(corner, view["size"], view["pins"][pin][1])
        width, height = view["size"]
        return corner[0] + width / 2, corner[1] + height / 2

    # Kinds of cell

    def passing(self, instance):
        return instance is not None and self.classes[instance] in PASSING and self.kinds[instance] in BUFFERS

    def combinational(self, instance):
        return instance is not None and self.kinds[instance] not in SEQUENTIAL and self.kinds[instance] != "tie"

    def single_input(self, instance):
        return self.single_pin(instance, self.inputs)[1]

    def single_output(self, instance):
        return self.single_pin(instance, self.outputs)[1]

    def single_pin(self, instance, pins):
        if len(pins[instance]) != 1:
            raise ValueError(f"{self.name}: {instance} has {len(pins[instance])} connected pins on one side")
        return pins[instance][0]

    def input_pin(self, instance):
        return f"{instance}/{self.single_pin(instance, self.inputs)[0]}"


# Hold chains

class Chain:
    def __init__(self, head):
        self.head = head
        self.buffers = []
        self.ends = []
        self.kind = None
        self.path = None


def hold_chains(level):
    """Chains of hold buffers, each followed forward to the pins that it ends at"""
    holds = [name for name, key in level.classes.items() if key == "hold"]
    for name in holds:
        if level.kinds[name] != "buffer":
            raise ValueError(f"hold buffer {name} is a {level.kinds[name]}")

    # A chain starts at a hold buffer that no other hold buffer feeds, past
    # any other repair buffers between them
    def upstream(name):
        net = level.single_input(name)
        while True:
            driver, pin = level.driver.get(net, (None, None))
            if driver is None or not level.passing(driver):
                return driver, pin
            if level.classes[driver] == "hold":
                return None, "hold"
            net = level.single_input(driver)

    chains = [Chain(name) for name in sorted(holds) if upstream(name)[1] != "hold"]

    # Follow each chain through repair buffers to its end pins
    seen = set()
    for chain in chains:
        pending = [chain.head]
        while pending:
            name = pending.pop()
            if name in seen:
                raise ValueError(f"{name} lies on two hold chains")
            seen.add(name)
            if level.classes[name] == "hold":
                chain.buffers.append(name)
            for load in level.loads[level.single_output(name)]:
                if level.passing(load[0]):
                    pending.append(load[0])
                else:
                    chain.ends.append(load)
    missing = set(holds) - seen
    if missing:
        raise ValueError(f"{len(missing)} hold buffers on no chain, such as {sorted(missing)[0]}")

    # Where a chain ends in logic, go on through the logic to the pins
    # that timing ends at
    for chain in chains:
        gates = [instance for instance, pin in chain.ends if level.combinational(instance)]
        nets = [net for instance in gates for pin, net in level.outputs[instance]]
        reached = {load for net in nets for load in cone_loads(level, net)}
        chain.ends = sorted({end for end in chain.ends if not level.combinational(end[0])} | reached,
                            key=lambda end: (end[0] or "", end[1]))
        if not chain.ends:
            raise ValueError(f"{level.name}: the chain at {chain.head} reaches no register, SRAM or port")
    return chains


def cone_loads(level, net):
    """Register, SRAM, partition and port pins that a net reaches through logic"""
    memo = level.reached
    if net not in memo:
        memo[net] = set()
        ends = set()
        for load in level.loads[net]:
            if level.combinational(load[0]):
                for pin, next_net in level.outputs[load[0]]:
                    ends |= cone_loads(level, next_net)
            else:
                ends.add(load)
        memo[net] = ends
    return memo[net]


def end_kind(level, node):
    instance, pin = node
    if instance is None:
        return "port"
    kind = level.kinds[instance]
    if kind == "partition":
        return "partition"
    if kind == "sram":
        return "sram"
    if kind in ("scan_flop", "register"):
        if level.name == TOP and instance.startswith(LANE_BUS):
            return "lane_bus"
        if pin == "SI":
            return "scan"
        if pin == "D":
            return "functional"
        if pin == "SE":
            return "scan_enable"
    if kind == "clock_gate" and pin in ("ENA", "SE"):
        return "clock_gate"
    raise ValueError(f"{level.name}: a hold chain ends at {instance}/{pin}, a {kind} pin of no known kind")


def clock_gates(level, instance, memo):
    """Clock gates on the way from the clock root to a register's clock pin"""
    nets = [net for pin, net in level.inputs[instance] if pin == "CLK"]
    if len(nets) != 1:
        raise ValueError(f"{instance} has no single clock pin")
    return net_gates(level, nets[0], memo)


def net_gates(level, net, memo):
    if net not in memo:
        driver, pin = level.driver.get(net, (None, None))
        if driver is None or level.kinds[driver] == "partition":
            memo[net] = frozenset()
        elif level.kinds[driver] == "clock_gate":
            memo[net] = net_gates(level, dict(level.inputs[driver])["CLK"], memo) | {driver}
        elif level.kinds[driver] in BUFFERS:
            memo[net] = net_gates(level, level.single_input(driver), memo)
        else:
            raise ValueError(f"clock net {net} is driven by {driver}, a {level.kinds[driver]}")
    return memo[net]


def read_hold_paths(path):
    """Hold paths through the chains: slack, start, end and arrival at each point, in ps"""
    paths = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line '{line.strip()[:80]}'")
            scene, slack, start, end, points = fields
            words = points.split()
            arrivals = {words[index]: float(words[index + 1]) * 1e12 for index in range(0, len(words), 2)}
            paths.append({"scene": scene, "slack": float(slack) * 1e12, "start": start, "end": end,
                          "arrivals": arrivals})
    return paths


def read_clocks(path):
    """Capture clock arrival in ps at each register, by corner and instance"""
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}: unparsed line '{line.strip()[:80]}'")
            scene, pin, arrival = fields
            arrivals[(scene, pin.rsplit("/", 1)[0])] = float(arrival) * 1e12
    return arrivals


def class_chains(level, chains, hold_paths, clock_arrivals):
    """Class each chain by the end of the worst hold path through it"""
    if chains and not hold_paths:
        raise ValueError(f"{level.name}: the timer found no hold path through any of {len(chains)} chains")
    by_head = defaultdict(list)
    heads = {level.input_pin(chain.head): chain for chain in chains}
    for path in hold_paths:
        for pin in path["arrivals"]:
            if pin in heads:
                by_head[pin].append(path)
    memo = {}
    for chain in chains:
        head = level.input_pin(chain.head)
        paths = by_head[head]
        if not paths:
            kinds = {end_kind(level, end) for end in chain.ends}
            if len(kinds) != 1:
                ends = ", ".join(pin_name(end) for end in chain.ends[:4])
                raise ValueError(f"{level.name}: the chain at {chain.head} has no hold path and ends at pins of "
                                 f"several kinds: {ends}")
            chain.kind = kinds.pop()
            continue
        path = dict(min(paths, key=lambda path: path["slack"]))
        chain.path = path
        end = path["end"]
        end_node = tuple(end.rsplit("/", 1)) if "/" in end else (None, end)
        if end_node not in chain.ends:
            raise ValueError(f"{level.name}: the hold path through {chain.head} ends at {end}, which the chain "
                             f"does not reach")
        chain.kind = end_kind(level, end_node)
        path["chain_delay"] = path["arrivals"][end] - path["arrivals"][head]

        # Compare the clocks of launch and capture registers
        start_instance = path["start"].rsplit("/", 1)[0] if "/" in path["start"] else None
        path["from_port"] = start_instance is None or level.kinds.get(start_instance) == "partition"
        registers = ("scan_flop", "register")
        if start_instance in level.kinds and level.kinds[start_instance] in registers \
                and end_node[0] is not None and level.kinds[end_node[0]] in registers:
            launch = clock_gates(level, start_instance, memo)
            capture = clock_gates(level, end_node[0], memo)
            path["gated"] = sorted(launch - capture)
            path["capture_gated"] = sorted(capture - launch)
            launch_key = (path["scene"], start_instance)
            capture_key = (path["scene"], end_node[0])
            if launch_key in clock_arrivals and capture_key in clock_arrivals:
                path["late"] = clock_arrivals[capture_key] - clock_arrivals[launch_key]


def pin_name(node):
    instance, pin = node
    return pin if instance is None else f"{instance}/{pin}"


def root(level, cell):
    """Pin that drives a repair buffer's net, past the other repair buffers on it"""
    net = level.single_input(cell)
    driver, pin = level.driver.get(net, (None, None))
    while level.passing(driver):
        net = level.single_input(driver)
        driver, pin = level.driver.get(net, (None, None))
    if pin is None:
        raise ValueError(f"{level.name}: the net of {cell} has no driver")
    return driver, pin


def timed_pin(level, cell):
    """The pin whose worst setup path stands for a repair cell: the driver of
    a buffered net, or a rebuilt gate's own output"""
    if level.passing(cell):
        return pin_name(root(level, cell))
    outputs = level.outputs[cell]
    if len(outputs) != 1:
        raise ValueError(f"{cell} has {len(outputs)} connected outputs")
    return f"{cell}/{outputs[0][0]}"


def setup_pins(level):
    cells = [name for name, key in level.classes.items() if key in ("setup", "rebuilt")]
    return sorted({timed_pin(level, cell) for cell in cells})


def chain_heads(level, chains):
    return [level.input_pin(chain.head) for chain in chains]


# Setup repair cells

def cone(level, seeds, forward):
    """Combinational cells reached from seed nets, forward or backward"""
    reached = set()
    pending = list(seeds)
    seen_nets = set(pending)
    while pending:
        net = pending.pop()
        if forward:
            instances = [instance for instance, pin in level.loads[net]]
        else:
            instances = [level.driver.get(net, (None, None))[0]]
        for instance in instances:
            if not level.combinational(instance) or instance in reached:
                continue
            reached.add(instance)
            pins = level.outputs[instance] if forward else level.inputs[instance]
            for pin, next_net in pins:
                if next_net not in seen_nets:
                    seen_nets.add(next_net)
                    pending.append(next_net)
    return reached


def buffered_spans(level):
    """Driver-to-load span in um of each net with its repair buffers, by its
    first net and by the buffers on it"""
    net_spans = {}
    cell_spans = {}
    for net, (driver, pin) in level.driver.items():
        if level.passing(driver):
            continue
        source = level.place((driver, pin))
        span = 0.0
        members = []
        pending = [net]
        while pending:
            current = pending.pop()
            for load in level.loads[current]:
                if level.passing(load[0]):
                    members.append(load[0])
                    pending.append(level.single_output(load[0]))
                else:
                    x, y = level.place(load)
                    span = max(span, abs(x - source[0]) + abs(y - source[1]))
        net_spans[net] = span
        for member in members:
            cell_spans[member] = span
    return net_spans, cell_spans


def read_setup_paths(path):
    """Worst setup path into each endpoint: slack in ps, start, end and the cells on it"""
    paths = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line '{line.strip()[:80]}'")
            slack, start, end, pins = fields
            paths.append((float(slack) * 1e12, start, end, pins.split()))
    if not paths:
        raise ValueError(f"{path} holds no paths")
    return paths


def class_setup_cells(level, spans, setup_paths, span_limit):
    """Place of each setup repair cell, the span of its net, the worst setup
    path that stands for it and the unit that it reaches"""
    net_spans, cell_spans = spans
    cells = sorted(name for name, key in level.classes.items() if key in ("setup", "rebuilt"))

    # Cones of logic behind partition outputs, ahead of partition inputs,
    # behind SRAM outputs and behind the rotate shift amounts
    partition_out = [net for instance, pins in level.outputs.items() if level.kinds[instance] == "partition"
                     for pin, net in pins]
    partition_in = [net for instance, pins in level.inputs.items() if level.kinds[instance] == "partition"
                    for pin, net in pins]
    sram_out = [net for instance, pins in level.outputs.items() if level.kinds[instance] == "sram" for pin, net in pins]
    rotate = [net for instance, pins in level.outputs.items() if ROTATE_CONTROL.match(instance) for pin, net in pins]
    targets = [net for instance, pins in level.inputs.items() if ROTATE_TARGETS.match(instance)
               for pin, net in pins if pin == "D"]
    if level.name == "dsr_encoder" and not (rotate and targets):
        raise ValueError("dsr_encoder: the rotate stage's shift amounts or accumulators are not found")
    partition_cone = cone(level, partition_out, True) | cone(level, partition_in, False)
    sram_cone = cone(level, sram_out, True)
    rotate_cone = cone(level, rotate, True) & cone(level, targets, False)

    # Worst path through the pin that stands for each cell
    wanted = {cell: timed_pin(level, cell) for cell in cells}
    pins = set(wanted.values())
    worst = {}
    for slack, start, end, path_pins in setup_paths:
        for pin in path_pins:
            if pin in pins and (pin not in worst or slack < worst[pin][0]):
                worst[pin] = (slack, start, end, pin)

    places = {}
    for cell in cells:
        if level.passing(cell):
            if cell not in cell_spans:
                raise ValueError(f"{level.name}: {cell} hangs on no driven net")
            span = cell_spans[cell]
        else:
            nets = [net for pin, net in level.inputs[cell]] + [net for pin, net in level.outputs[cell]]
            span = max(spans_of_nets(level, net_spans, nets))
        if level.passing(cell) and control_net(level, root(level, cell)):
            place = "control"
        elif cell in partition_cone:
            place = "partition"
        elif cell in rotate_cone:
            place = "rotate"
        elif cell in sram_cone:
            place = "sram"
        elif span > span_limit:
            place = "long_wire"
        else:
            place = "other"
        places[cell] = (place, span, worst.get(wanted[cell]), unit_of(level, cell))
    return places


def control_net(level, node):
    instance, pin = node
    if instance is None:
        return pin in CONTROL_PORTS
    return level.kinds[instance] in ("scan_flop", "register") and RESET_REGISTERS.match(instance) is not None


def unit_of(level, cell):
    """RTL unit of the registers, SRAMs and pins that a cell's output reaches"""
    units = set()
    for pin, net in level.outputs[cell]:
        for instance, end_pin in cone_loads(level, net):
            if instance is None:
                units.add("ports")
            elif level.kinds[instance] == "partition":
                units.add(instance)
            else:
                units.add(instance.split(".")[0] if "." in instance else "top level")
    return units.pop() if len(units) == 1 else "several units"


def spans_of_nets(level, net_spans, nets):
    """Spans of the buffered nets that meet a cell"""
    found = [0.0]
    for net in nets:
        driver, pin = level.driver.get(net, (None, None))
        while level.passing(driver):
            net = level.single_input(driver)
            driver, pin = level.driver.get(net, (None, None))
        found.append(net_spans.get(net, 0.0))
    return found


# Power

def read_power(level, folder):
    instances = need(os.path.join(folder, "power", "instances.tsv"))
    report = need(os.path.join(folder, "report.json"))
    say(f"repair-classes: {level.name}: reading {instances}")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if key not in figures:
            raise ValueError(f"{report} has no figure {key}")
    by_class = Counter()
    seen = set()
    with open(instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{instances}: unexpected header {header}")
        total = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, master = fields[0], fields[1]
            if name not in level.classes:
                raise ValueError(f"{instances}: {name} is not in the layout")
            if master != level.masters[name]:
                raise ValueError(f"{instances}: {name} is a {master}, the layout has {level.masters[name]}")
            seen.add(name)
            by_class[level.classes[name]] += float(fields[total]) * 1e3
    missing = [name for name in level.classes if name not in seen]
    if missing:
        raise ValueError(f"{instances} lacks {len(missing)} cells of the layout, such as {missing[0]}")
    standard = figures["power_mw"] - figures["macro_power_mw"]
    counted = sum(value for key, value in by_class.items() if key not in ("sram", "partition"))
    if abs(counted - standard) > 1e-3 * max(standard, 1.0):
        raise ValueError(f"{level.name}: the cells add up to {counted:.4f} mW, the report's standard cells "
                         f"to {standard:.4f} mW")
    unclassed = set(by_class) - {key for label, keys in POWER_ROWS for key in keys} - {"sram", "partition"}
    if unclassed:
        raise ValueError(f"{level.name}: no power row for the classes {sorted(unclassed)}")
    return by_class, standard


# Tables

def rst_table(header, rows, right=None):
    """A reStructuredText simple table; right-aligns the columns named in right"""
    right = right or set(range(1, len(header)))
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[index]) if index in right else text.ljust(widths[index]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def median(values):
    return statistics.median(values) if values else None


def number(value, digits=0):
    return "" if value is None else f"{value:.{digits}f}"


def hold_table(levels, chains_by_level, copies):
    rows = []
    totals = Counter()
    for name, level in levels.items():
        chains = chains_by_level[name]
        first = True
        for key, label in HOLD_ENDS:
            group = [chain for chain in chains if chain.kind == key]
            if not group:
                continue
            buffers = sum(len(chain.buffers) for chain in group)
            timed = [chain for chain in group if chain.path]
            registers = [chain for chain in timed if "gated" in chain.path]
            ports = sum(1 for chain in timed if chain.path["from_port"])
            launch_only = sum(1 for chain in registers if chain.path["gated"])
            capture_only = sum(1 for chain in registers if chain.path["capture_gated"])
            late = [chain.path["late"] for chain in registers if "late" in chain.path]
            delay = [chain.path["chain_delay"] for chain in timed]
            without = [chain.path["slack"] - chain.path["chain_delay"] for chain in timed]
            rows.append([name if first else "", label, len(group), buffers, ports, len(registers),
                         launch_only if registers else "", capture_only if registers else "",
                         number(median(late)), number(median(delay)), number(median(without)),
                         sum(1 for slack in without if slack >= 0), len(group) - len(timed)])
            first = False
            totals[(label, "chains")] += copies[name] * len(group)
            totals[(label, "buffers")] += copies[name] * buffers
        buffers = sum(len(chain.buffers) for chain in chains)
        rows.append(["", "all", len(chains), buffers] + [""] * 9)
    design = []
    for key, label in HOLD_ENDS:
        if totals[(label, "chains")]:
            design.append([label, totals[(label, "chains")], totals[(label, "buffers")]])
    design.append(["all", sum(totals[(label, "chains")] for key, label in HOLD_ENDS),
                   sum(totals[(label, "buffers")] for key, label in HOLD_ENDS)])
    header = ["level", "chain ends at", "chains", "buffers", "from ports", "from registers", "launch gated",
              "capture gated", "capture late (ps)", "chain delay (ps)", "slack without (ps)", "met without", "untimed"]
    return (rst_table(header, rows, right=set(range(2, 13))),
            rst_table(["chain ends at", "chains", "buffers"], design))


def setup_table(levels, places_by_level, copies):
    rows = []
    totals = Counter()
    for name, level in levels.items():
        places = places_by_level[name]
        first = True
        for key, label in SETUP_PLACES:
            group = [cell for cell, place in places.items() if place[0] == key]
            if not group:
                continue
            buffers = [cell for cell in group if level.classes[cell] == "setup"]
            nets = {timed_pin(level, cell) for cell in buffers if level.passing(cell)}
            rebuilt = len(group) - len(buffers)
            spans = [places[cell][1] for cell in group]
            rows.append([name if first else "", label, len(buffers), len(nets), rebuilt, number(median(spans))])
            first = False
            totals[(label, "setup")] += copies[name] * len(buffers)
            totals[(label, "rebuilt")] += copies[name] * rebuilt
        buffers = sum(1 for cell in places if level.classes[cell] == "setup")
        rows.append(["", "all", buffers, "", len(places) - buffers, ""])
    design = []
    for key, label in SETUP_PLACES:
        if totals[(label, "setup")] or totals[(label, "rebuilt")]:
            design.append([label, totals[(label, "setup")], totals[(label, "rebuilt")]])
    design.append(["all", sum(totals[(label, "setup")] for key, label in SETUP_PLACES),
                   sum(totals[(label, "rebuilt")] for key, label in SETUP_PLACES)])
    header = ["level", "stands", "setup buffers", "on nets", "rebuilt logic", "span (um)"]
    return (rst_table(header, rows, right={2, 3, 4, 5}),
            rst_table(["stands", "setup buffers", "rebuilt logic"], design))


def unit_table(levels, places_by_level, shown):
    """Setup repair cells by the unit that their output reaches, largest first"""
    rows = []
    for name, level in levels.items():
        places = places_by_level[name]
        counts = Counter(place[3] for place in places.values())
        buffers = Counter(place[3] for cell, place in places.items() if level.classes[cell] == "setup")
        first = True
        listed = counts.most_common(shown)
        for unit, count in listed:
            rows.append([name if first else "", unit, buffers[unit], count - buffers[unit]])
            first = False
        rest = sum(counts.values()) - sum(count for unit, count in listed)
        if rest:
            rest_buffers = sum(buffers.values()) - sum(buffers[unit] for unit, count in listed)
            rows.append(["", "other units", rest_buffers, rest - rest_buffers])
    return rst_table(["level", "reaches", "setup buffers", "rebuilt logic"], rows, right={2, 3})


def power_table(levels, power_by_level, copies):
    names = list(levels)
    header = ["cells"] + [f"{name} (mW)" for name in names] + [f"{name} (%)" for name in names]
    header += ["design (mW)", "design (%)"]
    design_total = sum(copies[name] * power_by_level[name][1] for name in names)

    def row(label, keys):
        values = [sum(power_by_level[name][0][key] for key in keys) for name in names]
        shares = [100 * value / power_by_level[name][1] for name, value in zip(names, values)]
        design = sum(copies[name] * value for name, value in zip(names, values))
        return [label] + [f"{value:.3f}" for value in values] + [f"{share:.1f}" for share in shares] + \
            [f"{design:.3f}", f"{100 * design / design_total:.1f}"]

    rows = [row(label, keys) for label, keys in POWER_ROWS]
    rows.append(row("standard cells", {key for label, keys in POWER_ROWS for key in keys}))
    rows += [row(label, keys) for label, keys in POWER_GROUPS]
    return rst_table(header, rows)


# Running the timer

def liberty_files(platform, tag):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_{vt}_{tag}_nldm_2*.lib*"))
            if not found:
                raise ValueError(f"no {family} {vt} {tag} library in {platform}")
            files.append(found[0])
    for master in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"):
        files.append(need(f"{platform}/lib/NLDM/{master}.lib"))
    return files


def run_timer(level, arguments, lefs, block_libs, heads, setup_pins):
    out = os.path.join(arguments.out, level.name)
    os.makedirs(out, exist_ok=True)
    pins_file = os.path.join(out, "hold_pins.txt")
    with open(pins_file, "w") as handle:
        handle.write("\n".join(heads) + "\n")
    setup_file = os.path.join(out, "setup_pins.txt")
    with open(setup_file, "w") as handle:
        handle.write("\n".join(setup_pins) + "\n")
    sdc = [need(os.path.join(arguments.constraints, f"{level.name}.sdc"))]
    flow_sdc = os.path.join(arguments.constraints, f"{level.name}_flow.sdc")
    if os.path.isfile(flow_sdc):
        sdc.append(flow_sdc)
    corner_libs = {}
    for corner, tag in (("SLOW", "SS"), ("FAST", "FF")):
        corner_libs[corner] = liberty_files(arguments.platform, tag) + \
            [need(lib.replace("_ss.lib", f"_{tag.lower()}.lib")) for lib in block_libs]
    environment = dict(os.environ,
                       REPAIR_LEVEL=level.name, REPAIR_OUT=out, REPAIR_DEF=level.paths["def"],
                       REPAIR_SPEF=need(level.paths["spef"]), REPAIR_LEFS=" ".join(lefs),
                       REPAIR_LIBS_SLOW=" ".join(corner_libs["SLOW"]), REPAIR_LIBS_FAST=" ".join(corner_libs["FAST"]),
                       REPAIR_SDC=" ".join(sdc), REPAIR_HOLD_PINS=pins_file,
                       REPAIR_HOLD_PATHS=str(arguments.hold_paths), REPAIR_SETUP_PINS=setup_file,
                       REPAIR_SETUP_PATHS=str(arguments.setup_paths))
    for name in ("hold.tsv", "clocks.tsv", "setup.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    log = os.path.join(out, "timing.log")
    say(f"repair-classes: {level.name}: timing paths in {arguments.timer}, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run([arguments.timer, "-no_splash", "-threads", str(arguments.threads), "-exit",
                                 arguments.paths_script], env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        for line in handle:
            if line.startswith("repair-paths:"):
                say(f"  {line.rstrip()}")
    if result.returncode != 0:
        raise ValueError(f"{level.name}: the timer ended with {result.returncode}, see {log}")
    return [need(os.path.join(out, name)) for name in ("hold.tsv", "clocks.tsv", "setup.tsv")]


# Examples for the reading

def examples(level, chains, places, count):
    """Lines on the longest chains from registers, the worst setup paths and
    the most buffered nets"""
    lines = []
    for key, label in HOLD_ENDS:
        group = sorted((chain for chain in chains if chain.kind == key and chain.path),
                       key=lambda chain: ("gated" in chain.path, len(chain.buffers), -chain.path["slack"]),
                       reverse=True)
        for chain in group[:count]:
            path = chain.path
            text = (f"  hold, {label}: {path['start']} to {path['end']} at {path['scene']}, "
                    f"{len(chain.buffers)} buffers from {chain.head} adding {path['chain_delay']:.1f} ps, "
                    f"hold slack {path['slack']:.1f} ps")
            if "gated" in path:
                text += (f", capture clock {number(path.get('late'), 1)} ps after launch, clock gates at launch "
                         f"only: {', '.join(path['gated']) or 'none'}, at capture only: "
                         f"{', '.join(path['capture_gated']) or 'none'}")
            lines.append(text)
    for key, label in SETUP_PLACES:
        group = [(worst, cell, span) for cell, (place, span, worst, unit) in places.items() if place == key and worst]
        for worst, cell, span in sorted(group)[:count]:
            lines.append(f"  setup, {label}: {cell} ({level.masters[cell]}) on a net of {span:.0f} um, "
                         f"worst path through {worst[3]}: {worst[1]} to {worst[2]}, slack {worst[0]:.1f} ps")
    nets = Counter(timed_pin(level, cell) for cell, key in level.classes.items()
                   if key == "setup" and level.passing(cell))
    for pin, buffers in nets.most_common(count + 1):
        cell = next(cell for cell in places if level.passing(cell) and timed_pin(level, cell) == pin)
        lines.append(f"  setup buffers on one net: {buffers} behind {pin}, {places[cell][1]:.0f} um, "
                     f"{SETUP_LABEL[places[cell][0]]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="level names, such as dsr_lane")
    parser.add_argument("--layout", default="build/{level}/layout",
                        help="folder of a level's final layout, with {level} for its name")
    parser.add_argument("--synth", default="build/{level}/synth/{level}.v", help="synthesized netlist of a level")
    parser.add_argument("--signoff", default="build/signoff/{level}", help="sign-off run of a level, for its power")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and SRAMs")
    parser.add_argument("--partition", action="append", default=[],
                        help="partition that the top places, with its LEF and Liberty views in its layout folder")
    parser.add_argument("--def", dest="def_file", action="append", metavar="LEVEL=PATH",
                        help="DEF of a level in place of the layout folder's")
    parser.add_argument("--netlist", action="append", metavar="LEVEL=PATH",
                        help="netlist of a level in place of the layout folder's")
    parser.add_argument("--platform", required=True, help="platform folder with the Liberty views")
    parser.add_argument("--constraints", default="constraints", help="folder of the flow's constraints")
    parser.add_argument("--out", default="build/repair", help="folder for the timer's reports")
    parser.add_argument("--timer", default="openroad", help="OpenROAD binary")
    parser.add_argument("--paths-script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                "repair_paths.tcl"), help="path tracing script")
    parser.add_argument("--threads", type=int, default=3, help="threads of the timer")
    parser.add_argument("--hold-paths", type=int, default=4, help="hold paths traced into each endpoint")
    parser.add_argument("--setup-paths", type=int, default=4, help="setup paths traced into each endpoint")
    parser.add_argument("--span", type=float, default=50.0, help="span in um of a long wire")
    parser.add_argument("--examples", type=int, default=2, help="examples of each class")
    arguments = parser.parse_args()

    overrides = {"def": arguments.def_file or [], "netlist": arguments.netlist or []}
    try:
        # Read and class every level
        levels = {}
        names = list(dict.fromkeys(arguments.levels + arguments.partition))
        folders = {name: arguments.layout.format(level=name) for name in names}
        partition_lefs = [need(os.path.join(folders[name], f"{name}.lef")) for name in arguments.partition]
        lefs = [need(path) for path in arguments.lef] + partition_lefs
        lef_classes = cell_classes.read_lef_classes(lefs)
        views = read_lef_pins(lefs)
        for name in arguments.levels:
            folder = folders[name]
            paths = {
                "def": os.path.join(folder, "final.def"),
                "netlist": os.path.join(folder, "final.v"),
                "spef": os.path.join(folder, "final.spef"),
                "synth": arguments.synth.format(level=name),
            }
            for kind, values in overrides.items():
                for value in values:
                    target, _, path = value.partition("=")
                    if target == name:
                        paths[kind] = path
            for kind in ("def", "netlist", "spef", "synth"):
                need(paths[kind])
            levels[name] = Level(name, paths, lef_classes, views, set(names))

        # How often each level is placed, from the partitions in the DEFs
        counts = {name: Counter(level.masters[instance] for instance, kind in level.kinds.items()
                                if kind == "partition") for name, level in levels.items()}

        def copies_of(name):
            parents = [(parent, count[name]) for parent, count in counts.items() if count[name]]
            return sum(count * copies_of(parent) for parent, count in parents) if parents else 1

        copies = {name: copies_of(name) for name in levels}

        # Trace and class the repair cells of each level
        chains_by_level = {}
        places_by_level = {}
        power_by_level = {}
        example_lines = []
        block_libs = [os.path.join(folders[name], f"{name}_ss.lib") for name in arguments.partition]
        for name, level in levels.items():
            power_by_level[name] = read_power(level, arguments.signoff.format(level=name))
            say(f"repair-classes: {name}: following the hold chains")
            chains = hold_chains(level)
            hold_file, clocks_file, setup_file = run_timer(level, arguments, lefs, block_libs if name == TOP else [],
                                                           chain_heads(level, chains), setup_pins(level))
            class_chains(level, chains, read_hold_paths(hold_file), read_clocks(clocks_file))
            chains_by_level[name] = chains
            say(f"repair-classes: {name}: placing the setup repair cells")
            spans = buffered_spans(level)
            places_by_level[name] = class_setup_cells(level, spans, read_setup_paths(setup_file), arguments.span)
            example_lines += [f"{name}:"] + examples(level, chains, places_by_level[name], arguments.examples)

        # Print the tables
        hold_levels, hold_design = hold_table(levels, chains_by_level, copies)
        setup_levels, setup_design = setup_table(levels, places_by_level, copies)
        say("")
        say("Hold buffers by the pins that their chains end at")
        say("")
        say(hold_levels)
        say("")
        say(HOLD_NOTES)
        say("")
        say("Whole design, " + ", ".join(f"{name} x{copies[name]}" for name in levels))
        say("")
        say(hold_design)
        say("")
        say(f"Setup repair buffers and rebuilt logic by where they stand (long wire: span over {arguments.span:.0f} um)")
        say("")
        say(setup_levels)
        say("")
        say(SETUP_NOTES)
        say("")
        say("Whole design")
        say("")
        say(setup_design)
        say("")
        say("Setup repair cells by the unit that they reach")
        say("")
        say(unit_table(levels, places_by_level, 6))
        say("")
        say("Standard-cell power by cell class (power less macro power of each level's sign-off run)")
        say("")
        say(power_table(levels, power_by_level, copies))
        say("")
        say("Examples")
        for line in example_lines:
            say(line)
    except (OSError, ValueError) as error:
        say(f"repair-classes: FAIL: {error}")
        return 1
    say("repair-classes: PASS, every repair cell and every cell's power classed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
