# ==============================================================================
# mapping.py : patched cones mapped onto spares in reach
# ==============================================================================

import fnmatch
import math
from collections import defaultdict

from .common import REVISION, TIE_NET, fail, kind_of, spare_cells
from .islands import Islands


def distance_to_box(point, box):
    x = min(max(point[0], box[0]), box[2])
    y = min(max(point[1], box[1]), box[3])
    return math.hypot(point[0] - x, point[1] - y), (x, y)


class Mapping:
    def __init__(self, base, patched, placement, words, reach, comparison, blockers):
        self.base = base
        self.blockers = blockers
        self.patched = patched
        self.placement = placement
        self.reach = reach
        self.comparison = comparison
        self.mask = words.mask
        self.holds = words.holds
        self.constants = {}
        self.base_eval = comparison.base_eval
        self.patched_eval = comparison.patched_eval
        self.islands = Islands(base, placement, comparison.base_clocks, self.base_eval)
        self.notes = []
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
        value = self.patched_eval.net(net)
        if value in (0, self.mask) and self.constant(net) is None:
            return ("net", net)
        return ("value", value)

    def match(self, net, inverted):
        if net in self.comparison.tainted:
            return None
        value = self.patched_eval.net(net) ^ (self.mask if inverted else 0)
        if value in (0, self.mask):
            if self.constant(net) is None:
                return None
            return ("const", 0 if value == 0 else 1)
        if value in self.base_nets:
            return ("base", value)
        return None

    # ------------------------------------------------------------------------------
    # Constants
    # ------------------------------------------------------------------------------
    # A signature of all zeros or all ones proves no constant: a rare term,
    # such as a read enable and an index decode, can miss every pattern. A
    # net is a constant only where ties, held ports and undriven nets (read
    # as 0) fix it whatever the registers and the other ports hold.
    def constant(self, net):
        patched = self.patched
        net = patched.resolve(net)
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in self.constants:
            return self.constants[net]
        self.constants[net] = None
        driver = patched.drivers.get(net)
        value = None
        if driver is None:
            value = 0
        elif driver[0] is None:
            value = next((held for pattern, held in self.holds.items() if fnmatch.fnmatchcase(driver[1], pattern)),
                         None)
        else:
            instance, pin = driver
            cell = patched.cell(instance)
            if cell.combinational and pin in cell.compiled:
                function, names = cell.compiled[pin]
                inputs = [self.constant(patched.pins[instance].get(name, "1'b0")) for name in names]
                value = self.settle(function, inputs)
        self.constants[net] = value
        return value

    def settle(self, function, inputs):
        # Each open input gets a column pattern, so that one call covers
        # every value of the open inputs
        open_inputs = [index for index, value in enumerate(inputs) if value is None]
        if len(open_inputs) > 12:
            return None
        width = 1 << len(open_inputs)
        arguments = []
        for index, value in enumerate(inputs):
            if value is None:
                position = open_inputs.index(index)
                arguments.append(sum(1 << bit for bit in range(width) if bit >> position & 1))
            else:
                arguments.append(self.patched.library.mask if value else 0)
        low = (1 << width) - 1
        result = function(*arguments) & low
        return 0 if result == 0 else 1 if result == low else None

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
            return None
        # The centre comes from the changed registers and ports that exist
        # in the base. A change of new registers alone has none.
        if not places:
            fail("only new registers changed, so the change has no place in the base")
        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        self.centre = centre
        reach = self.reach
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

        self.rerouted = set(self.reused)
        for flop in flops.values():
            self.rerouted |= self.spare_nets(flop["spare"]) | self.spare_nets(self.islands.icg[flop["island"]])
        self.place_gates(endpoints, islands)
        return endpoints, flops

    def note(self, text):
        self.notes.append(text)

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
                found.sort(key=lambda spare: not self.islands.island_mates(spare))
                if found:
                    choice = (island, found[0], shared)
                    break
            if choice is None:
                seen = ", ".join(f"{island} on {self.islands.icg_root.get(island, ('none',))[0]}"
                                 for island in sorted(islands))
                fail(f"no island within {self.reach:g} um has a free flop and clock gate on "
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
            gate["anchor"] = self.centroid(points)
            gate["spare"] = self.nearest(gate["kind"], gate["anchor"], islands)
            for source in gate["inputs"].values():
                if source[0] == "gate":
                    loads[source[1]].append(self.place_of(gate["spare"]))
        self.improve(order, islands)

    # The first choice of each gate sees only the spares taken before it, so
    # each gate then moves to a free spare of its kind wherever that reroutes
    # fewer nets, until none does
    def improve(self, order, islands):
        fixed = set(self.reused)
        for spare in self.islands.used:
            if not any(gate["spare"] == spare for gate in self.gates.values()):
                fixed |= self.spare_nets(spare)
        moved = True
        while moved:
            moved = False
            for number in order:
                gate = self.gates[number]
                others = set(fixed)
                for other in order:
                    if other != number:
                        others |= self.spare_nets(self.gates[other]["spare"])
                current = len(self.spare_nets(gate["spare"]) - others)
                found = [(len(self.spare_nets(name) - others), math.dist(self.placement.cells[name], gate["anchor"]), name)
                         for name in self.islands.candidates(gate["kind"], islands)]
                best = min(found, default=None)
                if best and best[0] < current:
                    self.islands.used.discard(gate["spare"])
                    self.islands.used.add(best[2])
                    gate["spare"] = best[2]
                    moved = True

    def centroid(self, points):
        if not points:
            return self.centre
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Nets that a spare's use reroutes besides its own new ones: the island
    # TIELO nets on its inputs, and the routed nets over its pins
    def spare_nets(self, name):
        ties = {self.base.resolve(net) for net in self.base.pins[name].values()
                if TIE_NET.match(self.base.resolve(net))}
        return ties | self.blockers.get(name, set())

    # The spare that adds the fewest rerouted nets, and of those the nearest
    def nearest(self, kind, anchor, islands):
        found = self.islands.candidates(kind, islands)
        if not found:
            fail(f"no free {kind} spare left within reach")
        spare = min(found, key=lambda name: (len(self.spare_nets(name) - self.rerouted),
                                             math.dist(self.placement.cells[name], anchor), name))
        self.islands.used.add(spare)
        self.rerouted |= self.spare_nets(spare)
        return spare
