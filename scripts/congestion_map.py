# ==============================================================================
# congestion_map.py : global route congestion picture and excerpt
# ==============================================================================

import argparse
import os
import re
import sys

import numpy as np

import layout_data as ld

LAYER_ROW = re.compile(r"^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")
FLOOR = 0.25
WINDOW = 4
SPOT_SPACING_UM = 12.0


def read_grid(path):
    lines = open(ld.require(path)).read().splitlines()
    if not lines:
        raise ld.InputError(f"{path} is empty")
    header = lines[0].split("\t")
    layers = []
    for index in range(4, len(header), 2):
        match = re.match(r"^(M\d+)_([hv])_capacity$", header[index])
        if not match or index + 1 >= len(header) or header[index + 1] != f"{match.group(1)}_usage":
            raise ld.InputError(f"{path}: unexpected header column {header[index]}")
        layers.append((match.group(1), match.group(2)))
    if header[:4] != ["x0_um", "y0_um", "x1_um", "y1_um"] or not layers:
        raise ld.InputError(f"{path}: unexpected header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            values = [float(v) for v in fields]
        except ValueError:
            raise ld.InputError(f"{path}:{number}: unparsed line: {line[:80]}")
        if len(values) != len(header):
            raise ld.InputError(f"{path}:{number}: {len(values)} fields, expected {len(header)}")
        rows.append(values)
    if not rows:
        raise ld.InputError(f"{path} has no gcell")
    table = np.array(rows)
    xs = np.unique(table[:, 0])
    ys = np.unique(table[:, 1])
    if len(xs) * len(ys) != len(table):
        raise ld.InputError(f"{path}: {len(table)} gcells do not fill a {len(xs)} x {len(ys)} grid")
    order = np.lexsort((table[:, 1], table[:, 0]))
    table = table[order].reshape(len(xs), len(ys), -1)
    capacity = table[:, :, 4::2]
    usage = table[:, :, 5::2]
    return table, layers, capacity, usage


def read_router_table(path):
    """Last per-layer table of the router's global route log."""
    text = open(ld.require(path)).read().splitlines()
    starts = [i for i, line in enumerate(text) if "Final congestion report" in line]
    if not starts:
        raise ld.InputError(f"{path} has no final congestion report")
    rows = []
    for line in text[starts[-1] + 1:]:
        if line.startswith(("Layer", "---")) or not line.strip():
            if rows and not line.strip():
                break
            continue
        match = LAYER_ROW.match(line.strip())
        if not match:
            raise ld.InputError(f"{path}: unparsed line in the congestion report: {line.strip()[:80]}")
        rows.append(match.groups())
        if match.group(1) == "Total":
            break
    if not rows or rows[-1][0] != "Total":
        raise ld.InputError(f"{path}: the congestion report has no Total line")
    return rows


def window_mean(values, size):
    padded = np.pad(values, ((1, 0), (1, 0)))
    sums = padded.cumsum(0).cumsum(1)
    return (sums[size:, size:] - sums[:-size, size:] - sums[size:, :-size] + sums[:-size, :-size]) / (size * size)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--started", required=True, help="stamp that the global route stage writes at its start")
    parser.add_argument("--units", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--txt", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--width", type=int, default=460)
    args = parser.parse_args()

    masters = ld.read_lef_masters(os.environ.get("LEFS", "").split())
    table, layers, capacity, usage = read_grid(args.grid)
    router = read_router_table(args.log)
    layout = ld.Layout(args.def_path, masters, nets=True)
    prefixes, unit_order = ld.read_units(args.units)
    units, _ = ld.assign_units(layout, masters, prefixes)
    macros = layout.macros()

    # Congestion of a gcell: the fuller of its two directions, all layers
    horizontal = [i for i, (_, d) in enumerate(layers) if d == "h"]
    vertical = [i for i, (_, d) in enumerate(layers) if d == "v"]
    ratio = {}
    for name, picked in (("h", horizontal), ("v", vertical)):
        ratio[name] = usage[:, :, picked].sum(2) / np.maximum(capacity[:, :, picked].sum(2), 1)
    congestion = np.maximum(ratio["h"], ratio["v"])
    layer_ratio = usage / np.maximum(capacity, 1)
    x0s = table[:, 0, 0]
    y0s = table[0, :, 1]
    x1s = table[:, 0, 2]
    y1s = table[0, :, 3]

    # Gcells that a macro or its halo covers
    covered = np.zeros(congestion.shape, dtype=bool)
    for inst in macros.values():
        bx0, by0, bx1, by1 = inst["box"]
        covered[np.ix_((x1s > bx0 - 1.0) & (x0s < bx1 + 1.0), (y1s > by0 - 1.0) & (y0s < by1 + 1.0))] = True

    # Unit with the most cells in each gcell
    unit_index = {unit: i for i, unit in enumerate(unit_order)}
    counts = np.zeros(congestion.shape + (len(unit_order),), dtype=np.int32)
    for name, inst in layout.instances.items():
        unit = units.get(name)
        if inst["block"] or unit is None:
            continue
        x = (inst["box"][0] + inst["box"][2]) / 2
        y = (inst["box"][1] + inst["box"][3]) / 2
        i = min(max(np.searchsorted(x0s, x, side="right") - 1, 0), len(x0s) - 1)
        j = min(max(np.searchsorted(y0s, y, side="right") - 1, 0), len(y0s) - 1)
        counts[i, j, unit_index[unit]] += 1
    occupied = counts.sum(2) > 0
    dominant = counts.argmax(2)

    # ------------------------------------------------------------------------------
    # Picture
    # ------------------------------------------------------------------------------
    picture = ld.Picture(layout.die, args.width)
    px, py = picture.grid()
    column = np.clip(np.searchsorted(x0s, px, side="right") - 1, 0, len(x0s) - 1)
    row = np.clip(np.searchsorted(y0s, py, side="right") - 1, 0, len(y0s) - 1)
    values = congestion[column, row]
    image = ld.ramp((values - FLOOR) / (1.0 - FLOOR))
    picture.put(image)
    picture.macro_outlines(macros, fill="#d0d0d0")
    lx, ly = picture.legend_origin()
    bottom = picture.colour_bar(lx, ly, [ld.ramp(np.array([f]))[0] for f in np.linspace(0, 1, 48)],
                                [(0.0, "25% or less"), (1 / 3, "50%"), (2 / 3, "75%"), (1.0, "100%")],
                                height=220, title="tracks taken, M2-M7")
    notes = ["fuller direction of", "each 0.57 um gcell,", "wires and blockages;", "grey: SRAM, not shown"]
    for index, words in enumerate(notes):
        picture.text(lx, bottom + 20 + 14 * index, words, size=10)
    picture.caption(f"global route congestion, {args.source}")
    picture.save(args.png, args.work)

    # ------------------------------------------------------------------------------
    # Excerpt
    # ------------------------------------------------------------------------------
    lines = [f"Global route congestion of {args.source}",
             "Generated by scripts/congestion_grid.tcl and scripts/congestion_map.py from the global",
             f"route database beside {args.def_path}, that DEF and {args.log}. Do not edit.", ""]

    lines += ["Last congestion report in the router's log (demand in tracks, overflow as max H / max V / total).",
              "The flow prints it after the first global route, so it leaves out the buffers of the repair",
              "that follows, and of the incremental route after it. The gcell figures further down are those",
              "stored in the database.", ""]
    lines.append(f"{'layer':<7}{'resource':>10}{'demand':>10}{'usage':>8}   overflow")
    for name, resource, demand, usage_pct, max_h, max_v, total in router:
        lines.append(f"{name:<7}{resource:>10}{demand:>10}{usage_pct:>7}%   {max_h} / {max_v} / {total}")
    router_overflow = int(router[-1][6])
    if not os.path.isfile(args.started):
        raise ld.InputError(f"{args.started} is missing, so the run's global route start is unknown")
    if os.path.isfile(args.report) and os.path.getmtime(args.report) < os.path.getmtime(args.started):
        raise ld.InputError(f"{args.report} is older than the global route of {args.started}")
    if os.path.isfile(args.report):
        entries = sum(1 for line in open(args.report) if line.strip())
        lines += ["", f"{args.report}: {entries} lines."]
    elif router_overflow > 0:
        raise ld.InputError(f"the router reports overflow {router_overflow} and {args.report} is missing")
    else:
        lines += ["", f"No {os.path.basename(args.report)} was written, and the router reports no overflow."]

    lines += ["", "Gcells by layer, tracks taken by wires and blockages over all tracks:", ""]
    lines.append(f"{'layer':<7}{'dir':<5}{'mean':>7}{'p99':>7}{'>=90%':>8}{'>100%':>8}")
    free = ~covered
    for index, (name, direction) in enumerate(layers):
        taken = layer_ratio[:, :, index][free]
        lines.append(f"{name:<7}{direction:<5}{100 * taken.mean():>6.1f}%{100 * np.percentile(taken, 99):>6.1f}%"
                     f"{int((taken >= 0.9).sum()):>8}{int((taken > 1.0).sum()):>8}")
    lines.append(f"{free.sum()} gcells outside the SRAMs and their halos; "
                 f"{(layer_ratio > 1.0).sum()} layer gcells over capacity in all.")

    lines += ["", "Congestion by unit (gcells where the unit has the most cells):", ""]
    lines.append(f"{'unit':<28}{'gcells':>8}{'mean':>7}{'p95':>7}{'>=85%':>8}")
    for index, unit in enumerate(unit_order):
        own = occupied & free & (dominant == index)
        if not own.any():
            lines.append(f"{unit:<28}{0:>8}")
            continue
        taken = congestion[own]
        lines.append(f"{unit:<28}{int(own.sum()):>8}{100 * taken.mean():>6.1f}%{100 * np.percentile(taken, 95):>6.1f}%"
                     f"{100 * (taken >= 0.85).mean():>7.1f}%")

    # Tightest windows outside the SRAMs, at least SPOT_SPACING_UM apart
    means = window_mean(np.where(covered, 0.0, congestion), WINDOW)
    blocked = window_mean(covered.astype(float), WINDOW) > 0
    means[blocked] = 0.0
    lines += ["", f"Tightest {WINDOW} x {WINDOW} gcell windows outside the SRAMs (fuller direction, mean of the window):", ""]
    lines.append(f"{'x um':>7}{'y um':>7}{'mean':>7}{'max':>7}  {'fullest layer':<15}{'nearest SRAM':<22}unit with most cells")
    spots = []
    for flat in np.argsort(-means, axis=None):
        i, j = np.unravel_index(flat, means.shape)
        if means[i, j] <= 0:
            break
        x = (x0s[i] + x1s[i + WINDOW - 1]) / 2
        y = (y0s[j] + y1s[j + WINDOW - 1]) / 2
        if any(np.hypot(x - sx, y - sy) < SPOT_SPACING_UM for sx, sy in spots):
            continue
        spots.append((x, y))
        window = (slice(i, i + WINDOW), slice(j, j + WINDOW))
        layer_mean = layer_ratio[window].reshape(-1, len(layers)).mean(0)
        fullest = int(layer_mean.argmax())
        macro, distance = ld.nearest_macro(macros, x, y)
        cells = counts[window].reshape(-1, len(unit_order)).sum(0)
        unit = unit_order[int(cells.argmax())] if cells.sum() else "none"
        lines.append(f"{x:>7.1f}{y:>7.1f}{100 * means[i, j]:>6.1f}%{100 * congestion[window].max():>6.1f}%  "
                     f"{layers[fullest][0] + ' ' + format(100 * layer_mean[fullest], '.0f') + '%':<15}"
                     f"{macro + ' ' + format(distance, '.1f') + ' um':<22}{unit}")
        if len(spots) == 8:
            break

    os.makedirs(os.path.dirname(os.path.abspath(args.txt)), exist_ok=True)
    with open(args.txt, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (ld.InputError, OSError, ValueError) as error:
        ld.fail("congestion_map", error)
