# ==============================================================================
# ir_map.py : static IR drop maps and worst spots
# ==============================================================================

import argparse
import os
import tomllib

import numpy as np

import layout_data as ld

BIN_UM = 1.0
FILL_STEPS = 3
SPOT_SPACING_UM = 15.0
SPOT_COUNT = 6
COUNT_MV = 5.0
WEST_UM = 60.0
POWER_RADIUS_UM = 10.0


def read_voltages(path):
    lines = open(ld.require(path)).read().splitlines()
    if not lines or [f.strip() for f in lines[0].split(",")] != \
            ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise ld.InputError(f"{path}: unexpected header")
    points = []
    names = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.rsplit(",", 5)
        try:
            points.append((float(fields[3]), float(fields[4]), float(fields[5])))
        except (ValueError, IndexError):
            raise ld.InputError(f"{path}:{number}: unparsed line: {line[:80]}")
        names.append(fields[0])
    if not points:
        raise ld.InputError(f"{path} has no point")
    return np.array(points), names


def read_sources(path, net):
    with open(ld.require(path), "rb") as handle:
        try:
            data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise ld.InputError(f"{path}: {error}")
    sources = data.get("power", {}).get("sources", {}).get(net)
    if not sources:
        raise ld.InputError(f"{path} gives no feed point of {net}")
    try:
        return np.array([(float(x), float(y)) for _, x, y in sources])
    except (TypeError, ValueError):
        raise ld.InputError(f"{path}: a feed point of {net} is not [layer, x, y]")


def read_power(path):
    lines = open(ld.require(path)).read().splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header or "total_w" not in header:
        raise ld.InputError(f"{path}: unexpected header")
    name_column = header.index("instance")
    total_column = header.index("total_w")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            power[fields[name_column].replace("\\", "")] = float(fields[total_column])
        except (ValueError, IndexError):
            raise ld.InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    return power


def bin_drops(points, die, drop):
    columns = int(np.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(np.ceil((die[3] - die[1]) / BIN_UM))
    grid = np.full((columns, rows), np.nan)
    i = np.clip(((points[:, 0] - die[0]) / BIN_UM).astype(int), 0, columns - 1)
    j = np.clip(((points[:, 1] - die[1]) / BIN_UM).astype(int), 0, rows - 1)
    worst = np.full(columns * rows, -np.inf)
    np.maximum.at(worst, i * rows + j, drop)
    worst = worst.reshape(columns, rows)
    grid[np.isfinite(worst)] = worst[np.isfinite(worst)]

    # Bins without a point take their neighbours' worst, a few bins deep
    for _ in range(FILL_STEPS):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        stack = np.stack([padded[1 + dx:1 + dx + columns, 1 + dy:1 + dy + rows]
                          for dx in (-1, 0, 1) for dy in (-1, 0, 1)])
        with np.errstate(all="ignore"):
            neighbours = np.nanmax(np.where(np.isnan(stack), -np.inf, stack), axis=0)
        neighbours[~np.isfinite(neighbours)] = np.nan
        grid[empty] = neighbours[empty]
    return grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--png-dir", required=True)
    parser.add_argument("--suffix", default="", help="added to the picture names, such as _1250 for a grade")
    parser.add_argument("--txt", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--width", type=int, default=460)
    args = parser.parse_args()

    masters = ld.read_lef_masters(os.environ.get("LEFS", "").split())
    layout = ld.Layout(args.def_path, masters, nets=True)
    prefixes, _ = ld.read_units(args.units)
    units, _ = ld.assign_units(layout, masters, prefixes)
    macros = layout.macros()
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    placed = [(name, inst) for name, inst in layout.instances.items()]
    centres = np.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for _, inst in placed for b in [inst["box"]]])
    plain = [name.replace("\\", "") for name, _ in placed]
    watts = np.array([power.get(name, 0.0) for name in plain])
    missing = sum(1 for name in plain if name not in power)
    if missing:
        raise ld.InputError(f"{missing} placed instances have no power in {args.signoff}/power/instances.tsv")

    lines = [f"Static IR drop of {args.source}",
             f"Generated by scripts/ir_map.py from {args.signoff}/ir/NET.voltage.csv,",
             f"{args.signoff}/power/instances.tsv, {args.bumps} and {args.def_path}. Do not edit.",
             "The SRAM power is their typical Liberty figure, so these drops are estimates.",
             f"Drop against {args.supply:.3f} V. Local power is the sum over placed instances within",
             f"{POWER_RADIUS_UM:.0f} um of the spot, and its unit the one that draws most of it.", ""]

    for net in ("VDD", "VSS"):
        points, names = read_voltages(os.path.join(args.signoff, "ir", f"{net}.voltage.csv"))
        drop = args.supply - points[:, 2] if net == "VDD" else points[:, 2]
        sources = read_sources(args.bumps, net)
        worst_mv = 1000 * drop.max()
        scale_mv = max(np.ceil(worst_mv), 1.0)

        # SRAMs have one supply point each, drawn as the colour of the whole macro
        is_macro = np.array([name in macros for name in names])
        macro_drop = {names[k]: drop[k] for k in np.flatnonzero(is_macro)}
        if set(macro_drop) != set(macros):
            raise ld.InputError(f"{net}.voltage.csv has no point on {sorted(set(macros) - set(macro_drop))}")
        grid = bin_drops(points[~is_macro], layout.die, drop[~is_macro])
        for inst in macros.values():
            x0, y0, x1, y1 = inst["box"]
            grid[int(x0 / BIN_UM):int(np.ceil(x1 / BIN_UM)), int(y0 / BIN_UM):int(np.ceil(y1 / BIN_UM))] = np.nan

        # Picture
        picture = ld.Picture(layout.die, args.width)
        px, py = picture.grid()
        i = np.clip(((px - layout.die[0]) / BIN_UM).astype(int), 0, grid.shape[0] - 1)
        j = np.clip(((py - layout.die[1]) / BIN_UM).astype(int), 0, grid.shape[1] - 1)
        values = grid[i, j]
        image = ld.ramp(np.nan_to_num(1000 * values / scale_mv))
        image[np.isnan(values)] = 255
        picture.put(image)
        for name, inst in macros.items():
            picture.rectangle(inst["box"], fill=ld.hex_colour(ld.ramp(np.array([1000 * macro_drop[name] / scale_mv]))[0]))
        picture.macro_outlines(macros, fill="none")
        for x, y in np.unique(np.round(sources, 0), axis=0):
            picture.dot(x, y, colour="black", size=0.9)
        lx, ly = picture.legend_origin()
        ticks = [(f, f"{f * scale_mv:.1f} mV, {100 * f * scale_mv / 1000 / args.supply:.2f}%") for f in (0, 0.25, 0.5, 0.75, 1.0)]
        bottom = picture.colour_bar(lx, ly, [ld.ramp(np.array([f]))[0] for f in np.linspace(0, 1, 48)],
                                    ticks, height=220, title=f"{net} drop at M1 pins")
        notes = [f"worst {worst_mv:.2f} mV", f"({100 * worst_mv / 1000 / args.supply:.2f}% of {args.supply:.2f} V)",
                 "worst pin in each 1 um bin;", "SRAMs: at their supply pin;", "dots: M9 feed points",
                 "under the assumed bumps"]
        for index, words in enumerate(notes):
            picture.text(lx, bottom + 20 + 14 * index, words, size=10)
        picture.caption(f"static IR drop of {net}, {args.source}")
        png = os.path.join(args.png_dir, f"ir_{net.lower()}{args.suffix}.png")
        picture.save(png, args.work)

        # Worst spots
        over = 1000 * drop > COUNT_MV
        lines += [f"{net}: worst {worst_mv:.2f} mV ({100 * worst_mv / 1000 / args.supply:.2f}%), "
                  f"mean {1000 * drop.mean():.2f} mV over {len(drop)} pins, {len(sources)} feed points; {png}",
                  f"{int(over.sum())} pins drop more than {COUNT_MV:.0f} mV, "
                  f"{int((over & (points[:, 0] < WEST_UM)).sum())} of them west of x = {WEST_UM:.0f} um.", ""]
        lines.append(f"{'x um':>7}{'y um':>7}{'drop mV':>9}{'drop %':>8}  {'pin of':<14}{'nearest feed':<14}"
                     f"{'nearest SRAM':<22}{'local mW':>9}  unit drawing most")
        spots = []
        for index in np.argsort(-drop):
            x, y = points[index, 0], points[index, 1]
            if any(np.hypot(x - sx, y - sy) < SPOT_SPACING_UM for sx, sy in spots):
                continue
            spots.append((x, y))
            feed = np.hypot(sources[:, 0] - x, sources[:, 1] - y).min()
            macro, distance = ld.nearest_macro(macros, x, y)
            near = np.hypot(centres[:, 0] - x, centres[:, 1] - y) < POWER_RADIUS_UM
            by_unit = {}
            for k in np.flatnonzero(near):
                unit = units.get(placed[k][0]) or "no unit"
                by_unit[unit] = by_unit.get(unit, 0.0) + watts[k]
            unit = max(sorted(by_unit), key=by_unit.get) if by_unit else "none"
            owner = ld.macro_label(names[index]) if is_macro[index] else "cell"
            lines.append(f"{x:>7.1f}{y:>7.1f}{1000 * drop[index]:>9.2f}{100 * drop[index] / args.supply:>7.2f}%  "
                         f"{owner:<14}{format(feed, '.1f') + ' um':<14}{macro + ' ' + format(distance, '.1f') + ' um':<22}"
                         f"{1000 * watts[near].sum():>9.3f}  {unit}")
            if len(spots) == SPOT_COUNT:
                break
        lines.append("")

    with open(args.txt, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (ld.InputError, OSError, ValueError) as error:
        ld.fail("ir_map", error)
