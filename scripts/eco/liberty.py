# ==============================================================================
# liberty.py : cell functions read from Liberty
# ==============================================================================

import gzip
import re

from .common import fail


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.bus_types = {}
        self.ff = None
        self.icg = False
        self.enable_pins = []
        self.clock_pin = None
        self.compiled = {}
        self.inputs = []
        self.outputs = []

    @property
    def sequential(self):
        return self.ff is not None

    @property
    def combinational(self):
        return not self.ff and not self.icg and bool(self.outputs) and \
            all(pin in self.functions for pin in self.outputs)


class BoolExpr:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                fail(f"Liberty function not understood: {text}")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.names = []
        self.code = self.parse_or()
        if self.index != len(self.tokens):
            fail(f"Liberty function not understood: {text}")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_not()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return "(M ^ " + self.parse_not() + ")"
        code = self.parse_primary()
        while self.peek() == "'":
            self.take()
            code = "(M ^ " + code + ")"
        return code

    def parse_primary(self):
        token = self.take()
        if token == "(":
            code = self.parse_or()
            if self.take() != ")":
                fail("unbalanced Liberty function")
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in self.names:
            self.names.append(token)
        return "v_" + re.sub(r"\W", "_", token)


def compile_function(text, mask):
    expr = BoolExpr(text)
    arguments = ", ".join("v_" + re.sub(r"\W", "_", name) for name in expr.names)
    function = eval(f"lambda {arguments}: {expr.code}", {"M": mask})
    return function, expr.names


LIB_TOKEN = re.compile(
    r'(\w+)\s*\(([^(){}]*)\)\s*\{'
    r'|(\})'
    r'|\b(direction|function|next_state|clear|preset|clocked_on|bus_type|bit_width'
    r'|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_clock_pin)'
    r'\s*:\s*("[^"]*"|[^;\n]*)\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        # Table rows hold no brace and no colon, and are most of the text
        text = "\n".join(line for line in text.split("\n") if "{" in line or "}" in line or ":" in line)
        stack = []
        bus_widths = {}
        cell = None
        type_name = None
        for match in LIB_TOKEN.finditer(text):
            group, name, close, attribute, value = match.groups()
            if group:
                name = name.replace('"', "").strip()
                stack.append((group, name))
                if group == "cell":
                    cell = Cell(name.strip())
                    cells[cell.name] = cell
                elif group == "ff" and cell:
                    names = [part.strip() for part in name.split(",")]
                    cell.ff = {"state": names[0], "inverse": names[1]}
                elif group == "type" and not cell:
                    type_name = name.strip()
                continue
            if close:
                if stack:
                    group, name = stack.pop()
                    if group == "cell":
                        cell = None
                continue
            value = value.strip().strip('"').strip()
            where = stack[-1] if stack else (None, None)
            if where[0] == "type" and attribute == "bit_width":
                bus_widths[type_name] = int(value)
            if not cell:
                continue
            if where[0] in ("pin", "bus"):
                pin = where[1]
                if attribute == "direction":
                    cell.directions[pin] = value
                elif attribute == "function":
                    cell.functions[pin] = value
                elif attribute == "bus_type":
                    cell.bus_types[pin] = bus_widths.get(value)
                elif attribute in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
                    cell.enable_pins.append(pin)
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell.clock_pin = pin
            elif where[0] == "ff" and cell.ff is not None:
                cell.ff[attribute] = value
            elif where[0] == "cell" and attribute == "clock_gating_integrated_cell":
                cell.icg = True
    return cells


class Library:
    def __init__(self, paths, bits):
        self.mask = (1 << bits) - 1
        self.cells = read_liberty(paths)
        if not self.cells:
            fail("no cell read from the Liberty files")
        for cell in self.cells.values():
            for pin, direction in cell.directions.items():
                if direction == "input":
                    cell.inputs.append(pin)
                elif direction == "output":
                    cell.outputs.append(pin)
            for pin in cell.outputs:
                if pin in cell.functions and not cell.icg:
                    cell.compiled[pin] = compile_function(cell.functions[pin], self.mask)
            if cell.ff:
                for key in ("next_state", "clear", "preset"):
                    if key in cell.ff:
                        cell.compiled[key] = compile_function(cell.ff[key], self.mask)
                if "next_state" not in cell.ff or "clocked_on" not in cell.ff:
                    fail(f"flop {cell.name} has no next_state or clocked_on in Liberty")
                cell.clock_pin = cell.ff["clocked_on"].strip("!() ")
                function, names = cell.compiled["next_state"]
                probe = function(*[self.mask if name == "D" else 0 for name in names])
                cell.ff["inverted"] = probe == 0
            if cell.icg and (not cell.clock_pin or not cell.enable_pins):
                fail(f"clock gate {cell.name} lacks its clock or enable pin attributes")

    def get(self, master):
        return self.cells.get(master)

    def is_macro(self, cell):
        return not cell.ff and not cell.icg and cell.outputs and not all(
            pin in cell.functions for pin in cell.outputs)
