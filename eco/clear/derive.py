"""Counter-clear patch on a routed netlist"""

import argparse
import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "metal"))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import derive as metal  # noqa: E402
import netlist  # noqa: E402

# Simulate 16,384 random states a net. The ID decode is selected in about
# one state in 2,000, so fewer words can miss a changed read register.
metal.WIDTH = 1 << 14
metal.MASK = (1 << metal.WIDTH) - 1

# Only these modules change; a register elsewhere that differs stops the run
PATCHED_MODULES = ("u_ring_node.", "u_status.")

# Scan twin of each plain flop that synthesis gives a new register
SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$")

# Cells that the sweep never removes
KEPT_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP|ICG|TIE)")


def say(text):
    print(f"derive: {text}", flush=True)


def single(net):
    if isinstance(net, list):
        return net[0] if net else None
    return net


def read_places(path):
    """Placed origin of every component of a DEF, in database units"""
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        sys.exit(f"derive: no placed component in {path}")
    return places


class Design(metal.Design):
    """The metal revisions' netlist model, with every bit of a block's bus pin a source of its own"""

    def __init__(self, path, functions, seed_words):
        super().__init__(path, functions, seed_words)
        inputs = {name for name, kind in self.top.ports.items() if kind == "input"}
        for net, (instance, pin) in list(self.driver.items()):
            if not netlist.is_cell(instance.cell):
                del self.driver[net]
        for instance in self.top.instances:
            if netlist.is_cell(instance.cell):
                continue
            for pin, bits in instance.pins.items():
                bits = bits if isinstance(bits, list) else [bits]
                for index, net in enumerate(bits):
                    if net in self.driver or net in inputs or net in ("0", "1", "x", "z") or "'" in net:
                        continue
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    self.driver[net] = (instance, name)


class Patch:
    """New cells and nets on the routed netlist, copied from the patched one"""

    def __init__(self, patched, routed, patched_formula, routed_formula, solver, places, new_registers):
        self.patched = patched
        self.routed = routed
        self.patched_formula = patched_formula
        self.routed_formula = routed_formula
        self.solver = solver
        self.places = places
        self.mapped = {}
        self.copied = {}
        self.cells = []
        self.nets = []
        self.inverters = {}
        self.reused = Counter()
        self.proofs = 0
        self.refuted = 0
        self.index = {}
        self.new_registers = new_registers
        self.excluded = set()
        self.clear_terms = {}
        self.term_pool = None
        self.register_outputs = []

    def new_net(self):
        name = f"clear_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def new_cell_name(self):
        return f"clear_{len(self.cells)}"

    def build_index(self):
        """Routed nets by their simulation words, spares, ties and clocks left out"""
        routed = self.routed
        nets = set(routed.driver) | set(routed.loads)
        for net in nets:
            if net in self.excluded or net in routed.aliases:
                continue
            if net in routed.driver:
                instance, pin = routed.driver[net]
                if netlist.is_spare(instance.name) or KEPT_CELLS.match(instance.cell):
                    continue
                if metal.CLOCK_GATE_CELLS.match(instance.cell):
                    continue
            elif net not in routed.top.ports or routed.top.ports[net] != "input":
                continue
            if net in ("scan_en", "test_mode") or net.startswith(("clknet", "scan_in")) or "'" in net:
                continue
            value = routed.value(net)
            if value in (0, metal.MASK):
                continue
            self.index.setdefault(value, []).append(net)
        say(f"{len(nets)} routed nets, {sum(len(entry) for entry in self.index.values())} indexed by their words")

    def distance(self, net, anchor):
        if anchor is None or net not in self.routed.driver:
            return 0
        place = self.places.get(self.routed.driver[net][0].name)
        if place is None:
            return 0
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    def proved(self, patched_net, routed_net, inverted):
        left = self.patched_formula.term(patched_net)
        right = self.routed_formula.term(routed_net)
        if inverted:
            right = f"(not {right})"
        answer, _ = self.solver.check(f"(distinct {left} {right})")
        if answer == "unsat":
            self.proofs += 1
            return True
        if answer != "sat":
            sys.exit(f"derive: the solver answered {answer} for {patched_net}")
        self.refuted += 1
        return False

    def reuse(self, patched_net, anchor):
        """A routed net proved equal to a patched one, or its inverter"""
        value = self.patched.value(patched_net)
        for inverted, word in ((False, value), (True, ~value & metal.MASK)):
            candidates = sorted(self.index.get(word, []), key=lambda net: (self.distance(net, anchor), net))
            for candidate in candidates[:6]:
                if self.proved(patched_net, candidate, inverted):
                    self.reused[candidate] += 1
                    if not inverted:
                        return candidate
                    if candidate not in self.inverters:
                        output = self.new_net()
                        self.cells.append({"name": self.new_cell_name(), "master": "INVx1_ASAP7_75t_R",
                                           "pins": {"A": candidate, "Y": output}, "kind": "inverter"})
                        self.inverters[candidate] = output
                    return self.inverters[candidate]
        return None

    def constant(self, value):
        key = f"tie_{value}"
        if key not in self.copied:
            output = self.new_net()
            master = "TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R"
            self.cells.append({"name": self.new_cell_name(), "master": master,
                               "pins": {"H" if value else "L": output}, "kind": "tie"})
            self.copied[key] = output
        return self.copied[key]

    def cone_nets(self, net, limit=4000):
        """Nets of the patched netlist ahead of a net, nearest first, registers ending the search"""
        patched = self.patched
        found = []
        seen = set()
        frontier = [net]
        while frontier and len(found) < limit:
            following = []
            for current in frontier:
                current = patched.aliases.get(current, current)
                if current in seen or current not in patched.driver:
                    continue
                seen.add(current)
                found.append(current)
                instance, _ = patched.driver[current]
                if not netlist.is_cell(instance.cell) or metal.REGISTER_CELLS.match(instance.cell):
                    continue
                for name, input_net in instance.pins.items():
                    if name not in netlist.CELL_OUTPUTS and single(input_net) is not None:
                        following.append(single(input_net))
            frontier = following
        return found

    def term_word(self, term):
        if isinstance(term, str):
            return self.patched.value(term)
        _, first, inverted, second = term
        word = self.patched.value(first)
        if inverted:
            word = ~word & metal.MASK
        return word & self.patched.value(second)

    def term_formula(self, term):
        if isinstance(term, str):
            return self.patched_formula.term(term)
        _, first, inverted, second = term
        first_term = self.patched_formula.term(first)
        if inverted:
            first_term = f"(not {first_term})"
        return f"(and {first_term} {self.patched_formula.term(second)})"

    def clear_term(self, new_net, old_net, new_sources, changed_sources, base_pool):
        """A term x and a patched net y (None for zero) with new = x ? y : old, proved.
        The term is a patched net, or an AND of a new register's output and a
        net that reads neither new nor changed registers."""
        patched = self.patched
        mask = metal.MASK
        new_word = patched.value(new_net)
        old_word = self.routed.value(old_net)
        difference = new_word ^ old_word
        cone = self.cone_nets(new_net)
        if self.term_pool is None:
            self.term_pool = [net for net in sorted(patched.driver)
                              if patched.support(net) & new_sources and not patched.support(net) & changed_sources]
            self.register_outputs = [net for net in self.term_pool if len(patched.support(net)) == 1
                                     and patched.driver[net][0].name in self.new_registers]
        order = {net: index for index, net in enumerate(cone)}
        terms = sorted(self.term_pool, key=lambda net: (net not in self.clear_terms, order.get(net, len(order)), net))
        terms = [term for term in self.clear_terms if not isinstance(term, str)] + terms
        pairs = [("and", first, inverted, second) for first in self.register_outputs for inverted in (False, True)
                 for second in base_pool]
        tried = 0
        for term in terms + pairs:
            term_word = self.term_word(term)
            if not term_word or difference & ~term_word & mask:
                continue
            if new_word & term_word == 0:
                choices = [None]
            else:
                choices = [net for net in cone if (new_word ^ patched.value(net)) & term_word == 0
                           and not patched.support(net) & changed_sources][:4]
            for choice in choices:
                value = "false" if choice is None else self.patched_formula.term(choice)
                query = (f"(distinct {self.patched_formula.term(new_net)} "
                         f"(ite {self.term_formula(term)} {value} {self.routed_formula.term(old_net)}))")
                answer, _ = self.solver.check(query)
                if answer == "unsat":
                    self.proofs += 1
                    return term, choice
                self.refuted += 1
            tried += 1
            if tried > 8:
                break
        return None

    def gate_old_state(self, term, choice, old_net, anchor):
        """New next state from the old one: cleared, or loaded with one net, under the term"""
        if term not in self.clear_terms:
            if isinstance(term, str):
                term_net = self.map(term, anchor)
            else:
                _, first, inverted, second = term
                first_net = self.map(first, anchor)
                if inverted:
                    complement = self.new_net()
                    self.cells.append({"name": self.new_cell_name(), "master": "INVx1_ASAP7_75t_R",
                                       "pins": {"A": first_net, "Y": complement}, "kind": "clear term"})
                    first_net = complement
                term_net = self.new_net()
                self.cells.append({"name": self.new_cell_name(), "master": "AND2x2_ASAP7_75t_R",
                                   "pins": {"A": first_net, "B": self.map(second, anchor), "Y": term_net},
                                   "kind": "clear term"})
            inverted_net = self.new_net()
            self.cells.append({"name": self.new_cell_name(), "master": "INVx2_ASAP7_75t_R",
                               "pins": {"A": term_net, "Y": inverted_net}, "kind": "clear term"})
            self.clear_terms[term] = (term_net, inverted_net)
        term_net, inverted_net = self.clear_terms[term]
        output = self.new_net()
        if choice is None:
            self.cells.append({"name": self.new_cell_name(), "master": "AND2x2_ASAP7_75t_R",
                               "pins": {"A": old_net, "B": inverted_net, "Y": output}, "kind": "clear"})
        else:
            self.cells.append({"name": self.new_cell_name(), "master": "AO22x1_ASAP7_75t_R",
                               "pins": {"A1": old_net, "A2": inverted_net, "B1": self.map(choice, anchor),
                                        "B2": term_net, "Y": output}, "kind": "clear"})
        return output

    def map(self, net, anchor):
        """The routed net that carries a patched net, copying gates as needed"""
        patched = self.patched
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            if current in patched.aliases:
                target = patched.aliases[current]
                if target not in self.mapped:
                    stack.append(target)
                    continue
                self.mapped[current] = self.mapped[target]
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "0", "1'b1", "1'h1", "1"):
                self.mapped[current] = self.constant(current.endswith("1"))
                stack.pop()
                continue
            if current in patched.driver:
                instance, pin = patched.driver[current]
                if instance.name in self.new_registers:
                    self.mapped[current] = self.new_registers[instance.name]["pins"][pin]
                    stack.pop()
                    continue
            found = self.reuse(current, anchor)
            if found is not None:
                self.mapped[current] = found
                stack.pop()
                continue
            if current not in patched.driver:
                sys.exit(f"derive: patched net {current} has no driver and no equal in the routed netlist")
            instance, pin = patched.driver[current]
            if not netlist.is_cell(instance.cell) or metal.REGISTER_CELLS.match(instance.cell) \
                    or metal.CLOCK_GATE_CELLS.match(instance.cell):
                sys.exit(f"derive: {current} comes from {instance.name} ({instance.cell}), "
                         f"which the routed netlist should already have")
            pending = []
            for name, input_net in instance.pins.items():
                if name in netlist.CELL_OUTPUTS:
                    continue
                input_net = single(input_net)
                if input_net not in self.mapped:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            cell = {"name": self.new_cell_name(), "master": instance.cell, "pins": {}, "kind": "copy",
                    "source": instance.name}
            for name, pin_net in instance.pins.items():
                pin_net = single(pin_net)
                if pin_net is None:
                    continue
                if name in netlist.CELL_OUTPUTS:
                    output = self.new_net()
                    cell["pins"][name] = output
                    self.mapped[pin_net] = output
                else:
                    cell["pins"][name] = self.mapped[pin_net]
            self.cells.append(cell)
            stack.pop()
        return self.mapped[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the revision's routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, for cell places")
    parser.add_argument("--used-spares", help="spares that the metal revision's change took, one a line")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True, help="the patch, as JSON, beside it as Tcl")
    arguments = parser.parse_args()

    functions = metal.read_functions(arguments.lib_dir)
    say(f"output functions of {len(functions)} cells")
    words = {}
    patched = Design(arguments.patched, functions, words)
    routed = Design(arguments.routed, functions, words)
    places = read_places(arguments.def_file)
    say(f"{len(patched.top.instances)} patched and {len(routed.top.instances)} routed instances, "
        f"{len(places)} placed components")
    lines = ["(set-option :produce-models true)"]
    sources = {}
    patched_formula = metal.Formula(patched, "p", sources, lines)
    routed_formula = metal.Formula(routed, "r", sources, lines)
    solver = metal.Solver(lines)

    # Match the registers by name; spare flops have no match
    patched_registers = dict(patched.registers())
    routed_registers = {name: instance for name, instance in routed.registers() if not netlist.is_spare(name)}
    new = sorted(set(patched_registers) - set(routed_registers))
    missing = sorted(set(routed_registers) - set(patched_registers))
    if missing:
        sys.exit(f"derive: routed registers without a patched one: {missing[:5]}")

    # Find the changed registers: words first, then a proof where the words agree
    changed = []
    proved = 0
    for name in sorted(set(patched_registers) & set(routed_registers)):
        patched_net = patched.data_net(patched_registers[name])
        routed_net = routed.data_net(routed_registers[name])
        if patched.value(patched_net) != routed.value(routed_net):
            changed.append(name)
            continue
        if not name.startswith(PATCHED_MODULES):
            continue
        query = f"(distinct {patched_formula.term(patched_net)} {routed_formula.term(routed_net)})"
        answer, _ = solver.check(query)
        if answer == "sat":
            changed.append(name)
        else:
            proved += 1
    strays = [name for name in changed if not name.startswith(PATCHED_MODULES)]
    if strays:
        sys.exit(f"derive: registers outside the patched modules differ: {strays[:5]}")
    say(f"{len(changed)} registers with a new next state, {len(new)} new registers, "
        f"{proved} registers of the patched modules proved unchanged")
    by_group = Counter(re.sub(r"\[\d+\]$", "", name) for name in changed + new)
    for group, count in sorted(by_group.items()):
        say(f"  {group}: {count}")

    # Give each new register its scan twin and an output net of its own
    patch = Patch(patched, routed, patched_formula, routed_formula, solver, places, {})
    new_registers = {}
    for name in new:
        instance = patched_registers[name]
        match = SCAN_TWIN.match(instance.cell)
        if not match:
            sys.exit(f"derive: new register {name} is a {instance.cell}, which has no scan twin here")
        cell = {"name": instance.name, "master": f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}",
                "pins": {"QN": patch.new_net()}, "kind": "register"}
        new_registers[instance.name] = cell
    patch.new_registers = new_registers

    # Keep the old next-state nets out of the reuse, since the sweep takes
    # their cones away where nothing else reads them
    for name in changed:
        patch.excluded.add(routed.data_net(routed_registers[name]))
    patch.build_index()

    # Where a register's new next state is its old one but under a clear
    # term, gate the old next state, which keeps its routed and repaired
    # logic; copy the other next states, anchored at their register
    new_sources = {"reg:" + name for name in new}
    changed_sources = {"reg:" + name for name in changed}
    base_pool = set()
    for name in changed:
        base_pool.update(net for net in patch.cone_nets(patched.data_net(patched_registers[name]))
                         if not patched.support(net) & (new_sources | changed_sources))
    base_pool = sorted(base_pool)
    say(f"{len(base_pool)} patched nets ahead of the changed registers read neither new nor changed registers")
    rewired = []
    gated = 0
    for name in changed:
        instance = routed_registers[name]
        anchor = places.get(instance.name)
        patched_net = patched.data_net(patched_registers[name])
        old_net = routed.data_net(instance)
        found = patch.clear_term(patched_net, old_net, new_sources, changed_sources, base_pool)
        if found:
            net = patch.gate_old_state(found[0], found[1], old_net, anchor)
            gated += 1
        else:
            net = patch.map(patched_net, anchor)
        rewired.append({"instance": instance.name, "pin": "D", "old": old_net, "new": net,
                        "gated": bool(found)})
    say(f"{gated} registers keep their old next state under a clear term, "
        f"{len(changed) - gated} take a copy of their new cone, {len(patch.clear_terms)} clear terms")
    for name in new:
        instance = patched_registers[name]
        cell = new_registers[instance.name]
        cell["pins"]["D"] = patch.map(patched.data_net(instance), None)
    cells = list(new_registers.values()) + patch.cells
    say(f"{len(patch.cells)} gates added, {len(patch.reused)} routed nets reused, "
        f"{patch.proofs} reuses proved, {patch.refuted} candidates refuted")

    # Sweep the gates that the rewired registers leave without a load
    loads = {net: list(entries) for net, entries in routed.loads.items()}
    for edit in rewired:
        loads[edit["old"]] = [(instance, pin) for instance, pin in loads.get(edit["old"], [])
                              if not (instance.name == edit["instance"] and pin == "D")]
    for edit in rewired:
        loads.setdefault(edit["new"], []).append((edit["instance"], "D"))
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in netlist.CELL_OUTPUTS:
                loads.setdefault(net, []).append((cell["name"], pin))
    used_spares = set()
    if arguments.used_spares and os.path.exists(arguments.used_spares):
        with open(arguments.used_spares) as handle:
            used_spares = {line.split()[0] for line in handle if line.strip()}
    port_nets = set()
    for port, kind in routed.top.ports.items():
        if kind != "input":
            port_nets.update(routed.top.port_bits(port))
    for left, right in routed.top.assigns:
        port_nets.update(left if isinstance(left, list) else [left])
        port_nets.update(right if isinstance(right, list) else [right])
    removed = []
    removed_names = set()
    pending = [edit["old"] for edit in rewired]
    while pending:
        net = pending.pop()
        if loads.get(net) or net in port_nets or net not in routed.driver:
            continue
        instance, _ = routed.driver[net]
        if instance.name in removed_names or not netlist.is_cell(instance.cell) \
                or metal.REGISTER_CELLS.match(instance.cell) or KEPT_CELLS.match(instance.cell):
            continue
        if netlist.is_spare(instance.name) and instance.name not in used_spares:
            continue
        outputs = [single(net) for pin, net in instance.pins.items() if pin in netlist.CELL_OUTPUTS]
        if any(loads.get(output) or output in port_nets for output in outputs):
            continue
        removed.append({"name": instance.name, "master": instance.cell,
                        "spare": netlist.is_spare(instance.name)})
        removed_names.add(instance.name)
        for pin, input_net in instance.pins.items():
            if pin in netlist.CELL_OUTPUTS:
                continue
            input_net = single(input_net)
            loads[input_net] = [(load, load_pin) for load, load_pin in loads.get(input_net, [])
                                if getattr(load, "name", load) != instance.name]
            pending.append(input_net)
    dead_spares = [cell["name"] for cell in removed if cell["spare"]]
    removed = [cell for cell in removed if not cell["spare"]]

    # Report the change
    added_kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell["master"]) for cell in cells)
    removed_kinds = Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell["master"]) for cell in removed)
    say(f"registers changed {len(changed)}, new {len(new)}")
    say(f"cells added {len(cells)}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(added_kinds.items())))
    say(f"cells removed {len(removed)}: "
        + ", ".join(f"{kind} {count}" for kind, count in sorted(removed_kinds.items())))
    say(f"nets reused {len(patch.reused)}, new nets {len(patch.nets)}")
    if dead_spares:
        say(f"{len(dead_spares)} spares of the metal change left without a load return to their tie net: "
            + ", ".join(sorted(dead_spares)))

    result = {"changed_registers": changed, "new_registers": new, "cells": cells, "nets": patch.nets,
              "rewired": rewired, "removed": removed, "dead_spares": dead_spares,
              "reused": sorted(patch.reused)}
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)

    # The same for the layout script, as Tcl lists
    def braced(text):
        return "{" + str(text) + "}"

    tcl = [f"set clear_nets {braced(' '.join(braced(net) for net in patch.nets))}", "set clear_cells {"]
    for cell in cells:
        pins = " ".join(f"{pin} {braced(net)}" for pin, net in cell["pins"].items())
        tcl.append(f"    {braced(' '.join([braced(cell['name']), cell['master'], braced(cell['kind']), braced(pins)]))}")
    tcl.append("}")
    tcl.append("set clear_rewired {")
    for edit in rewired:
        tcl.append(f"    {braced(' '.join([braced(edit['instance']), edit['pin'], braced(edit['new'])]))}")
    tcl.append("}")
    tcl.append("set clear_removed {")
    for cell in removed:
        tcl.append(f"    {braced(cell['name'])}")
    tcl.append("}")
    tcl.append(f"set clear_dead_spares {braced(' '.join(dead_spares))}")
    tcl.append(f"set clear_new_registers {braced(' '.join(braced(name) for name in new_registers))}")
    with open(os.path.splitext(arguments.out)[0] + ".tcl", "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    say(f"patch written to {arguments.out}")


if __name__ == "__main__":
    main()
