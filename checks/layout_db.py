# =============================================================================
# layout_db.py  --  LEF, DEF and netlist readers for the layout checks
# =============================================================================

import re
from collections import defaultdict


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.directions = {}


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = words[1]
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = []
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.directions[pin] = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    box = [float(value) for value in words[1:5]]
                    macro.pins[pin].append((layer, box))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
                        pin = None
    return macros


class Component:
    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = defaultdict(list)
        self.pin_net = {}
        self.special_layers = set()
        self.stripes = []
        self.blockages = []


def _statements(text):
    statement = []
    for word in text.split():
        statement.append(word)
        if word == ";":
            yield statement
            statement = []


def read_def(path):
    design = Design()
    with open(path) as stream:
        text = stream.read()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design.units = float(units.group(1))
    scale = 1.0 / design.units

    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design.die = tuple(int(value) * scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count, rows, step_x, step_y = match.groups()
        design.rows.append((site, int(x) * scale, int(y) * scale, int(count) * int(step_x) * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in _statements(section.group(1) if section else ""):
        if statement[0] != "-":
            continue
        name, master = statement[1], statement[2]
        x = y = None
        orient = "N"
        status = "UNPLACED"
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "FIRM", "COVER") and statement[index - 1] == "+":
                status = word
                x = int(statement[index + 2]) * scale
                y = int(statement[index + 3]) * scale
                orient = statement[index + 5]
        design.components[name] = Component(name, master, x, y, orient, status)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in _statements(section.group(1) if section else ""):
        if statement[0] != "-":
            continue
        pin = {"name": statement[1], "net": None, "direction": None, "layer": None, "x": None, "y": None,
               "rect": None}
        for index, word in enumerate(statement):
            if word == "NET":
                pin["net"] = statement[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = statement[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = statement[index + 1]
                corners = statement[index + 2:index + 10]
                pin["rect"] = tuple(int(corners[position]) * scale for position in (1, 2, 5, 6))
            elif word in ("PLACED", "FIXED", "FIRM") and statement[index - 1] == "+":
                pin["x"] = int(statement[index + 2]) * scale
                pin["y"] = int(statement[index + 3]) * scale
        design.pins[pin["name"]] = pin

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for statement in _statements(section.group(1) if section else ""):
        if statement[0] != "-":
            continue
        net = statement[1]
        index = 2
        while index < len(statement):
            if statement[index] == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                owner, pin = statement[index + 1], statement[index + 2]
                design.nets[net].append((owner, pin))
                design.pin_net[(owner, pin)] = net
                index += 4
            elif statement[index] == "+":
                break
            else:
                index += 1

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section.group(1)))
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)",
                                 section.group(1)):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            design.stripes.append((layer, int(width) * scale) + tuple(int(value) * scale for value in (x1, y1, x2, y2)))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section.group(1)):
            design.blockages.append(tuple(int(value) * scale for value in match.groups()))
    return design


def placed_box(component, macro):
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def placed_point(component, macro, x, y):
    """A point of the master, moved to where the placed instance has it."""
    width, height = macro.width, macro.height
    transform = {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    local_x, local_y = transform[component.orient]
    return component.x + local_x, component.y + local_y


def netlist_masters(path):
    """Instance count by master in a flat structural Verilog netlist."""
    counts = defaultdict(int)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] += 1
    return counts


def tcl_lists(path):
    """Variables of a generated Tcl set-up file: scalars and brace lists."""
    values = {}
    with open(path) as stream:
        text = stream.read()
    for match in re.finditer(r"^set\s+(\w+(?:\(\w+\))?)\s+\{(.*?)\}\s*$", text, re.M | re.S):
        values[match.group(1)] = match.group(2).split()
    for match in re.finditer(r"^set\s+(\w+(?:\(\w+\))?)\s+([^{\s]\S*)\s*$", text, re.M):
        values[match.group(1)] = match.group(2)
    return values


def overlaps(first, second, margin=1e-3):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)
