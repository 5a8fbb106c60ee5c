#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : workload power by group and unit, clock gating
# ==============================================================================

import argparse
import json
import os
import re
import sys
import tomllib
from collections import defaultdict

from netlist_units import Attribution, InputError, Netlist, Units, read_lefs, read_text

GROUPS = ("clock network", "registers", "combinational", "macros")
HEADINGS = {"clock network": "Clock", "registers": "Registers", "combinational": "Logic", "macros": "Macros",
            "physical cells": "Physical"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_PORTS = ("clk_core", "clk_fab")
FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw")


# ------------------------------------------------------------------------------
# Sign-off outputs
# ------------------------------------------------------------------------------
def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed power value")
        power[fields[0]] = (fields[1], *values)
    if not power:
        raise InputError(f"{path}: no instances")
    return power


def read_figures(out):
    path = os.path.join(out, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise InputError(f"{path}: no figures")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    return figures


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise InputError(f"{path}:{number}: unparsed activity line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# Power that sign-off adds to each instance of a macro, beside its Liberty's
def read_macro_power(path):
    try:
        settings = tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    macro_mw = settings.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise InputError(f"{path}: no [power] macro_mw")
    return {name: float(value) for name, value in macro_mw.items()}


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------
def is_repeater(master):
    return re.match(r"^(BUF|HB\d|INV|CKINV)", master) is not None


# Buffers, inverters and clock gates from each clock port down to the clock
# pins of registers and macros
def clock_network(netlist):
    network = {}
    for port in CLOCK_PORTS:
        if port not in netlist.inputs:
            raise InputError(f"no clock port {port}")
        stack = [port]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, ()):
                instance = netlist.instances[load]
                kind = netlist.kind(load)
                if kind == "gate" and pin == "CLK":
                    network[load] = port
                    stack.extend(instance.pins["GCLK"])
                elif kind == "logic" and pin == "A" and is_repeater(instance.master):
                    network[load] = port
                    stack.extend(netlist.output_nets(load))
    return network


# Clock gates between a register's clock pin and its port
def gates_above(netlist, name):
    gates = []
    net = netlist.instances[name].pins["CLK"][0]
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net, gates
        driver = netlist.driver.get(net)
        if driver is None:
            raise InputError(f"clock pin of {name} has no driver")
        source = netlist.instances[driver[0]]
        if netlist.kind(driver[0]) == "gate":
            gates.append(driver[0])
            net = source.pins["CLK"][0]
        elif is_repeater(source.master):
            net = source.pins["A"][0]
        else:
            raise InputError(f"clock of {name} passes {driver[0]} ({source.master})")
    raise InputError(f"clock of {name} is deeper than 64 cells")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--typical", required=True, help="out folder of the typical-corner power run")
    parser.add_argument("--slow", required=True, help="out folder of the slow-corner power run")
    parser.add_argument("--macro-power", required=True, help="sign-off limits file with [power] macro_mw")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_lefs(args.lef))
    units = Units(args.units)
    typical = read_instances(os.path.join(args.typical, "power", "instances.tsv"))
    slow = read_instances(os.path.join(args.slow, "power", "instances.tsv"))
    typical_figures = read_figures(args.typical)
    slow_figures = read_figures(args.slow)
    activity = read_activity(os.path.join(args.typical, "activity", "activity.tcl"))
    macro_power = read_macro_power(args.macro_power)

    network = clock_network(netlist)
    attribution = Attribution(netlist, units.unit_of)

    def group_of(name):
        kind = netlist.kind(name)
        if name in network:
            return "clock network"
        if kind == "register":
            return "registers"
        if kind == "macro":
            return "macros"
        if kind == "gate":
            raise InputError(f"clock gate {name} is not on a clock network")
        return "combinational"

    # Power by group and unit
    by_unit = defaultdict(lambda: defaultdict(float))
    by_group = defaultdict(float)
    leakage_typical = defaultdict(float)
    leakage_slow = defaultdict(float)
    missing = []
    for name, instance in netlist.instances.items():
        if instance.master == "assign":
            continue
        kind = netlist.kind(name)
        if name not in typical or name not in slow:
            if kind != "physical":
                missing.append(name)
            continue
        if kind == "physical":
            group = "physical cells"
        else:
            group = group_of(name)
        total = typical[name][4]
        if kind == "macro":
            if instance.master not in macro_power:
                raise InputError(f"no macro_mw for {instance.master} in {args.macro_power}")
            total += macro_power[instance.master] / 1e3
        by_group[group] += total
        leakage_typical[group] += typical[name][3]
        leakage_slow[group] += slow[name][3]
        weights = attribution.weights[name] or ({"physical cells": 1.0} if kind == "physical" else {"unattributed": 1.0})
        for label, share in weights.items():
            by_unit[label][group] += share * total
    if missing:
        raise InputError(f"{len(missing)} instances have no power, such as {missing[0]}")
    extra = set(typical) - set(netlist.instances)
    if extra:
        raise InputError(f"{len(extra)} power rows name no netlist instance, such as {sorted(extra)[0]}")

    milli = 1e3
    groups = list(GROUPS) + (["physical cells"] if by_group["physical cells"] else [])
    fixed = sum(macro_power[netlist.instances[name].master] for name in netlist.instances if netlist.kind(name) == "macro")
    total = sum(by_group.values())
    lines = [f"Generated by scripts/power_breakdown.py at commit {args.commit}. Do not edit.",
             f"Netlist {args.netlist}; power from {args.typical} (typical corner) and {args.slow} (slow corner).",
             "SRAM power rests on the typical-only views and the specification's fixed macro power, so",
             f"every figure here is an estimate. Macros include {fixed:.1f} mW of fixed macro power from {args.macro_power}.", "",
             "Workload power at the typical corner by group (mW)", ""]
    header = f"{'Group':<16} {'Total':>8} {'Share %':>8} {'Leakage TT':>11} {'Leakage SS':>11}"
    lines += [header, "-" * len(header)]
    for group in groups:
        lines.append(f"{group:<16} {milli * by_group[group]:>8.2f} {100 * by_group[group] / total:>8.1f} "
                     f"{milli * leakage_typical[group]:>11.3f} {milli * leakage_slow[group]:>11.3f}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<16} {milli * total:>8.2f} {100.0:>8.1f} {milli * sum(leakage_typical.values()):>11.3f} "
                 f"{milli * sum(leakage_slow.values()):>11.3f}")
    lines += ["", "Sign-off's own figures of the two runs (mW)"]
    for label, figures in (("typical", typical_figures), ("slow", slow_figures)):
        lines.append(f"  {label:<8} " + ", ".join(f"{name} {float(figures[name]):.2f}" for name in FIGURES))
    pairs = (("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
             ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"))
    lines += ["  groups here less sign-off's typical figures: "
              + ", ".join(f"{group} {milli * by_group[group] - float(typical_figures[figure]):+.3f}" for group, figure in pairs),
              "Clock network is every buffer, inverter and clock gate from a clock port to the clock pins.", ""]

    lines += ["Workload power at the typical corner by unit (mW)", ""]
    header = f"{'Unit':<28}" + "".join(f" {HEADINGS[group]:>9}" for group in groups) + f" {'Total':>9}"
    lines += [header, "-" * len(header)]
    order = list(units.order) + [label for label in by_unit if label not in units.order and sum(by_unit[label].values())]
    for label in order:
        values = [by_unit[label][group] for group in groups]
        lines.append(f"{label:<28}" + "".join(f" {milli * value:>9.2f}" for value in values)
                     + f" {milli * sum(values):>9.2f}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<28}" + "".join(f" {milli * by_group[group]:>9.2f}" for group in groups)
                 + f" {milli * total:>9.2f}")
    lines += ["Cells go to units as in the size breakdown: registers and macros by name, every other",
              "cell by the majority of the nearest registers, clock gates and macro pins in its fanout,",
              "so a clock buffer goes to the unit that holds most of the registers below it.", ""]

    # Clock gating
    lines += ["Clock gating (final netlist; enables from the power run's activity)", ""]
    registers = [name for name in netlist.instances if netlist.kind(name) == "register"]
    gated = defaultdict(int)
    counted = defaultdict(int)
    behind = defaultdict(int)
    clock_ratio = defaultdict(list)
    for name in registers:
        port, gates = gates_above(netlist, name)
        counted[port] += 1
        if gates:
            gated[port] += 1
            behind[gates[0]] += 1
            pin = activity.get(f"{name}.CLK")
            if pin is None:
                raise InputError(f"no activity of {name}.CLK")
            clock_ratio[port].append(pin[0] / activity[port][0])
    for port in CLOCK_PORTS:
        lines.append(f"  {port}: {gated[port]} of {counted[port]} registers behind a clock gate "
                     f"({100 * gated[port] / counted[port]:.1f}%)")
    lines.append(f"  all: {sum(gated.values())} of {len(registers)} ({100 * sum(gated.values()) / len(registers):.1f}%)")
    gates = [name for name in netlist.instances if netlist.kind(name) == "gate"]
    enables = []
    for name in gates:
        pin = activity.get(f"{name}.ENA")
        if pin is None:
            raise InputError(f"no activity of {name}.ENA")
        enables.append((name, pin[1]))
    weighted = sum(duty * behind[name] for name, duty in enables) / max(1, sum(behind[name] for name, _ in enables))
    lines.append(f"  clock gates {len(gates)}: mean enable (ENA high) {100 * sum(d for _, d in enables) / len(enables):.1f}%, "
                 f"{100 * weighted:.1f}% weighted by the registers each gate clocks directly")
    for port in CLOCK_PORTS:
        if clock_ratio[port]:
            lines.append(f"  {port}: gated registers see {100 * sum(clock_ratio[port]) / len(clock_ratio[port]):.1f}% "
                         f"of the clock edges on average (clock pin toggles over the port's)")
    lines.append(f"  Activity window: the workload run's, as sign-off counted it ({len(activity)} pins and ports).")

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"power_breakdown: {error}")
