# ==============================================================================
# layout_data.py : DEF, LEF and unit reading, and PNG drawing
# ==============================================================================

import os
import re
import subprocess
import sys

import numpy as np


class InputError(Exception):
    pass


def require(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return path


def fail(program, error):
    print(f"{program}: {error}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef_masters(paths):
    """Size, class and output pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(require(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and line.startswith("MACRO"):
                name = words[1]
                masters[name] = {"size": None, "class": "", "outputs": set()}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    if not masters:
        raise InputError("no macro in the LEF files")
    return masters


def is_physical(master_name, master):
    return master["class"] in ("CORE SPACER", "CORE WELLTAP") or master_name.startswith(("FILLER", "DECAP", "TAPCELL"))


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    """Die, placed instances and, if asked, signal net connections of a DEF."""

    def __init__(self, def_path, masters, nets=False):
        self.path = require(def_path)
        self.units = None
        self.die = None
        self.instances = {}
        self.nets = []
        section = None
        net = None
        collecting = False
        for number, line in enumerate(open(self.path), 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    self.die = [float(v) / self.units for v in re.findall(r"-?\d+", line)[:4]]
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and nets:
                    section = "NETS"
                continue
            if words[0] == "END" and words[1] == section:
                if net is not None:
                    self.nets.append(net)
                    net = None
                section = None
                if not nets or self.nets:
                    break
                continue
            if section == "COMPONENTS":
                if words[0] != "-":
                    continue
                match = COMPONENT.match(line)
                if not match:
                    raise InputError(f"{self.path}:{number}: unplaced or unparsed component: {line.strip()[:80]}")
                name, master_name, _, x, y, orient = match.groups()
                if master_name not in masters:
                    raise InputError(f"{self.path}:{number}: {master_name} is in no LEF")
                master = masters[master_name]
                if is_physical(master_name, master):
                    continue
                width, height = master["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = float(x) / self.units
                y0 = float(y) / self.units
                self.instances[name] = {
                    "master": master_name, "box": (x0, y0, x0 + width, y0 + height),
                    "block": master["class"].startswith("BLOCK"),
                }
            elif section == "NETS":
                if words[0] == "-":
                    if net is not None:
                        self.nets.append(net)
                    net = []
                    collecting = True
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if not collecting:
                    continue
                if words[0] in ("+", "NEW"):
                    collecting = False
                    continue
                head = line.split(" + ")[0].split(";")[0]
                net.extend(pair for pair in CONNECTION.findall(head) if pair[0] != "PIN")
                if " + " in line or ";" in line:
                    collecting = False
        if self.units is None or self.die is None:
            raise InputError(f"{self.path} has no UNITS or DIEAREA")
        if not self.instances:
            raise InputError(f"{self.path} has no placed instance")
        if nets and not self.nets:
            raise InputError(f"{self.path} has no NETS section")

    def macros(self):
        return {name: inst for name, inst in self.instances.items() if inst["block"]}


def macro_label(name):
    """Short label of an SRAM instance: the name of the wrapper that holds it."""
    parts = [p for p in name.split(".") if p != "u_macro"]
    return parts[-1].removeprefix("u_")


def nearest_macro(macros, x, y):
    best = None
    for name, inst in macros.items():
        x0, y0, x1, y1 = inst["box"]
        distance = np.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        if best is None or distance < best[1]:
            best = (macro_label(name), distance)
    return best


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def read_units(path):
    prefixes = []
    for number, line in enumerate(open(require(path)), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            raise InputError(f"{path}:{number}: expected a prefix and a unit separated by a tab")
        prefixes.append((fields[0], fields[1]))
    if not prefixes:
        raise InputError(f"{path} lists no unit")
    order = []
    for _, unit in prefixes:
        if unit not in order:
            order.append(unit)
    prefixes.sort(key=lambda entry: -len(entry[0]))
    return prefixes, order


def unit_of_name(prefixes, name):
    # Only whole name parts match: the clock tree's macro buffers carry the
    # hierarchy joined by underscores (u_core_u_row_banks_...) and take the
    # unit of what they drive instead
    for prefix, unit in prefixes:
        if name == prefix or name.startswith(prefix + "."):
            return unit
    return None


def assign_units(layout, masters, prefixes):
    """Unit of every placed cell: registers and macros by name, other cells by
    the units of the cells that they drive, nearest first."""
    units = {name: unit_of_name(prefixes, name) for name in layout.instances}
    how = {name: "name" for name, unit in units.items() if unit}
    sinks = {}
    for net in layout.nets:
        drivers = []
        loads = []
        for inst, pin in net:
            inst_data = layout.instances.get(inst)
            if inst_data is None:
                continue
            if pin.replace("\\", "") in masters[inst_data["master"]]["outputs"]:
                drivers.append(inst)
            else:
                loads.append(inst)
        for driver in drivers:
            sinks.setdefault(driver, []).extend(loads)
    open_cells = [name for name, unit in units.items() if unit is None and name in sinks]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = {}
            for load in sinks[name]:
                if units.get(load):
                    votes[units[load]] = votes.get(units[load], 0) + 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        for name, unit in found.items():
            units[name] = unit
            how[name] = "driven"
        open_cells = [name for name in open_cells if name not in found]
    return units, how


# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------
FONT = "DejaVu-Sans"


class Picture:
    """A layout drawn to scale on the left, a legend panel on the right."""

    def __init__(self, die, width, legend_width=236, caption_height=34, margin=8):
        self.die = die
        self.margin = margin
        self.scale = (width - 2 * margin) / (die[2] - die[0])
        self.plot_width = int(round((die[2] - die[0]) * self.scale))
        self.plot_height = int(round((die[3] - die[1]) * self.scale))
        self.width = self.plot_width + 2 * margin + legend_width
        self.height = self.plot_height + 2 * margin + caption_height
        self.pixels = np.full((self.height, self.width, 3), 255, dtype=np.uint8)
        self.commands = []

    def to_pixels(self, x, y):
        column = self.margin + (x - self.die[0]) * self.scale
        row = self.margin + (self.die[3] - y) * self.scale
        return column, row

    def grid(self):
        """Centre coordinates in um of every plot pixel."""
        columns = np.arange(self.plot_width) + 0.5
        rows = np.arange(self.plot_height) + 0.5
        xs = self.die[0] + columns / self.scale
        ys = self.die[3] - rows / self.scale
        return np.meshgrid(xs, ys)

    def put(self, image):
        self.pixels[self.margin:self.margin + self.plot_height, self.margin:self.margin + self.plot_width] = image

    def rectangle(self, box, stroke="black", fill="none", width=1.0):
        x0, y0 = self.to_pixels(box[0], box[3])
        x1, y1 = self.to_pixels(box[2], box[1])
        self.commands += ["-stroke", stroke, "-strokewidth", str(width), "-fill", fill,
                          "-draw", f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}"]

    def mark(self, x, y, colour="black", size=3):
        column, row = self.to_pixels(x, y)
        self.commands += ["-stroke", colour, "-strokewidth", "1.5", "-fill", "none",
                          "-draw", f"line {column - size:.1f},{row - size:.1f} {column + size:.1f},{row + size:.1f}",
                          "-draw", f"line {column - size:.1f},{row + size:.1f} {column + size:.1f},{row - size:.1f}"]

    def dot(self, x, y, colour="black", size=1.2):
        column, row = self.to_pixels(x, y)
        self.commands += ["-stroke", "none", "-fill", colour,
                          "-draw", f"circle {column:.1f},{row:.1f} {column + size:.1f},{row:.1f}"]

    def text(self, column, row, words, size=11, colour="black", rotate=False):
        words = words.replace("\\", "\\\\").replace("'", "\\'")
        angle = "rotate -90 " if rotate else ""
        self.commands += ["-stroke", "none", "-fill", colour, "-font", FONT, "-pointsize", str(size),
                          "-draw", f"translate {column:.1f},{row:.1f} {angle}text 0,0 '{words}'"]

    def label(self, x, y, words, size=10, rotate=False):
        column, row = self.to_pixels(x, y)
        self.text(column, row, words, size=size, rotate=rotate)

    def macro_outlines(self, macros, fill="none"):
        for name, inst in sorted(macros.items()):
            x0, y0, x1, y1 = inst["box"]
            self.rectangle(inst["box"], fill=fill, width=1.2)
            tall = (y1 - y0) > (x1 - x0)
            if tall:
                self.label(x0 + (x1 - x0) / 2 + 3, y0 + 3, macro_label(name), rotate=True)
            else:
                self.label(x0 + 2, y0 + (y1 - y0) / 2 - 2, macro_label(name))

    def legend_origin(self):
        return self.plot_width + 2 * self.margin + 6, self.margin + 12

    def swatch(self, column, row, colour, words, size=10):
        self.commands += ["-stroke", "black", "-strokewidth", "0.5", "-fill", colour,
                          "-draw", f"rectangle {column:.1f},{row - 9:.1f} {column + 12:.1f},{row + 1:.1f}"]
        self.text(column + 17, row, words, size=size)

    def colour_bar(self, column, row, colours, ticks, height=200, title=""):
        """Vertical bar from the first colour (bottom) to the last (top);
        ticks are (fraction, text)."""
        if title:
            self.text(column, row, title, size=10)
            row += 8
        steps = len(colours)
        for index, colour in enumerate(colours):
            top = row + height * (steps - 1 - index) / steps
            self.commands += ["-stroke", "none", "-fill", hex_colour(colour),
                              "-draw", f"rectangle {column:.1f},{top:.1f} {column + 16:.1f},{top + height / steps + 0.6:.1f}"]
        self.commands += ["-stroke", "black", "-strokewidth", "0.6", "-fill", "none",
                          "-draw", f"rectangle {column:.1f},{row:.1f} {column + 16:.1f},{row + height:.1f}"]
        for fraction, words in ticks:
            tick_row = row + height * (1 - fraction)
            self.commands += ["-stroke", "black", "-strokewidth", "0.6",
                              "-draw", f"line {column + 16:.1f},{tick_row:.1f} {column + 20:.1f},{tick_row:.1f}"]
            self.text(column + 23, tick_row + 4, words, size=10)
        return row + height

    def caption(self, words):
        self.text(self.margin, self.plot_height + 2 * self.margin + 12, words, size=10)

    def save(self, path, work_dir, colours=64):
        os.makedirs(work_dir, exist_ok=True)
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        raster = os.path.join(work_dir, os.path.basename(path) + ".ppm")
        with open(raster, "wb") as out:
            out.write(f"P6 {self.width} {self.height} 255\n".encode())
            out.write(self.pixels.tobytes())
        # The raster's own colours, fill colours and grey steps for the text
        # make the palette, so that a scale keeps every step; -colors is
        # the fallback for a picture with more
        palette = {tuple(c) for c in np.unique(self.pixels.reshape(-1, 3), axis=0)}
        palette |= {tuple(int(w[i:i + 2], 16) for i in (1, 3, 5)) for w in self.commands
                    if re.fullmatch(r"#[0-9a-f]{6}", w)}
        palette |= {(level, level, level) for level in range(0, 256, 17)}
        if len(palette) <= colours:
            palette_path = os.path.join(work_dir, os.path.basename(path) + ".palette.ppm")
            with open(palette_path, "wb") as out:
                out.write(f"P6 {len(palette)} 1 255\n".encode())
                out.write(np.array(sorted(palette), dtype=np.uint8).tobytes())
            cut = ["+dither", "-remap", palette_path]
        else:
            cut = ["+dither", "-colors", str(colours)]
        command = ["convert", raster] + self.commands + cut + ["-strip", path + ".tmp.png"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise InputError(f"convert failed: {result.stderr.strip()[:300]}")
        os.replace(path + ".tmp.png", path)


def hex_colour(rgb):
    return "#%02x%02x%02x" % tuple(int(v) for v in rgb)


# Blue through green and yellow to red
RAMP = np.array([[48, 18, 160], [30, 110, 230], [20, 180, 180], [60, 200, 80],
                 [230, 220, 40], [245, 140, 30], [215, 30, 30]], dtype=float)


def ramp(values, steps=32):
    """Colours of values between 0 and 1, in a fixed number of steps, so that
    cutting the picture to 64 colours keeps every step of the scale."""
    values = np.round(np.clip(values, 0.0, 1.0) * (steps - 1)) / (steps - 1)
    values = values * (len(RAMP) - 1)
    low = np.floor(values).astype(int)
    high = np.minimum(low + 1, len(RAMP) - 1)
    part = (values - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[high] * part).astype(np.uint8)
