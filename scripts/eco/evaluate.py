# ==============================================================================
# evaluate.py : signature words and evaluation of nets
# ==============================================================================

import fnmatch
import hashlib
from collections import defaultdict

from .common import fail, register_key


# ==============================================================================
# Signature words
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


# ==============================================================================
# Net values
# ==============================================================================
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


# ==============================================================================
# Clock paths
# ==============================================================================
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
