# ==============================================================================
# edits.py : net edits of the mapped spares
# ==============================================================================

import math
from itertools import combinations

from .common import ANY_TIE_NET, REVISION, TIE_NET, fail, spare_cells
from .netlist import apply_edits


class NetEdits:
    def __init__(self, mapping, revision):
        self.base = mapping.base
        self.patched = mapping.patched
        self.islands = mapping.islands
        self.gates = mapping.gates
        self.place_of = mapping.place_of
        self.edits = list(revision)
        self.net_count = 0
        self.high_nets = {}
        self.register_nets = {}

    def write(self, endpoints, flops):
        self.connect_outputs(flops)
        self.connect_gate_inputs()
        self.connect_sinks(endpoints)

    # ------------------------------------------------------------------------------
    # Nets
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

    # ------------------------------------------------------------------------------
    # Spare outputs and inputs
    # ------------------------------------------------------------------------------
    def connect_outputs(self, flops):
        base = self.base
        for name, flop in flops.items():
            cell = base.cell(flop["spare"])
            self.register_nets[name] = self.output_net(flop["spare"], cell.outputs[0])
            pins = self.patched.cell(name).outputs
            if pins != base.cell(flop["spare"]).outputs:
                fail(f"new register {name} has outputs {pins}, its spare {cell.outputs}")
        for gate in self.gates.values():
            gate["net"] = self.output_net(gate["spare"], base.cell(gate["spare"]).outputs[0])

    def connect_gate_inputs(self):
        base = self.base
        for gate in self.gates.values():
            place = self.place_of(gate["spare"])
            for pin, source in gate["inputs"].items():
                if source[0] == "const" and source[1] == 0 and TIE_NET.match(base.pins[gate["spare"]].get(pin, "")):
                    continue
                self.rewire(gate["spare"], pin, self.source_net(source, place))

    # ------------------------------------------------------------------------------
    # Sinks and output ports
    # ------------------------------------------------------------------------------
    def connect_sinks(self, endpoints):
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
    # A gate is dead when its outputs reach no load but dead gates. Each is
    # tied off by the fewest inputs from live logic that, on the nearest island
    # TIELO, hold its output constant, with the cone's own nets taken at their
    # constant values. Every rewired pin reroutes its net and may reroute the
    # wires over it, so the other inputs stay as routed.
    def sweep(self, design):
        spares = spare_cells(design)
        pending = []
        for edit in self.edits:
            if edit[0] == "disconnect":
                net = self.base.pins.get(edit[1], {}).get(edit[2])
                if net is not None:
                    pending.append(("net", self.base.resolve(net)))
                if edit[2] in design.cell(edit[1]).outputs:
                    pending.append(("instance", edit[1]))
        dead = set()
        while pending:
            kind, name = pending.pop()
            if kind == "instance":
                instance = name
            else:
                if ANY_TIE_NET.match(name):
                    continue
                driver = design.drivers.get(name)
                if not driver or driver[0] is None:
                    continue
                instance = driver[0]
            if instance in dead or instance in spares or REVISION.match(instance):
                continue
            cell = design.cell(instance)
            if not cell.combinational or not cell.inputs:
                continue
            outputs = [design.resolve(design.pins[instance][pin]) for pin in cell.outputs if pin in design.pins[instance]]
            if any(out in design.port_bits for out in outputs):
                continue
            if any(load[0] not in dead for out in outputs for load in design.loads.get(out, [])):
                continue
            dead.add(instance)
            for pin in cell.inputs:
                source = design.pins[instance].get(pin)
                if source is not None:
                    pending.append(("net", design.resolve(source)))

        values = {}
        tied = []
        edits = []

        def settle(instance):
            if instance in values:
                return values[instance]
            values[instance] = None
            cell = design.cell(instance)
            inputs = {}
            live = []
            for pin in cell.inputs:
                source = design.pins[instance].get(pin)
                constant = self.constant_value(design, source) if source is not None else 0
                driver = design.drivers.get(design.resolve(source)) if source is not None else None
                if constant is not None:
                    inputs[pin] = constant
                elif driver and driver[0] in dead:
                    inputs[pin] = settle(driver[0])
                else:
                    inputs[pin] = None
                    live.append(pin)
            chosen = None
            if len(cell.outputs) == 1:
                function, names = cell.compiled[cell.outputs[0]]
                for size in range(len(live) + 1):
                    for subset in combinations(live, size):
                        trial = dict(inputs, **{pin: 0 for pin in subset})
                        value = settle_function(function, [trial.get(name) for name in names], self.base.library.mask)
                        if value is not None:
                            chosen = (list(subset), value)
                            break
                    if chosen:
                        break
            if chosen is None:
                chosen = (live, None)
            pins, value = chosen
            tie = self.islands.nearest_tie(self.place_of(instance))
            for pin in pins:
                edits.append(("disconnect", instance, pin))
                edits.append(("connect", instance, pin, tie))
            tied.append((instance, cell.name, tie, len(pins), len(cell.inputs)))
            values[instance] = value
            return value

        for instance in sorted(dead):
            settle(instance)
        apply_edits(design, edits)
        self.edits.extend(edits)
        return tied

    # 0 or 1 where a tie cell or an island TIELO drives the net, else None
    @staticmethod
    def constant_value(design, net):
        net = design.resolve(net)
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if TIE_NET.match(net):
            return 0
        driver = design.drivers.get(net)
        if not driver or driver[0] is None:
            return None
        cell = design.cell(driver[0])
        if not cell.combinational or cell.inputs:
            return None
        function, _ = cell.compiled[driver[1]]
        return 1 if function() else 0


def settle_function(function, inputs, mask):
    """The output of a cell whose None inputs take every value, or None where it varies."""
    open_inputs = [index for index, value in enumerate(inputs) if value is None]
    width = 1 << len(open_inputs)
    arguments = []
    for index, value in enumerate(inputs):
        if value is None:
            position = open_inputs.index(index)
            arguments.append(sum(1 << bit for bit in range(width) if bit >> position & 1))
        else:
            arguments.append(mask if value else 0)
    low = (1 << width) - 1
    result = function(*arguments) & low
    return 0 if result == 0 else 1 if result == low else None
