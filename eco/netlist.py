import re
from collections import defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=#])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unexpected text at {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:], True
        else:
            yield kind, value, False
    if position != len(text):
        raise ValueError(f"unexpected text at {position}")


def constant_bits(literal):
    width, _, value = literal.partition("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def lef_pins(paths):
    """Direction and use of every pin of every macro in the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins


def odb_name(name):
    """Name of a net or instance in the database. The Verilog reader keeps
    the brackets of an escaped name behind a backslash."""
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def odb_instance(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Netlist:
    """A flat structural netlist, one bit per net. Bus bits are keyed
    name[i], escaped names with their backslash, instances without it."""

    def __init__(self, path, pins):
        self.path = path
        self.lef = pins
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.masters = {}
        self.alias = {}
        with open(path) as source:
            self._parse(list(tokens(source.read())))
        self._index()

    # PARSING

    def _parse(self, items):
        self.items = items
        self.index = 0
        self._expect("module")
        self.name = self._next()[1]
        while self._peek() != ";":
            self.index += 1
        self.index += 1
        while True:
            word = self._next()[1]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self._declaration(word)
            elif word == "assign":
                left = self._expression()
                self._expect("=")
                right = self._expression()
                self._expect(";")
                for a, b in zip(left, right):
                    self.alias[a] = b
            else:
                self._instance(word)
        del self.items

    def _peek(self):
        return self.items[self.index][1]

    def _next(self):
        item = self.items[self.index]
        self.index += 1
        return item

    def _expect(self, value):
        item = self._next()
        if item[1] != value:
            raise ValueError(f"{self.path}: expected {value!r}, found {item[1]!r}")

    def _range(self):
        self._expect("[")
        high = int(self._next()[1])
        low = high
        if self._peek() == ":":
            self.index += 1
            low = int(self._next()[1])
        self._expect("]")
        return high, low

    def _declaration(self, kind):
        bits = None
        if self._peek() == "[":
            bits = self._range()
        while True:
            name = self._next()[1]
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.port_order.append(name)
                for bit in self._bits(name):
                    self.ports[bit] = kind
            separator = self._next()[1]
            if separator == ";":
                break

    def _bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def _expression(self):
        kind, value, escaped = self._next()
        if value == "{":
            bits = []
            while True:
                bits.extend(self._expression())
                separator = self._next()[1]
                if separator == "}":
                    return bits
        if kind == "number":
            return constant_bits(value)
        if escaped and not SIMPLE.fullmatch(value):
            return ["\\" + value]
        if self._peek() == "[":
            high, low = self._range()
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        return self._bits(value)

    def _instance(self, master):
        name = self._next()[1]
        self._expect("(")
        connections = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            bits = [] if self._peek() == ")" else self._expression()
            self._expect(")")
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                width = len(bits)
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{width - 1 - offset}]"] = bit
            if self._peek() == ",":
                self.index += 1
        self._expect(")")
        self._expect(";")
        self.instances[name] = connections
        self.masters[name] = master

    # CONNECTIVITY

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, instance, pin):
        master = self.masters[instance]
        pins = self.lef.get(master)
        if pins is None:
            raise KeyError(f"no LEF for {master} ({instance})")
        base = pin.split("[")[0]
        entry = pins.get(pin) or pins.get(base)
        if entry is None:
            raise KeyError(f"{master} has no pin {pin}")
        return entry["direction"]

    def _index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, connections in self.instances.items():
            for pin, net in list(connections.items()):
                net = self.resolve(net)
                connections[pin] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, kind in self.ports.items():
            net = self.resolve(port)
            if kind == "input":
                self.driver[net] = (None, port)
            else:
                self.loads[net].append((None, port))

    def outputs(self, instance):
        return [pin for pin in self.instances[instance] if self.direction(instance, pin) == "OUTPUT"]

    def inputs(self, instance):
        return [pin for pin in self.instances[instance] if self.direction(instance, pin) != "OUTPUT"]

    # CELL KINDS

    def cell(self, instance):
        master = self.masters[instance]
        return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else None

    def is_register(self, instance):
        cell = self.cell(instance)
        return bool(cell and re.match(r"s?df|s?dl[xr]|s?edf", cell))

    def is_clock_gate(self, instance):
        cell = self.cell(instance)
        return bool(cell and re.match(r"s?dlclkp", cell))

    def is_macro(self, instance):
        return self.cell(instance) is None

    def is_tie(self, instance):
        cell = self.cell(instance)
        return bool(cell and cell.startswith("conb"))

    def is_buffer(self, instance):
        cell = self.cell(instance)
        return bool(cell and re.match(r"(clk)?buf_|clkdlybuf|dlygate|dlymetal", cell))

    def is_inverter(self, instance):
        cell = self.cell(instance)
        return bool(cell and re.match(r"(clk)?inv_|clkinvlp_|bufinv_", cell))

    def is_diode(self, instance):
        cell = self.cell(instance)
        return bool(cell and cell.startswith("diode"))

    def registers(self):
        return {name for name in self.instances if self.is_register(name)}
