# ==============================================================================
# compare.py : changed points between two netlists
# ==============================================================================

import fnmatch
from collections import defaultdict

from .common import fail, register_key, spare_cells
from .evaluate import Clocks, DirectedWords, Evaluation, Words
from .netlist import apply_edits


# ==============================================================================
# Directed patterns
# ==============================================================================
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


# ==============================================================================
# Registers and endpoints
# ==============================================================================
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
# Changed points
# ==============================================================================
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
# Self-check
# ==============================================================================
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
