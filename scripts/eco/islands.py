# ==============================================================================
# islands.py : spare islands and their free cells
# ==============================================================================

import math
import re
from collections import defaultdict

from .common import ANY_TIE_NET, SPARE_NAME, TIE_NET, fail, kind_of, spare_cells

REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


class Islands:
    def __init__(self, base, placement, clocks, evaluation):
        self.base = base
        self.placement = placement
        self.cells = defaultdict(list)
        self.ties = defaultdict(list)
        self.members = defaultdict(list)
        self.icg = {}
        self.icg_root = {}
        self.tie_high = {}
        for name in sorted(spare_cells(base)):
            island = SPARE_NAME.match(name).group(1)
            self.members[island].append(name)
            cell = base.cell(name)
            if cell.icg:
                self.icg[island] = name
                clock_net = base.pins[name].get(cell.clock_pin)
                self.icg_root[island] = clocks.walk(clock_net)[:2] if clock_net else None
            elif kind_of(cell.name) == "TIEHIx1":
                self.tie_high[island] = name
        for net in base.drivers:
            match = TIE_NET.match(net)
            if match and evaluation.net(net) == 0:
                self.ties[match.group(1)].append(net)
        self.centres = {}
        for island, members in self.members.items():
            places = [placement.cells[name] for name in members if name in placement.cells]
            if not places:
                fail(f"spare island {island} has no placed cell in the DEF")
            self.centres[island] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        self.used = set()

    def free(self, name):
        if name in self.used:
            return False
        base = self.base
        cell = base.cell(name)
        pins = base.pins[name]
        if cell.sequential:
            data = [pin for pin in cell.inputs if pin not in (cell.clock_pin, "SE", "SI")]
        elif cell.icg:
            # A free spare gate's functional enable is tied, or shares its
            # SE net (scan_en), which holds it low in the functional mode
            data = [pin for pin in cell.enable_pins if pin != "SE"
                    and not (pins.get(pin) and base.resolve(pins.get(pin)) == base.resolve(pins.get("SE", "")))]
        elif cell.combinational and cell.inputs:
            if any(base.loads.get(base.resolve(pins[pin])) for pin in cell.outputs if pin in pins):
                return False
            data = cell.inputs
        else:
            return False
        return all(ANY_TIE_NET.match(base.resolve(pins.get(pin, ""))) for pin in data)

    # Scan stages before and after a spare flop, through repeaters: a flop
    # name, a port bit, or None where the path forks or ends
    def scan_neighbours(self, name):
        base = self.base
        net = base.resolve(base.pins[name].get("SI", ""))
        before = None
        for _ in range(64):
            driver, pin = base.drivers.get(net, (None, None))
            if driver is None:
                before = pin
                break
            master = base.masters[driver]
            if master.startswith("SDFH"):
                before = driver
                break
            if not REPEATER.match(master):
                break
            net = base.resolve(base.pins[driver].get("A", ""))
        net = base.resolve(base.pins[name].get("QN", ""))
        after = None
        for _ in range(64):
            loads = base.loads.get(net, [])
            if len(loads) != 1:
                break
            load, pin = loads[0]
            if load is None:
                after = pin
                break
            master = base.masters[load]
            if master.startswith("SDFH") and pin == "SI":
                after = load
                break
            if not REPEATER.match(master) or pin != "A":
                break
            net = base.resolve(base.pins[load].get("Y", ""))
        return before, after

    # A spare flop whose tail neighbours both sit on its own island leaves a
    # short link behind when the scan splice takes it out of the tail
    def island_mates(self, name):
        island = SPARE_NAME.match(name).group(1)
        neighbours = self.scan_neighbours(name)
        return all(neighbour in self.members[island] for neighbour in neighbours)

    def within(self, centre, reach):
        return [island for island, (x, y) in self.centres.items()
                if math.hypot(x - centre[0], y - centre[1]) <= reach]

    def candidates(self, kind, islands):
        found = []
        for island in islands:
            for name in self.members[island]:
                if kind_of(self.base.masters[name]) == kind and self.free(name):
                    found.append(name)
        return found

    def nearest_tie(self, place):
        best = None
        for island, nets in self.ties.items():
            if not nets:
                continue
            x, y = self.centres[island]
            distance = math.hypot(x - place[0], y - place[1])
            if best is None or distance < best[0]:
                best = (distance, nets[0])
        if best is None:
            fail("no spare island TIELO net (spare_<II>_low_<n>) in the base")
        return best[1]
