#!/usr/bin/env python3
# ==============================================================================
# drc_draws.py : windows, markers and content of several DRC draws
# ==============================================================================
# Each draw is the out folder of one sign-off drc run with its own seed. Its
# report does not name the windows, so each window is placed by the 10 um tile
# that holds most of the shapes of its cut-out GDS.
#
# The content section places the windows a second time, on the division of the
# die into the report's window count that best fits the cut-out files, and
# reads what every window holds from the DEF. The router's markers, where given,
# are placed on the same division, with what each draw judged in their windows.
import argparse
import collections
import glob
import json
import math
import multiprocessing
import os
import re
import sys
import textwrap

import klayout.db as db

TILE_UM = 10.0
WIDTH = 96
# ASAP7 GDS numbers of V1 and M2 to M9
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
MARKER = re.compile(r"^(\S+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+) (-?[0-9.]+)$")

NUMBER = r"(-?\d+)"
POINT = rf"\(\s*{NUMBER}\s+{NUMBER}\s*\)"
ORIENT = r"(N|S|E|W|FN|FS|FE|FW)"
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;$")
DIEAREA = re.compile(rf"^DIEAREA {POINT} {POINT} ;$")
SECTION = re.compile(r"^(COMPONENTS|PINS|NETS) (\d+) ;$")
COMPONENT = re.compile(rf"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) {POINT} {ORIENT} ;$")
PIN_HEAD = re.compile(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (?:INPUT|OUTPUT|INOUT) \+ USE (\w+)$")
PIN_LAYER = re.compile(rf"^\+ LAYER (\S+) {POINT} {POINT}$")
PIN_PLACED = re.compile(rf"^\+ (?:PLACED|FIXED) {POINT} {ORIENT} ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
NET_USE = r"(?:\+ USE (\w+)(?: \+ NONDEFAULTRULE \S+)?)?(?: ?(;))?"
NET_HEAD = re.compile(rf"^- \S+ ?((?:\( \S+ \S+ \) ?)*){NET_USE}$")
NET_MORE = re.compile(rf"^((?:\( \S+ \S+ \) ?)*){NET_USE}$")
NET_ROUTE = re.compile(r"^(?:\+ ROUTED|NEW) \S.*?(;)?$")
LEF_MACRO = re.compile(r"^MACRO (\S+)$")
LEF_SIZE = re.compile(r"^SIZE ([\d.]+) BY ([\d.]+) ;$")
LEF_CLASS = re.compile(r"^CLASS ([A-Z ]+?) ;$")
LEF_PIN = re.compile(r"^PIN (\S+)$")
LEF_USE = re.compile(r"^USE (\w+) ;$")
LEF_LAYER = re.compile(r"^LAYER (\S+) ;$")
LEF_RECT = re.compile(r"^RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;$")

ROUTER_TYPE = re.compile(r"^violation type: (.+)$")
ROUTER_SOURCES = re.compile(r"^srcs: (.*)$")
ROUTER_BOX = re.compile(r"^bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)$")

FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SUPPLY_USES = ("POWER", "GROUND")


class DrawError(Exception):
    pass


# ------------------------------------------------------------------------------
# Window files
# ------------------------------------------------------------------------------
def read_window(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise DrawError(f"cannot read {path}: {error}")
    top = layout.top_cell()

    # Span of the routing
    tiles = collections.Counter()
    span = [math.inf, -math.inf, math.inf, -math.inf]
    for layer in layout.layer_indexes():
        routing = layout.get_info(layer).layer in ROUTING_LAYERS
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            centre = box.to_dtype(layout.dbu).center()
            tiles[(int(centre.x // TILE_UM), int(centre.y // TILE_UM))] += 1
            if routing:
                span = [min(span[0], box.right), max(span[1], box.left),
                        min(span[2], box.top), max(span[3], box.bottom)]
    if not tiles:
        raise DrawError(f"{path} holds no shapes")
    if span[0] == math.inf:
        raise DrawError(f"{path} holds no routing shapes")

    die = top.bbox()
    return {"tile": tiles.most_common(1)[0][0],
            "die": tuple(round(value * layout.dbu, 4) for value in (die.left, die.bottom, die.right, die.top)),
            "middle": ((span[0] + span[1]) / 2 * layout.dbu, (span[2] + span[3]) / 2 * layout.dbu)}


def read_draw(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        sys.exit(f"drc_draws: {report} is missing")
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    if "drc" not in checks:
        sys.exit(f"drc_draws: {report} has no drc check")
    drc = checks["drc"]
    windows_note = [note for note in drc["notes"] if "windows" in note]
    if not windows_note:
        sys.exit(f"drc_draws: {report} does not say how many windows the deck ran on")
    stated = re.search(r"ran on (\d+) of the die's (\d+) windows", windows_note[0])
    if not stated:
        sys.exit(f"drc_draws: unread note in {report}: {windows_note[0]}")

    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if len(files) != int(stated.group(1)):
        sys.exit(f"drc_draws: {folder} has {len(files)} window files, the report says {stated.group(1)}")

    markers = collections.Counter()
    places = []
    with open(os.path.join(folder, "drc", "violations.txt")) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = MARKER.match(line.strip())
            if not match:
                sys.exit(f"drc_draws: unread line in {folder}/drc/violations.txt: {line.strip()}")
            markers[match.group(1)] += 1
            places.append((match.group(1), *(float(value) for value in match.groups()[1:])))
    return {
        "status": drc["status"],
        "windows": int(stated.group(1)),
        "die_windows": int(stated.group(2)),
        "files": files,
        "judged": drc["figures"]["drc_violations"]["value"],
        "stock": drc["figures"]["drc_stock_markers"]["value"],
        "markers": markers,
        "places": places,
    }


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise DrawError(f"cannot read {path}: {error.strerror}")
        name = pin = None
        in_port = False
        for number, line in enumerate((raw.strip() for raw in lines), 1):
            if match := LEF_MACRO.match(line):
                name = match.group(1)
                masters[name] = {"class": None, "size": None, "pins": []}
                continue
            if not name:
                continue
            master = masters[name]
            if line == f"END {name}":
                if master["class"] is None or master["size"] is None:
                    raise DrawError(f"{path}: macro {name} lacks its CLASS or SIZE")
                name = None
            elif match := LEF_CLASS.match(line):
                master["class"] = match.group(1)
            elif match := LEF_SIZE.match(line):
                master["size"] = (float(match.group(1)), float(match.group(2)))
            elif master["class"] != "BLOCK":
                continue
            elif match := LEF_PIN.match(line):
                pin, use = match.group(1), None
            elif pin and line == f"END {pin}":
                pin = None
            elif pin and (match := LEF_USE.match(line)):
                use = match.group(1)
            elif pin and line == "PORT":
                in_port = True
            elif in_port and line == "END":
                in_port = False
            elif in_port and LEF_LAYER.match(line):
                continue
            elif in_port and (match := LEF_RECT.match(line)):
                if use not in SUPPLY_USES:
                    master["pins"].append(tuple(float(value) for value in match.groups()))
            elif in_port:
                raise DrawError(f"unread line {number} in a pin of {path}: {line}")
        if name:
            raise DrawError(f"{path} ends inside macro {name}")
    return masters


def placed_box(master, x, y, orient, scale):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / scale, y / scale, x / scale + width, y / scale + height)


def placed_rect(master, rect, x, y, orient, scale):
    width, height = master["size"]
    x1, y1, x2, y2 = rect
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x / scale + x1, y / scale + y1, x / scale + x2, y / scale + y2)


def read_def(path, masters):
    try:
        source = open(path)
    except OSError as error:
        raise DrawError(f"cannot read {path}: {error.strerror}")
    scale = die = None
    section = None
    seen = set()
    components = {}
    ports = []
    clock_pins = collections.Counter()
    pin_rects = []
    supply = False
    net_pins = net_use = None

    with source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            where = f"unread line {number} in {path}: {line}"
            if section is None:
                if match := UNITS.match(line):
                    scale = int(match.group(1))
                elif match := DIEAREA.match(line):
                    die = tuple(int(value) / scale for value in match.groups())
                elif match := SECTION.match(line):
                    section = match.group(1)
                    seen.add(section)
                continue
            if line == f"END {section}":
                section = None
                continue

            # Placed cells and macros
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise DrawError(where)
                name, master_name, x, y, orient = match.groups()
                if master_name not in masters:
                    raise DrawError(f"{path}: master {master_name} of {name} is in no LEF")
                master = masters[master_name]
                if master["class"] == "BLOCK" and orient not in ("N", "S", "FN", "FS"):
                    raise DrawError(f"{path}: macro {name} is placed turned ({orient})")
                components[name] = (master, int(x), int(y), orient)

            # Signal ports
            elif section == "PINS":
                if match := PIN_HEAD.match(line):
                    supply = match.group(3) in SUPPLY_USES
                    pin_rects = []
                elif line == "+ PORT":
                    pin_rects = []
                elif match := PIN_LAYER.match(line):
                    pin_rects.append(tuple(int(value) for value in match.groups()[1:]))
                elif match := PIN_PLACED.match(line):
                    if match.group(3) not in ("N", "S", "FN", "FS"):
                        raise DrawError(f"{path}: a port is placed turned ({match.group(3)})")
                    x, y = int(match.group(1)), int(match.group(2))
                    flip_x = -1 if match.group(3) in ("S", "FN") else 1
                    flip_y = -1 if match.group(3) in ("S", "FS") else 1
                    if not supply:
                        for x1, y1, x2, y2 in pin_rects:
                            xs = sorted((x + flip_x * x1, x + flip_x * x2))
                            ys = sorted((y + flip_y * y1, y + flip_y * y2))
                            ports.append((xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
                else:
                    raise DrawError(where)

            # Cells on clock nets
            elif section == "NETS":
                if match := NET_HEAD.match(line):
                    net_pins, net_use, ended = CONNECTION.findall(match.group(1)), match.group(2), match.group(3)
                    routed = False
                elif net_pins is not None and not routed and (match := NET_MORE.match(line)):
                    net_pins += CONNECTION.findall(match.group(1))
                    net_use, ended = match.group(2) or net_use, match.group(3)
                elif net_pins is not None and (match := NET_ROUTE.match(line)):
                    routed, ended = True, match.group(1)
                else:
                    raise DrawError(where)
                if ended:
                    if net_use == "CLOCK":
                        clock_pins.update(cell for cell, _ in net_pins if cell != "PIN")
                    net_pins = net_use = None

    if scale is None or die is None:
        raise DrawError(f"{path} has no UNITS or DIEAREA line")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in seen:
            raise DrawError(f"{path} has no {name} section")
    if section:
        raise DrawError(f"{path} ends inside its {section} section")
    unknown = [cell for cell in clock_pins if cell not in components]
    if unknown:
        raise DrawError(f"{path}: clock net pin on unknown cell {unknown[0]}")

    cells = []
    macros = []
    for name, (master, x, y, orient) in components.items():
        box = placed_box(master, x, y, orient, scale)
        if master["class"] == "BLOCK":
            pins = [placed_rect(master, rect, x, y, orient, scale) for rect in master["pins"]]
            macros.append((box, pins))
        elif master["class"] in FILL_CLASSES:
            cells.append((box, "fill"))
        elif clock_pins[name] >= 2:
            cells.append((box, "clock"))
        else:
            cells.append((box, "logic"))
    return {"die": die, "cells": cells, "macros": macros, "ports": ports}


# ------------------------------------------------------------------------------
# Window content
# ------------------------------------------------------------------------------
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def window_contents(layout, columns, rows):
    die = layout["die"]
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    boxes = {(column, row): (die[0] + column * pitch_x, die[1] + row * pitch_y,
                             die[0] + (column + 1) * pitch_x, die[1] + (row + 1) * pitch_y)
             for column in range(columns) for row in range(rows)}

    # Cells by the windows they reach
    kinds = collections.defaultdict(set)
    for box, kind in layout["cells"]:
        first_column, last_column = int((box[0] - die[0]) // pitch_x), int((box[2] - die[0]) // pitch_x)
        first_row, last_row = int((box[1] - die[1]) // pitch_y), int((box[3] - die[1]) // pitch_y)
        for column in range(max(first_column, 0), min(last_column + 1, columns)):
            for row in range(max(first_row, 0), min(last_row + 1, rows)):
                if overlaps(box, boxes[(column, row)]):
                    kinds[(column, row)].add(kind)

    contents = {}
    for window, box in boxes.items():
        found = set()
        if kinds[window] & {"logic", "clock"}:
            found.add("standard cells")
        elif "fill" in kinds[window]:
            found.add("fill and taps only")
        if "clock" in kinds[window]:
            found.add("clock tree cells")
        for macro, pins in layout["macros"]:
            if inside(box, macro):
                found.add("inside an SRAM")
            elif overlaps(box, macro):
                found.add("SRAM edge")
            if any(overlaps(box, pin) for pin in pins):
                found.add("SRAM pins")
        if window[0] in (0, columns - 1) or window[1] in (0, rows - 1):
            found.add("die edge")
        if any(overlaps(box, port) for port in layout["ports"]):
            found.add("ports")
        if not kinds[window] and not found & {"inside an SRAM", "SRAM edge"}:
            found.add("nothing placed")
        contents[window] = found
    return contents, boxes


CONTENT_ORDER = ("inside an SRAM", "standard cells", "fill and taps only", "nothing placed", "clock tree cells",
                 "SRAM edge", "SRAM pins", "die edge", "ports")
CONTENT_TEXT = {
    "inside an SRAM": "inside an SRAM macro",
    "standard cells": "standard cells other than fill and taps",
    "fill and taps only": "fill, decap and tap cells only",
    "nothing placed": "no cell or macro (power grid only)",
    "clock tree cells": "clock tree cells",
    "SRAM edge": "an SRAM macro edge",
    "SRAM pins": "SRAM macro signal pins",
    "die edge": "the die edge",
    "ports": "signal ports",
}


def offset(middle, origin, pitch):
    return abs((middle - origin) / pitch % 1 - 0.5)


def place_windows(middles, window_count, die):
    # The division whose window centres lie nearest the middles, in pitches
    width, height = die[2] - die[0], die[3] - die[1]
    divisions = [(columns, window_count // columns) for columns in range(1, window_count + 1)
                 if window_count % columns == 0]
    columns, rows = min(divisions, key=lambda division: sum(
        offset(x, die[0], width / division[0]) + offset(y, die[1], height / division[1]) for x, y in middles.values()))
    pitch_x, pitch_y = width / columns, height / rows

    placed = {}
    worst = [0.0, 0.0]
    for path, (x, y) in middles.items():
        across, up = offset(x, die[0], pitch_x), offset(y, die[1], pitch_y)
        if max(across, up) > 0.25:
            raise DrawError(f"{path} sits in no single window of the {columns} x {rows} division "
                            f"({across:.2f} and {up:.2f} pitches off a window centre)")
        worst = [max(worst[0], across * pitch_x), max(worst[1], up * pitch_y)]
        placed[path] = (min(max(int((x - die[0]) // pitch_x), 0), columns - 1),
                        min(max(int((y - die[1]) // pitch_y), 0), rows - 1))
    return columns, rows, placed, worst


def content_lines(draw_files, division, tile_count, layout, def_path):
    die = layout["die"]
    columns, rows, placed, worst = division
    window_count = columns * rows
    contents, boxes = window_contents(layout, columns, rows)
    drawn = set(placed.values())
    never = set(boxes) - drawn
    new = []
    reached = set()
    for files in draw_files.values():
        sampled = {placed[path] for path in files}
        new.append(str(len(sampled - reached)))
        reached |= sampled
    pitch_x, pitch_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    paragraphs = [
        f"The deck's windows split the die into {columns} columns of {pitch_x:.3f} um and {rows} rows of "
        f"{pitch_y:.3f} um. Of the divisions of the die into {window_count} windows, this one has its window "
        "centres nearest the middles of the cut-out GDS files. A file's middle is that of the span which every "
        f"one of its routing shapes (V1 and M2 to M9) reaches, and it lies at most {worst[0]:.2f} um across and "
        f"{worst[1]:.2f} um up from its window's centre. On this division the draws reached {len(drawn)} distinct "
        f"windows and left {len(never)} never drawn. The 10 um tiles above count {tile_count}, because some tiles "
        "hold the larger part of two neighbouring windows.",
        f"New windows per draw on this division, in the order above: {' '.join(new)}.",
        f"What each window holds is read from {os.path.basename(def_path)} over the window alone, without the "
        "margin that the deck adds around it. Clock tree cells are cells with two or more pins on clock nets. The "
        "SRAMs have no layout in the GDS, so a window inside one holds only the routing and power grid above the "
        "macro."]
    lines = ["", "Content of the windows"]
    for paragraph in paragraphs:
        wrapped = textwrap.wrap(re.sub(r"(\d) um", "\\1\0um", paragraph), WIDTH)
        lines += [""] + [line.replace("\0", " ") for line in wrapped]
    lines += ["", "Windows that hold each kind of content (a window counts in every row that it holds)", "",
              f"  {'content':<44} {'drawn':>6} {'never drawn':>12}"]
    for key in CONTENT_ORDER:
        lines.append(f"  {CONTENT_TEXT[key]:<44} {sum(key in contents[window] for window in drawn):>6} "
                     f"{sum(key in contents[window] for window in never):>12}")

    classes = collections.defaultdict(lambda: [[], []])
    for window, found in contents.items():
        label = ", ".join(key for key in CONTENT_ORDER if key in found)
        classes[label][window in never].append(window)
    lines += ["", "Windows by the whole of their content", "",
              f"  {'class':<64} {'drawn':>6} {'never drawn':>12}"]
    by_size = sorted(classes.items(), key=lambda item: (-len(item[1][0]) - len(item[1][1]), item[0]))
    for label, (seen, unseen) in by_size:
        lines.append(f"  {label:<64} {len(seen):>6} {len(unseen):>12}")

    only_never = sorted(label for label, (seen, unseen) in classes.items() if unseen and not seen)
    lines.append("")
    if not only_never:
        lines.append("Every class of content in the never-drawn windows is held by a drawn window too.")
    else:
        lines.append("Classes held only by never-drawn windows (column and row from the lower left, from 0):")
        for label in only_never:
            places = " ".join(f"({column},{row})" for column, row in sorted(classes[label][1]))
            lines += textwrap.wrap(f"{label}: {places}", WIDTH, initial_indent="  ", subsequent_indent="    ")
    return lines


# ------------------------------------------------------------------------------
# Router markers
# ------------------------------------------------------------------------------
def read_router_markers(path):
    try:
        lines = [line.strip() for line in open(path)]
    except OSError as error:
        raise DrawError(f"cannot read {path}: {error.strerror}")
    markers = []
    groups = [lines[start:start + 3] for start in range(0, len(lines), 3)]
    for number, group in enumerate(groups):
        where = f"unread marker at line {3 * number + 1} of {path}"
        if len(group) != 3:
            raise DrawError(f"{where}: the report ends inside it")
        kind, sources, box = (pattern.match(line) for pattern, line in
                              zip((ROUTER_TYPE, ROUTER_SOURCES, ROUTER_BOX), group))
        if not (kind and sources and box):
            raise DrawError(f"{where}: {' | '.join(group)}")
        x1, y1, x2, y2 = (float(value) for value in box.groups()[:4])
        markers.append({"kind": kind.group(1), "layer": box.group(5), "sources": sources.group(1),
                        "middle": ((x1 + x2) / 2, (y1 + y2) / 2)})
    return markers


def marker_lines(markers, report_path, draws, division, die):
    if not markers:
        return ["", "Router markers", "", f"The router's report {os.path.basename(report_path)} holds no markers."]
    columns, rows, placed, _ = division
    pitch_x, pitch_y = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows

    def window_of(x, y):
        return (min(max(int((x - die[0]) // pitch_x), 0), columns - 1),
                min(max(int((y - die[1]) // pitch_y), 0), rows - 1))

    by_window = collections.defaultdict(list)
    for marker in markers:
        by_window[window_of(*marker["middle"])].append(marker)
    drawn_by = collections.defaultdict(list)
    for seed, draw in draws:
        for path in draw["files"]:
            drawn_by[placed[path]].append(seed)

    kinds = collections.Counter(f"{marker['kind']} on {marker['layer']}" for marker in markers)
    sources = sorted({marker["sources"] for marker in markers})
    judged = [window for window in by_window if drawn_by[window]]
    paragraph = (
        f"The router's report {os.path.basename(report_path)} holds {len(markers)} markers "
        f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) on "
        f"{', '.join(sources)}. Each is placed in the window of the division above that holds its middle. "
        f"They lie in {len(by_window)} windows, and the draws reached {len(judged)} of them.")
    lines = ["", "Router markers", ""]
    lines += textwrap.wrap(paragraph, WIDTH)
    lines += ["", f"  {'window':<9} {'x um':>17} {'y um':>17} {'markers':>8}  drawn by"]
    for window in sorted(by_window):
        column, row = window
        x1, y1 = die[0] + column * pitch_x, die[1] + row * pitch_y
        seeds = " ".join(drawn_by[window]) or "none"
        lines.append(f"  {f'({column},{row})':<9} {f'{x1:.3f}-{x1 + pitch_x:.3f}':>17} "
                     f"{f'{y1:.3f}-{y1 + pitch_y:.3f}':>17} {len(by_window[window]):>8}  {seeds}")

    # Deck markers in the drawn ones
    for seed, draw in draws:
        found = collections.Counter()
        for rule, x1, y1, x2, y2 in draw["places"]:
            window = window_of((x1 + x2) / 2, (y1 + y2) / 2)
            if window in by_window and seed in drawn_by[window]:
                found[rule] += 1
        windows = sorted(window for window in by_window if seed in drawn_by[window])
        if not windows:
            continue
        counted = ", ".join(f"{rule} {count}" for rule, count in sorted(found.items())) or "no marker"
        lines += [""] + textwrap.wrap(
            f"Draw {seed} ({draw['status']}) judged {len(windows)} of these windows, and its markers there, stock "
            f"rules included, are: {counted}.",
            WIDTH)
    if not judged:
        lines += ["", "No draw read here judged a window that holds a router marker."]
    return lines


# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the drawn GDS")
    parser.add_argument("--lef", action="append", required=True, help="a LEF of masters in the DEF, once for each")
    parser.add_argument("--markers", help="the router's DRC report of the drawn layout")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("draws", nargs="+", help="seed=FOLDER for each draw")
    args = parser.parse_args()

    # The layout is read first, so a broken one fails before the long window pass
    try:
        layout = read_def(args.def_path, read_lefs(args.lef))
        markers = read_router_markers(args.markers) if args.markers else None
    except DrawError as error:
        sys.exit(f"drc_draws: {error}")

    draws = []
    for entry in args.draws:
        seed, _, folder = entry.partition("=")
        if not folder:
            sys.exit(f"drc_draws: give each draw as seed=FOLDER, not {entry}")
        draws.append((seed, read_draw(folder)))
    window_counts = {draw["die_windows"] for _, draw in draws}
    if len(window_counts) != 1:
        sys.exit(f"drc_draws: the draws disagree on the die's window count: {sorted(window_counts)}")
    window_count = window_counts.pop()

    paths = [path for _, draw in draws for path in draw["files"]]
    try:
        with multiprocessing.Pool(args.jobs) as pool:
            windows = dict(zip(paths, pool.map(read_window, paths, chunksize=4)))
    except DrawError as error:
        sys.exit(f"drc_draws: {error}")
    dies = {window["die"] for window in windows.values()}
    def_die = tuple(round(value, 4) for value in layout["die"])
    if dies != {def_die}:
        sys.exit(f"drc_draws: the window files' die {sorted(dies)} is not the DEF's {def_die}")

    lines = [f"Generated by scripts/drc_draws.py from the sign-off drc draws {', '.join(seed for seed, _ in draws)} "
             f"on the GDS of commit {args.commit}. Do not edit.",
             "Each window is placed by the 10 um tile that holds most shapes of its cut-out GDS, so two",
             "windows of one draw that share that tile count once.", ""]
    lines.append(f"{'seed':>6} {'result':>6} {'windows':>8} {'new':>5} {'judged':>7} {'stock':>7}")
    seen = set()
    rules = collections.Counter()
    failed = 0
    for seed, draw in draws:
        tiles = {windows[path]["tile"] for path in draw["files"]}
        new = len(tiles - seen)
        seen |= tiles
        rules.update(draw["markers"])
        failed += draw["status"] != "pass"
        lines.append(f"{seed:>6} {draw['status']:>6} {draw['windows']:>8} {new:>5} {draw['judged']:>7} {draw['stock']:>7}")
    lines += ["", f"{len(seen)} distinct windows of the die's {window_count} were checked in {len(draws)} draws.",
              f"{failed} draws failed.", "", "Markers per rule over all draws (rules that stock blocks break, not judged,",
              "unless a draw failed)", ""]
    for rule, count in sorted(rules.items()):
        lines.append(f"  {rule:<24} {count:>7}")

    try:
        middles = {path: window["middle"] for path, window in windows.items()}
        division = place_windows(middles, window_count, layout["die"])
        columns, rows, placed, _ = division
        for seed, draw in draws:
            sampled = [placed[path] for path in draw["files"]]
            if len(set(sampled)) != len(sampled):
                raise DrawError(f"two windows of draw {seed} fall in one window of the {columns} x {rows} division")
        lines += content_lines({seed: draw["files"] for seed, draw in draws}, division, len(seen),
                               layout, args.def_path)
        if markers is not None:
            lines += marker_lines(markers, args.markers, draws, division, layout["die"])
    except DrawError as error:
        sys.exit(f"drc_draws: {error}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
