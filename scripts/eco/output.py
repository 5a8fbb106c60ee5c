# ==============================================================================
# output.py : edit list, edited netlist and report
# ==============================================================================

import re
from collections import defaultdict

from .common import SPARE_NAME, fail, kind_of


# ==============================================================================
# Edit list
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


# ==============================================================================
# Edited netlist and register names
# ==============================================================================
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


def write_registers(path, register_map):
    with open(path, "w") as stream:
        for spare, name in sorted(register_map.items()):
            stream.write(f"{name}\t{spare}\n")


def read_registers(path):
    register_map = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2:
                register_map[fields[1]] = fields[0]
    return register_map


# ==============================================================================
# Report
# ==============================================================================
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


def spares_used(mapping, base, edits):
    used = [(gate["spare"], gate["kind"], gate["origin"]) for gate in mapping.gates.values()]
    used += [(spare, kind_of(base.masters[spare]), "register " + name)
             for spare, name in mapping.register_map.items()]
    icgs = {edit[1] for edit in edits if edit[0] == "connect" and base.cell(edit[1]).icg and SPARE_NAME.match(edit[1])}
    used += [(icg, kind_of(base.masters[icg]), "clock gate") for icg in sorted(icgs)]
    return used


def write_report(path, args, directed_count, revision, changes, mapping, spares, dead, lengths, edits, undriven,
                 self_check):
    missing_after, changes_after, exercised, bits, blind, failed = self_check
    lines = []

    # Inputs
    lines.append(f"Base netlist      {args.base}")
    lines.append(f"Base DEF          {args.definition}")
    lines.append(f"Patched netlist   {args.patched}")
    lines.append(f"Patterns          {args.bits} random and {directed_count} directed, seed {args.seed}, "
                 f"held {' '.join(args.hold) or 'nothing'}")
    lines.append(f"Outputs skipped   {' '.join(args.skip_port) or 'none'}")
    lines.append("")

    # Revision and changed points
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

    # Mapping
    lines.extend(mapping.notes)
    lines.append("")
    lines.append(f"Spares used ({len(spares)})")
    lines.append(f"  {'spare':<24} {'kind':<10} {'island':<6} {'x um':>9} {'y um':>9}  stands for")
    for spare, kind, role in sorted(spares):
        x, y = mapping.placement.cells[spare]
        lines.append(f"  {spare:<24} {kind:<10} {SPARE_NAME.match(spare).group(1):<6} {x:9.3f} {y:9.3f}  {role}")
    lines.append("")
    lines.append(f"Reused base nets ({len(mapping.reused)})")
    for net in sorted(mapping.reused):
        lines.append(f"  {net}")
    lines.append("")
    lines.append(f"Dead gates tied off ({len(dead)})")
    for instance, master, tie, pins, inputs in dead:
        lines.append(f"  {instance:<60} {master:<24} {pins} of {inputs} inputs on {tie}")
    lines.append("")

    # Nets and edits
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
    if undriven:
        lines.append(f"Undriven nets read as 0: {len(undriven)}, first {sorted(undriven)[0]}")
    lines.append("")

    # Self-check
    lines.append("Self-check: the edit list applied to the base netlist, signatures again")
    for name in missing_after:
        lines.append(f"  FAIL register {name} of the base is not in the patched netlist")
    for kind, name, _, reason in changes_after:
        lines.append(f"  FAIL {kind} {name} differs after the edits ({reason})")
    lines.append(f"  patterns at which each changed point differs from the base, of {bits}:")
    for kind, name, count in exercised:
        lines.append(f"    {count:6d}  {kind} {name}")
    for name in blind:
        lines.append(f"  FAIL no pattern tells {name} from the base, so its check is blind (raise --bits)")
    lines.append("  pass: every register and output matches the patched netlist" if not failed else
                 f"  {len(changes_after)} points differ")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
