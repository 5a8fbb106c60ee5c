#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain lengths and parities from the netlist
# ==============================================================================
"""Length and inversion parity of each scan chain, traced port to port."""

import argparse
import re
import sys
from collections import defaultdict, deque

CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_fab"]

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
SIMPLE_NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\s*\[\d+\])?)$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*=\s*"
                    r"(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*$")
STITCH_LINE = re.compile(r"^scan chain (\d+): (\d+) flops, from (\S+) to (\S+)\s*$")
SPARE_FLOP = re.compile(r"^spare_\d+_dff_\d+$")
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_]\w*)\s*$")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def plain(name):
    return name.replace("\\", "")


def is_buffer(master):
    return re.match(r"^(BUF|HB\d|assign$)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.outputs = set()
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for statement in text.split(";"):
            match = PORT_DECLARATION.match(statement)
            if match and match.group(1) == "output":
                name = net_name(match.group(4))
                if match.group(2) is None:
                    self.outputs.add(name)
                else:
                    low, high = sorted((int(match.group(2)), int(match.group(3))))
                    self.outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                continue
            match = ASSIGN.match(statement)
            if match:
                self.add_assign(net_name(match.group(1)), net_name(match.group(2)))
                continue
            match = STATEMENT.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, inst, body = match.groups()
            inst = net_name(inst)
            self.masters[inst] = master
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                if not expression or not SIMPLE_NET.match(expression.strip()):
                    continue
                net = net_name(expression)
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
            self.pins[inst] = pins

    # A plain assign acts as a buffer from its right side to its left
    def add_assign(self, target, source):
        inst = f"assign {target}"
        self.masters[inst] = "assign"
        self.pins[inst] = {"A": source, "Y": target}
        self.loads[source].append((inst, "A"))
        self.driver[target] = (inst, "Y")

    def scan_flops(self):
        return [inst for inst, master in self.masters.items() if master.startswith("SDFH")]

    # Next SI pin or scan port behind a net, through buffers and inverters
    def next_stage(self, net):
        seen = {net}
        queue = deque([(net, 0)])
        found = []
        while queue:
            current, inversions = queue.popleft()
            if re.match(r"^scan_out\[\d+\]$", current):
                found.append(("port", current, inversions))
            for inst, pin in self.loads.get(current, []):
                master = self.masters[inst]
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif pin == "A" and (is_buffer(master) or is_inverter(master)):
                    output = self.pins[inst].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + (1 if is_inverter(master) else 0)))
        return found

    # A spare flop whose D is still on a tie cell
    def unused_spare(self, inst):
        if not SPARE_FLOP.match(inst) or not self.masters[inst].startswith("SDFH"):
            return False
        driver = self.driver.get(self.pins[inst].get("D"))
        return driver is not None and self.masters[driver[0]].startswith("TIE")

    # Every pin and output port behind a net, through buffers and inverters
    def reach(self, net):
        seen = {net}
        queue = deque([net])
        pins = []
        while queue:
            current = queue.popleft()
            if current in self.outputs:
                pins.append(("port", current))
            for inst, pin in self.loads.get(current, []):
                master = self.masters[inst]
                output = self.pins[inst].get("Y")
                if pin == "A" and (is_buffer(master) or is_inverter(master)) and output:
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
                else:
                    pins.append((inst, pin))
        return pins

    # Clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_port(self, inst):
        net = self.pins[inst].get("CLK")
        for _ in range(64):
            if net in ("clk_core", "clk_fab"):
                return net
            if net not in self.driver:
                return None
            source, _pin = self.driver[net]
            master = self.masters[source]
            if master.startswith("ICG"):
                net = self.pins[source].get("CLK")
            elif is_buffer(master) or is_inverter(master):
                net = self.pins[source].get("A")
            else:
                return None
        return None


# ------------------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------------------
def trace(netlist, index, errors):
    net = f"scan_in[{index}]"
    flops = []
    inverters = 0
    visited = set()
    while True:
        found = netlist.next_stage(net)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
            errors.append(f"chain {index}: net {net} after {len(flops)} flops reaches {names}")
            return flops, inverters
        kind, name, inversions = found[0]
        inverters += inversions
        if kind == "port":
            if name != f"scan_out[{index}]":
                errors.append(f"chain {index}: ends on {name}")
            return flops, inverters
        if name in visited:
            errors.append(f"chain {index}: loops back to {name}")
            return flops, inverters
        visited.add(name)
        flops.append(name)
        net = netlist.pins[name].get("QN")
        if net is None:
            errors.append(f"chain {index}: {name} has no QN net")
            return flops, inverters


def read_stitch_log(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.match(line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), plain(match.group(3)), plain(match.group(4)))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--stitch-log", help="log of the stitch stage, cross-checked when given")
    parser.add_argument("--hex", required=True, help="length and parity words for $readmemh")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    errors = []
    rows = []
    chained = set()
    chain_flops = []

    # Chains
    for index in range(args.chains):
        flops, inverters = trace(netlist, index, errors)
        chain_flops.append(flops)
        chained.update(flops)
        parity = (len(flops) + inverters) % 2
        clocks = defaultdict(int)
        for flop in flops:
            clocks[netlist.clock_port(flop)] += 1
        expected_clock = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else None
        for clock, count in clocks.items():
            if clock != expected_clock:
                errors.append(f"chain {index}: {count} flops clocked from {clock}, expected {expected_clock}")
        if flops and "first_stage" in flops[-1]:
            errors.append(f"chain {index}: ends on synchronizer first stage {flops[-1]}")
        rows.append((index, len(flops), inverters, parity, expected_clock,
                     flops[0] if flops else "-", flops[-1] if flops else "-"))

    # Spare tails: an unused spare holds an unknown state, so its output may
    # reach only another unused spare's scan input or a scan_out port
    unused = {flop for flop in netlist.scan_flops() if netlist.unused_spare(flop)}
    tail_errors = []
    for spare in sorted(unused):
        for inst, pin in netlist.reach(netlist.pins[spare].get("QN")):
            if inst == "port" and re.match(r"^scan_out\[\d+\]$", pin):
                continue
            if pin == "SI" and inst in unused:
                continue
            target = pin if inst == "port" else f"{inst}/{pin}"
            tail_errors.append(f"unused spare {spare} reaches {target}")
    errors.extend(tail_errors[:20])
    if len(tail_errors) > 20:
        errors.append(f"{len(tail_errors) - 20} more pins reached by unused spares")
    tails = []
    for index, length, *_rest in rows:
        flops = chain_flops[index]
        tail = 0
        while tail < len(flops) and flops[len(flops) - 1 - tail] in unused:
            tail += 1
        tails.append(tail)

    # Unchained scan flops
    loose = sorted(set(netlist.scan_flops()) - chained)
    for flop in loose[:20]:
        errors.append(f"scan flop {flop} is in no chain")
    if len(loose) > 20:
        errors.append(f"{len(loose) - 20} more scan flops are in no chain")

    # Stitch log agreement
    if args.stitch_log:
        logged = read_stitch_log(args.stitch_log)
        if not logged:
            errors.append(f"{args.stitch_log}: no 'scan chain' lines")
        for index, length, _inverters, _parity, _clock, first, last in rows:
            if index not in logged:
                errors.append(f"chain {index}: missing from the stitch log")
                continue
            log_length, log_first, log_last = logged[index]
            if (log_length, log_first, log_last) != (length, first, last):
                errors.append(f"chain {index}: netlist {length} flops {first} .. {last}, "
                              f"stitch log {log_length} flops {log_first} .. {log_last}")

    # Outputs
    with open(args.hex, "w") as handle:
        handle.write(f"// generated by tests/scan/scan_chains.py from {args.netlist}\n")
        handle.write("// per chain: length, parity (1 when scan_out shows the complement of scan_in)\n")
        for index, length, _inverters, parity, *_rest in rows:
            handle.write(f"{length:08x} {parity:08x} // chain {index}\n")

    with open(args.report, "w") as handle:
        handle.write(f"netlist {args.netlist}\n")
        handle.write(f"{'chain':>5} {'flops':>6} {'tail':>5} {'inverters':>9} {'parity':>6}  {'clock':<8}  first .. last\n")
        for (index, length, inverters, parity, clock, first, last), tail in zip(rows, tails):
            handle.write(f"{index:>5} {length:>6} {tail:>5} {inverters:>9} {parity:>6}  {clock:<8}  {first} .. {last}\n")
        handle.write(f"scan flops {len(netlist.scan_flops())}, chained {len(chained)}, "
                     f"unused spares {len(unused)}, in tails {sum(tails)}\n")
        for error in errors:
            handle.write(f"FAIL {error}\n")

    sys.stdout.write(open(args.report).read())
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
