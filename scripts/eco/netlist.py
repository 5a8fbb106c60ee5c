# ==============================================================================
# netlist.py : flat Verilog netlist and its design model
# ==============================================================================

import re
from collections import defaultdict

from .common import fail


# ==============================================================================
# Verilog reader
# ==============================================================================
VERILOG_TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|//[^\n]*|/\*.*?\*/|(\S)", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.pins = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        tokens = []
        for escaped, word, constant, number, symbol in VERILOG_TOKEN.findall(text):
            if escaped:
                tokens.append(("id", escaped))
            elif word:
                tokens.append(("id", word))
            elif constant:
                tokens.append(("const", constant))
            elif number:
                tokens.append(("num", number))
            elif symbol:
                tokens.append(("sym", symbol))
        self.tokens = tokens
        self.index = 0
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("eof", "")

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            fail(f"{self.path}: expected '{value}', found '{token[1]}' (token {self.index})")

    def parse(self):
        while self.peek()[1] != "module":
            if self.peek()[0] == "eof":
                fail(f"{self.path}: no module")
            self.next()
        self.next()
        self.name = self.next()[1]
        self.skip_to(";")
        while True:
            kind, word = self.next()
            if kind == "eof" or word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif kind == "id":
                self.instance(word)
            else:
                fail(f"{self.path}: unexpected '{word}'")
        if self.name is None:
            fail(f"{self.path}: no module read")

    def skip_to(self, symbol):
        while self.next()[1] != symbol:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        high = int(self.next()[1])
        self.expect(":")
        low = int(self.next()[1])
        self.expect("]")
        return high, low

    def declaration(self, word):
        width = self.range()
        while True:
            name = self.next()[1]
            if word != "wire":
                self.ports[name] = word
            if width:
                self.vectors[name] = width
            separator = self.next()[1]
            if separator == ";":
                break

    def bits(self, name):
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, word = self.next()
        if word == "{":
            items = []
            while True:
                items.extend(self.expression())
                separator = self.next()[1]
                if separator == "}":
                    return items
        if kind == "const":
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if kind != "id":
            fail(f"{self.path}: unexpected '{word}' in a connection")
        if self.peek()[1] == "[":
            self.next()
            high = int(self.next()[1])
            if self.peek()[1] == ":":
                self.next()
                low = int(self.next()[1])
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{word}[{high}]"]
        if word in self.vectors:
            return self.bits(word)
        return [word]

    def instance(self, master):
        name = self.next()[1]
        self.expect("(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect(".")
            pin = self.next()[1]
            self.expect("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.expect(")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if self.peek()[1] == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = master
        self.pins[name] = pins

    def port_bits(self):
        bits = {}
        for name, direction in self.ports.items():
            for bit in (self.bits(name) if name in self.vectors else [name]):
                bits[bit] = direction
        return bits


# ==============================================================================
# Design model
# ==============================================================================
class Design:
    def __init__(self, netlist, library, label):
        self.label = label
        self.library = library
        self.header = (netlist.name, dict(netlist.ports), dict(netlist.vectors))
        self.port_bits = netlist.port_bits()
        self.masters = dict(netlist.cells)
        self.pins = {name: dict(pins) for name, pins in netlist.pins.items()}
        self.aliases = {}
        for left, right in netlist.assigns:
            self.aliases[left] = right
        unknown = sorted({master for name, master in self.masters.items()
                          if self.pins[name] and library.get(master) is None})
        if unknown:
            fail(f"{label}: cells without Liberty: {' '.join(unknown[:10])}")
        self.rebuild()

    def copy(self, label):
        other = Design.__new__(Design)
        other.label = label
        other.library = self.library
        other.header = self.header
        other.port_bits = self.port_bits
        other.masters = dict(self.masters)
        other.pins = {name: dict(pins) for name, pins in self.pins.items()}
        other.aliases = dict(self.aliases)
        other.rebuild()
        return other

    def cell(self, name):
        return self.library.get(self.masters[name])

    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                fail(f"{self.label}: assign loop at {net}")
        return net

    def rebuild(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            if not pins:
                continue
            cell = self.cell(name)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = cell.directions.get(base)
                if direction == "output":
                    net = self.resolve(net)
                    if net in self.drivers:
                        fail(f"{self.label}: net {net} has several drivers")
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[self.resolve(net)].append((name, pin))
                elif direction is None:
                    fail(f"{self.label}: pin {pin} of {self.masters[name]} is not in Liberty")
        for bit, direction in self.port_bits.items():
            if direction == "input":
                self.drivers[bit] = (None, bit)
            elif direction == "output":
                self.loads[self.resolve(bit)].append((None, bit))

    def registers(self):
        return [name for name in self.pins if self.pins[name] and self.cell(name).sequential]

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net

    def disconnect(self, instance, pin):
        self.pins[instance].pop(pin, None)


def apply_edits(design, edits):
    created = set()
    for edit in edits:
        if edit[0] == "net_create":
            created.add(edit[1])
        elif edit[0] == "disconnect":
            if edit[1] not in design.pins:
                fail(f"edit on an unknown instance {edit[1]}")
            design.disconnect(edit[1], edit[2])
        elif edit[0] == "connect":
            if edit[1] not in design.pins:
                fail(f"edit on an unknown instance {edit[1]}")
            if edit[2] in design.pins[edit[1]]:
                fail(f"connect of {edit[1]}/{edit[2]} while it is still connected")
            design.connect(edit[1], edit[2], edit[3])
    design.rebuild()


def load(path, library, label):
    return Design(Netlist(path), library, label)
