#!/usr/bin/env python3
# ==============================================================================
# scan_report.py : scan chains of the final netlist and shift timing
# ==============================================================================

import argparse
import re
import shutil
import sys
from collections import Counter, defaultdict

from netlist_units import InputError, Netlist, Units, read_lefs, read_text

# Open and commercial test-pattern generators looked for on the PATH
PATTERN_GENERATORS = ["atalanta", "fault", "quaigh", "tmax", "tetramax", "modus", "hope", "fan"]
CLOCK_PORTS = ("clk_core", "clk_fab")
SECTION = "=== Worst endpoints"
SPARE_FLOP = re.compile(r"^spare_\d+_dff_\d+$")


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def is_repeater(master):
    return re.match(r"^(BUF|HB\d|INV|CKINV|assign$)", master) is not None


def next_stage(netlist, net):
    seen = {net}
    queue = [net]
    found = []
    while queue:
        current = queue.pop()
        if current in netlist.outputs and current.startswith("scan_out["):
            found.append(("port", current))
        for load, pin in netlist.loads.get(current, ()):
            master = netlist.instances[load].master
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", load))
            elif pin == "A" and is_repeater(master):
                for output in netlist.output_nets(load):
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
    return found


def clock_port(netlist, name):
    net = netlist.instances[name].pins["CLK"][0]
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        source = netlist.instances[driver[0]]
        if source.master.startswith("ICG"):
            net = source.pins["CLK"][0]
        elif is_repeater(source.master):
            net = source.pins["A"][0]
        else:
            return None
    return None


def trace(netlist, index):
    net = f"scan_in[{index}]"
    if net not in netlist.inputs:
        raise InputError(f"no port {net}")
    flops = []
    while True:
        found = next_stage(netlist, net)
        if len(found) != 1:
            raise InputError(f"chain {index}: after {len(flops)} flops {net} reaches {len(found)} scan pins")
        kind, name = found[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise InputError(f"chain {index} ends on {name}")
            return flops
        if name in flops:
            raise InputError(f"chain {index} loops back to {name}")
        flops.append(name)
        net = netlist.instances[name].pins["QN"][0]


# ------------------------------------------------------------------------------
# Spare tails
# ------------------------------------------------------------------------------
def unused_spare(netlist, name):
    if not SPARE_FLOP.match(name):
        return False
    driver = netlist.driver.get(netlist.instances[name].pins["D"][0])
    return driver is not None and netlist.instances[driver[0]].master.startswith("TIE")


# Repeaters from a net to one scan input or port, in order
def link_repeaters(netlist, net, target):
    parent = {net: None}
    queue = [net]
    while queue:
        current = queue.pop(0)
        if current == target:
            break
        for load, pin in netlist.loads.get(current, ()):
            if target == (load, pin):
                parent[target] = current
                queue = []
                break
            if pin == "A" and is_repeater(netlist.instances[load].master):
                for output in netlist.output_nets(load):
                    if output not in parent:
                        parent[output] = (current, load)
                        queue.append(output)
    if target not in parent:
        raise InputError(f"no path from {net} to {target}")
    repeaters = []
    step = target if isinstance(target, str) else parent[target]
    while parent[step] is not None:
        step, repeater = parent[step]
        repeaters.insert(0, repeater)
    return repeaters


def read_places(path):
    text = read_text(path)
    scale = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not scale:
        raise InputError(f"{path}: no UNITS line")
    scale = int(scale.group(1))
    places = {}
    for section in ("COMPONENTS", "PINS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not body:
            raise InputError(f"{path}: no {section} section")
        for entry in body.group(1).split(";\n"):
            name = re.match(r"\s*- (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and place:
                places[name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    return places


def tail_rows(netlist, places, chains):
    rows = []
    for index, flops in enumerate(chains):
        tail = 0
        while tail < len(flops) and unused_spare(netlist, flops[len(flops) - 1 - tail]):
            tail += 1
        if tail == 0:
            rows.append((index, len(flops), 0, 0, 0.0, 0, 0))
            continue
        stages = flops[len(flops) - tail - 1:]
        targets = [(flop, "SI") for flop in stages[1:]] + [f"scan_out[{index}]"]
        wire = 0.0
        tail_buffers = 0
        other = 0
        for stage, target in zip(stages, targets):
            repeaters = link_repeaters(netlist, netlist.instances[stage].pins["QN"][0], target)
            repeaters = [name for name in repeaters if not name.startswith("assign ")]
            points = [stage] + repeaters + [target if isinstance(target, str) else target[0]]
            for first, second in zip(points, points[1:]):
                if first not in places or second not in places:
                    raise InputError(f"chain {index}: no place of {first} or {second}")
                wire += abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1])
            tail_buffers += sum(1 for name in repeaters if name.startswith("scan_tail_buffer_"))
            other += sum(1 for name in repeaters if not name.startswith("scan_tail_buffer_"))
        islands = len({flop.split("_")[1] for flop in stages[1:]})
        rows.append((index, len(flops) - tail, tail, islands, wire, tail_buffers, other))
    return rows


# ------------------------------------------------------------------------------
# Shift timing
# ------------------------------------------------------------------------------
def shift_timing(path):
    text = read_text(path)
    if SECTION not in text:
        raise InputError(f"{path}: no '{SECTION}' section")
    header = re.search(r"Final layout at the (\w+) corner in shift mode", text)
    if not header:
        raise InputError(f"{path}: not a shift-mode report")
    worst = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[\d.]+)$", text, re.M)
        if not match:
            raise InputError(f"{path}: no 'worst slack {kind}' line")
        worst[kind] = float(match.group(1))
    groups = defaultdict(dict)
    for block in re.split(r"(?m)^(?=Startpoint: )", text[:text.find(SECTION)])[1:]:
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        kind = re.search(r"^Path Type: (max|min)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (group and kind and slack):
            raise InputError(f"{path}: unparsed path block starting '{block.splitlines()[0]}'")
        value = float(slack.group(1))
        entry = groups[group.group(1)].get(kind.group(1))
        if entry is None or value < entry[0]:
            endpoint = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
            groups[group.group(1)][kind.group(1)] = (value, endpoint)
    for clock in CLOCK_PORTS:
        for kind in ("max", "min"):
            if kind not in groups.get(clock, {}):
                raise InputError(f"{path}: no {kind} path of group {clock}")
    ends = re.findall(r"^(setup|hold)\s+(-?[\d.]+)\s+(\S+) <- (\S+)$", text[text.find(SECTION):], re.M)
    if len(ends) != 20:
        raise InputError(f"{path}: {len(ends)} worst-endpoint lines, not 20")
    periods = {}
    for clock in CLOCK_PORTS:
        edges = [float(value) for value in re.findall(rf"^\s+(\d+\.\d+)\s+\d+\.\d+\s+clock {clock} \(rise edge\)$", text, re.M)]
        edges = [value for value in edges if value > 0]
        if not edges:
            raise InputError(f"{path}: no capture edge of {clock}")
        periods[clock] = min(edges)
    return header.group(1), worst, groups, ends, periods


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="definition", required=True, help="placed design, for the tail links")
    parser.add_argument("--units", required=True)
    parser.add_argument("--shift-reports", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints of each mode, MODE=FILE")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_lefs(args.lef))
    units = Units(args.units)
    timings = [shift_timing(path) for path in args.shift_reports]

    lines = [f"Generated by scripts/scan_report.py at commit {args.commit}. Do not edit.",
             f"Netlist {args.netlist}; shift timing from " + ", ".join(args.shift_reports) + ".", "",
             "Scan chains, traced from scan_in to scan_out through buffers and inverters", ""]
    header = f"{'Chain':>5} {'Flops':>6} {'Spares':>6} {'Clock':<9} {'In':<12} {'Out':<12} Units (flops)"
    lines += [header, "-" * 100]
    chained = set()
    spare_total = 0
    chains = []
    for index in range(args.chains):
        flops = trace(netlist, index)
        chains.append(flops)
        chained.update(flops)
        clocks = Counter(clock_port(netlist, flop) for flop in flops)
        if len(clocks) != 1 or None in clocks:
            raise InputError(f"chain {index}: clocked from {dict(clocks)}")
        on_chain = Counter()
        spares = 0
        for flop in flops:
            if SPARE_FLOP.match(flop):
                spares += 1
                continue
            unit = units.unit_of(flop)
            if unit is None:
                raise InputError(f"chain {index}: {flop} matches no unit prefix")
            on_chain[unit] += 1
        listing = ", ".join(f"{unit} {count}" for unit, count in on_chain.most_common())
        spare_total += spares
        lines.append(f"{index:>5} {len(flops):>6} {spares:>6} {next(iter(clocks)):<9} {f'scan_in[{index}]':<12} "
                     f"{f'scan_out[{index}]':<12} {listing}")
    scan_flops = [name for name, instance in netlist.instances.items() if instance.master.startswith("SDFH")]
    loose = sorted(set(scan_flops) - chained)
    plain = sorted(name for name in netlist.instances
                   if netlist.kind(name) == "register" and not netlist.instances[name].master.startswith("SDFH"))
    spare_flops = [name for name in scan_flops if SPARE_FLOP.match(name)]
    if spare_total != len(spare_flops):
        raise InputError(f"{len(spare_flops)} spare flops, of which {spare_total} are on a chain")
    lines += ["", f"Scan flops {len(scan_flops)} (spares {len(spare_flops)}), on a chain {len(chained)}, on none {len(loose)}. "
              f"Registers without scan: {len(plain)} ({', '.join(plain[:4])})."]
    if loose:
        raise InputError(f"{len(loose)} scan flops on no chain, such as {loose[0]}")

    lines += ["", "Functional part and spare tail of each chain. The tail runs from the last functional flop",
              "through the unused spare flops to scan_out. Its wire is the Manhattan length between cell",
              "origins along each link, buffers included; hold buffers are the other repeaters on its links.", ""]
    lines += [f"{'Chain':>5} {'Functional':>10} {'Tail':>5} {'Islands':>7} {'Tail wire um':>12} {'Tail buffers':>12} {'Hold buffers':>12}",
              "-" * 70]
    rows = tail_rows(netlist, read_places(args.definition), chains)
    for index, functional, tail, islands, wire, buffers, other in rows:
        lines.append(f"{index:>5} {functional:>10} {tail:>5} {islands:>7} {wire:>12.1f} {buffers:>12} {other:>12}")
    lines.append(f"{'all':>5} {sum(row[1] for row in rows):>10} {sum(row[2] for row in rows):>5} "
                 f"{sum(row[3] for row in rows):>7} {sum(row[4] for row in rows):>12.1f} "
                 f"{sum(row[5] for row in rows):>12} {sum(row[6] for row in rows):>12}")
    unused = sum(1 for name in spare_flops if unused_spare(netlist, name))
    if sum(row[2] for row in rows) != unused:
        lines.append(f"Only {sum(row[2] for row in rows)} of the {unused} unused spare flops are in tails.")

    lines += ["", "Test controls held by each mode's constraints (case analysis)", ""]
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        held = re.findall(r"^set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", read_text(path), re.M)
        names = {port for _value, port in held}
        if not {"test_mode", "scan_en"} <= names:
            raise InputError(f"{path}: test_mode and scan_en are not both held")
        lines.append(f"  {mode:<6} " + ", ".join(f"{port} {value}" for value, port in held) + f" ({path})")

    lines += ["", "Shift at 100 MHz on both clocks (worst slack in ps; setup is max, hold is min)", ""]
    header = f"{'Corner':<7} {'Group':<11} {'Setup':>8} {'Hold':>8}  Worst setup endpoint / worst hold endpoint"
    lines += [header, "-" * 100]
    for corner, worst, groups, ends, periods in timings:
        lines.append(f"{corner:<7} periods " + ", ".join(f"{clock} {value:.0f} ps" for clock, value in periods.items()))
        for group in sorted(groups, key=lambda name: (name not in CLOCK_PORTS, name)):
            setup = groups[group].get("max", (None, "-"))
            hold = groups[group].get("min", (None, "-"))
            slacks = " ".join("       -" if value is None else f"{value:>8.1f}" for value in (setup[0], hold[0]))
            lines.append(f"{corner:<7} {group:<11} {slacks}  {setup[1]} / {hold[1]}")
        scan_holds = sum(1 for check, _slack, end, _start in ends if check == "hold" and end.endswith("/SI"))
        lines.append(f"{corner:<7} {'all':<11} {worst['max']:>8.1f} {worst['min']:>8.1f}  "
                     f"{scan_holds} of the ten worst hold endpoints are scan inputs (SI)")

    found = [tool for tool in PATTERN_GENERATORS if shutil.which(tool)]
    lines += [""]
    if found:
        lines.append("Test-pattern generators on the PATH: " + ", ".join(found) + "; fault coverage was not run here.")
    else:
        lines.append("Fault coverage was not measured: no test-pattern generator is installed "
                     f"(looked for {', '.join(PATTERN_GENERATORS)}).")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"scan_report: {error}")
