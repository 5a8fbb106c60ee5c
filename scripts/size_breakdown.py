#!/usr/bin/env python3
# ==============================================================================
# size_breakdown.py : cells, registers and area by unit and level 3
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict

from netlist_units import Attribution, InputError, Netlist, Units, read_lefs, read_text

FIFTH_KINDS = ("repeated", "moved", "shared")
SHARED = "shared by the levels"


# ------------------------------------------------------------------------------
# Level-3 pieces
# ------------------------------------------------------------------------------
class Pieces:
    def __init__(self, path):
        self.rows = []
        self.fifth = {}
        for number, line in enumerate(read_text(path).splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or fields[3] not in FIFTH_KINDS:
                raise InputError(f"{path}:{number}: expected prefix, bits, piece and one of {FIFTH_KINDS}")
            prefix, bits, piece, fifth = fields
            if bits == "*":
                low, high = None, None
            else:
                match = re.fullmatch(r"(\d+)-(\d+)", bits)
                if not match:
                    raise InputError(f"{path}:{number}: bits must be * or LOW-HIGH")
                low, high = int(match.group(1)), int(match.group(2))
            if self.fifth.setdefault(piece, fifth) != fifth:
                raise InputError(f"{path}:{number}: piece '{piece}' has two fifth-level kinds")
            self.rows.append((prefix, low, high, piece))
        if not self.rows:
            raise InputError(f"{path}: no pieces")
        self.matched = defaultdict(int)

    def piece_of(self, name):
        base = name.split("$")[0]
        for prefix, low, high, piece in self.rows:
            if not base.startswith(prefix):
                continue
            rest = base[len(prefix):]
            if low is None:
                if rest == "" or rest[0] in ".[":
                    self.matched[prefix] += 1
                    return piece
            else:
                match = re.match(r"\[(\d+)\]", rest)
                if match and low <= int(match.group(1)) <= high:
                    self.matched[prefix] += 1
                    return piece
        return None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
class Tally:
    def __init__(self):
        self.cells = defaultdict(float)
        self.registers = defaultdict(float)
        self.gates = defaultdict(float)
        self.area = defaultdict(float)
        self.macros = defaultdict(float)
        self.macro_area = defaultdict(float)

    def add(self, label, share, kind, area):
        if kind == "macro":
            self.macros[label] += share
            self.macro_area[label] += share * area
            return
        self.cells[label] += share
        self.area[label] += share * area
        if kind == "register":
            self.registers[label] += share
        elif kind == "gate":
            self.gates[label] += share


def tally(netlist, attribution):
    result = Tally()
    for name, weights in attribution.weights.items():
        kind = netlist.kind(name)
        if kind == "physical":
            continue
        master = netlist.master_of(name)
        area = master.area if master else 0.0
        if not weights:
            result.add("unattributed", 1.0, kind, area)
        for label, share in weights.items():
            result.add(label, share, kind, area)
    return result


def unit_table(counts, labels):
    header = f"{'Unit':<28} {'Cells':>7} {'Registers':>9} {'Gates':>6} {'Area um2':>9} {'Macros':>6} {'Macro um2':>9}"
    lines = [header, "-" * len(header)]
    totals = [0.0] * 6
    for label in labels:
        values = [counts.cells[label], counts.registers[label], counts.gates[label], counts.area[label],
                  counts.macros[label], counts.macro_area[label]]
        totals = [total + value for total, value in zip(totals, values)]
        lines.append(f"{label:<28} {values[0]:>7.0f} {values[1]:>9.0f} {values[2]:>6.0f} {values[3]:>9.1f} "
                     f"{values[4]:>6.0f} {values[5]:>9.1f}")
    lines.append("-" * len(header))
    lines.append(f"{'total':<28} {totals[0]:>7.0f} {totals[1]:>9.0f} {totals[2]:>6.0f} {totals[3]:>9.1f} "
                 f"{totals[4]:>6.0f} {totals[5]:>9.1f}")
    return lines, totals


def method_counts(attribution):
    counts = defaultdict(int)
    for name, method in attribution.method.items():
        if method != "physical":
            counts[method] += 1
    return counts


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--pieces", required=True)
    parser.add_argument("--store-master", default="fakeram_256x128",
                        help="macro that a fifth level adds for its store words")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    netlist = Netlist(args.netlist, masters)
    units = Units(args.units)
    pieces = Pieces(args.pieces)
    if args.store_master not in masters:
        raise InputError(f"no LEF gives {args.store_master}")

    by_unit = Attribution(netlist, units.unit_of)
    unit_counts = tally(netlist, by_unit)
    methods = method_counts(by_unit)

    def piece_label(name):
        if units.unit_of(name) is None:
            return None
        if netlist.kind(name) == "register":
            return pieces.piece_of(name) or SHARED
        return SHARED

    by_piece = Attribution(netlist, piece_label)
    piece_counts = tally(netlist, by_piece)
    unused = [prefix for prefix, *_ in pieces.rows if pieces.matched[prefix] == 0]
    if unused:
        raise InputError("level-3 pieces that match no register: " + ", ".join(unused))

    labels = list(units.order) + (["unattributed"] if unit_counts.cells["unattributed"] else [])
    lines = [f"Generated by scripts/size_breakdown.py at commit {args.commit}. Do not edit.",
             f"Netlist {args.netlist}, areas from the LEF SIZE of each cell.", ""]
    lines += ["Cells, registers, clock gates and area by unit", ""]
    table, totals = unit_table(unit_counts, labels)
    lines += table
    lines += ["",
              "Registers and macros are counted by instance name. Every other cell goes to the",
              "unit that holds most of the nearest registers, clock gates and macro pins in its",
              "fanout, and an unnamed clock gate to the unit of what it clocks. A tie splits the",
              "cell evenly, so rows are rounded and may differ from the total by one or two.",
              "Cells with no sequential fanout go by the same rule over their fanin.",
              f"  by name {methods['name']}, by fanout {methods['fanout']} (ties {methods['fanout tie']}), "
              f"by fanin {methods['fanin']} (ties {methods['fanin tie']}), unattributed {methods['unattributed']}"]
    unattributed = sorted(name for name, method in by_unit.method.items() if method == "unattributed")
    if unattributed:
        ports = sorted({net for name in unattributed for net in netlist.output_nets(name)})
        lines.append(f"  unattributed cells drive only: {', '.join(ports[:8])}{' ...' if len(ports) > 8 else ''}")

    # Level 3
    piece_names = list(dict.fromkeys(piece for *_, piece in pieces.rows))
    lines += ["", "Cells that serve level 3 alone, by piece (for a fifth level: repeated, moved to level 4, or shared)", ""]
    header = f"{'Piece':<44} {'Fifth':<8} {'Cells':>7} {'Registers':>9} {'Area um2':>9}"
    lines += [header, "-" * len(header)]
    level3 = [0.0, 0.0, 0.0]
    repeated = [0.0, 0.0, 0.0]
    for piece in piece_names:
        values = [piece_counts.cells[piece], piece_counts.registers[piece], piece_counts.area[piece]]
        level3 = [total + value for total, value in zip(level3, values)]
        if pieces.fifth[piece] == "repeated":
            repeated = [total + value for total, value in zip(repeated, values)]
        lines.append(f"{piece:<44} {pieces.fifth[piece]:<8} {values[0]:>7.0f} {values[1]:>9.0f} {values[2]:>9.1f}")
    lines.append("-" * len(header))
    lines.append(f"{'level 3 alone':<44} {'':<8} {level3[0]:>7.0f} {level3[1]:>9.0f} {level3[2]:>9.1f}")
    lines.append(f"{'share of the design (%)':<44} {'':<8} {100 * level3[0] / totals[0]:>7.1f} "
                 f"{100 * level3[1] / totals[1]:>9.1f} {100 * level3[2] / totals[3]:>9.1f}")
    store = masters[args.store_master]
    lines += ["",
              "Fifth level, estimated from the pieces that it repeats",
              f"  cells {repeated[0]:.0f}, registers {repeated[1]:.0f}, cell area {repeated[2]:.1f} um2",
              f"  plus one {args.store_master} ({store.width:.3f} x {store.height:.3f} um, {store.area:.1f} um2)",
              f"  total area {repeated[2] + store.area:.1f} um2, "
              f"{100 * (repeated[2] + store.area) / (totals[3] + totals[5]):.1f}% of cells and macros"]

    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"size_breakdown: {error}")
