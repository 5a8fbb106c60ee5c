# ==============================================================================
# placement.py : places and names read from the DEF
# ==============================================================================

import re

from .common import fail


class Placement:
    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if not units:
            fail(f"{path}: no UNITS")
        scale = float(units.group(1))
        self.cells = {}
        self.cell_names = {}
        self.pins = {}
        self.net_names = {}
        components = self.section(text, "COMPONENTS", path)
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", components, re.M):
            name = match.group(1).replace("\\", "")
            self.cell_names[name] = match.group(1)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
            if place:
                self.cells[name] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        pins = self.section(text, "PINS", path)
        for match in re.finditer(r"^\s*-\s+(\S+)([^;]*);", pins, re.M):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            if place:
                self.pins[match.group(1).replace("\\", "")] = (int(place.group(1)) / scale,
                                                               int(place.group(2)) / scale)
        nets = self.section(text, "NETS", path, optional=True, start=text.find("\nNETS "))
        for match in re.finditer(r"^\s*-\s+(\S+)", nets, re.M):
            self.net_names[match.group(1).replace("\\", "")] = match.group(1)

    @staticmethod
    def section(text, name, path, optional=False, start=None):
        begin = text.find(f"\n{name} ") if start is None else start
        end = text.find(f"\nEND {name}", begin)
        if begin < 0 or end < 0:
            if optional:
                return ""
            fail(f"{path}: no {name} section")
        return text[begin:end]
