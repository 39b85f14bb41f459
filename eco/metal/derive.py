"""Metal-only patch from the resynthesized RTL"""

import argparse
import glob
import gzip
import itertools
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1

# Gates that a spare of each kind can make, with the pins they use
SPARE_GATES = {
    "and": ("A", "B", lambda a, b: a & b),
    "or": ("A", "B", lambda a, b: a | b),
    "nand": ("A", "B", lambda a, b: ~(a & b) & MASK),
    "nor": ("A", "B", lambda a, b: ~(a | b) & MASK),
    "xor": ("A", "B", lambda a, b: a ^ b),
}
# Assignments of the sources that distinguish functions, taken from the
# solver, one a bit from the lowest
DIRECTED = []

# Sources that take every combination of values over the words
EXHAUSTIVE = []

REGISTER_CELLS = re.compile(r"^(SDFH|SDFL|DFFH|DFFL)")
CLOCK_GATE_CELLS = re.compile(r"^ICG")


def read_functions(lib_dir):
    """Output functions of every cell in the slow-corner Liberty files"""
    functions = {}
    for path in sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin_match.end(): pin_match.end() + 400]
                function = re.match(r"[^}]*?function\s*:\s*\"([^\"]+)\"", pin_body, re.DOTALL)
                if function:
                    pins[pin_match.group(1)] = function.group(1)
            if pins:
                functions[cell] = pins
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    return expression, names


class Design:
    """A flat netlist simulated on random words from its registers and inputs"""

    def __init__(self, path, functions, seed_words):
        modules = netlist.read_netlists([path])
        self.top = modules["dsr_top"]
        self.functions = functions
        self.seed_words = seed_words
        self.driver = {}
        self.loads = {}
        self.instances = {}
        for instance in self.top.instances:
            self.instances[instance.name] = instance
            for pin, net in instance.pins.items():
                net = net[0] if isinstance(net, list) else net
                if self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        # Partition pins drive the nets that no cell and no input port drives
        inputs = {name for name, kind in self.top.ports.items() if kind == "input"}
        for instance in self.top.instances:
            if netlist.is_cell(instance.cell):
                continue
            for pin, net in instance.pins.items():
                net = net[0] if isinstance(net, list) else net
                if net not in self.driver and net not in inputs:
                    self.driver[net] = (instance, pin)
        self.aliases = {}
        for left, right in self.top.assigns:
            left = left[0] if isinstance(left, list) else left
            right = right[0] if isinstance(right, list) else right
            self.aliases[left] = right
        self.values = {}

    @staticmethod
    def is_output(instance, pin):
        return netlist.is_cell(instance.cell) and pin in netlist.CELL_OUTPUTS

    def source(self, name):
        if name not in self.seed_words:
            word = random.Random(name).getrandbits(WIDTH)
            # The lower half takes every combination of the exhaustive
            # sources, the upper half starts with the distinguishing states
            if name in EXHAUSTIVE:
                index = EXHAUSTIVE.index(name)
                period = 1 << (index + 1)
                block = ((1 << (period // 2)) - 1) << (period // 2)
                pattern = 0
                for start in range(0, WIDTH // 2, period):
                    pattern |= block << start
                word = (word & ~((1 << (WIDTH // 2)) - 1)) | pattern
            for bit, assignment in enumerate(DIRECTED, start=WIDTH // 2):
                if name in assignment:
                    word = (word | (1 << bit)) if assignment[name] else (word & ~(1 << bit))
            self.seed_words[name] = word
        return self.seed_words[name]

    def register_name(self, instance):
        return re.sub(r"\$.*$", "", instance.name)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "0"):
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1", "1"):
                self.values[current] = MASK
                stack.pop()
                continue
            if current in self.aliases:
                target = self.aliases[current]
                if target not in self.values:
                    stack.append(target)
                    continue
                self.values[current] = self.values[target]
                stack.pop()
                continue
            if current not in self.driver:
                # A port, or a net nobody drives: scan controls are held low
                if current in ("scan_en", "test_mode"):
                    self.values[current] = 0
                else:
                    self.values[current] = self.source("port:" + current)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if not netlist.is_cell(instance.cell):
                self.values[current] = self.source(f"macro:{instance.name}.{pin}")
                stack.pop()
                continue
            if REGISTER_CELLS.match(instance.cell):
                state = self.source("reg:" + self.register_name(instance))
                self.values[current] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            if CLOCK_GATE_CELLS.match(instance.cell):
                self.values[current] = self.source("gclk:" + instance.name)
                stack.pop()
                continue
            expression, names = compile_function(self.functions[instance.cell][pin])
            pending = []
            inputs = {}
            if any(name not in instance.pins for name in names):
                # A latch or another cell with internal state
                self.values[current] = self.source(f"state:{instance.name}.{pin}")
                stack.pop()
                continue
            for name in names:
                input_net = instance.pins[name]
                input_net = input_net[0] if isinstance(input_net, list) else input_net
                if input_net in self.values:
                    inputs[name] = self.values[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            if expression.strip() in ("1", "0"):
                self.values[current] = MASK if expression.strip() == "1" else 0
            else:
                self.values[current] = eval(expression, {}, inputs) & MASK
            stack.pop()
        return self.values[net]

    def shape(self, net):
        """A hash of the logic ahead of a net, blind to net names and sizes"""
        if not hasattr(self, "shapes"):
            self.shapes = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.shapes:
                stack.pop()
                continue
            if current in self.aliases:
                target = self.aliases[current]
                if target not in self.shapes:
                    stack.append(target)
                    continue
                self.shapes[current] = self.shapes[target]
                stack.pop()
                continue
            if current not in self.driver:
                self.shapes[current] = hash(("port", current))
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if not netlist.is_cell(instance.cell):
                self.shapes[current] = hash(("macro", instance.name, pin))
                stack.pop()
                continue
            if REGISTER_CELLS.match(instance.cell) or CLOCK_GATE_CELLS.match(instance.cell):
                self.shapes[current] = hash(("register", self.register_name(instance), pin))
                stack.pop()
                continue
            function = self.functions.get(instance.cell, {}).get(pin, instance.cell)
            names = sorted(name for name in instance.pins if name not in netlist.CELL_OUTPUTS)
            inputs = []
            pending = []
            for name in names:
                input_net = instance.pins[name]
                input_net = input_net[0] if isinstance(input_net, list) else input_net
                if input_net in self.shapes:
                    inputs.append((name, self.shapes[input_net]))
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            self.shapes[current] = hash((function, tuple(inputs)))
            stack.pop()
        return self.shapes[net]

    def support(self, net):
        """Sources that a net reads: ports, registers, partition pins"""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.aliases:
                target = self.aliases[current]
                if target not in self.supports:
                    stack.append(target)
                    continue
                self.supports[current] = self.supports[target]
                stack.pop()
                continue
            if current not in self.driver:
                self.supports[current] = frozenset() if current in ("scan_en", "test_mode") or "'" in current \
                    else frozenset(["port:" + current])
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if not netlist.is_cell(instance.cell):
                self.supports[current] = frozenset([f"macro:{instance.name}.{pin}"])
                stack.pop()
                continue
            if REGISTER_CELLS.match(instance.cell):
                self.supports[current] = frozenset(["reg:" + self.register_name(instance)])
                stack.pop()
                continue
            if CLOCK_GATE_CELLS.match(instance.cell):
                self.supports[current] = frozenset(["gclk:" + instance.name])
                stack.pop()
                continue
            expression, names = compile_function(self.functions[instance.cell][pin])
            if any(name not in instance.pins for name in names):
                self.supports[current] = frozenset([f"state:{instance.name}.{pin}"])
                stack.pop()
                continue
            inputs = []
            pending = []
            for name, input_net in instance.pins.items():
                if name in netlist.CELL_OUTPUTS:
                    continue
                input_net = input_net[0] if isinstance(input_net, list) else input_net
                if input_net in self.supports:
                    inputs.append(self.supports[input_net])
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*inputs)
            stack.pop()
        return self.supports[net]

    def registers(self):
        for instance in self.top.instances:
            if REGISTER_CELLS.match(instance.cell):
                yield self.register_name(instance), instance

    def data_net(self, instance):
        net = instance.pins["D"]
        return net[0] if isinstance(net, list) else net

    def cone(self, net, depth):
        """Nets within a number of gates ahead of a net"""
        found = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                current = self.aliases.get(current, current)
                if current in found:
                    continue
                found.add(current)
                if current not in self.driver:
                    continue
                instance, pin = self.driver[current]
                if not netlist.is_cell(instance.cell) or REGISTER_CELLS.match(instance.cell):
                    continue
                for name, input_net in instance.pins.items():
                    if name in netlist.CELL_OUTPUTS:
                        continue
                    following.append(input_net[0] if isinstance(input_net, list) else input_net)
            frontier = following
        return found | set(frontier)


def smt_of(expression, pins):
    """An output function in SMT-LIB, with pin names replaced by terms"""
    import ast

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Name):
            return pins[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {walk(node.operand)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {walk(node.left)} {walk(node.right)})"
        raise ValueError(f"unknown function term {ast.dump(node)}")

    return walk(ast.parse(expression.strip(), mode="eval"))


class Formula:
    """Nets of one design as SMT-LIB terms over shared source constants"""

    def __init__(self, design, prefix, sources, lines):
        self.design = design
        self.prefix = prefix
        self.sources = sources
        self.lines = lines
        self.terms = {}

    def source(self, name):
        symbol = "s" + str(abs(hash(name)) % (10 ** 12)) + "_" + str(len(name))
        if name not in self.sources:
            self.sources[name] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.sources[name]

    def term(self, net):
        design = self.design
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.terms:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0", "0"):
                self.terms[current] = "false"
                stack.pop()
                continue
            if current in ("1'b1", "1'h1", "1"):
                self.terms[current] = "true"
                stack.pop()
                continue
            if current in design.aliases:
                target = design.aliases[current]
                if target not in self.terms:
                    stack.append(target)
                    continue
                self.terms[current] = self.terms[target]
                stack.pop()
                continue
            if current not in design.driver:
                if current in ("scan_en", "test_mode"):
                    self.terms[current] = "false"
                else:
                    self.terms[current] = self.source("port:" + current)
                stack.pop()
                continue
            instance, pin = design.driver[current]
            if not netlist.is_cell(instance.cell):
                self.terms[current] = self.source(f"macro:{instance.name}.{pin}")
                stack.pop()
                continue
            if REGISTER_CELLS.match(instance.cell):
                state = self.source("reg:" + design.register_name(instance))
                self.terms[current] = f"(not {state})" if pin == "QN" else state
                stack.pop()
                continue
            if CLOCK_GATE_CELLS.match(instance.cell):
                self.terms[current] = self.source("gclk:" + instance.name)
                stack.pop()
                continue
            expression, names = compile_function(design.functions[instance.cell][pin])
            if any(name not in instance.pins for name in names):
                self.terms[current] = self.source(f"state:{instance.name}.{pin}")
                stack.pop()
                continue
            pending = []
            pins = {}
            for name in names:
                input_net = instance.pins[name]
                input_net = input_net[0] if isinstance(input_net, list) else input_net
                if input_net in self.terms:
                    pins[name] = self.terms[input_net]
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            symbol = f"{self.prefix}{len(self.terms)}"
            self.lines.append(f"(define-fun {symbol} () Bool {smt_of(expression, pins)})")
            self.terms[current] = symbol
            stack.pop()
        return self.terms[net]


class Solver:
    """An SMT solver session that takes the formula's lines as they grow"""

    def __init__(self, lines, command=("z3", "-in", "-smt2")):
        import subprocess
        self.lines = lines
        self.sent = 0
        self.process = subprocess.Popen(list(command), stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        text=True, bufsize=1)

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    def flush_lines(self):
        while self.sent < len(self.lines):
            self.send(self.lines[self.sent])
            self.sent += 1

    def read_expression(self):
        text = ""
        depth = 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                sys.exit("derive: the solver stopped")
            text += line
            depth += line.count("(") - line.count(")")
            if depth <= 0 and text.strip():
                return text.strip()

    def check(self, query, want_model=False):
        """sat with the values of the named symbols, or unsat"""
        self.flush_lines()
        self.send("(push 1)")
        self.send(f"(assert {query})")
        self.send("(check-sat)")
        answer = self.process.stdout.readline().strip()
        if answer not in ("sat", "unsat"):
            sys.exit(f"derive: the solver answered {answer!r}")
        model = None
        if answer == "sat" and want_model:
            self.send(f"(get-value ({' '.join(sorted(want_model))}))")
            text = self.read_expression()
            model = dict(re.findall(r"\(([^()\s]+) (true|false)\)", text))
        self.send("(pop 1)")
        return answer, model


def changed_registers(base, patched, base_formula, patched_formula, solver):
    base_registers = dict(base.registers())
    changes = []
    proved = 0
    same_shape = 0
    for name, instance in patched.registers():
        if name not in base_registers:
            sys.exit(f"derive: register {name} of the patched netlist is not in the base netlist")
        new = patched.value(patched.data_net(instance))
        old = base.value(base.data_net(base_registers[name]))
        if new != old:
            changes.append(name)
            continue
        if patched.shape(patched.data_net(instance)) == base.shape(base.data_net(base_registers[name])):
            same_shape += 1
            continue
        # Equal on the random words: prove it, since a rare term can differ
        query = f"(distinct {patched_formula.term(patched.data_net(instance))} " \
                f"{base_formula.term(base.data_net(base_registers[name]))})"
        answer, _ = solver.check(query)
        if answer == "sat":
            changes.append(name)
        else:
            proved += 1
    missing = set(base_registers) - {name for name, _ in patched.registers()}
    if missing:
        sys.exit(f"derive: registers of the base netlist left out by the patched one: {sorted(missing)[:5]}")
    print(f"derive: {same_shape} registers unchanged in structure, {proved} more proved unchanged", flush=True)
    return changes

def register_support(design, instance, depth):
    """Registers whose outputs the data net reads within a depth"""
    names = set()
    for net in design.cone(design.data_net(instance), depth):
        net = design.aliases.get(net, net)
        if net in design.driver:
            driver, pin = design.driver[net]
            if REGISTER_CELLS.match(driver.cell):
                names.add(design.register_name(driver))
    return names


SMT_GATES = {
    "and": "(and {0} {1})",
    "or": "(or {0} {1})",
    "nand": "(not (and {0} {1}))",
    "nor": "(not (or {0} {1}))",
    "xor": "(xor {0} {1})",
}


class Realizer:
    """Spare gates ahead of changed registers, shared between registers.

    The new next state is the old one with a difference term applied: where
    the term only clears ones, an AND of the old data with its complement,
    or a NOR of the old data's complement with it; where it only sets zeros,
    an OR, or a NAND of the complements; else an XOR. The term is an
    existing net, a gate already made for another register, an inverter of
    a register output, or one or two gates on such nets.
    """

    def __init__(self, routed, formula):
        self.routed = routed
        self.formula = formula
        self.shared = {}

    def word(self, source):
        if source in self.shared:
            gate = self.shared[source]
            operands = [self.word(net) for net in gate["inputs"].values()]
            if gate["kind"] == "inverter":
                return ~operands[0] & MASK
            return SPARE_GATES[gate["kind"]][2](*operands)
        return self.routed.value(source)

    def term(self, source):
        if source in self.shared:
            gate = self.shared[source]
            operands = [self.term(net) for net in gate["inputs"].values()]
            if gate["kind"] == "inverter":
                return f"(not {operands[0]})"
            return SMT_GATES[gate["kind"]].format(*operands)
        return self.formula.term(source)

    def support(self, source):
        if source in self.shared:
            return frozenset().union(*[self.support(net) for net in self.shared[source]["inputs"].values()])
        return self.routed.support(source)

    def complement(self, net):
        """The input of the inverter that drives a net, if one does"""
        if net in self.routed.driver:
            instance, pin = self.routed.driver[net]
            if instance.cell.startswith("INV") and "A" in instance.pins:
                source = instance.pins["A"]
                return source[0] if isinstance(source, list) else source
        return None

    def search(self, old_net, target, nets, registers_read, relevant, rejected):
        old = self.routed.value(old_net)
        difference = target ^ old
        complement = self.complement(old_net)
        if difference & ~old & MASK == 0:
            variants = [("and", old_net, ~difference & MASK, old)]
            if complement:
                variants.append(("nor", complement, difference, old))
        elif difference & old == 0:
            variants = [("or", old_net, difference, ~old & MASK)]
            if complement:
                variants.append(("nand", complement, ~difference & MASK, ~old & MASK))
        else:
            variants = [("xor", old_net, difference, MASK)]

        shared = [name for name in self.shared if self.support(name) <= relevant]
        words = {net: self.routed.value(net) for net in nets}
        for name in shared:
            words[name] = self.word(name)
        inverted = {f"inv:{net}": ~self.routed.value(net) & MASK for net in registers_read}
        count = len(self.shared)

        def solution(outer, old_side, term_source, inner):
            gates = list(inner)
            if term_source.startswith("inv:"):
                gates.insert(0, {"gate": f"m{count}", "kind": "inverter", "inputs": {"A": term_source[4:]}})
                term_source = f"m{count}"
            for index, gate in enumerate(gates):
                gate["gate"] = f"m{count + index}"
            for index, gate in enumerate(gates):
                for pin, net in gate["inputs"].items():
                    if net.startswith("inner"):
                        gate["inputs"][pin] = gates[int(net[5:])]["gate"]
            if inner:
                term_source = gates[-1]["gate"]
            pin_a, pin_b, _ = SPARE_GATES[outer]
            gates.append({"gate": f"m{count + len(gates)}", "kind": outer,
                          "inputs": {pin_a: old_side, pin_b: term_source}})
            key = json.dumps(gates)
            return None if key in rejected else gates

        # An existing net or gate, then an inverter of a register output
        for pool in (words, inverted):
            for outer, old_side, wanted, care in variants:
                for net in sorted(pool):
                    if pool[net] & care == wanted & care:
                        found = solution(outer, old_side, net, [])
                        if found:
                            return found

        # One gate of two existing nets or gates
        names = sorted(words)
        pairs = {}
        for kind, (pin_a, pin_b, gate) in SPARE_GATES.items():
            for first, second in itertools.combinations(names, 2):
                pairs.setdefault(gate(words[first], words[second]), []).append((kind, first, second))
        for outer, old_side, wanted, care in variants:
            for word, choices in pairs.items():
                if word & care != wanted & care:
                    continue
                for kind, first, second in choices:
                    pin_a, pin_b, _ = SPARE_GATES[kind]
                    found = solution(outer, old_side, "", [{"kind": kind, "inputs": {pin_a: first, pin_b: second}}])
                    if found:
                        return found

        # A gate of an existing net and a gate of two; where the net decides
        # the first gate's output alone, the inner gate is free
        for outer, old_side, wanted, care in variants:
            residuals = {
                "and": lambda a: ((wanted & ~a & care) == 0, care & a, wanted & a),
                "or": lambda a: ((~wanted & a & care) == 0, care & ~a & MASK, wanted & ~a & MASK),
                "nand": lambda a: ((~wanted & ~a & care & MASK) == 0, care & a, ~wanted & a & MASK),
                "nor": lambda a: ((wanted & a & care) == 0, care & ~a & MASK, ~wanted & ~a & MASK),
                "xor": lambda a: (True, care, wanted ^ a),
            }
            for middle_kind, residual in residuals.items():
                middle_pins = SPARE_GATES[middle_kind]
                for net in names:
                    valid, inner_care, inner_value = residual(words[net])
                    if not valid:
                        continue
                    inner_value &= inner_care
                    for word, choices in pairs.items():
                        if word & inner_care != inner_value:
                            continue
                        for kind, first, second in choices:
                            pin_a, pin_b, _ = SPARE_GATES[kind]
                            found = solution(outer, old_side, "", [
                                {"kind": kind, "inputs": {pin_a: first, pin_b: second}},
                                {"kind": middle_kind, "inputs": {middle_pins[0]: net, middle_pins[1]: "inner0"}},
                            ])
                            if found:
                                return found
        return None

    def gates_term(self, gates):
        saved = dict(self.shared)
        for gate in gates:
            self.shared[gate["gate"]] = gate
        term = self.term(gates[-1]["gate"])
        self.shared = saved
        return term




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the revision's routed layout")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--depth", type=int, default=6, help="gates searched ahead of a changed register")
    parser.add_argument("--models", type=int, default=8, help="distinguishing states taken for each register")
    parser.add_argument("--out", required=True, help="the patch, as JSON")
    arguments = parser.parse_args()

    functions = read_functions(arguments.lib_dir)
    print(f"derive: output functions of {len(functions)} cells", flush=True)
    words = {}
    base = Design(arguments.base, functions, words)
    patched = Design(arguments.patched, functions, words)
    routed = Design(arguments.routed, functions, words)
    lines = ["(set-option :produce-models true)"]
    sources = {}
    base_formula = Formula(base, "b", sources, lines)
    patched_formula = Formula(patched, "p", sources, lines)
    routed_formula = Formula(routed, "r", sources, lines)
    solver = Solver(lines)

    def simulate_again():
        words.clear()
        for design in (base, patched, routed):
            design.values.clear()

    def take_model(model):
        names = {symbol: name for name, symbol in sources.items()}
        DIRECTED.append({names[symbol]: value == "true" for symbol, value in model.items() if symbol in names})

    # Find the changed registers
    changes = changed_registers(base, patched, base_formula, patched_formula, solver)
    print(f"derive: {len(changes)} registers with a new next state: {', '.join(changes)}", flush=True)
    if not changes:
        sys.exit("derive: the patched netlist changes no register")

    # Prove that the routed netlist computes the base next state of each
    base_registers = dict(base.registers())
    patched_registers = dict(patched.registers())
    routed_registers = dict(routed.registers())
    print("derive: proving the routed netlist's next states", flush=True)
    for name in changes:
        query = f"(distinct {routed_formula.term(routed.data_net(routed_registers[name]))} " \
                f"{base_formula.term(base.data_net(base_registers[name]))})"
        if solver.check(query)[0] != "unsat":
            sys.exit(f"derive: the routed netlist's {name} differs from the base netlist")

    print("derive: taking distinguishing states", flush=True)
    own_states = {}
    # Take states in which each changed register differs, for the simulation
    def symbols_read(*pairs):
        keys = set()
        for design, net in pairs:
            keys |= design.support(net)
        return {sources[key] for key in keys if key in sources}

    for name in changes:
        difference = f"(distinct {patched_formula.term(patched.data_net(patched_registers[name]))} " \
                     f"{base_formula.term(base.data_net(base_registers[name]))})"
        read = symbols_read((patched, patched.data_net(patched_registers[name])),
                            (base, base.data_net(base_registers[name])))
        blocked = []
        for _ in range(arguments.models):
            query = difference if not blocked else f"(and {difference} {' '.join(blocked)})"
            answer, model = solver.check(query, want_model=read)
            if answer != "sat":
                break
            take_model(model)
            own_states.setdefault(name, []).append(DIRECTED[-1])
            registers = [f"(= {symbol} {value})" for symbol, value in model.items()]
            blocked.append(f"(not (and {' '.join(registers)}))" if len(registers) > 1 else f"(not {registers[0]})")
    simulate_again()
    print(f"derive: {len(DIRECTED)} distinguishing states in the simulation", flush=True)

    # Find the sources that each change depends on: flip each source of a
    # distinguishing state, and keep those that take the difference away
    models = list(DIRECTED)
    relevant = {}
    for name in changes:
        new_net = patched.data_net(patched_registers[name])
        base_net = base.data_net(base_registers[name])
        sources_read = patched.support(new_net) | base.support(base_net)
        states = own_states.get(name, [])
        # Flip one source, and two, since a pair can matter where neither
        # alone does (byte 7 stays in the default arm when either of its two
        # low bits falls)
        flips = []
        ordered = sorted(sources_read)
        for model in states:
            for first_index, first in enumerate(ordered):
                for second in [None] + ordered[first_index + 1:]:
                    flipped = dict(model)
                    flipped[first] = not model.get(first, False)
                    if second is not None:
                        flipped[second] = not model.get(second, False)
                    flips.append(((first, second), flipped))
        relevant[name] = set()
        DIRECTED[:] = states
        simulate_again()
        difference = (patched.value(new_net) ^ base.value(base_net)) >> (WIDTH // 2)
        shown = sum((difference >> bit) & 1 for bit in range(len(states)))
        if shown != len(states):
            sys.exit(f"derive: {name} differs in {shown} of its {len(states)} distinguishing states")
        for start in range(0, len(flips), WIDTH // 2):
            DIRECTED[:] = [flipped for _, flipped in flips[start:start + WIDTH // 2]]
            simulate_again()
            difference = (patched.value(new_net) ^ base.value(base_net)) >> (WIDTH // 2)
            single_kills = set()
            pair_kills = []
            for bit, ((first, second), _) in enumerate(flips[start:start + WIDTH // 2]):
                if not (difference >> bit) & 1:
                    if second is None:
                        single_kills.add(first)
                    else:
                        pair_kills.append((first, second))
            relevant[name] |= single_kills
            for first, second in pair_kills:
                if first not in single_kills and second not in single_kills:
                    relevant[name] |= {first, second}
        print(f"derive: {name} depends on {len(relevant[name])} of {len(sources_read)} sources", flush=True)
    # Registers whose found sources mostly agree share them, since a few
    # distinguishing states can leave a source unflipped (the two ID bits
    # read the same decode)
    for name in changes:
        for other in changes:
            small = min(len(relevant[name]), len(relevant[other]))
            if other != name and small and len(relevant[name] & relevant[other]) * 2 >= small \
                    and not relevant[other] <= relevant[name]:
                relevant[name] |= relevant[other]
                print(f"derive: {name} depends on {len(relevant[name])} sources with those of {other}", flush=True)
    DIRECTED[:] = models
    simulate_again()

    # Realize each new next state with spares, and prove each choice
    realizer = Realizer(routed, routed_formula)
    edits = []
    for name in changes:
        instance = routed_registers[name]
        old_net = routed.data_net(instance)
        target_term = patched_formula.term(patched.data_net(patched_registers[name]))
        candidates = routed.cone(old_net, arguments.depth)
        registers_read = set()
        for support in relevant[name]:
            if support.startswith("reg:") and support[4:] in routed_registers:
                support_instance = routed_registers[support[4:]]
                for pin in ("QN", "Q"):
                    if pin in support_instance.pins:
                        net = support_instance.pins[pin]
                        net = net[0] if isinstance(net, list) else net
                        candidates.add(net)
                        registers_read.add(net)
                        for load, load_pin in routed.loads.get(net, []):
                            if load.cell.startswith(("INV", "BUF")) and "Y" in load.pins:
                                output = load.pins["Y"]
                                candidates.add(output[0] if isinstance(output, list) else output)
        candidates = {net for net in candidates if net in routed.driver
                      and routed.support(net) and routed.support(net) <= relevant[name]}

        # Take every combination of the change's sources, where they are few
        EXHAUSTIVE[:] = sorted(relevant[name]) if len(relevant[name]) <= 15 else []
        simulate_again()
        rejected = set()
        for attempt in range(40):
            target = patched.value(patched.data_net(patched_registers[name]))
            gates = realizer.search(old_net, target, candidates, registers_read, relevant[name], rejected)
            if attempt == 0:
                print(f"derive: {name}: {len(candidates)} nets read only the sources of the change", flush=True)
            if gates is None:
                sys.exit(f"derive: no spare gates realize the next state of {name}")
            read = symbols_read((patched, patched.data_net(patched_registers[name])), (routed, old_net),
                                *[(routed, net) for gate in gates for net in gate["inputs"].values()
                                  if net in routed.driver or net in routed.aliases])
            for gate in gates:
                for net in gate["inputs"].values():
                    if net in realizer.shared:
                        read |= {sources[key] for key in realizer.support(net) if key in sources}
            answer, model = solver.check(f"(distinct {target_term} {realizer.gates_term(gates)})", want_model=read)
            if answer == "unsat":
                break
            if os.environ.get("DERIVE_VERBOSE"):
                print(f"derive: rejected {json.dumps(gates)}", flush=True)
            rejected.add(json.dumps(gates))
            take_model(model)
            simulate_again()
        else:
            sys.exit(f"derive: no proved realization of {name} after 40 attempts")
        for gate in gates:
            realizer.shared[gate["gate"]] = gate
        print(f"derive: {name}: " + "; ".join(
            f"{gate['gate']} {gate['kind']}(" + ", ".join(f"{pin}={net}" for pin, net in gate["inputs"].items()) + ")"
            for gate in gates) + f", proved after {attempt + 1} tries", flush=True)
        edits.append({"register": instance.name, "pin": "D", "gates": gates, "output": gates[-1]["gate"]})

    with open(arguments.out, "w") as handle:
        json.dump({"changed_registers": changes, "edits": edits}, handle, indent=2)

    # The same as a Tcl list for the layout script: register, pin, and for
    # each gate its name, kind and input pins with their nets
    def braced(text):
        return "{" + text + "}"

    lines = []
    for edit in edits:
        gates = " ".join(
            braced(" ".join([gate["gate"], gate["kind"],
                             braced(" ".join(f"{pin} {braced(net)}" for pin, net in gate["inputs"].items()))]))
            for gate in edit["gates"])
        lines.append(braced(f"{braced(edit['register'])} {edit['pin']} {braced(gates)} {edit['output']}"))
    with open(os.path.splitext(arguments.out)[0] + ".tcl", "w") as handle:
        handle.write("set metal_edits {\n    " + "\n    ".join(lines) + "\n}\n")
    print(f"derive: {sum(len(edit['gates']) for edit in edits)} spare gates for {len(edits)} registers in {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
