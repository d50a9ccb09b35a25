"""Readers of flat gate-level Verilog, DEF components and LEF pins, shared by the checks."""

import gzip
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

KEYWORDS_SKIPPED = {"supply0", "supply1", "tri", "reg", "logic", "wand", "wor"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def tokens(text, path):
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group(kind)
        if kind != "space":
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            yield kind, value, line
        line += value.count("\n") if kind == "space" else 0
        position = match.end()


class Parser:
    def __init__(self, path):
        self.path = Path(path)
        opener = gzip.open if self.path.suffix == ".gz" else open
        with opener(self.path, "rt") as handle:
            text = handle.read()
        self.stream = list(tokens(text, self.path))
        self.index = 0

    def fail(self, message):
        line = self.stream[min(self.index, len(self.stream) - 1)][2] if self.stream else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def take(self, expected=None):
        if self.index >= len(self.stream):
            self.fail("unexpected end of file")
        value = self.stream[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def skip_to(self, stop):
        depth = 0
        while True:
            value = self.take()
            if value == stop and depth == 0:
                return
            if value in ("(", "[", "{"):
                depth += 1
            elif value in (")", "]", "}"):
                depth -= 1

    def number(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            self.skip_to(")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.take() in ("input", "output", "inout"):
                    self.fail("port declarations in the module header are not read")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self.declaration(module, word)
            elif word == "wire" or word in KEYWORDS_SKIPPED:
                self.declaration(module, None)
            elif word == "assign":
                self.assign(module)
            elif word in ("parameter", "localparam", "specify", "initial", "always"):
                self.fail(f"'{word}' is not read in a gate-level netlist")
            else:
                self.instance(module, word)
        for instance in module.instances:
            instance.pins = {pin: self.bits(module, expression) for pin, expression in instance.pins.items()}
        module.assigns = [(self.bits(module, left), self.bits(module, right)) for left, right in module.assigns]
        for name, (direction, _) in list(module.ports.items()):
            module.ports[name] = (direction, self.bits(module, ("name", name)))
        return module

    def declaration(self, module, direction):
        while self.peek() in KEYWORDS_SKIPPED or self.peek() == "wire":
            self.take()
        width = None
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if direction is not None:
                module.ports[name] = (direction, None)
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"'{separator}' in the declaration of {name}")

    def assign(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"'{separator}' after an assign")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = self.take()
        if self.peek() == "[":
            self.fail(f"instance arrays are not read ({name})")
        self.take("(")
        pins = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take()
                pin = self.take()
                self.take("(")
                pins[pin] = self.expression() if self.peek() != ")" else ("empty",)
                self.take(")")
            else:
                pins[position] = self.expression()
            position += 1
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, cell, pins))

    def expression(self):
        value = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                parts.append(self.expression())
                if self.take() == "}":
                    return ("concat", parts)
        if value is not None and (value[0].isdigit() or value[0] == "'"):
            return ("number", self.take())
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                return ("slice", name, high, low)
            self.take("]")
            return ("bit", name, high)
        return ("name", name)

    def bits(self, module, expression):
        kind = expression[0]
        if kind == "empty":
            return []
        if kind == "name":
            name = expression[1]
            if name in module.widths:
                high, low = module.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        if kind == "bit":
            return [f"{expression[1]}[{expression[2]}]"]
        if kind == "slice":
            _, name, high, low = expression
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(module, part)]
        return constant_bits(expression[1], self)


def constant_bits(text, parser):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> index) & 1}" for index in range(31, -1, -1)]
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> index) & 1) for index in range(int(size or 32) - 1, -1, -1)]
    else:
        bits = []
        for digit in digits.lower():
            if digit in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    width = int(size) if size else len(bits)
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_verilog(path):
    modules = Parser(path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, name=None):
    if name is not None:
        if name not in modules:
            raise NetlistError(f"no module {name} (found {', '.join(sorted(modules))})")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"no single top module among {', '.join(sorted(modules))}")
    return tops[0]


def read_lef_pins(paths):
    masters = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"{path} is missing")
        master = None
        pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"class": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and master["class"] is None:
                master["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def_components(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    components = []
    inside = False
    expected = None
    with opener(path, "rt") as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)", line)
                if match:
                    inside = True
                    expected = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                components.append((match.group(1).replace("\\", ""), match.group(2)))
    if expected is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise NetlistError(f"{path}: COMPONENTS says {expected}, read {len(components)}")
    return components


class Connectivity:
    """Drivers and loads of every bit, with assigned bits joined into one net."""

    def __init__(self, module, masters):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: an assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                self.join(a, b)
        self.driver = {}
        self.loads = {}
        self.unknown_cells = set()
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                net = self.net(bit)
                if direction == "input":
                    self.driver[net] = ("port", name, bit)
                else:
                    self.loads.setdefault(net, []).append(("port", name, bit))
        for instance in module.instances:
            master = masters.get(instance.cell)
            if master is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = pin_direction(master, pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                for position, bit in enumerate(bits):
                    net = self.net(bit)
                    if direction == "OUTPUT":
                        self.driver[net] = (instance, pin, position)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin, position))

    def join(self, a, b):
        root_a, root_b = self.net(a), self.net(b)
        if root_a != root_b:
            if root_b.startswith("1'b"):
                root_a, root_b = root_b, root_a
            self.parent[root_b] = root_a

    def net(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            following = self.parent[bit]
            self.parent[bit] = root
            bit = following
        return root


def pin_direction(master, pin):
    direction = master["pins"].get(pin)
    if direction is None:
        direction = master["pins"].get(f"{pin}[0]")
    return direction


def masters_from_module(module):
    """Pin directions of a hardened block, from its own netlist's ports."""
    pins = {name: direction.upper() for name, (direction, _) in module.ports.items()}
    return {"class": "BLOCK", "pins": pins}


def partition_instances(top, partition):
    """Partition instances in the top's netlist, once each file holds only its own module."""
    found = [re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M) for path in (top, partition)]
    if found != [["kpalime_dm"], ["shaping_partition"]]:
        raise ValueError(f"expected one kpalime_dm and one shaping_partition, found {found[0]} and {found[1]}")
    return len(re.findall(r"^\s*shaping_partition\s", top.read_text(), re.M))
