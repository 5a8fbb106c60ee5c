#!/usr/bin/env python3
# ==============================================================================
# pin_map.py : pin map of the routed block by edge
# ==============================================================================
import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ("west", "south", "east", "north")
ALONG = {"west": "y", "east": "y", "south": "x", "north": "x"}

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
UNITS = re.compile(rf"^UNITS DISTANCE MICRONS (\d+) ;$")
DIEAREA = re.compile(rf"^DIEAREA {POINT} {POINT} ;$")
PINS_START = re.compile(r"^PINS (\d+) ;$")
PIN_HEAD = re.compile(r"^- (\S+) \+ NET (\S+)((?: \+ SPECIAL)?) \+ DIRECTION (INPUT|OUTPUT|INOUT) \+ USE (SIGNAL|CLOCK|POWER|GROUND)$")
PORT = re.compile(r"^\+ PORT$")
LAYER = re.compile(rf"^\+ LAYER (\S+) {POINT} {POINT}$")
PLACEMENT = re.compile(rf"^\+ (PLACED|FIXED) {POINT} (N|S|E|W|FN|FS|FE|FW) ;$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
COMPONENTS_START = re.compile(r"^COMPONENTS (\d+) ;$")
COMPONENT = re.compile(rf"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|COVER) {POINT} (N|S|E|W|FN|FS|FE|FW) ;$")
LEF_MACRO = re.compile(r"^MACRO (\S+)$")
LEF_SIZE = re.compile(r"^SIZE ([\d.]+) BY ([\d.]+) ;$")
LEF_CLASS = re.compile(r"^CLASS (\S+)")


class InputError(Exception):
    pass


def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


# ------------------------------------------------------------------------------
# Macro sizes
# ------------------------------------------------------------------------------
def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        name = size = None
        block = False
        for line in (raw.strip() for raw in lines):
            if match := LEF_MACRO.match(line):
                name, size, block = match.group(1), None, False
            elif name and (match := LEF_SIZE.match(line)):
                size = (float(match.group(1)), float(match.group(2)))
            elif name and (match := LEF_CLASS.match(line)):
                block = match.group(1) == "BLOCK"
            elif name and line == f"END {name}":
                if block:
                    if size is None:
                        raise InputError(f"{path}: macro {name} has no SIZE")
                    sizes[name] = size
                name = None
        if not sizes:
            raise InputError(f"{path}: no macro of CLASS BLOCK")
    return sizes


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
def read_def(path, macro_sizes):
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")

    units = die = expected = None
    pins = []
    macros = []
    current = None
    in_pins = in_components = False
    with source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            where = f"{path}:{number}"
            if in_components:
                if line == "END COMPONENTS":
                    in_components = False
                elif line.startswith("- ") and line.split()[2:3] and line.split()[2] in macro_sizes:
                    match = COMPONENT.match(line)
                    if not match:
                        raise InputError(f"{where}: unparsed macro line in COMPONENTS: {line}")
                    macros.append({"name": match.group(1), "master": match.group(2),
                                   "x": int(match.group(4)), "y": int(match.group(5)), "orient": match.group(6)})
                continue
            if not in_pins:
                if COMPONENTS_START.match(line):
                    in_components = True
                elif match := UNITS.match(line):
                    units = int(match.group(1))
                elif match := DIEAREA.match(line):
                    die = [int(value) for value in match.groups()]
                elif match := PINS_START.match(line):
                    expected = int(match.group(1))
                    in_pins = True
                continue

            if line == "END PINS":
                if current:
                    raise InputError(f"{where}: pin {current['name']} has no placement")
                break
            if match := PIN_HEAD.match(line):
                if current:
                    raise InputError(f"{where}: pin {current['name']} has no placement")
                current = {"name": match.group(1), "special": bool(match.group(3)),
                           "direction": match.group(4).lower(), "use": match.group(5).lower(), "shapes": []}
            elif current and PORT.match(line):
                pass
            elif current and (match := LAYER.match(line)):
                x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
                current["shapes"].append((match.group(1), x1, y1, x2, y2))
            elif current and (match := PLACEMENT.match(line)):
                if not current["shapes"]:
                    raise InputError(f"{where}: pin {current['name']} has no shape")
                origin_x, origin_y = int(match.group(2)), int(match.group(3))
                placed = []
                for layer, x1, y1, x2, y2 in current["shapes"]:
                    ax, ay = transform(x1, y1, match.group(4))
                    bx, by = transform(x2, y2, match.group(4))
                    placed.append((layer, origin_x + min(ax, bx), origin_y + min(ay, by),
                                   origin_x + max(ax, bx), origin_y + max(ay, by)))
                current["shapes"] = placed
                pins.append(current)
                current = None
            else:
                raise InputError(f"{where}: unparsed line in PINS: {line}")
        else:
            raise InputError(f"{path}: {'no END PINS' if in_pins else 'no PINS section'}")

    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line before PINS")
    if die is None:
        raise InputError(f"{path}: no DIEAREA line before PINS")
    if expected != len(pins):
        raise InputError(f"{path}: PINS announces {expected} pins, {len(pins)} read")
    if macro_sizes and not macros:
        raise InputError(f"{path}: no instance of {', '.join(sorted(macro_sizes))} before PINS")
    return units, die, pins, macros


# ------------------------------------------------------------------------------
# Edges and buses
# ------------------------------------------------------------------------------
def pin_edge(pin, die):
    if len(pin["shapes"]) != 1:
        raise InputError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    die_x1, die_y1, die_x2, die_y2 = die
    touching = [edge for edge, hit in zip(EDGES, (x1 == die_x1, y1 == die_y1, x2 == die_x2, y2 == die_y2)) if hit]
    if len(touching) != 1:
        raise InputError(f"signal pin {pin['name']} touches {len(touching)} die edges, one expected")
    edge = touching[0]
    centre = (x1 + x2) / 2 if ALONG[edge] == "x" else (y1 + y2) / 2
    return edge, layer, centre, (x2 - x1, y2 - y1)


def split_name(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_rows(pins, die, units):
    groups = defaultdict(list)
    positions = defaultdict(list)
    for pin in pins:
        edge, layer, centre, size = pin_edge(pin, die)
        base, bit = split_name(pin["name"])
        groups[(edge, base)].append({"bit": bit, "layer": layer, "centre": centre, "size": size,
                                     "direction": pin["direction"]})
        positions[edge].append(centre)

    rows = defaultdict(list)
    for (edge, base), bits in groups.items():
        if len(bits) > 1 and any(bit["bit"] is None for bit in bits):
            raise InputError(f"port {base} appears both as a bus and as a single bit on the {edge} edge")
        bits.sort(key=lambda bit: -1 if bit["bit"] is None else bit["bit"])

        # contiguous bit runs of one direction and layer form one row
        runs = [[bits[0]]]
        for bit in bits[1:]:
            last = runs[-1][-1]
            if bit["bit"] == last["bit"] + 1 and bit["direction"] == last["direction"] and bit["layer"] == last["layer"]:
                runs[-1].append(bit)
            else:
                runs.append([bit])

        for run in runs:
            first, last = run[0], run[-1]
            if first["bit"] is None:
                label = base
            elif len(run) == 1:
                label = f"{base}[{first['bit']}]"
            else:
                label = f"{base}[{last['bit']}:{first['bit']}]"

            # A bus is regular when its bits are evenly spaced in bit order
            # and no other pin stands between them
            low = min(bit["centre"] for bit in run)
            high = max(bit["centre"] for bit in run)
            steps = {run[index + 1]["centre"] - run[index]["centre"] for index in range(len(run) - 1)}
            between = sum(1 for centre in positions[edge] if low <= centre <= high)
            regular = len(steps) == 1 and between == len(run)
            if len(run) == 1:
                pitch = ""
            elif regular:
                pitch = f"{abs(steps.pop()) / units:.3f}"
            else:
                pitch = "irregular"

            sizes = {bit["size"] for bit in run}
            if len(sizes) != 1:
                raise InputError(f"bits of {label} have pins of different sizes")
            width, height = sizes.pop()
            rows[edge].append({
                "label": label, "direction": first["direction"], "layer": first["layer"],
                "first": first["centre"] / units, "last": last["centre"] / units, "pitch": pitch,
                "size": f"{width / units:.3f} x {height / units:.3f}", "order": low, "count": len(run),
                "bits": [] if len(run) == 1 or regular else [(bit["bit"], bit["centre"] / units) for bit in run],
            })
    for edge in rows:
        rows[edge].sort(key=lambda row: row["order"])
    return rows


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            raise InputError(f"supply pin {pin['name']} has shapes on {len(layers)} layers, one expected")
        centres = sorted((x1 + x2) / 2 for _, x1, _, x2, _ in pin["shapes"])
        widths = {x2 - x1 for _, x1, _, x2, _ in pin["shapes"]}
        steps = {centres[index + 1] - centres[index] for index in range(len(centres) - 1)}
        bottom = min(shape[2] for shape in pin["shapes"])
        top = max(shape[4] for shape in pin["shapes"])
        if len(widths) != 1:
            raise InputError(f"supply pin {pin['name']} has straps of different widths")
        rows.append({
            "net": pin["name"], "layer": layers.pop(), "count": len(centres),
            "width": f"{widths.pop() / units:.3f}",
            "pitch": f"{steps.pop() / units:.3f}" if len(steps) == 1 else "irregular",
            "first": f"{centres[0] / units:.3f}", "last": f"{centres[-1] / units:.3f}",
            "span": f"{bottom / units:.3f} to {top / units:.3f}",
        })
    return rows


def macro_rows(macros, sizes, units):
    rows = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = macro["x"] / units, macro["y"] / units
        rows.append((f"``{macro['name']}``", macro["master"], f"{x:.3f}", f"{y:.3f}", f"{x + width:.3f}",
                     f"{y + height:.3f}", macro["orient"]))
    return sorted(rows, key=lambda row: (float(row[2]), float(row[3])))


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------
def fold(items, width):
    lines = [""]
    for item in items:
        joined = f"{lines[-1]}, {item}" if lines[-1] else item
        if len(joined) > width and lines[-1]:
            lines[-1] += ","
            lines.append(item)
        else:
            lines[-1] = joined
    return lines


# A simple table. With wrap, the last cell of each row is a list of items,
# folded over continuation lines at that width.
def table(header, rows, wrap=None):
    if wrap:
        folded = []
        for row in rows:
            pieces = fold(row[-1], wrap)
            folded.append((*row[:-1], pieces[0]))
            folded += [("",) * (len(row) - 1) + (piece,) for piece in pieces[1:]]
        rows = folded
    columns = list(zip(header, *rows)) if rows else [(title,) for title in header]
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def paragraph(words):
    return textwrap.wrap(words, 78)


def write_map(path, source, commit, units, die, rows, supplies, macros):
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    intro = (
        f"The pin tables below are generated by ``scripts/pin_map.py`` from the routed DEF of commit "
        f"``{commit}`` (``{source}``). Coordinates are in um from the die's lower-left corner, on a "
        f"die of {die_width:.3f} x {die_height:.3f} um, and give the centre of each pin. The pins "
        f"of the west and east edges are placed by y, those of the south and north edges by x. A bus "
        f"is one row, whose first and last positions are those of bit 0 and of its highest bit. Its "
        f"pitch is given where the bits stand evenly in bit order with no other pin between them, "
        f"and the bits of every other bus are listed after the table of their edge."
    )
    text = [f".. Generated by scripts/pin_map.py (make pin-map) from the DEF of commit {commit}. Do not edit.",
            "", *paragraph(intro), ""]
    fixed = {"west": f"x = {die[0] / units:.3f}", "east": f"x = {die[2] / units:.3f}",
             "south": f"y = {die[1] / units:.3f}", "north": f"y = {die[3] / units:.3f}"}
    for edge in EDGES:
        edge_rows = rows.get(edge, [])
        if not edge_rows:
            text += [f"The {edge} edge has no signal pin.", ""]
            continue
        along = ALONG[edge]
        count = sum(row["count"] for row in edge_rows)
        text += [*paragraph(f"The {edge} edge holds the {count} pins in the following table, each touching "
                            f"the die edge at {fixed[edge]}."), ""]
        text += table(
            ("Port", "Dir", "Layer", f"First {along} (um)", f"Last {along} (um)", "Pitch (um)", "Pin (um)"),
            [(f"``{row['label']}``", row["direction"], row["layer"], f"{row['first']:.3f}",
              f"{row['last']:.3f}", row["pitch"], row["size"]) for row in edge_rows])
        text.append("")

        scattered = [row for row in edge_rows if row["bits"]]
        if scattered:
            text += [*paragraph(f"The bits of the irregular buses of the {edge} edge stand at the {along} "
                                f"positions in the following table, from bit 0 up."), ""]
            text += table(("Bus", f"{along} of each bit (um)"),
                          [(f"``{row['label']}``", [f"[{bit}] {centre:.3f}" for bit, centre in row["bits"]])
                           for row in scattered], wrap=72)
            text.append("")

    text += [".. supply-pins", ""]
    text += [*paragraph("The supply pins are the straps in the following table, which run the height of the "
                        f"core. Positions are the x of the strap centres, from the DEF of commit ``{commit}``."), ""]
    text += table(("Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)", "y (um)"),
                  [(row["net"], row["layer"], row["count"], row["width"], row["pitch"], row["first"],
                    row["last"], row["span"]) for row in supplies])
    text.append("")
    text += [".. macros", ""]
    text += [*paragraph(f"The {len(macros)} SRAM macros occupy the boxes in the following table, in um from the "
                        f"die's lower-left corner, as placed in the DEF of commit ``{commit}``. FN is the "
                        "DEF name of the MY orientation, which puts a macro's pins on its east edge."), ""]
    text += table(("Instance", "Macro", "x1", "y1", "x2", "y2", "Orient"), macros)
    with open(path + ".tmp", "w") as out:
        out.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Pin map of a routed DEF by edge")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--label", help="name of the DEF as printed in the map (default: the path)")
    parser.add_argument("--macro-lef", nargs="+", default=[], help="LEF files of the macros to list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        sizes = read_macro_sizes(args.macro_lef)
        units, die, pins, macros = read_def(args.def_path, sizes)
        signals = [pin for pin in pins if not pin["special"] and pin["use"] in ("signal", "clock")]
        supplies = [pin for pin in pins if pin["use"] in ("power", "ground")]
        if len(signals) + len(supplies) != len(pins):
            raise InputError(f"{args.def_path}: {len(pins) - len(signals) - len(supplies)} pins are neither signal nor supply")
        if not signals or not supplies:
            raise InputError(f"{args.def_path}: {len(signals)} signal and {len(supplies)} supply pins")
        rows = bus_rows(signals, die, units)
        write_map(args.out, args.label or args.def_path, args.commit, units, die, rows, supply_rows(supplies, units),
                  macro_rows(macros, sizes, units))
    except InputError as error:
        sys.exit(f"pin_map: {error}")

    os.replace(args.out + ".tmp", args.out)
    print(f"pin_map: {len(signals)} signal and {len(supplies)} supply pins, {len(macros)} macros of {args.def_path} "
          f"in {args.out}")


if __name__ == "__main__":
    main()
