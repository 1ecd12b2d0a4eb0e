"""Structural Verilog netlist reader"""

import re

from paths import shown

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(.)", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole port or wire, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif word:
            yield ("name", word)
        elif constant:
            yield ("constant", constant)
        elif number:
            yield ("number", number)
        elif other:
            yield ("punct", other)


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.at = 0
        self.path = path

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.path}: ends early")
        if value is not None and item[1] != value:
            raise NetlistError(f"{self.path}: '{value}' expected, found '{item[1]}'")
        self.at += 1
        return item

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def constant_bits(self, text):
        size, value = text.split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base in "sS":
            base, digits = digits[0].lower(), digits[1:]
        per = {"b": 1, "o": 3, "h": 4}.get(base)
        if per is None:
            number = bin(int(digits))[2:]
        else:
            number = "".join(f"{int(d, 16):0{per}b}" if d not in "xXzZ?" else d.lower() * per for d in digits)
        width = int(size)
        number = number[-width:].rjust(width, "0")
        return [f"1'b{bit}" for bit in number]

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                parts.extend(self.expression(module))
                if self.take()[1] == "}":
                    return parts
        if kind == "constant":
            self.take()
            return self.constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        raise NetlistError(f"{self.path}: cannot read '{value}' in a connection")

    def declaration(self, module, kind):
        width = None
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()[1]
            if width:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.take()[1] == ";":
                return

    def instance(self, module, master):
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "name" and value not in ("input", "output", "inout", "wire", "logic"):
                    module.port_order.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module, value)
            else:
                raise NetlistError(f"{self.path}: cannot read '{value}'")


def read(path):
    """Modules of a netlist file, by name."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"{shown(path)}: {error.strerror}")
    # Drop compiler directives, which only a few writers put in
    text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
    parser = Parser(text, shown(path))
    modules = {}
    while parser.peek()[0] != "end":
        kind, value = parser.take()
        if value == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            raise NetlistError(f"{path}: '{value}' outside a module")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
