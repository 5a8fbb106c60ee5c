# ==============================================================================
# netlist_units.py : flat netlist reader and unit attribution
# ==============================================================================

import gzip
import re
from collections import defaultdict


class InputError(Exception):
    pass


def read_text(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.block = False
        self.pins = {}
        self.clock_pins = set()
        self.supply_pins = set()

    @property
    def area(self):
        return self.width * self.height

    def signal_pins(self):
        return [pin for pin in self.pins if pin not in self.supply_pins]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if re.match(r"^MACRO\s+\S+\s*$", line):
                master = Master(words[1])
                continue
            if master is None:
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == master.name:
                if master.width is None:
                    raise InputError(f"{path}:{number}: {master.name} has no SIZE")
                masters[master.name] = master
                master = None
                pin = None
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: unparsed SIZE line")
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "CLASS" and pin is None:
                master.block = words[1] == "BLOCK"
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                master.pins.setdefault(pin, None)
            elif pin is not None and words[0] == "DIRECTION":
                master.pins[pin] = words[1].upper()
            elif pin is not None and words[0] == "USE":
                use = words[1].rstrip(";").upper()
                if use in ("POWER", "GROUND"):
                    master.supply_pins.add(pin)
                elif use == "CLOCK":
                    master.clock_pins.add(pin)
            elif pin is not None and words[0] == "END" and len(words) == 2 and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                pin = None
    if not masters:
        raise InputError("no MACRO in " + " ".join(paths))
    return masters


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<ident>[A-Za-z_][\w$]*)
  | (?P<punct>[(){}\[\],.:;=\#])
  )""", re.X)

CONSTANT = None


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.vectors = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse(read_text(path))
        self.connect()

    def fail(self, message):
        raise InputError(f"{self.path}: {message}")

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        result = []
        position = 0
        end = len(text.rstrip())
        while position < end:
            match = TOKEN.match(text, position)
            if not match or match.end() == position:
                self.fail(f"unparsed text at offset {position}: {text[position:position + 60]!r}")
            kind = match.lastgroup
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
            result.append((kind, value))
            position = match.end()
        return result

    def parse(self, text):
        tokens = self.tokens(text)
        self.position = 0
        self.stream = tokens
        modules = 0
        while self.position < len(tokens):
            kind, value = self.next()
            if kind == "ident" and value == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module; the netlist must be flat")
                self.next()
                self.skip_to(";")
            elif kind == "ident" and value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif kind == "ident" and value == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if len(target) != len(source):
                    self.fail("assign of unequal widths")
                for left, right in zip(target, source):
                    instance = Instance(f"assign {left}", "assign")
                    instance.pins = {"A": [right], "Y": [left]}
                    self.instances[instance.name] = instance
            elif kind == "ident" and value == "endmodule":
                continue
            elif kind in ("ident", "escaped"):
                self.instance(value)
            else:
                self.fail(f"unexpected '{value}'")
        if modules != 1:
            self.fail("no module")
        del self.stream

    def next(self):
        if self.position >= len(self.stream):
            self.fail("unexpected end of file")
        token = self.stream[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.stream[self.position][1] if self.position < len(self.stream) else None

    def expect(self, value):
        kind, found = self.next()
        if found != value:
            self.fail(f"expected '{value}', found '{found}'")

    def skip_to(self, value):
        while self.next()[1] != value:
            pass

    def range(self):
        self.expect("[")
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            bits = self.range()
        while True:
            token_kind, name = self.next()
            if token_kind not in ("ident", "escaped"):
                self.fail(f"bad name '{name}' in a {kind} declaration")
            if bits:
                self.vectors[name] = bits
                names = [f"{name}[{index}]" for index in spread(*bits)]
            else:
                names = [name]
            if kind == "input":
                self.inputs.update(names)
            elif kind == "output":
                self.outputs.update(names)
            elif kind == "inout":
                self.fail(f"inout port {name}")
            separator = self.next()[1]
            if separator == ";":
                return
            if separator != ",":
                self.fail(f"expected ',' or ';' in a {kind} declaration, found '{separator}'")

    def expression(self):
        kind, value = self.next()
        if value == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                separator = self.next()[1]
                if separator == "}":
                    return nets
                if separator != ",":
                    self.fail(f"expected ',' or '}}' in a concatenation, found '{separator}'")
        if kind == "const":
            width = int(value.split("'")[0] or 1)
            return [CONSTANT] * width
        if kind not in ("ident", "escaped"):
            self.fail(f"unexpected '{value}' in an expression")
        if self.peek() == "[":
            self.next()
            msb = int(self.next()[1])
            if self.peek() == ":":
                self.next()
                lsb = int(self.next()[1])
                self.expect("]")
                return [f"{value}[{index}]" for index in spread(msb, lsb)]
            self.expect("]")
            return [f"{value}[{msb}]"]
        if value in self.vectors:
            return [f"{value}[{index}]" for index in spread(*self.vectors[value])]
        return [value]

    def instance(self, master_name):
        if self.peek() == "#":
            self.fail(f"parameters on an instance of {master_name}")
        kind, name = self.next()
        if kind not in ("ident", "escaped"):
            self.fail(f"bad instance name '{name}' of {master_name}")
        if master_name not in self.masters:
            self.fail(f"instance {name} of {master_name}, which no LEF defines")
        if name in self.instances:
            self.fail(f"instance {name} twice")
        instance = Instance(name, master_name)
        self.expect("(")
        if self.peek() == ")":
            self.next()
        else:
            while True:
                self.expect(".")
                pin = self.next()[1]
                self.expect("(")
                if self.peek() == ")":
                    nets = []
                else:
                    nets = self.expression()
                self.expect(")")
                if pin not in self.masters[master_name].pins:
                    self.fail(f"{name}: pin {pin} is not a pin of {master_name}")
                instance.pins[pin] = nets
                separator = self.next()[1]
                if separator == ")":
                    break
                if separator != ",":
                    self.fail(f"expected ',' or ')' in the pins of {name}, found '{separator}'")
        self.expect(";")
        self.instances[name] = instance

    def direction(self, instance, pin):
        if instance.master == "assign":
            return "OUTPUT" if pin == "Y" else "INPUT"
        master = self.masters[instance.master]
        if pin in master.supply_pins:
            return None
        if master.pins[pin] is None:
            self.fail(f"{instance.name}: pin {pin} of {master.name} has no direction in the LEF")
        return master.pins[pin]

    def connect(self):
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                direction = self.direction(instance, pin)
                for net in nets:
                    if net is CONSTANT or direction is None:
                        continue
                    if direction == "OUTPUT":
                        if net in self.driver:
                            self.fail(f"net {net} has two drivers")
                        self.driver[net] = (instance.name, pin)
                    elif direction == "INPUT":
                        self.loads[net].append((instance.name, pin))
                    else:
                        self.fail(f"{instance.name}/{pin}: direction {direction}")

    def master_of(self, name):
        return self.masters.get(self.instances[name].master)

    def output_nets(self, name):
        instance = self.instances[name]
        nets = []
        for pin, connected in instance.pins.items():
            if self.direction(instance, pin) == "OUTPUT":
                nets.extend(net for net in connected if net is not CONSTANT)
        return nets

    def input_nets(self, name, skip=()):
        instance = self.instances[name]
        nets = []
        for pin, connected in instance.pins.items():
            if pin not in skip and self.direction(instance, pin) == "INPUT":
                nets.extend(net for net in connected if net is not CONSTANT)
        return nets

    # Kinds: macro, register, gate (clock gate), physical, logic
    def kind(self, name):
        master = self.master_of(name)
        if master is None:
            return "logic"
        if master.block:
            return "macro"
        if master.clock_pins:
            return "gate" if master.name.startswith("ICG") else "register"
        if not master.signal_pins():
            return "physical"
        return "logic"


def spread(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
class Units:
    def __init__(self, path):
        self.prefixes = []
        self.order = []
        for number, line in enumerate(read_text(path).splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: expected a prefix and a unit separated by a tab")
            self.prefixes.append((fields[0], fields[1]))
            if fields[1] not in self.order:
                self.order.append(fields[1])
        if not self.prefixes:
            raise InputError(f"{path}: no units")
        self.prefixes.sort(key=lambda entry: -len(entry[0]))

    def unit_of(self, name):
        for prefix, unit in self.prefixes:
            if name.startswith(prefix) and (len(name) == len(prefix) or name[len(prefix)] in ".[$"):
                return unit
        return None


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------
def majority(counts):
    if not counts:
        return {}
    best = max(counts.values())
    winners = sorted(label for label, count in counts.items() if count == best)
    return {label: 1.0 / len(winners) for label in winners}


class Attribution:
    """Label of every instance: by name where the labeller gives one, else
    the majority over the nearest sequential cells in its fanout, else in its
    fanin. A tie splits the cell evenly over the tied labels."""

    def __init__(self, netlist, label_of_name):
        self.netlist = netlist
        self.label_of_name = label_of_name
        self.weights = {}
        self.method = {}
        self.endpoint_label = {}
        self.reach_cache = {}
        self.source_cache = {}
        self.run()

    def sequential(self, name):
        return self.netlist.kind(name) in ("register", "macro", "gate")

    def run(self):
        netlist = self.netlist
        for name in netlist.instances:
            kind = netlist.kind(name)
            if kind == "physical":
                self.weights[name] = {}
                self.method[name] = "physical"
                continue
            label = self.label_of_name(name)
            if label is not None:
                self.weights[name] = {label: 1.0}
                self.method[name] = "name"
            elif kind in ("register", "macro"):
                raise InputError(f"{netlist.path}: {kind} {name} matches no unit prefix")
        for name in netlist.instances:
            if name in self.weights:
                continue
            self.weights[name], self.method[name] = self.resolve(name)

    # Label of a sequential endpoint; an unnamed clock gate takes the
    # majority of what it clocks
    def endpoint(self, name):
        if name in self.weights:
            return self.weights[name]
        weights, method = self.resolve(name)
        self.weights[name] = weights
        self.method[name] = method
        return weights

    def resolve(self, name):
        counts = defaultdict(float)
        for endpoint in self.reach(name):
            for label, share in self.endpoint(endpoint).items():
                counts[label] += share
        if counts:
            result = majority(counts)
            return result, "fanout tie" if len(result) > 1 else "fanout"
        for source in self.sources(name):
            for label, share in self.endpoint(source).items():
                counts[label] += share
        if counts:
            result = majority(counts)
            return result, "fanin tie" if len(result) > 1 else "fanin"
        return {}, "unattributed"

    # Nearest sequential cells reached from the outputs of a cell
    def reach(self, name):
        if name in self.reach_cache:
            return self.reach_cache[name]
        netlist = self.netlist
        stack = [(name, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.reach_cache:
                continue
            children = []
            for net in netlist.output_nets(current):
                for load, _pin in netlist.loads.get(net, ()):
                    children.append(load)
            if not expanded:
                active.add(current)
                stack.append((current, True))
                for child in children:
                    if not self.sequential(child) and child not in self.reach_cache:
                        if child in active:
                            raise InputError(f"{netlist.path}: combinational loop through {child}")
                        stack.append((child, False))
                continue
            active.discard(current)
            found = set()
            for child in children:
                if self.sequential(child):
                    found.add(child)
                else:
                    found |= self.reach_cache[child]
            self.reach_cache[current] = frozenset(found)
        return self.reach_cache[name]

    # Nearest sequential cells that drive the inputs of a cell
    def sources(self, name):
        if name in self.source_cache:
            return self.source_cache[name]
        netlist = self.netlist
        stack = [(name, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.source_cache:
                continue
            parents = []
            for net in netlist.input_nets(current):
                driver = netlist.driver.get(net)
                if driver:
                    parents.append(driver[0])
            if not expanded:
                active.add(current)
                stack.append((current, True))
                for parent in parents:
                    if not self.sequential(parent) and parent not in self.source_cache:
                        if parent in active:
                            raise InputError(f"{netlist.path}: combinational loop through {parent}")
                        stack.append((parent, False))
                continue
            active.discard(current)
            found = set()
            for parent in parents:
                if self.sequential(parent):
                    found.add(parent)
                else:
                    found |= self.source_cache[parent]
            self.source_cache[current] = frozenset(found)
        return self.source_cache[name]

