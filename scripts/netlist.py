"""Gate-level netlist reader for the project's own checks"""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)

# Output pins of the ASAP7 cells
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Spare cells and their tie cells, by the names that the spare stage gives them
SPARE = re.compile(r"^spare_\d+_(\d+_[a-z]+|tie)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        msb, lsb = self.ranges.get(port, (None, None))
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokenize(text):
    text = COMMENTS.sub(" ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    text = text.replace("_", "")
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].strip()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = ""
        for digit in digits:
            if digit.lower() in "xz?":
                bits += "x" * per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(width) if width else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return list(bits)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            value = self.take()
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                bits = self.expression(module)
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if self.tokens[self.position][0] == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.port_bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.header(module)
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif word == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("specify", "initial", "always", "function", "task", "generate", "parameter",
                          "localparam", "integer", "genvar", "timeunit", "timeprecision", "primitive"):
                raise ValueError(f"netlist: module {module.name} holds behaviour ('{word}'), not gates")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def header(self, module):
        self.take("(")
        direction = None
        bounds = (None, None)
        while self.peek() != ")":
            value = self.take()
            if value in ("input", "output", "inout"):
                direction = value
                bounds = (None, None)
                while self.peek() in ("wire", "reg", "logic", "signed"):
                    self.take()
                if self.peek() == "[":
                    bounds = self.range()
            elif value != ",":
                if direction is not None:
                    module.ports[value] = direction
                    if bounds[0] is not None:
                        module.ranges[value] = bounds
                if self.peek() == "[":
                    self.range()
        self.take(")")

    def declaration(self, module):
        kind = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bounds = (None, None)
        if self.peek() == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if self.peek() == "[":
                self.range()
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if bounds[0] is not None:
                module.ranges[name] = bounds
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.skip_group("(", ")")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlists(paths):
    """Read the gate-level modules of one or more files, by module name"""
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(tokenize(handle.read()))
        while parser.position < len(parser.tokens):
            word = parser.peek()
            if word == "module":
                module = parser.module()
                modules[module.name] = module
            else:
                parser.take()
    return modules


def is_cell(name):
    return FLAVOR.search(name) is not None


def is_spare(name):
    return SPARE.match(name) is not None


def flavor(name):
    match = FLAVOR.search(name)
    return match.group(1) if match else None
