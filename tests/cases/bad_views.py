#!/usr/bin/env python3
# ==============================================================================
# bad_views.py : hand-off views with one deliberate fault
# ==============================================================================
# Test inputs for the check of the views. Each form writes a changed copy and
# prints what it changed, which the check must then name.

import re
import sys

SHIFT_PS = 20.0
SHIFT_UM = 0.144

# A hold arc short by twice the tolerance, about half of what the model writer
# once lost on a path through an arc between two outputs of a cell
HOLD_SHIFT_PS = -2.0

# A late combinational arc of rst_core_n a few ps long, about three times the
# tolerance once derated
THROUGH_INPUT = "rst_core_n"
THROUGH_SHIFT_PS = 3.0


def shifted_arc(lines, kind, shift):
    pin = clock = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*related_pin : "([^"]+)"', line)
        if match:
            clock = match.group(1)
        if re.match(rf"\s*timing_type : {kind}_rising;", line):
            start = index
            break
    else:
        sys.exit(f"bad_views.py: no {kind} arc in the model")
    table = next(index for index in range(start, len(lines)) if "rise_constraint(" in lines[index])
    end = next(index for index in range(table, len(lines)) if lines[index].strip() == "}")
    for index in range(table + 1, end):
        lines[index] = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group(0)) + shift:g}", lines[index])
    return f"{kind} {pin} {clock} rise"


def changed_arc(lines):
    return shifted_arc(lines, "setup", SHIFT_PS)


def short_hold(lines):
    return shifted_arc(lines, "hold", HOLD_SHIFT_PS)


# The first late combinational arc from the input (the group without an
# sdf_cond), its delay table shifted
def shifted_through(lines):
    pin = None
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        if not re.match(r"\s*timing\(\)", line):
            continue
        depth = 0
        for end in range(index, len(lines)):
            depth += lines[end].count("{") - lines[end].count("}")
            if depth == 0:
                break
        group = "".join(lines[index:end + 1])
        if (f'related_pin : "{THROUGH_INPUT}";' not in group or "timing_type : combinational;" not in group
                or "sdf_cond" in group):
            continue
        edges = []
        for table in range(index, end):
            match = re.match(r"\s*cell_(rise|fall)\(", lines[table])
            if not match:
                continue
            edges.append(match.group(1))
            close = next(position for position in range(table, end) if lines[position].strip() == "}")
            for inner in range(table + 1, close):
                lines[inner] = re.sub(r"-?\d+(?:\.\d+)?", lambda found: f"{float(found.group(0)) + THROUGH_SHIFT_PS:g}",
                                      lines[inner])
        if len(edges) != 1:
            sys.exit(f"bad_views.py: {len(edges)} delay tables in the late arc of {pin} from {THROUGH_INPUT}")
        return f"late {THROUGH_INPUT} {pin} {edges[0]}"
    sys.exit(f"bad_views.py: no late combinational arc from {THROUGH_INPUT} in the model")


def moved_pin(lines):
    pin = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*PIN (\S+)", line)
        if match:
            pin = match.group(1)
        if pin and "USE SIGNAL" in line:
            rect = next(position for position in range(index, len(lines)) if lines[position].strip().startswith("RECT"))
            words = lines[rect].split()
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            lines[rect] = f"        RECT  {x1 + SHIFT_UM:g} {y1:g} {x2 + SHIFT_UM:g} {y2:g} ;\n"
            return pin
    sys.exit("bad_views.py: no signal pin in the abstract")


def stray_line(lines):
    at = next(index for index, line in enumerate(lines) if "cell (" in line or 'cell("' in line)
    lines.insert(at + 1, "    this line is no liberty\n")
    return f"line {at + 2}"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("arc", "hold", "through", "pin", "line"):
        sys.exit("usage: bad_views.py arc|hold|through|pin|line SOURCE TARGET")
    form, source, target = sys.argv[1:]
    lines = open(source).readlines()
    change = {"arc": changed_arc, "hold": short_hold, "through": shifted_through, "pin": moved_pin,
              "line": stray_line}[form](lines)
    open(target, "w").writelines(lines)
    print(change)


if __name__ == "__main__":
    main()
