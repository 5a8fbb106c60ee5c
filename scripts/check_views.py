#!/usr/bin/env python3
# ==============================================================================
# check_views.py : hand-off views against the final layout
# ==============================================================================

import argparse
import bisect
import re
import sys

# Times in ps. The model prints its tables to 0.01 ps and the flat report to
# 0.001 ps. An output's table is read between load points up to 20 fF apart,
# where the delay of the driver bends, so that the straight line between them
# misses its curve by up to about 0.6 ps at the slow corner. 1.0 ps covers
# both, and stays far below the difference between the corners (over 100 ps
# at the outputs).
TOLERANCE_PS = 1.0

# Kinds of arc that are compared, and those that the model holds but the flat
# report does not give
COMPARED = ("setup", "hold", "late", "early")
NOT_COMPARED = ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
TOKEN = re.compile(r'\s+|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\'\[\]]+|[(){}:;,]')


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
        word = match.group(0)
        if not word.isspace():
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: file ends inside a statement")
        word, line = tokens[position]
        if expected is not None and word != expected:
            raise CheckError(f"{path}:{line}: unparsed statement, '{expected}' expected, '{word}' found")
        position += 1
        return word, line

    def statements(group):
        while True:
            word, line = take()
            if word == "}":
                return
            if not re.match(r"[A-Za-z_]", word):
                raise CheckError(f"{path}:{line}: unparsed statement at '{word}'")
            mark, _ = take()
            if mark == ":":
                value, _ = take()
                take(";")
                if word in group.attributes:
                    raise CheckError(f"{path}:{line}: second {word} in one group")
                group.attributes[word] = unquote(value)
            elif mark == "(":
                args = []
                while True:
                    item, item_line = take()
                    if item == ")":
                        break
                    if item == ",":
                        continue
                    if item in ("{", "}", ";", ":"):
                        raise CheckError(f"{path}:{item_line}: unparsed argument '{item}'")
                    args.append(unquote(item))
                end, end_line = take()
                if end == ";":
                    group.complex.append((word, args, line))
                elif end == "{":
                    child = Group(word, args, line)
                    statements(child)
                    group.groups.append(child)
                else:
                    raise CheckError(f"{path}:{end_line}: unparsed statement after {word}(...)")
            else:
                raise CheckError(f"{path}:{line}: unparsed statement at '{word} {mark}'")

    word, line = take()
    if word != "library":
        raise CheckError(f"{path}:{line}: the file does not start with a library group")
    take("(")
    name, _ = take()
    take(")")
    take("{")
    library = Group("library", [unquote(name)], line)
    statements(library)
    if position != len(tokens):
        raise CheckError(f"{path}:{tokens[position][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(item) for item in text.replace('"', "").split(",") if item.strip() != ""]
    except ValueError:
        raise CheckError(f"{where}: unparsed numbers {text[:40]!r}")


class Table:
    def __init__(self, group, templates, where):
        template = group.args[0] if group.args else ""
        axes = {}
        variables = {}
        if template != "scalar":
            if template not in templates:
                raise CheckError(f"{where}: table template {template} is not defined")
            variables, axes = templates[template]
            axes = dict(axes)
        values = None
        for name, args, line in group.complex:
            if name in ("index_1", "index_2", "index_3"):
                axes[name] = numbers(",".join(args), f"{where}:{line}")
            elif name == "values":
                values = [numbers(row, f"{where}:{line}") for row in args]
            else:
                raise CheckError(f"{where}:{line}: unparsed table attribute {name}")
        if group.attributes:
            raise CheckError(f"{where}: unparsed table attribute {sorted(group.attributes)[0]}")
        if values is None:
            raise CheckError(f"{where}: table without values")
        self.variables = [variables.get(f"variable_{n}") for n in (1, 2) if f"index_{n}" in axes]
        self.axes = [axes[f"index_{n}"] for n in (1, 2) if f"index_{n}" in axes]
        if len(self.axes) == 0:
            flat = [value for row in values for value in row]
            if len(flat) != 1:
                raise CheckError(f"{where}: scalar table with {len(flat)} values")
            self.values = flat
        elif len(self.axes) == 1:
            flat = [value for row in values for value in row]
            if len(flat) != len(self.axes[0]):
                raise CheckError(f"{where}: {len(flat)} values for {len(self.axes[0])} points")
            self.values = flat
        else:
            if len(values) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in values):
                raise CheckError(f"{where}: table size does not fit its axes")
            self.values = values

    def at(self, point):
        if not self.axes:
            return self.values[0]
        keys = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, keys[0])
        column = [interpolate(self.axes[1], row, keys[1]) for row in self.values]
        return interpolate(self.axes[0], column, keys[0])


# Linear between the two nearest points, and beyond the ends along the last
# segment, as the timer reads a table
def interpolate(axis, values, key):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, key), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (key - x0) / (x1 - x0)


PIN_ATTRIBUTES = {"direction", "capacitance", "rise_capacitance", "fall_capacitance", "max_transition",
                  "max_capacitance", "clock", "same_signal", "behind_joint_inputs", "bus_type", "ways_through"}
PIN_COMPLEX = {"rise_capacitance_range", "fall_capacitance_range"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
SENSES = ("positive_unate", "negative_unate", "non_unate")

# ways_through of a pin: the number of ports that combinational arcs join it
# to, and the earliest of their delays at zero input transition and no load
# outside the block, without derates
WAYS_THROUGH = re.compile(r"(\d+) (\d+(?:\.\d+)?)")


def model_arcs(path, output_loads):
    library = parse_liberty(path)
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            axes = {name: numbers(",".join(args), f"{path}:{line}") for name, args, line in group.complex}
            templates[group.args[0]] = (group.attributes, axes)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, one expected")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            unknown = set(group.attributes) - PIN_ATTRIBUTES
            if unknown or group.complex or any(child.kind != "pin" for child in group.groups):
                raise CheckError(f"{path}:{group.line}: unparsed content in bus {group.args[0]}")
            pins.extend(group.groups)
        elif group.kind != "pg_pin":
            raise CheckError(f"{path}:{group.line}: unparsed group {group.kind} in the cell")

    directions = {}
    arcs = {}
    skipped = 0
    ways = {}
    through = {}
    for pin in pins:
        name = pin.args[0]
        where = f"{path}:{pin.line}"
        unknown = (set(pin.attributes) - PIN_ATTRIBUTES) | ({name for name, _, _ in pin.complex} - PIN_COMPLEX)
        if unknown:
            raise CheckError(f"{where}: unparsed pin attribute {sorted(unknown)[0]} of {name}")
        directions[name] = (pin.attributes.get("direction"), pin.attributes.get("clock") == "true")
        if "ways_through" in pin.attributes:
            match = WAYS_THROUGH.fullmatch(pin.attributes["ways_through"])
            if not match:
                raise CheckError(f"{where}: unparsed ways_through {pin.attributes['ways_through']!r} of {name}")
            ways[name] = (int(match.group(1)), float(match.group(2)))
        capacitance = float(pin.attributes.get("capacitance", "nan"))
        for timing in pin.groups:
            where = f"{path}:{timing.line}"
            if timing.kind != "timing" or timing.complex:
                raise CheckError(f"{where}: unparsed group {timing.kind} in pin {name}")
            unknown = set(timing.attributes) - TIMING_ATTRIBUTES
            if unknown:
                raise CheckError(f"{where}: unparsed timing attribute {sorted(unknown)[0]}")
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", "")
            if kind in NOT_COMPARED:
                skipped += 1
                continue
            if kind in ("setup_rising", "hold_rising"):
                kind = kind.split("_")[0]
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                names = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif kind == "rising_edge":
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                if name not in output_loads:
                    raise CheckError(f"{where}: no load of output {name} in the flat report")
                point = {"input_net_transition": 0.0,
                         "total_output_net_capacitance": capacitance + output_loads[name]}
                names = {"cell_rise": "rise", "cell_fall": "fall"}
            elif kind == "combinational":
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                if name not in output_loads:
                    raise CheckError(f"{where}: no load of output {name} in the flat report")
                sense = timing.attributes.get("timing_sense")
                if sense not in SENSES:
                    raise CheckError(f"{where}: combinational arc of {name} from {related} with timing sense {sense}")
                point = {"input_net_transition": 0.0,
                         "total_output_net_capacitance": capacitance + output_loads[name]}
                names = {"cell_rise": "rise", "cell_fall": "fall"}
                arc = through.setdefault((related, name), {"sense": set(), "edges": set(), "unloaded": None})
                arc["sense"].add(sense)
            else:
                raise CheckError(f"{where}: timing type {kind} of {name} is not one the check knows")
            for table in timing.groups:
                if table.kind not in TABLES:
                    raise CheckError(f"{path}:{table.line}: unparsed table {table.kind}")
                evaluated = Table(table, templates, f"{path}:{table.line}")
                if table.kind not in names:
                    continue
                for variable in evaluated.variables:
                    if variable not in point:
                        raise CheckError(f"{path}:{table.line}: table axis {variable} is not one the check reads")
                if timing.attributes.get("timing_type") == "combinational":
                    # Keyed from the input to the output, as a path runs
                    key = (kind, related, name, names[table.kind])
                    arc["edges"].add(names[table.kind])
                    if kind == "early":
                        unloaded = evaluated.at({"input_net_transition": 0.0,
                                                 "total_output_net_capacitance": capacitance})
                        arc["unloaded"] = unloaded if arc["unloaded"] is None else min(arc["unloaded"], unloaded)
                else:
                    key = (kind, name, related, names[table.kind])
                if key in arcs:
                    raise CheckError(f"{path}:{table.line}: second {' '.join(key)} arc")
                arcs[key] = evaluated.at(point)
    for (start, end), arc in through.items():
        if directions.get(start) != ("input", False) or directions.get(end, ("",))[0] != "output":
            raise CheckError(f"{path}: combinational arc from {start} to {end} joins no data input to an output")
        if len(arc["sense"]) != 1:
            raise CheckError(f"{path}: combinational arcs from {start} to {end} differ in timing sense")
    nominal = (library.attributes.get("nom_voltage"), library.attributes.get("nom_temperature"))
    return library.args[0], nominal, directions, arcs, skipped, ways, through


# Each pin's ways_through against the combinational arcs that the model holds
def check_ways_through(corner, ways, through, failures):
    def ports(count):
        return f"{count} port" if count == 1 else f"{count} ports"

    joined = {}
    for (start, end), arc in through.items():
        joined.setdefault(start, {})[end] = arc["unloaded"]
        joined.setdefault(end, {})[start] = arc["unloaded"]
    for pin in sorted(set(ways) | set(joined)):
        others = joined.get(pin, {})
        if pin not in ways:
            failures.append(f"{corner}: {pin} has combinational arcs with {' '.join(sorted(others))}, "
                            f"and no ways_through")
            continue
        count, delay = ways[pin]
        if count != len(others):
            failures.append(f"{corner}: ways_through of {pin} counts {count} ports, its combinational arcs join it "
                            f"to {len(others)}")
        delays = [value for value in others.values() if value is not None]
        if count and len(delays) != len(others):
            failures.append(f"{corner}: ways_through of {pin} gives a delay, and its combinational arcs "
                            f"have no early table")
            continue
        if not delays:
            print(f"{corner}: ways_through of {pin}: {ports(count)}, {delay:.2f} ps; no combinational arcs")
            continue
        earliest = min(delays)
        print(f"{corner}: ways_through of {pin}: {ports(count)}, {delay:.2f} ps; combinational arcs with "
              f"{ports(len(others))}, earliest {earliest:.2f} ps at no load")
        if abs(delay - earliest) > TOLERANCE_PS:
            failures.append(f"{corner}: ways_through of {pin} gives {delay:.2f} ps, its earliest combinational arc "
                            f"{earliest:.2f} ps at no load")


# ------------------------------------------------------------------------------
# Derates of the constraints
# ------------------------------------------------------------------------------
# A top reads the model's delay arcs as cell delays and derates them as the
# block's constraints derate cells, while the check arcs already hold the
# derated paths inside. The model's clock to output is written without
# derates, so it is compared here as the top will read it.
def sdc_derates(path):
    derates = {}
    named = 0
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if line.startswith(("set_driving_cell", "set_drive ", "set_input_transition")):
            raise CheckError(f"{path}:{number}: the models' constraints drive the ports, and the views are "
                             f"written without a driver")
        if not line.startswith("set_timing_derate"):
            continue
        words = line.split()[1:]
        side = None
        kinds = []
        value = None
        objects = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("-early", "-late"):
                side = word[1:]
            elif word in ("-cell_delay", "-cell_check", "-net_delay"):
                kinds.append(word[1:])
            elif word.startswith("-"):
                raise CheckError(f"{path}:{number}: derate option {word} is not one the check reads")
            elif value is None:
                value = float(word)
            else:
                objects.append(word)
            index += 1
        if side is None or not kinds or value is None:
            raise CheckError(f"{path}:{number}: unparsed derate {line!r}")
        if objects:
            named += 1
            continue
        for kind in kinds:
            derates[(side, kind)] = value
    for side in ("early", "late"):
        if derates.get((side, "cell_delay"), 1.0) != derates.get((side, "net_delay"), 1.0):
            raise CheckError(f"{path}: {side} cell and net derates differ, which one arc of the model cannot hold")
    return {"late": derates.get(("late", "cell_delay"), 1.0), "early": derates.get(("early", "cell_delay"), 1.0),
            "setup": derates.get(("late", "cell_check"), 1.0), "hold": derates.get(("early", "cell_check"), 1.0)}, named


# ------------------------------------------------------------------------------
# Flat port timing
# ------------------------------------------------------------------------------
def flat_timing(path):
    ports = {}
    loads = {}
    arcs = {}
    through = set()
    corner = None
    lines = open(path).read().splitlines()
    if not lines or not lines[-1].startswith("end\t"):
        raise CheckError(f"{path}: the report has no end line")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "port" and len(fields) == 4 and fields[2] == "input" and fields[3] in ("clock", "data"):
                ports[fields[1]] = ("input", fields[3])
            elif fields[0] == "port" and len(fields) == 4 and fields[2] == "output":
                ports[fields[1]] = ("output", "data")
                loads[fields[1]] = float(fields[3])
            elif fields[0] in COMPARED and len(fields) == 5 and fields[3] in ("rise", "fall"):
                key = (fields[0], fields[1], fields[2], fields[3])
                if key in arcs:
                    raise ValueError
                arcs[key] = float(fields[4])
            elif (fields[0] == "through" and len(fields) == 6 and fields[1] in ("late", "early")
                  and fields[4] in ("rise", "fall")):
                key = (fields[1], fields[2], fields[3], fields[4])
                if key in arcs or ports.get(fields[2]) != ("input", "data") or fields[3] not in loads:
                    raise ValueError
                arcs[key] = float(fields[5])
                through.add(key)
            elif fields[0] == "end" and len(fields) == 2 and number == len(lines):
                if int(fields[1]) != len(lines) - 1:
                    raise CheckError(f"{path}: {len(lines) - 1} lines, the end line counts {fields[1]}")
            else:
                raise ValueError
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed line {line!r}")
    if corner is None:
        raise CheckError(f"{path}: no corner line")
    return corner, ports, loads, arcs, through


def compare_timing(corner, library_path, flat_path, derates, failures):
    flat_corner, ports, loads, flat, flat_through = flat_timing(flat_path)
    if flat_corner != corner:
        failures.append(f"{flat_path} is of the {flat_corner} corner, not {corner}")
    name, nominal, directions, model, skipped, ways, through = model_arcs(library_path, loads)
    # Combinational arcs hold no derates either: their early delay at no load is the underated flat delay
    model = {key: value * derates[key[0]] for key, value in model.items()}
    print(f"{corner}: {library_path} (library {name}, {nominal[0]} V, {nominal[1]} C) against {flat_path}")
    print(f"{corner}: {len(model)} arcs compared, {skipped} clock arcs not compared "
          f"(pulse width, period, clock tree paths)")
    check_ways_through(corner, ways, through, failures)

    # A clear arc is positive unate and has a fall only, since the input's
    # rise releases the clear and drives no output; the layout must lack the
    # same edges, which the comparison of the keys below holds it to
    for (start, end), arc in sorted(through.items()):
        timed = sorted({key[3] for key in flat_through if key[1:3] == (start, end)})
        print(f"{corner}: combinational {start} to {end}, {' '.join(arc['sense'])}: model "
              f"{' '.join(sorted(arc['edges']))}, layout {' '.join(timed) or 'none'}")

    for port, (direction, kind) in sorted(ports.items()):
        expected = (direction, kind == "clock")
        if directions.get(port) != expected:
            failures.append(f"{corner}: port {port} is {' '.join(map(str, expected))} in the layout, "
                            f"{' '.join(map(str, directions.get(port, ('missing',))))} in the model")
    for port in sorted(set(directions) - set(ports)):
        failures.append(f"{corner}: model pin {port} is no port of the layout")

    def group(key):
        return f"through {key[0]}" if key in flat_through or key[1:3] in through else key[0]

    worst = {}
    for key in sorted(set(model) | set(flat)):
        if key not in model:
            failures.append(f"{corner}: {' '.join(key)} is timed in the layout, the model has no arc")
            continue
        if key not in flat:
            failures.append(f"{corner}: model arc {' '.join(key)} has no path in the layout")
            continue
        difference = model[key] - flat[key]
        kind = group(key)
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, model[key], flat[key])
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{corner}: {' '.join(key)} model {model[key]:.2f} ps, layout {flat[key]:.2f} ps, "
                            f"{difference:+.2f} ps")

    print(f"{'corner':<6} {'kind':<13} {'arcs':>5} {'largest':>9}  {'model':>8} {'layout':>8}  arc")
    for kind in COMPARED + ("through late", "through early"):
        count = sum(1 for key in model if group(key) == kind)
        if kind not in worst:
            print(f"{corner:<6} {kind:<13} {count:>5} {'-':>9}")
            continue
        difference, key, model_value, flat_value = worst[kind]
        print(f"{corner:<6} {kind:<13} {count:>5} {difference:>+9.3f}  {model_value:>8.2f} {flat_value:>8.2f}  "
              f"{key[1]} {key[2]} {key[3]}")
    return nominal


# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
def parse_abstract(path):
    macro = None
    pins = {}
    obstructions = {}
    units = None
    lines = open(path).read().splitlines()
    state = ["top"]
    pin = None
    layer = None

    def fail(number, line):
        raise CheckError(f"{path}:{number}: unparsed line {line.strip()!r}")

    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = state[-1]
        if where == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                continue
            if line == "UNITS":
                state.append("units")
            elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1]}
                state.append("macro")
            elif line == "END LIBRARY":
                state.append("done")
            else:
                fail(number, raw)
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                units = int(words[2])
            elif line == "END UNITS":
                state.pop()
            else:
                fail(number, raw)
        elif where == "macro":
            if words[0] == "FOREIGN" and len(words) == 4:
                macro["foreign"] = (words[1], float(words[2]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] in ("SYMMETRY", "SITE"):
                macro[words[0].lower()] = words[1:]
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "shapes": set()}
                if pin["name"] in pins:
                    raise CheckError(f"{path}:{number}: second pin {pin['name']}")
                pins[pin["name"]] = pin
                state.append("pin")
            elif line == "OBS":
                layer = None
                state.append("obs")
            elif words == ["END", macro["name"]]:
                state.pop()
            else:
                fail(number, raw)
        elif where == "pin":
            if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pin[words[0].lower()] = words[1]
            elif line == "PORT":
                layer = None
                state.append("port")
            elif words == ["END", pin["name"]]:
                state.pop()
            else:
                fail(number, raw)
        elif where in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
                if where == "obs":
                    obstructions.setdefault(layer, set())
            elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                box = tuple(round(float(value) * units) for value in words[1:])
                (pin["shapes"] if where == "port" else obstructions[layer]).add(
                    (layer,) + box if where == "port" else box)
            elif line == "END":
                state.pop()
            else:
                fail(number, raw)
        else:
            fail(number, raw)
    if state != ["top", "done"] or macro is None or units is None:
        raise CheckError(f"{path}: the abstract ends early")
    return macro, units, pins, obstructions


# ------------------------------------------------------------------------------
# DEF of the layout
# ------------------------------------------------------------------------------
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}
WIRE = re.compile(r"(?:^|\s)(?:\+ (?:ROUTED|FIXED|COVER|RECT|POLYGON)|NEW)\s+(\S+)")


def placed_box(box, origin, orientation):
    corners = [ORIENTATIONS[orientation](x, y) for x, y in ((box[0], box[1]), (box[2], box[3]))]
    xs = [x + origin[0] for x, _ in corners]
    ys = [y + origin[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_layout(path):
    units = None
    die = None
    pins = {}
    wire_layers = set()
    masters = set()
    section = None
    statement = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] in ("PINS", "NETS", "SPECIALNETS", "COMPONENTS"):
                    section = words[0]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(points) != 4:
                        raise CheckError(f"{path}:{number}: the die area is no rectangle")
                    die = tuple(points)
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section == "PINS":
                statement += " " + line
                if line.endswith(";"):
                    name, pin = parse_def_pin(statement, f"{path}:{number}")
                    pins[name] = pin
                    statement = ""
            elif section in ("NETS", "SPECIALNETS"):
                for layer in WIRE.findall(line):
                    wire_layers.add(layer)
            elif section == "COMPONENTS" and words[0] == "-":
                masters.add(words[2])
    if units is None or die is None:
        raise CheckError(f"{path}: no units or die area")
    return units, die, pins, wire_layers, masters


def parse_def_pin(text, where):
    tokens = text.replace(";", " ; ").split()
    if tokens[0] != "-":
        raise CheckError(f"{where}: unparsed pin statement {text[:60]!r}")
    pin = {"name": tokens[1], "shapes": set()}
    ports = []
    shapes = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "+":
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        if word in ("NET", "DIRECTION", "USE"):
            pin[word.lower()] = tokens[index + 1]
            index += 2
        elif word == "SPECIAL":
            index += 1
        elif word == "PORT":
            shapes = []
            ports.append(shapes)
            index += 1
        elif word == "LAYER":
            if not ports:
                shapes = []
                ports.append(shapes)
            layer = tokens[index + 1]
            coordinates = tokens[index + 2:index + 10]
            if coordinates[0] != "(" or coordinates[3:5] != [")", "("] or coordinates[7] != ")":
                raise CheckError(f"{where}: unparsed shape of pin {pin['name']}")
            box = tuple(int(coordinates[n]) for n in (1, 2, 5, 6))
            shapes.append((layer, box))
            index += 10
        elif word in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise CheckError(f"{where}: unparsed placement of pin {pin['name']}")
            origin = (int(tokens[index + 2]), int(tokens[index + 3]))
            orientation = tokens[index + 5]
            if orientation not in ORIENTATIONS:
                raise CheckError(f"{where}: unknown orientation {orientation}")
            for layer, box in shapes:
                pin["shapes"].add((layer,) + placed_box(box, origin, orientation))
            shapes.clear()
            index += 6
        else:
            raise CheckError(f"{where}: unparsed pin statement at {word!r} of {pin['name']}")
    if any(ports) or not pin["shapes"]:
        raise CheckError(f"{where}: pin {pin['name']} has shapes that are not placed")
    return pin["name"], pin


# Layers of the kit's technology file by type, and the layers that each
# master of the kit draws on
def kit_layers(paths):
    types = {}
    masters = {}
    for path in paths:
        macro = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and macro is None:
                types[layer] = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                masters[macro] = set()
            elif macro is not None and words[0] == "LAYER":
                masters[macro].add(words[1].rstrip(";"))
            elif macro is not None and words == ["END", macro]:
                macro = None
    return types, masters


def compare_abstract(lef_path, def_path, kit_lefs, failures):
    macro, lef_units, lef_pins, obstructions = parse_abstract(lef_path)
    def_units, die, def_pins, wire_layers, placed_masters = parse_layout(def_path)
    types, master_layers = kit_layers(kit_lefs)
    scale = def_units / lef_units
    if scale != 1:
        failures.append(f"abstract units {lef_units} differ from the layout's {def_units}")

    # Outline
    size = tuple(round(value * lef_units) for value in macro.get("size", (0, 0)))
    origin = macro.get("origin", (0.0, 0.0))
    outline = (die[2] - die[0], die[3] - die[1])
    if size != outline or (die[0], die[1]) != tuple(round(-value * lef_units) for value in origin):
        failures.append(f"abstract outline {size} at origin {origin} differs from the die area {die}")
    print(f"abstract: outline {size[0] / lef_units:g} x {size[1] / lef_units:g} um, die area {die}")

    # Pins
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in def_pins:
            failures.append(f"abstract pin {name} is not in the layout")
            continue
        if name not in lef_pins:
            failures.append(f"layout pin {name} is missing from the abstract")
            continue
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for field in ("direction", "use"):
            if lef_pin.get(field) != def_pin.get(field):
                failures.append(f"pin {name}: {field} {lef_pin.get(field)} in the abstract, "
                                f"{def_pin.get(field)} in the layout")
        if lef_pin["shapes"] != def_pin["shapes"]:
            extra = sorted(lef_pin["shapes"] - def_pin["shapes"])
            missing = sorted(def_pin["shapes"] - lef_pin["shapes"])
            failures.append(f"pin {name}: shapes differ, abstract only {extra[:2]}, layout only {missing[:2]}")
    shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
    print(f"abstract: {len(lef_pins)} pins with {shapes} shapes, layout {len(def_pins)} pins")

    # Layers: every layer that the layout draws on, cut layers aside, must be
    # blocked over the whole outline
    unknown = sorted(master for master in placed_masters if master not in master_layers)
    if unknown:
        failures.append(f"no kit view of placed masters {unknown[:3]}")
    occupied = set(wire_layers)
    for pin in def_pins.values():
        occupied |= {shape[0] for shape in pin["shapes"]}
    for master in placed_masters:
        occupied |= master_layers.get(master, set())
    untyped = sorted(layer for layer in occupied | set(obstructions) if layer not in types)
    if untyped:
        failures.append(f"layers {untyped} are not in the technology file")
    occupied = {layer for layer in occupied if types.get(layer) != "CUT"}
    if set(obstructions) != occupied:
        failures.append(f"abstract blocks {sorted(set(obstructions) - occupied)} that the layout leaves free, "
                        f"and leaves free {sorted(occupied - set(obstructions))} that it draws on")
    whole = (die[0], die[1], die[2], die[3])
    for layer, boxes in sorted(obstructions.items()):
        if boxes != {whole}:
            failures.append(f"abstract obstruction on {layer} is not the whole outline: {sorted(boxes)[:2]}")
    print(f"abstract: obstructions on {' '.join(sorted(obstructions, key=layer_order))}")
    print(f"layout:   draws on {' '.join(sorted(occupied, key=layer_order))} (cut layers aside)")


def layer_order(name):
    match = re.match(r"([A-Za-z]+)(\d*)", name)
    return (match.group(1), int(match.group(2) or 0))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the final layout.")
    parser.add_argument("--model", action="append", nargs=3, metavar=("CORNER", "LIBERTY", "FLAT"), default=[],
                        help="a corner's timing model and the flat port timing of the layout at that corner")
    parser.add_argument("--sdc", required=True, help="constraints that the models were written from")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the final layout")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="technology and cell LEFs of the kit")
    args = parser.parse_args()
    if not args.model:
        parser.error("no --model given")

    print(f"tolerance {TOLERANCE_PS:.1f} ps on every compared arc")
    failures = []
    try:
        derates, named = sdc_derates(args.sdc)
        print(f"derates on the model's clock to output: late {derates['late']:.2f}, early {derates['early']:.2f}; "
              f"on its checks: setup {derates['setup']:.2f}, hold {derates['hold']:.2f} "
              f"({named} derates that name their cells left out)")
        nominals = {}
        for corner, library, flat in args.model:
            try:
                nominals[corner] = compare_timing(corner, library, flat, derates, failures)
            except (CheckError, OSError) as error:
                failures.append(str(error))
        if len(nominals) == len(args.model) and len(set(nominals.values())) != len(nominals):
            failures.append(f"two models share nominal conditions {nominals}, so one took another corner's libraries")
    except (CheckError, OSError) as error:
        failures.append(str(error))
    try:
        compare_abstract(args.lef, args.layout, args.kit_lef, failures)
    except (CheckError, OSError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print("check_views: the views match the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
