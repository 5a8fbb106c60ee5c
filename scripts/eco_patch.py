#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py : metal-only ECO edit list onto spare cells
# ==============================================================================

import argparse
import fnmatch
import gzip
import hashlib
import math
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SPARE_NAME = re.compile(r"^spare_(\d\d)_([a-z0-9]+)_(\d+)$")
TIE_NET = re.compile(r"^spare_(\d\d)_low_(\d+)$")
ANY_TIE_NET = re.compile(r"^spare_(\d\d)_(low_\d+|high(_\d+)?)$")
REVISION = re.compile(r"^(.*u_revision\.gen_bit\[(\d+)\])\.u_tie_(high|low)$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def kind_of(master):
    return VT_SUFFIX.sub("", master)


# ==============================================================================
# Liberty
# ==============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.bus_types = {}
        self.ff = None
        self.icg = False
        self.enable_pins = []
        self.clock_pin = None
        self.compiled = {}
        self.inputs = []
        self.outputs = []

    @property
    def sequential(self):
        return self.ff is not None

    @property
    def combinational(self):
        return not self.ff and not self.icg and bool(self.outputs) and \
            all(pin in self.functions for pin in self.outputs)


class BoolExpr:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                fail(f"Liberty function not understood: {text}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.names = []
        self.code = self.parse_or()
        if self.index != len(self.tokens):
            fail(f"Liberty function not understood: {text}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_not()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "(M ^ " + self.parse_not() + ")"
        code = self.parse_primary()
        while self.peek() == "'":
            self.take()
            code = "(M ^ " + code + ")"
        return code

    def parse_primary(self):
        token = self.take()
        if token == "(":
            code = self.parse_or()
            if self.take() != ")":
                fail("unbalanced Liberty function")
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in self.names:
            self.names.append(token)
        return "v_" + re.sub(r"\W", "_", token)


def compile_function(text, mask):
    expr = BoolExpr(text)
    arguments = ", ".join("v_" + re.sub(r"\W", "_", name) for name in expr.names)
    function = eval(f"lambda {arguments}: {expr.code}", {"M": mask})
    return function, expr.names


LIB_TOKEN = re.compile(
    r'(\w+)\s*\(([^(){}]*)\)\s*\{'
    r'|(\})'
    r'|\b(direction|function|next_state|clear|preset|clocked_on|bus_type|bit_width'
    r'|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin)'
    r'\s*:\s*("[^"]*"|[^;\n]*)\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        # Table rows hold no brace and no colon, and are most of the text
        text = "\n".join(line for line in text.split("\n") if "{" in line or "}" in line or ":" in line)
        stack = []
        bus_widths = {}
        cell = None
        type_name = None
        for match in LIB_TOKEN.finditer(text):
            group, name, close, attribute, value = match.groups()
            if group:
                name = name.replace('"', "").strip()
                stack.append((group, name))
                if group == "cell":
                    cell = Cell(name.strip())
                    cells[cell.name] = cell
                elif group == "ff" and cell:
                    names = [part.strip() for part in name.split(",")]
                    cell.ff = {"state": names[0], "inverse": names[1]}
                elif group == "type" and not cell:
                    type_name = name.strip()
                continue
            if close:
                if stack:
                    group, name = stack.pop()
                    if group == "cell":
                        cell = None
                continue
            value = value.strip().strip('"').strip()
            where = stack[-1] if stack else (None, None)
            if where[0] == "type" and attribute == "bit_width":
                bus_widths[type_name] = int(value)
            if not cell:
                continue
            if where[0] in ("pin", "bus"):
                pin = where[1]
                if attribute == "direction":
                    cell.directions[pin] = value
                elif attribute == "function":
                    cell.functions[pin] = value
                elif attribute == "bus_type":
                    cell.bus_types[pin] = bus_widths.get(value)
                elif attribute in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                    cell.enable_pins.append(pin)
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell.clock_pin = pin
            elif where[0] == "ff" and cell.ff is not None:
                cell.ff[attribute] = value
            elif where[0] == "cell" and attribute == "clock_gating_integrated_cell":
                cell.icg = True
    return cells


class Library:
    def __init__(self, paths, bits):
        self.mask = (1 << bits) - 1
        self.cells = read_liberty(paths)
        if not self.cells:
            fail("no cell read from the Liberty files")
        for cell in self.cells.values():
            for pin, direction in cell.directions.items():
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.append(pin)
            for pin in cell.outputs:
                if pin in cell.functions and not cell.icg:
                    cell.compiled[pin] = compile_function(cell.functions[pin], self.mask)
            if cell.ff:
                for key in ("next_state", "clear", "preset"):
                    if key in cell.ff:
                        cell.compiled[key] = compile_function(cell.ff[key], self.mask)
                if "next_state" not in cell.ff or "clocked_on" not in cell.ff:
                    fail(f"flop {cell.name} has no next_state or clocked_on in Liberty")
                cell.clock_pin = cell.ff["clocked_on"].strip("!() ")
                function, names = cell.compiled["next_state"]
                probe = function(*[self.mask if name == "D" else 0 for name in names])
                cell.ff["inverted"] = probe == 0
            if cell.icg and (not cell.clock_pin or not cell.enable_pins):
                fail(f"clock gate {cell.name} lacks its clock or enable pin attributes")

    def get(self, master):
        return self.cells.get(master)

    def is_macro(self, cell):
        return not cell.ff and not cell.icg and cell.outputs and not all(
            pin in cell.functions for pin in cell.outputs)


# ==============================================================================
# Verilog netlist, flat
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
# DEF: places and names
# ==============================================================================
class Placement:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            fail(f"{path}: no UNITS")
        scale = float(units.group(1))
        self.cells = {}
        self.cell_names = {}
        self.pins = {}
        self.net_names = {}
        components = self.section(text, "COMPONENTS", path)
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components, re.M):
            name = match.group(1).replace("\\", "")
            self.cell_names[name] = match.group(1)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
            if place:
                self.cells[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        pins = self.section(text, "PINS", path)
        for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", pins, re.M):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            if place:
                self.pins[match.group(1).replace("\\", "")] = (int(place.group(1)) / scale,
                                                               int(place.group(2)) / scale)
        nets = self.section(text, "NETS", path, optional=True, start=text.find("\nNETS "))
        for match in re.finditer(r"^\s*-\s+(\S+)", nets, re.M):
            self.net_names[match.group(1).replace("\\", "")] = match.group(1)

    @staticmethod
    def section(text, name, path, optional=False, start=None):
        begin = text.find(f"\n{name} ") if start is None else start
        end = text.find(f"\nEND {name}", begin)
        if begin < 0 or end < 0:
            if optional:
                return ""
            fail(f"{path}: no {name} section")
        return text[begin:end]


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


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


# ==============================================================================
# Signatures
# ==============================================================================
class Words:
    def __init__(self, bits, seed, holds, directed=0):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.seed = seed
        self.holds = holds
        self.directed = directed

    # Each 64-bit slice of a word has its own density of ones, the same for
    # every source. Uniform words alone hit an address decode of a dozen bits
    # in one pattern of several thousand, so sparse and dense slices are mixed
    # in to reach such terms in the register file.
    DENSITIES = [(0, 0), (0, 0), (4, 0), (0, 4), (2, 0), (0, 2), (6, 0), (0, 6)]

    def stream(self, key):
        text = "\0".join([self.seed] + list(key)).encode()
        return hashlib.shake_256(text).digest(self.bits // 64 * 56)

    def chunk(self, stream, number):
        ands, ors = self.DENSITIES[number % len(self.DENSITIES)]
        start = number * 56
        chunk = int.from_bytes(stream[start:start + 8], "little")
        for index in range(1, 1 + max(ands, ors)):
            extra = int.from_bytes(stream[start + 8 * index:start + 8 * index + 8], "little")
            chunk = chunk & extra if ands else chunk | extra
        return chunk

    def word(self, *key):
        stream = self.stream(key)
        value = 0
        for number in range(self.bits // 64):
            value |= self.chunk(stream, number) << (64 * number)
        return value

    def port(self, bit):
        for pattern, value in self.holds.items():
            if fnmatch.fnmatchcase(bit, pattern):
                return self.mask if value else 0
        return self.word("port", bit)


class DirectedWords(Words):
    """Plain words whose top part holds columns found to tell changed points apart."""

    def __init__(self, plain, columns):
        super().__init__(plain.bits, plain.seed, plain.holds)
        self.plain = plain
        self.columns = defaultdict(list)
        for seed, bit in columns:
            self.columns[seed].append(bit)
        self.count = len(columns)
        self.batches = {seed: Words(plain.bits, seed, plain.holds) for seed in self.columns}
        self.start = plain.bits - plain.directed

    def word(self, *key):
        value = self.plain.word(*key)
        gathered = 0
        shift = 0
        for seed, bits in self.columns.items():
            batch = self.batches[seed]
            stream = batch.stream(key)
            chunks = {}
            for bit in bits:
                number = bit // 64
                if number not in chunks:
                    chunks[number] = batch.chunk(stream, number)
                gathered |= ((chunks[number] >> (bit % 64)) & 1) << shift
                shift += 1
        low = (1 << self.start) - 1
        high = ~((1 << (self.start + shift)) - 1) & self.mask
        return (value & (low | high)) | (gathered << self.start)


def point_words(revised, patched, changes, words):
    """Words of the changed points that exist in both designs, base and patched."""
    old = Evaluation(revised, words)
    new = Evaluation(patched, words)
    found = []
    for kind, name, base_name, _ in changes:
        if kind == "register":
            before = old.ff_function(base_name, "next_state") ^ (words.mask if revised.cell(base_name).ff["inverted"] else 0)
            after = new.ff_function(name, "next_state") ^ (words.mask if patched.cell(name).ff["inverted"] else 0)
        elif kind == "port" and base_name:
            before, after = old.net(name), new.net(name)
        elif kind == "macro" and base_name:
            instance, pin = name.split("/", 1)
            before, after = old.pin(instance, pin), new.pin(instance, pin)
        else:
            continue
        found.append((name, before ^ after))
    return found


def directed(revised, patched, changes, plain, tag, wanted=32, batches=48):
    """Draws batches of patterns and keeps, for each changed point, columns at
    which it differs from the base, so that checks see the change often."""
    columns = []
    counts = defaultdict(int)
    names = [name for name, _ in point_words(revised, patched, changes, plain)]
    if not names:
        return DirectedWords(plain, []), counts
    capacity = plain.directed
    for number in range(batches):
        seed = f"{plain.seed}/{tag}/{number}"
        batch = Words(plain.bits, seed, plain.holds)
        for name, difference in point_words(revised, patched, changes, batch):
            bit = 0
            while difference and counts[name] < wanted and len(columns) < capacity:
                if difference & 1:
                    columns.append((seed, bit))
                    counts[name] += 1
                difference >>= 1
                bit += 1
        if all(counts[name] >= wanted for name in names) or len(columns) >= capacity:
            break
    return DirectedWords(plain, columns), counts


class Evaluation:
    def __init__(self, design, words, register_names=None):
        self.design = design
        self.words = words
        self.mask = words.mask
        self.register_names = register_names or {}
        self.values = {}
        self.undriven = set()

    def register_word(self, name):
        return self.words.word("register", register_key(self.register_names.get(name, name)))

    def state(self, name, cell):
        word = self.register_word(name)
        return word ^ self.mask if cell.ff["inverted"] else word

    def net(self, net):
        design = self.design
        net = design.resolve(net)
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            driver = design.drivers.get(current)
            if driver is None:
                self.undriven.add(current)
                values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance is None:
                values[current] = self.words.port(pin)
                stack.pop()
                continue
            cell = design.cell(instance)
            pins = design.pins[instance]
            if cell.sequential:
                state = self.state(instance, cell)
                function, names = cell.compiled[pin]
                table = {cell.ff["state"]: state, cell.ff["inverse"]: state ^ self.mask}
                values[current] = function(*[table[name] for name in names])
                stack.pop()
                continue
            if cell.icg:
                inputs = [cell.clock_pin] + cell.enable_pins
            elif pin in cell.compiled:
                inputs = cell.compiled[pin][1]
            else:
                values[current] = self.words.word("macro", instance, pin)
                stack.pop()
                continue
            missing = []
            for name in inputs:
                source = design.resolve(pins.get(name, "1'b0"))
                if source not in values:
                    missing.append(source)
            if missing:
                # In a graph without loops a net is opened once
                if current in expanded:
                    fail(f"{design.label}: combinational loop through {instance}")
                expanded.add(current)
                stack.extend(missing)
                continue
            arguments = [values[design.resolve(pins.get(name, "1'b0"))] for name in inputs]
            if cell.icg:
                enable = 0
                for value in arguments[1:]:
                    enable |= value
                values[current] = arguments[0] & enable
            else:
                values[current] = cell.compiled[pin][0](*arguments)
            stack.pop()
        return values[net]

    def pin(self, instance, pin):
        net = self.design.pins[instance].get(pin)
        return 0 if net is None else self.net(net)

    def ff_function(self, instance, key):
        cell = self.design.cell(instance)
        if key not in cell.compiled:
            return None
        function, names = cell.compiled[key]
        return function(*[self.pin(instance, name) for name in names])


class Clocks:
    """Walks each clock pin back to its port through buffers and clock gates."""

    def __init__(self, evaluation):
        self.evaluation = evaluation
        self.design = evaluation.design
        self.memo = {}
        self.nets = set()
        self.kinds = {}

    def passing(self, cell):
        if cell.name in self.kinds:
            return self.kinds[cell.name]
        result = None
        if cell.combinational and len(cell.outputs) == 1:
            function, names = cell.compiled[cell.outputs[0]]
            if len(names) == 1:
                mask = self.evaluation.mask
                high, low = function(mask), function(0)
                result = "buffer" if (high, low) == (mask, 0) else "inverter" if (high, low) == (0, mask) else None
        self.kinds[cell.name] = result
        return result

    def walk(self, net):
        design = self.design
        net = design.resolve(net)
        if net in self.memo:
            return self.memo[net]
        path = []
        inverted = False
        enable = self.evaluation.mask
        gates = []
        current = net
        while True:
            if len(path) > 10000:
                fail(f"{design.label}: clock path from {net} does not end")
            path.append(current)
            driver = design.drivers.get(current)
            if driver is None:
                fail(f"{design.label}: clock net {current} has no driver")
            instance, pin = driver
            if instance is None:
                root = pin
                break
            cell = design.cell(instance)
            if cell.icg:
                gate_enable = 0
                for name in cell.enable_pins:
                    gate_enable |= self.evaluation.pin(instance, name)
                enable &= gate_enable
                gates.append(instance)
                current = design.resolve(design.pins[instance][cell.clock_pin])
                continue
            passing = self.passing(cell)
            if passing is None:
                fail(f"{design.label}: clock path from {net} meets {instance} ({cell.name}), "
                     "which is no buffer, inverter or clock gate")
            inverted ^= passing == "inverter"
            input_pin = cell.compiled[cell.outputs[0]][1][0]
            current = design.resolve(design.pins[instance][input_pin])
        self.nets.update(path)
        result = (root, inverted, enable, gates)
        self.memo[net] = result
        return result


def register_points(evaluation, clocks, skip=()):
    design = evaluation.design
    mask = evaluation.mask
    points = {}
    for name in design.registers():
        if name in skip:
            continue
        cell = design.cell(name)
        following = evaluation.ff_function(name, "next_state")
        if cell.ff["inverted"]:
            following ^= mask
        clock_net = design.pins[name].get(cell.clock_pin)
        if clock_net is None:
            fail(f"{design.label}: register {name} has no clock")
        root, inverted, enable, _ = clocks.walk(clock_net)
        points[name] = {
            "next": following,
            "clear": evaluation.ff_function(name, "clear"),
            "preset": evaluation.ff_function(name, "preset"),
            "clock": (root, inverted),
            "enable": enable,
        }
    return points


def endpoint_words(evaluation, skip_ports):
    design = evaluation.design
    words = {}
    for bit, direction in design.port_bits.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in skip_ports):
            words[("port", bit)] = evaluation.net(bit)
    for name, pins in design.pins.items():
        if not pins:
            continue
        cell = design.cell(name)
        if design.library.is_macro(cell):
            for pin, net in pins.items():
                if cell.directions.get(pin.split("[")[0]) == "input":
                    words[("macro", name, pin)] = evaluation.net(net)
    return words


# ==============================================================================
# Comparison
# ==============================================================================
def spare_cells(design):
    return {name for name in design.pins if SPARE_NAME.match(name)}


def revision_pairs(design):
    pairs = defaultdict(dict)
    for name in design.pins:
        match = REVISION.match(name)
        if match:
            pairs[int(match.group(2))][match.group(3)] = name
    return pairs


def revision_connected(design, pair):
    connected = []
    for side, name in pair.items():
        cell = design.cell(name)
        net = design.pins[name].get(cell.outputs[0])
        if net is not None and design.loads.get(design.resolve(net)):
            connected.append(side)
    if len(connected) != 1:
        fail(f"{design.label}: revision pair {sorted(pair.values())} has {len(connected)} cells connected")
    return connected[0]


def revision_edits(base, patched):
    base_pairs = revision_pairs(base)
    patched_pairs = revision_pairs(patched)
    if set(base_pairs) != set(patched_pairs):
        fail("the revision bits of the base and patched netlists differ in number")
    edits = []
    for bit in sorted(base_pairs):
        pair = base_pairs[bit]
        if set(pair) != {"high", "low"}:
            fail(f"revision bit {bit} of the base lacks a tie cell")
        now = revision_connected(base, pair)
        wanted = revision_connected(patched, patched_pairs[bit])
        if now == wanted:
            continue
        old, new = pair[now], pair[wanted]
        old_pin = base.cell(old).outputs[0]
        new_pin = base.cell(new).outputs[0]
        net = base.pins[old][old_pin]
        edits.append(("disconnect", old, old_pin))
        if new_pin in base.pins[new]:
            edits.append(("disconnect", new, new_pin))
        edits.append(("connect", new, new_pin, net))
    return edits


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


class Comparison:
    def __init__(self, base, patched, words, skip_ports, register_names=None):
        self.base_eval = Evaluation(base, words, register_names)
        self.patched_eval = Evaluation(patched, words)
        self.base_clocks = Clocks(self.base_eval)
        self.patched_clocks = Clocks(self.patched_eval)
        spares = {name for name in spare_cells(base) if name not in (register_names or {})}
        self.base_registers = register_points(self.base_eval, self.base_clocks, spares)
        self.patched_registers = register_points(self.patched_eval, self.patched_clocks)
        self.base_endpoints = endpoint_words(self.base_eval, skip_ports)
        self.patched_endpoints = endpoint_words(self.patched_eval, skip_ports)
        self.base_by_key = {register_key(register_names.get(name, name) if register_names else name): name
                            for name in self.base_registers}
        self.patched_by_key = {register_key(name): name for name in self.patched_registers}

    def fed_by_new(self):
        """Nets, registers and endpoints of the patched netlist in the fan-out of new registers."""
        patched = self.patched_eval.design
        new = [name for key, name in self.patched_by_key.items() if key not in self.base_by_key]
        nets = []
        for name in new:
            for pin in patched.cell(name).outputs:
                if pin in patched.pins[name]:
                    nets.append(patched.resolve(patched.pins[name][pin]))
        fed = set()
        self.tainted = set()
        while nets:
            net = nets.pop()
            if net in self.tainted:
                continue
            self.tainted.add(net)
            for instance, pin in patched.loads.get(net, []):
                if instance is None:
                    fed.add(("port", pin))
                    continue
                cell = patched.cell(instance)
                if cell.sequential:
                    fed.add(instance)
                elif cell.icg or cell.combinational:
                    for output in cell.outputs:
                        if output in patched.pins[instance]:
                            nets.append(patched.resolve(patched.pins[instance][output]))
                else:
                    fed.add(("macro", instance, pin))
        return fed

    def changes(self):
        changed = []
        missing = sorted(set(self.base_by_key) - set(self.patched_by_key))
        for key in self.patched_by_key:
            patched_name = self.patched_by_key[key]
            if key not in self.base_by_key:
                changed.append(("new", patched_name, None, "register only in the patched netlist"))
                continue
            base_name = self.base_by_key[key]
            old = self.base_registers[base_name]
            new = self.patched_registers[patched_name]
            reasons = [field for field in ("next", "clear", "preset", "clock", "enable") if old[field] != new[field]]
            if reasons:
                changed.append(("register", patched_name, base_name, " ".join(reasons)))
        fed = self.fed_by_new()
        listed = {name for _, name, _, _ in changed}
        for key in self.patched_by_key:
            patched_name = self.patched_by_key[key]
            if patched_name in fed and patched_name not in listed:
                changed.append(("register", patched_name, self.base_by_key[key], "fed by a new register"))
        for key, word in self.patched_endpoints.items():
            if key in self.base_endpoints and self.base_endpoints[key] == word and key in fed:
                changed.append((key[0], "/".join(key[1:]), "/".join(key[1:]), "fed by a new register"))
                continue
            if key not in self.base_endpoints:
                changed.append((key[0], "/".join(key[1:]), None, "endpoint only in the patched netlist"))
            elif self.base_endpoints[key] != word:
                changed.append((key[0], "/".join(key[1:]), "/".join(key[1:]), "signature"))
        for key in self.base_endpoints:
            if key not in self.patched_endpoints:
                changed.append((key[0], "/".join(key[1:]), None, "endpoint only in the base netlist"))
        return changed, missing


# ==============================================================================
# Spare islands
# ==============================================================================
class Islands:
    def __init__(self, base, placement, clocks, evaluation):
        self.base = base
        self.placement = placement
        self.cells = defaultdict(list)
        self.ties = defaultdict(list)
        self.members = defaultdict(list)
        self.icg = {}
        self.icg_root = {}
        self.tie_high = {}
        for name in sorted(spare_cells(base)):
            island = SPARE_NAME.match(name).group(1)
            self.members[island].append(name)
            cell = base.cell(name)
            if cell.icg:
                self.icg[island] = name
                clock_net = base.pins[name].get(cell.clock_pin)
                self.icg_root[island] = clocks.walk(clock_net)[:2] if clock_net else None
            elif kind_of(cell.name) == "TIEHIx1":
                self.tie_high[island] = name
        for net in base.drivers:
            match = TIE_NET.match(net)
            if match and evaluation.net(net) == 0:
                self.ties[match.group(1)].append(net)
        self.centres = {}
        for island, members in self.members.items():
            places = [placement.cells[name] for name in members if name in placement.cells]
            if not places:
                fail(f"spare island {island} has no placed cell in the DEF")
            self.centres[island] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        self.used = set()

    def free(self, name):
        if name in self.used:
            return False
        base = self.base
        cell = base.cell(name)
        pins = base.pins[name]
        if cell.sequential:
            data = [pin for pin in cell.inputs if pin not in (cell.clock_pin, "SE", "SI")]
        elif cell.icg:
            # A free spare gate's functional enable is tied, or shares its
            # SE net (scan_en), which holds it low in the functional mode
            data = [pin for pin in cell.enable_pins if pin != "SE"
                    and not (pins.get(pin) and base.resolve(pins.get(pin)) == base.resolve(pins.get("SE", "")))]
        elif cell.combinational and cell.inputs:
            if any(base.loads.get(base.resolve(pins[pin])) for pin in cell.outputs if pin in pins):
                return False
            data = cell.inputs
        else:
            return False
        return all(ANY_TIE_NET.match(base.resolve(pins.get(pin, ""))) for pin in data)

    def within(self, centre, reach):
        return [island for island, (x, y) in self.centres.items()
                if math.hypot(x - centre[0], y - centre[1]) <= reach]

    def candidates(self, kind, islands):
        found = []
        for island in islands:
            for name in self.members[island]:
                if kind_of(self.base.masters[name]) == kind and self.free(name):
                    found.append(name)
        return found

    def nearest_tie(self, place):
        best = None
        for island, nets in self.ties.items():
            if not nets:
                continue
            x, y = self.centres[island]
            distance = math.hypot(x - place[0], y - place[1])
            if best is None or distance < best[0]:
                best = (distance, nets[0])
        if best is None:
            fail("no spare island TIELO net (spare_<II>_low_<n>) in the base")
        return best[1]


# ==============================================================================
# Patch
# ==============================================================================
def distance_to_box(point, box):
    x = min(max(point[0], box[0]), box[2])
    y = min(max(point[1], box[1]), box[3])
    return math.hypot(point[0] - x, point[1] - y), (x, y)


class Patcher:
    def __init__(self, base, patched, placement, words, args, comparison, revision):
        self.base = base
        self.patched = patched
        self.placement = placement
        self.words = words
        self.args = args
        self.comparison = comparison
        self.revision = revision
        self.mask = words.mask
        self.base_eval = comparison.base_eval
        self.patched_eval = comparison.patched_eval
        self.islands = Islands(base, placement, comparison.base_clocks, self.base_eval)
        self.report = []
        self.edits = list(revision)
        self.net_count = 0
        self.base_nets = self.index_base_nets()

    # ------------------------------------------------------------------------------
    # Base nets by signature
    # ------------------------------------------------------------------------------
    def index_base_nets(self):
        base = self.base
        barred = set(self.comparison.base_clocks.nets)
        spares = spare_cells(base)
        for name in base.pins:
            if REVISION.match(name):
                for net in base.pins[name].values():
                    barred.add(base.resolve(net))
        index = defaultdict(list)
        for net, (instance, pin) in base.drivers.items():
            if net in barred or (instance is not None and instance in spares):
                continue
            if net in ("1'b0", "1'b1"):
                continue
            value = self.base_eval.net(net)
            if value in (0, self.mask):
                continue
            if not base.loads.get(net) and instance is not None and not base.cell(instance).sequential:
                continue
            index[value].append(net)
        return index

    def place_of(self, instance):
        if instance is None:
            return None
        place = self.placement.cells.get(instance)
        if place is None:
            fail(f"instance {instance} has no place in the DEF")
        return place

    def net_box(self, net):
        places = []
        base = self.base
        driver = base.drivers.get(net)
        ends = ([driver] if driver else []) + base.loads.get(net, [])
        for instance, pin in ends:
            if instance is None:
                if pin in self.placement.pins:
                    places.append(self.placement.pins[pin])
            elif instance in self.placement.cells:
                places.append(self.placement.cells[instance])
        if not places:
            return None
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        return (min(xs), min(ys), max(xs), max(ys))

    def nearest_base_net(self, value, centre):
        best = None
        for net in self.base_nets[value]:
            box = self.net_box(net)
            if box is None:
                continue
            distance, point = distance_to_box(centre, box)
            if best is None or distance < best[0]:
                best = (distance, net, point)
        if best is None:
            fail(f"no placed base net for a matched signature (first candidate {self.base_nets[value][0]})")
        return best[1], best[2]

    # ------------------------------------------------------------------------------
    # Cones of the patched netlist
    # ------------------------------------------------------------------------------
    # Each net is wanted in one polarity. A gate can stand for its net as it
    # is, or for the inverse as its dual kind on inverted inputs (NAND2 and
    # NOR2, AOI22 and OAI22) or with the same inputs (XOR2 and XNOR2), so that
    # inverters, which the islands hold few of, are spent only where no dual
    # serves.
    DUALS = {"NAND2x1": ("NOR2x1", True), "NOR2x1": ("NAND2x1", True),
             "AOI22x1": ("OAI22x1", True), "OAI22x1": ("AOI22x1", True),
             "XOR2x1": ("XNOR2x1", False), "XNOR2x1": ("XOR2x1", False)}
    WEIGHTS = {"INVx1": 2.0}
    INFINITE = float("inf")

    def check_duals(self):
        library = self.base.library
        mask = library.mask
        for kind, (dual, flipped) in self.DUALS.items():
            cells = [library.get(name + "_ASAP7_75t_L") for name in (kind, dual)]
            if None in cells:
                continue
            first, second = [cell.compiled[cell.outputs[0]] for cell in cells]
            if sorted(first[1]) != sorted(second[1]):
                fail(f"{kind} and {dual} differ in their pins")
            patterns = {name: sum(1 << bit for bit in range(64) if bit >> index & 1)
                        for index, name in enumerate(first[1])}
            low = (1 << 64) - 1
            plain = first[0](*[patterns[name] for name in first[1]]) & low
            inputs = [(patterns[name] ^ low if flipped else patterns[name]) & low for name in second[1]]
            other = second[0](*inputs) & low
            if other != plain ^ low:
                fail(f"{dual} is no dual of {kind} in Liberty")

    def key(self, net):
        net = self.patched.resolve(net)
        # A net fed by a new register gets its own gates, whatever its
        # signature, because patterns seldom reach a new term behind a decode
        if net in self.comparison.tainted:
            return ("net", net)
        return ("value", self.patched_eval.net(net))

    def match(self, net, inverted):
        if net in self.comparison.tainted:
            return None
        value = self.patched_eval.net(net) ^ (self.mask if inverted else 0)
        if value == 0:
            return ("const", 0)
        if value == self.mask:
            return ("const", 1)
        if value in self.base_nets:
            return ("base", value)
        return None

    def options(self, net, inverted):
        patched = self.patched
        net = patched.resolve(net)
        found = self.match(net, inverted)
        if found:
            return [(0.0, found)]
        driver = patched.drivers.get(net)
        if driver is None or driver[0] is None:
            return []
        instance, pin = driver
        cell = patched.cell(instance)
        if cell.sequential:
            if instance not in self.new_registers:
                fail(f"patched register {instance} matches no base register, yet it is not new")
            return [] if inverted else [(0.0, ("register", instance))]
        if not cell.combinational:
            fail(f"patched net {net} comes from {instance} ({cell.name}), which no spare can stand for")
        inputs = [patched.pins[instance].get(name) for name in cell.compiled[pin][1]]
        if None in inputs:
            fail(f"patched gate {instance} has an input open")
        kind = kind_of(cell.name)
        passing = self.comparison.patched_clocks.passing(cell)
        if passing:
            flip = inverted ^ (passing == "inverter")
            return [(self.cost(inputs[0], flip), ("through", inputs[0], flip))]
        if len(cell.outputs) != 1:
            fail(f"patched gate {instance} ({cell.name}) has several outputs")
        found = []
        if not inverted:
            total = self.WEIGHTS.get(kind, 1.0) + sum(self.cost(source, False) for source in inputs)
            found.append((total, ("gate", instance, kind, False)))
        elif kind in self.DUALS:
            dual, flipped = self.DUALS[kind]
            total = self.WEIGHTS.get(dual, 1.0) + sum(self.cost(source, flipped) for source in inputs)
            found.append((total, ("gate", instance, dual, flipped)))
        return found

    def cost(self, net, inverted):
        key = self.patched.resolve(net)
        if key not in self.costs:
            self.costs[key] = "open"
            own = [min(self.options(net, polarity), default=(self.INFINITE, None), key=lambda item: item[0])
                   for polarity in (False, True)]
            both = []
            for polarity in (0, 1):
                flip = (own[1 - polarity][0] + self.WEIGHTS["INVx1"], ("invert", net, not polarity))
                both.append(min(own[polarity], flip, key=lambda item: item[0]))
            self.costs[key] = both
        if self.costs[key] == "open":
            fail(f"combinational loop in the patched netlist at {net}")
        return self.costs[key][int(inverted)][0]

    def build(self, net, inverted, centre):
        net = self.patched.resolve(net)
        key = (self.key(net), inverted)
        if key in self.built:
            return self.built[key]
        if self.cost(net, inverted) == self.INFINITE:
            fail(f"patched net {net} matches no base net and has no gate to map")
        _, choice = self.costs[net][int(inverted)]
        if choice[0] == "const":
            result = choice
        elif choice[0] == "base":
            base_net, point = self.nearest_base_net(choice[1], centre)
            self.reused[base_net] = point
            result = ("base", base_net, point)
        elif choice[0] == "register":
            result = choice
        elif choice[0] == "through":
            result = self.build(choice[1], choice[2], centre)
        elif choice[0] == "invert":
            source = self.build(choice[1], choice[2], centre)
            result = self.add_gate("INVx1", {"A": source}, f"inverse of {net}")
        else:
            _, instance, kind, flipped = choice
            cell = self.patched.cell(instance)
            inputs = {}
            for pin in cell.inputs:
                inputs[pin] = self.build(self.patched.pins[instance][pin], flipped, centre)
            result = self.add_gate(kind, inputs, instance + (" (dual)" if kind != kind_of(cell.name) else ""))
        self.built[key] = result
        return result

    def add_gate(self, kind, inputs, origin):
        number = len(self.gates) + 1
        self.gates[number] = {"id": number, "kind": kind, "inputs": inputs, "origin": origin,
                              "spare": None, "net": None}
        return ("gate", number)

    # ------------------------------------------------------------------------------
    # Mapping
    # ------------------------------------------------------------------------------
    def run(self, changes):
        patched = self.patched
        base = self.base
        self.check_duals()
        self.costs = {}
        self.built = {}
        self.reused = {}
        self.gates = {}
        self.new_registers = {name for kind, name, _, _ in changes if kind == "new"}
        self.register_map = {}
        endpoints = []
        places = []
        for kind, name, base_name, reason in changes:
            if kind == "register":
                old = self.comparison.base_registers[base_name]
                new = self.comparison.patched_registers[name]
                if old["clock"] != new["clock"] or old["enable"] != new["enable"]:
                    fail(f"register {base_name} changes its clock or clock enable, which this flow does not map")
                if old["clear"] != new["clear"] or old["preset"] != new["preset"]:
                    fail(f"register {base_name} changes its asynchronous clear or preset")
                cell = patched.cell(name)
                data = [pin for pin in cell.inputs if pin != cell.clock_pin]
                if data != ["D"] or base.cell(base_name).ff["inverted"] != cell.ff["inverted"]:
                    fail(f"register {name}: only a D pin of the same polarity can be rewired")
                endpoints.append({"sink": (base_name, "D"), "net": patched.pins[name]["D"], "point": name})
                places.append(self.place_of(base_name))
            elif kind == "port":
                endpoints.append({"sink": (None, name), "net": name, "point": name})
                if name not in self.placement.pins:
                    fail(f"output port {name} has no place in the DEF")
                places.append(self.placement.pins[name])
            elif kind == "macro":
                instance, pin = name.split("/", 1)
                if base_name is None:
                    fail(f"macro pin {name} exists in one netlist only")
                endpoints.append({"sink": (instance, pin), "net": patched.pins[instance][pin], "point": name})
                places.append(self.place_of(instance))
            elif kind != "new":
                fail(f"{kind} {name}: {reason}")
        if not places and not self.new_registers:
            return
        # The centre comes from the changed registers and ports that exist
        # in the base. A change of new registers alone has none.
        if not places:
            fail("only new registers changed, so the change has no place in the base")
        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        self.centre = centre
        reach = self.args.reach
        islands = self.islands.within(centre, reach)
        self.note(f"change centre ({centre[0]:.2f}, {centre[1]:.2f}) um, {len(islands)} islands within {reach:g} um")
        if not islands:
            fail(f"no spare island within {reach:g} um of the change centre ({centre[0]:.1f}, {centre[1]:.1f})")

        # New registers and their clock gates
        flops = {}
        for name in sorted(self.new_registers):
            cell = patched.cell(name)
            points = self.comparison.patched_registers[name]
            root, inverted, _, gates = self.comparison.patched_clocks.walk(patched.pins[name][cell.clock_pin])
            if len(gates) > 1:
                fail(f"new register {name} sits behind {len(gates)} clock gates, an island has one")
            if gates and any(self.patched_eval.pin(gates[0], pin) for pin in patched.cell(gates[0]).enable_pins
                             if pin == "SE"):
                fail(f"clock gate {gates[0]} of the new register has its test enable not held low")
            flops[name] = {"clock": (root, inverted), "gate": gates[0] if gates else None,
                           "enable_net": patched.pins[gates[0]]["ENA"] if gates else None,
                           "enable": points["enable"]}
        self.place_registers(flops, islands)
        for name, flop in flops.items():
            spare = flop["spare"]
            spare_cell = base.cell(spare)
            cell = patched.cell(name)
            if cell.ff["inverted"] != spare_cell.ff["inverted"]:
                fail(f"spare flop {spare} and new register {name} differ in polarity")
            endpoints.append({"sink": (spare, "D"), "net": patched.pins[name]["D"], "point": name})
            if flop["gate"]:
                icg = self.islands.icg[flop["island"]]
                endpoints.append({"sink": (icg, "ENA"), "net": flop["enable_net"], "point": flop["gate"],
                                  "shared": flop.get("shared", False)})

        for endpoint in endpoints:
            if endpoint.get("shared"):
                continue
            endpoint["source"] = self.build(endpoint["net"], False, centre)

        # Needs against the islands in reach
        needs = defaultdict(int)
        for gate in self.gates.values():
            needs[gate["kind"]] += 1
        short = []
        for kind, count in sorted(needs.items()):
            have = len(self.islands.candidates(kind, islands))
            self.note(f"need {count} {kind}, {have} free in reach")
            if have < count:
                short.append(f"{kind} needs {count}, {have} free")
        if short:
            fail(f"islands within {reach:g} um hold too few spares: {'; '.join(short)}")

        self.place_gates(endpoints, islands)
        self.write_edits(endpoints, flops)

    def note(self, text):
        self.report.append(text)

    def place_registers(self, flops, islands):
        by_enable = {}
        for name, flop in sorted(flops.items()):
            choice = None
            for island in sorted(islands, key=lambda item: math.dist(self.islands.centres[item], self.centre)):
                if island not in self.islands.icg or self.islands.icg_root.get(island) != flop["clock"]:
                    continue
                icg = self.islands.icg[island]
                shared = by_enable.get(island) == flop["enable"]
                if not shared and (not self.islands.free(icg)):
                    continue
                found = self.islands.candidates("SDFHx1", [island])
                if found:
                    choice = (island, found[0], shared)
                    break
            if choice is None:
                seen = ", ".join(f"{island} on {self.islands.icg_root.get(island, ('none',))[0]}"
                                 for island in sorted(islands))
                fail(f"no island within {self.args.reach:g} um has a free flop and clock gate on "
                     f"{flop['clock'][0]} for new register {name} (islands in reach: {seen})")
            island, spare, shared = choice
            flop.update(island=island, spare=spare, shared=shared)
            self.islands.used.add(spare)
            self.islands.used.add(self.islands.icg[island])
            by_enable[island] = flop["enable"]
            self.register_map[spare] = name
            self.note(f"new register {name} on {spare}, clock gate {self.islands.icg[island]}")

    def place_gates(self, endpoints, islands):
        loads = defaultdict(list)
        for endpoint in endpoints:
            source = endpoint.get("source")
            instance, pin = endpoint["sink"]
            place = self.placement.pins.get(pin) if instance is None else self.place_of(instance)
            if source and source[0] == "gate":
                loads[source[1]].append(place)

        # Sinks first, so that each gate is placed towards its loads
        order = []
        seen = set()
        frontier = [endpoint["source"] for endpoint in endpoints if endpoint.get("source")]
        while frontier:
            following = []
            for source in frontier:
                if source[0] != "gate" or source[1] in seen:
                    continue
                seen.add(source[1])
                order.append(source[1])
                following.extend(self.gates[source[1]]["inputs"].values())
            frontier = following
        for number in order:
            gate = self.gates[number]
            points = [place for place in loads[number] if place]
            for source in gate["inputs"].values():
                if source[0] == "base":
                    points.append(source[2])
            gate["spare"] = self.nearest(gate["kind"], self.centroid(points), islands)
            for source in gate["inputs"].values():
                if source[0] == "gate":
                    loads[source[1]].append(self.place_of(gate["spare"]))

    def centroid(self, points):
        if not points:
            return self.centre
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def nearest(self, kind, anchor, islands):
        found = self.islands.candidates(kind, islands)
        if not found:
            fail(f"no free {kind} spare left within reach")
        spare = min(found, key=lambda name: math.dist(self.placement.cells[name], anchor))
        self.islands.used.add(spare)
        return spare

    # ------------------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------------------
    def new_net(self):
        self.net_count += 1
        name = f"eco_{self.net_count}"
        self.edits.append(("net_create", name))
        return name

    def output_net(self, spare, pin):
        existing = self.base.pins[spare].get(pin)
        if existing is not None:
            return existing
        net = self.new_net()
        self.edits.append(("connect", spare, pin, net))
        return net

    def tie_high_net(self, place):
        best = min(self.islands.tie_high.items(),
                   key=lambda item: math.dist(self.islands.centres[item[0]], place), default=None)
        if best is None:
            fail("a constant 1 is needed, and no island holds a TIEHI")
        island, cell = best
        pin = self.base.cell(cell).outputs[0]
        if not hasattr(self, "high_nets"):
            self.high_nets = {}
        if cell not in self.high_nets:
            self.high_nets[cell] = self.output_net(cell, pin)
        return self.high_nets[cell]

    def source_net(self, source, place):
        if source[0] == "const":
            return self.islands.nearest_tie(place) if source[1] == 0 else self.tie_high_net(place)
        if source[0] == "base":
            return source[1]
        if source[0] == "register":
            return self.register_nets[source[1]]
        return self.gates[source[1]]["net"]

    def rewire(self, instance, pin, net):
        current = self.base.pins[instance].get(pin)
        if current == net:
            return
        if current is not None:
            self.edits.append(("disconnect", instance, pin))
        self.edits.append(("connect", instance, pin, net))

    def write_edits(self, endpoints, flops):
        base = self.base
        self.register_nets = {}
        for name, flop in flops.items():
            cell = base.cell(flop["spare"])
            self.register_nets[name] = self.output_net(flop["spare"], cell.outputs[0])
            pins = self.patched.cell(name).outputs
            if pins != base.cell(flop["spare"]).outputs:
                fail(f"new register {name} has outputs {pins}, its spare {cell.outputs}")
        for gate in self.gates.values():
            gate["net"] = self.output_net(gate["spare"], base.cell(gate["spare"]).outputs[0])
        for gate in self.gates.values():
            place = self.place_of(gate["spare"])
            for pin, source in gate["inputs"].items():
                if source[0] == "const" and source[1] == 0 and TIE_NET.match(base.pins[gate["spare"]].get(pin, "")):
                    continue
                self.rewire(gate["spare"], pin, self.source_net(source, place))
        for endpoint in endpoints:
            if endpoint.get("shared"):
                continue
            instance, pin = endpoint["sink"]
            source = endpoint["source"]
            if instance is None:
                self.rewire_port(pin, source)
                continue
            place = self.place_of(instance)
            self.rewire(instance, pin, self.source_net(source, place))

    def rewire_port(self, port, source):
        base = self.base
        driver = base.drivers.get(port)
        if source[0] == "gate":
            spare = self.gates[source[1]]["spare"]
            pin = base.cell(spare).outputs[0]
            created = self.gates[source[1]]["net"]
            if len([edit for edit in self.edits if edit[0] == "connect" and edit[3] == created]) > 1:
                fail(f"port {port} and other gates share a new net; a buffer spare would be needed")
            self.edits = [edit for edit in self.edits if edit[:2] != ("net_create", created)
                          and not (edit[0] == "connect" and edit[3] == created)]
        else:
            fail(f"port {port} would be driven by an existing net, which needs a buffer spare, not mapped here")
        if driver and driver[0] is not None:
            self.edits.append(("disconnect", driver[0], driver[1]))
        self.edits.append(("connect", spare, pin, port))

    # ------------------------------------------------------------------------------
    # Dead gates
    # ------------------------------------------------------------------------------
    def sweep(self, design):
        spares = spare_cells(design)
        touched = []
        for edit in self.edits:
            if edit[0] == "disconnect":
                net = self.base.pins.get(edit[1], {}).get(edit[2])
                if net is not None:
                    touched.append(self.base.resolve(net))
        dead = []
        seen = set()
        while touched:
            net = touched.pop()
            if net in seen or ANY_TIE_NET.match(net):
                continue
            seen.add(net)
            if design.loads.get(net):
                continue
            driver = design.drivers.get(net)
            if not driver or driver[0] is None:
                continue
            instance = driver[0]
            if instance in spares or REVISION.match(instance):
                continue
            cell = design.cell(instance)
            if not cell.combinational or not cell.inputs:
                continue
            outputs = [design.resolve(design.pins[instance][pin]) for pin in cell.outputs if pin in design.pins[instance]]
            if any(design.loads.get(out) or out in design.port_bits for out in outputs):
                continue
            tie = self.islands.nearest_tie(self.place_of(instance))
            edits = []
            for pin in cell.inputs:
                source = design.pins[instance].get(pin)
                if source is None or source == tie:
                    continue
                edits.append(("disconnect", instance, pin))
                edits.append(("connect", instance, pin, tie))
                touched.append(design.resolve(source))
            apply_edits(design, edits)
            self.edits.extend(edits)
            dead.append((instance, cell.name, tie))
        return dead


# ==============================================================================
# Output
# ==============================================================================
def write_edits(path, edits, placement):
    lines = []
    for edit in edits:
        if edit[0] == "net_create":
            lines.append(f"net_create\t{edit[1]}")
            continue
        instance = placement.cell_names.get(edit[1])
        if instance is None:
            fail(f"instance {edit[1]} of the edit list is not in the DEF")
        if edit[0] == "disconnect":
            lines.append(f"disconnect\t{instance}\t{edit[2]}")
        else:
            net = edit[3] if edit[3].startswith("eco_") else placement.net_names.get(edit[3])
            if net is None:
                net = edit[3] if edit[3] in placement.pins else None
            if net is None:
                fail(f"net {edit[3]} of the edit list is not in the DEF")
            lines.append(f"connect\t{instance}\t{edit[2]}\t{net}")
    with open(path, "w") as stream:
        stream.write("".join(line + "\n" for line in lines))


def write_netlist(design, path):
    name, ports, vectors = design.header
    plain = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
    selected = re.compile(r"^(.+)\[(\d+)\]$")

    def reference(net):
        if net.startswith("1'b") or plain.match(net):
            return net
        match = selected.match(net)
        if match and match.group(1) in vectors:
            return net
        return "\\" + net + " "

    lines = [f"module {name} ({', '.join(ports)});"]
    for port, direction in ports.items():
        width = f"[{vectors[port][0]}:{vectors[port][1]}] " if port in vectors else ""
        lines.append(f"  {direction} {width}{port};")
    wires = set()
    for pins in design.pins.values():
        wires.update(net for net in pins.values() if not net.startswith("1'b"))
    for wire in sorted(wires):
        match = selected.match(wire)
        if wire in ports or (match and match.group(1) in vectors):
            continue
        lines.append(f"  wire {reference(wire)};")
    for left, right in design.aliases.items():
        lines.append(f"  assign {reference(left)} = {reference(right)};")
    for instance, pins in design.pins.items():
        groups = {}
        for pin, net in pins.items():
            match = selected.match(pin)
            if match:
                groups.setdefault(match.group(1), {})[int(match.group(2))] = net
            else:
                groups[pin] = net
        connections = []
        for pin, net in groups.items():
            if isinstance(net, dict):
                bits = [reference(net.get(index, "1'b0")) for index in range(max(net), -1, -1)]
                connections.append(f".{pin}({{{', '.join(bits)}}})")
            else:
                connections.append(f".{pin}({reference(net)})")
        lines.append(f"  {design.masters[instance]} {reference(instance)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_edits(path):
    edits = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            valid = (fields[0] == "net_create" and len(fields) == 2) or \
                    (fields[0] == "disconnect" and len(fields) == 3) or \
                    (fields[0] == "connect" and len(fields) == 4)
            if not valid:
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
            edits.append(tuple(field.replace("\\", "") for field in fields))
    return edits


def hpwl(design, nets, placement):
    lengths = {}
    for net in nets:
        places = []
        missing = 0
        ends = [design.drivers[net]] if net in design.drivers else []
        for instance, pin in ends + design.loads.get(net, []):
            place = placement.pins.get(pin) if instance is None else placement.cells.get(instance)
            if place is None:
                missing += 1
            else:
                places.append(place)
        if places:
            length = (max(x for x, _ in places) - min(x for x, _ in places)
                      + max(y for _, y in places) - min(y for _, y in places))
        else:
            length = 0.0
        lengths[net] = (length, len(places), missing)
    return lengths


def verify(base, patched, edits, register_map, words, skip_ports):
    edited = base.copy("edited base")
    apply_edits(edited, edits)
    comparison = Comparison(edited, patched, words, skip_ports, register_map)
    changes, missing = comparison.changes()
    return changes, missing, comparison


def exercise(revised, final, changes, words):
    """Patterns of the self-check at which each changed point differs from the base."""
    old = Evaluation(revised, words)
    counts = []
    for kind, name, base_name, _ in changes:
        if kind == "register":
            cell = revised.cell(base_name)
            before = old.ff_function(base_name, "next_state") ^ (words.mask if cell.ff["inverted"] else 0)
            after = final.patched_registers[name]["next"]
        elif kind == "new":
            before, after = 0, final.patched_registers[name]["next"]
        elif kind == "port":
            before, after = old.net(name), final.patched_endpoints[("port", name)]
        else:
            instance, pin = name.split("/", 1)
            before, after = old.pin(instance, pin), final.patched_endpoints[("macro", instance, pin)]
        counts.append((kind, name, bin(before ^ after).count("1")))
    return counts


def load(args, path, library, label):
    return Design(Netlist(path), library, label)


def parse_holds(items):
    holds = {}
    for item in items:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"--hold {item}: give NAME=0 or NAME=1")
        holds[name] = int(value)
    return holds


# ==============================================================================
# Commands
# ==============================================================================
def command_registers(args, library):
    patched = load(args, args.patched, library, "patched")
    patched_keys = {register_key(name) for name in patched.registers()}
    failed = False
    for path in args.base:
        base = load(args, path, library, path)
        spares = spare_cells(base)
        base_keys = {register_key(name) for name in base.registers() if name not in spares}
        missing = sorted(base_keys - patched_keys)
        added = sorted(patched_keys - base_keys)
        print(f"{path}: {len(base_keys)} registers, {len(spares)} spare cells; "
              f"patched: {len(patched_keys)} registers")
        for name in added:
            print(f"new {name}")
        for name in missing:
            print(f"FAIL register {name} of {path} is not in the patched netlist")
        failed |= bool(missing)
    if failed:
        return 1
    print("register names match")
    return 0


def command_check(args, library):
    words = Words(args.bits + args.directed, args.seed + "/check", parse_holds(args.hold), args.directed)
    base = load(args, args.base, library, "base")
    patched = load(args, args.patched, library, "patched")
    edits = read_edits(args.edits)
    register_map = {}
    if args.registers:
        with open(args.registers) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) == 2:
                    register_map[fields[1]] = fields[0]
    # Directed patterns for the points where the base and the patched netlist
    # differ before the edits, whose new registers are the mapped spares
    before = Comparison(base, patched, words, args.skip_port)
    points = [change for change in before.changes()[0] if change[0] != "new"]
    words, counts = directed(base, patched, points, words, "check")
    print(f"{words.count} directed patterns for {len(points)} points that differ before the edits")
    changes, missing, _ = verify(base, patched, edits, register_map, words, args.skip_port)
    for name in missing:
        print(f"FAIL register {name} of the base is not in the patched netlist")
    for kind, name, _, reason in changes:
        print(f"FAIL {kind} {name} differs after the edits ({reason})")
    if changes or missing:
        return 1
    print(f"pass: {len(edits)} edits make the base match the patched netlist at every register and port")
    return 0


def command_patch(args, library):
    words = Words(args.bits + args.directed, args.seed, parse_holds(args.hold), args.directed)
    base = load(args, args.base, library, "base")
    patched = load(args, args.patched, library, "patched")
    placement = Placement(args.definition)
    print(f"read {len(base.pins)} base and {len(patched.pins)} patched instances")

    # Revision field
    revision = revision_edits(base, patched)
    revised = base.copy("revised base")
    apply_edits(revised, revision)

    comparison = Comparison(revised, patched, words, args.skip_port)
    changes, missing = comparison.changes()
    if missing:
        fail(f"{len(missing)} base registers are not in the patched netlist, first {missing[0]}")
    print(f"{len(comparison.base_registers)} base and {len(comparison.patched_registers)} patched registers, "
          f"{len(changes)} changed points")
    for kind, name, _, reason in changes:
        print(f"changed {kind} {name} ({reason})")

    # Patterns that reach the changed points, for the mapping
    words, counts = directed(revised, patched, changes, words, "map")
    comparison = Comparison(revised, patched, words, args.skip_port)
    changes_again, _ = comparison.changes()
    plain_points = {change[:2] for change in changes}
    directed_points = {change[:2] for change in changes_again}
    if plain_points != directed_points:
        fail("the changed points differ between plain and directed patterns; "
             + ", ".join(sorted(name for _, name in plain_points ^ directed_points)[:5]))
    print(f"{words.count} directed patterns for the mapping")

    patcher = Patcher(revised, patched, placement, words, args, comparison, revision)
    patcher.run(changes)
    working = revised.copy("working base")
    apply_edits(working, patcher.edits[len(revision):])
    dead = patcher.sweep(working)
    edits = patcher.edits

    # The self-check draws its own patterns
    check_words = Words(args.bits + args.directed, args.seed + "/check", words.holds, args.directed)
    check_words, _ = directed(revised, patched, changes, check_words, "check")
    changes_after, missing_after, final = verify(base, patched, edits, patcher.register_map, check_words,
                                                 args.skip_port)
    exercised = exercise(revised, final, changes, check_words)
    write_edits(args.edits, edits, placement)
    if args.netlist:
        write_netlist(final.base_eval.design, args.netlist)
    if args.registers:
        with open(args.registers, "w") as stream:
            for spare, name in sorted(patcher.register_map.items()):
                stream.write(f"{name}\t{spare}\n")

    # Report
    edited = final.base_eval.design
    touched = sorted({edit[3] for edit in edits if edit[0] == "connect"})
    lengths = hpwl(edited, touched, placement)
    lines = []
    lines.append(f"Base netlist      {args.base}")
    lines.append(f"Base DEF          {args.definition}")
    lines.append(f"Patched netlist   {args.patched}")
    lines.append(f"Patterns          {args.bits} random and {words.count} directed, seed {args.seed}, "
                 f"held {' '.join(args.hold) or 'nothing'}")
    lines.append(f"Outputs skipped   {' '.join(args.skip_port) or 'none'}")
    lines.append("")
    lines.append("Revision")
    if revision:
        for edit in revision:
            lines.append("  " + " ".join(edit))
    else:
        lines.append("  unchanged")
    lines.append("")
    lines.append(f"Changed points ({len(changes)})")
    for kind, name, base_name, reason in changes:
        lines.append(f"  {kind:<9} {name:<60} {reason}")
    lines.append("")
    lines.extend(patcher.report)
    lines.append("")
    spares_used = [(gate["spare"], gate["kind"], gate["origin"]) for gate in patcher.gates.values()]
    spares_used += [(spare, kind_of(base.masters[spare]), "register " + name)
                    for spare, name in patcher.register_map.items()]
    icgs = {edit[1] for edit in edits if edit[0] == "connect" and base.cell(edit[1]).icg and SPARE_NAME.match(edit[1])}
    spares_used += [(icg, kind_of(base.masters[icg]), "clock gate") for icg in sorted(icgs)]
    lines.append(f"Spares used ({len(spares_used)})")
    lines.append(f"  {'spare':<24} {'kind':<10} {'island':<6} {'x um':>9} {'y um':>9}  stands for")
    for spare, kind, role in sorted(spares_used):
        x, y = placement.cells[spare]
        lines.append(f"  {spare:<24} {kind:<10} {SPARE_NAME.match(spare).group(1):<6} {x:9.3f} {y:9.3f}  {role}")
    lines.append("")
    lines.append(f"Reused base nets ({len(patcher.reused)})")
    for net in sorted(patcher.reused):
        lines.append(f"  {net}")
    lines.append("")
    lines.append(f"Dead gates tied ({len(dead)})")
    for instance, master, tie in dead:
        lines.append(f"  {instance:<60} {master:<24} inputs on {tie}")
    lines.append("")
    lines.append(f"Net lengths by HPWL, nets over {args.reach:g} um flagged")
    for net, (length, placed, unplaced) in sorted(lengths.items(), key=lambda item: -item[1][0]):
        flag = "LONG" if length > args.reach else ""
        extra = f" ({unplaced} pins without place)" if unplaced else ""
        lines.append(f"  {net:<60} {length:9.2f} um  {placed:3d} pins{extra}  {flag}")
    lines.append("")
    counts = defaultdict(int)
    for edit in edits:
        counts[edit[0]] += 1
    lines.append(f"Edits: {len(edits)} ({counts['net_create']} net_create, {counts['disconnect']} disconnect, "
                 f"{counts['connect']} connect)")
    undriven = comparison.patched_eval.undriven | comparison.base_eval.undriven
    if undriven:
        lines.append(f"Undriven nets read as 0: {len(undriven)}, first {sorted(undriven)[0]}")
    lines.append("")
    lines.append("Self-check: the edit list applied to the base netlist, signatures again")
    for name in missing_after:
        lines.append(f"  FAIL register {name} of the base is not in the patched netlist")
    for kind, name, _, reason in changes_after:
        lines.append(f"  FAIL {kind} {name} differs after the edits ({reason})")
    blind = [name for kind, name, count in exercised if count == 0]
    lines.append(f"  patterns at which each changed point differs from the base, of {check_words.bits}:")
    for kind, name, count in exercised:
        lines.append(f"    {count:6d}  {kind} {name}")
    for name in blind:
        lines.append(f"  FAIL no pattern tells {name} from the base, so its check is blind (raise --bits)")
    result = 1 if changes_after or missing_after or blind else 0
    lines.append("  pass: every register and output matches the patched netlist" if not result else
                 f"  {len(changes_after)} points differ")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{len(patcher.gates)} gates mapped, "
          f"{len(spares_used)} spares used, {len(dead)} dead gates tied, {len(edits)} edits")
    long_nets = [net for net, (length, _, _) in lengths.items() if length > args.reach]
    if long_nets:
        print(f"{len(long_nets)} nets over {args.reach:g} um, listed in {args.report}")
    if result:
        for kind, name, _, reason in changes_after[:10]:
            print(f"FAIL {kind} {name} differs after the edits ({reason})")
        for name in blind:
            print(f"FAIL no pattern tells {name} from the base, so its check is blind (raise --bits)")
        print(f"FAIL self-check, report in {args.report}")
        return 1
    print(f"self-check pass, wrote {args.edits} and {args.report}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO onto spare cells")
    commands = parser.add_subparsers(dest="command", required=True)
    common = argparse.ArgumentParser(add_help=False)
    common.add_argument("--lib", nargs="+", required=True)
    common.add_argument("--patched", required=True)
    common.add_argument("--bits", type=int, default=4096, help="random patterns")
    common.add_argument("--directed", type=int, default=1024, help="patterns kept for the changed points")
    common.add_argument("--seed", default="eco")
    common.add_argument("--hold", action="append", default=None, help="NAME=0|1 on input ports")
    common.add_argument("--skip-port", action="append", default=None, help="outputs not compared")
    patch = commands.add_parser("patch", parents=[common])
    patch.add_argument("--base", required=True)
    patch.add_argument("--def", dest="definition", required=True)
    patch.add_argument("--edits", required=True)
    patch.add_argument("--report", required=True)
    patch.add_argument("--registers")
    patch.add_argument("--netlist", help="the base netlist with the edits, written")
    patch.add_argument("--reach", type=float, default=35.0)
    check = commands.add_parser("check", parents=[common])
    check.add_argument("--base", required=True)
    check.add_argument("--edits", required=True)
    check.add_argument("--registers")
    registers = commands.add_parser("registers", parents=[common])
    registers.add_argument("--base", nargs="+", required=True)
    args = parser.parse_args()
    if args.hold is None:
        args.hold = ["scan_en=0"]
    if args.skip_port is None:
        args.skip_port = ["scan_out*"]
    if args.bits % 64 or args.directed % 64:
        parser.error("--bits and --directed must be multiples of 64")
    try:
        library = Library(args.lib, args.bits + args.directed)
        return {"patch": command_patch, "check": command_check, "registers": command_registers}[args.command](
            args, library)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
