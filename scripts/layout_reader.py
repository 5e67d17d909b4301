# -----------------------------------------------------------------------------
# layout_reader.py : DEF and LEF reading in microns
# -----------------------------------------------------------------------------

import math

# Sections skipped whole, up to their END line
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SPECIALNETS", "BLOCKAGES",
                    "REGIONS", "GROUPS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "SLOTS",
                    "BEGINEXT"}

# One-line statements that carry nothing read here
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS",
                      "GCELLGRID", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}

COMPONENT_ATTRIBUTES = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "PROPERTY", "EEQMASTER",
                        "MASKSHIFT", "GENERATE", "FOREIGN"}

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class LayoutError(Exception):
    pass


# =============================================================================
# LEF
# =============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.subclass = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.uses = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items()
                if direction == "INPUT" and self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]

    def outputs(self):
        return [pin for pin, direction in self.pins.items()
                if direction == "OUTPUT" and self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")]


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            macro = pin = None
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO":
                    if len(words) < 2:
                        raise LayoutError(f"{path}:{number}: MACRO without a name")
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == macro.name:
                    if macro.width is None:
                        raise LayoutError(f"{path}:{number}: macro {macro.name} has no SIZE")
                    macro = None
                elif words[0] == "CLASS" and pin is None and not macro.kind:
                    macro.kind = words[1].rstrip(";")
                    macro.subclass = words[2].rstrip(";") if len(words) > 2 and words[2] != ";" else ""
                elif words[0] == "SIZE" and pin is None:
                    try:
                        macro.width, macro.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise LayoutError(f"{path}:{number}: cannot read '{line.strip()}'")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = "INOUT"
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin is not None and words[0] == "DIRECTION":
                    macro.pins[pin] = words[1]
                elif pin is not None and words[0] == "USE":
                    macro.uses[pin] = words[1]
            if macro is not None:
                raise LayoutError(f"{path}: macro {macro.name} has no END")
    return macros


# =============================================================================
# DEF
# =============================================================================

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = None
        self.orient = "N"

    def placed(self):
        return self.status in ("PLACED", "FIXED", "COVER")


class Design:
    def __init__(self):
        self.name = ""
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}
        self.port_net = {}

    def size(self, component, macros):
        macro = macros.get(component.master)
        if macro is None:
            raise LayoutError(f"no LEF macro {component.master} for {component.name}")
        if component.orient in ("E", "W", "FE", "FW"):
            return macro.height, macro.width
        return macro.width, macro.height

    def box(self, component, macros):
        width, height = self.size(component, macros)
        return component.x, component.y, component.x + width, component.y + height

    def centre(self, component, macros):
        x0, y0, x1, y1 = self.box(component, macros)
        return (x0 + x1) / 2, (y0 + y1) / 2

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))


def statements(handle, path):
    """Line number and words of each statement up to its ';'. An END line
    comes alone."""
    words = []
    start = 0
    for number, line in enumerate(handle, 1):
        parts = line.split()
        if not parts or parts[0].startswith("#"):
            continue
        if not words:
            start = number
            if parts[0] == "END":
                yield number, parts
                continue
        for part in parts:
            if part == ";":
                yield start, words
                words = []
            elif part.endswith(";") and not part.startswith('"'):
                words.append(part[:-1])
                yield start, words
                words = []
            else:
                words.append(part)
    if words:
        raise LayoutError(f"{path}:{start}: statement without ';' at the end of the file")


def number(word, path, line):
    try:
        return float(word)
    except ValueError:
        raise LayoutError(f"{path}:{line}: '{word}' is not a number")


def read_def(path, keep_nets=True):
    design = Design()
    declared = {}
    ended = False
    with open(path) as handle:
        stream = statements(handle, path)
        for line, words in stream:
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
                break
            if head in SKIPPED_STATEMENTS:
                continue
            if head == "DESIGN":
                design.name = words[1]
            elif head == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                    raise LayoutError(f"{path}:{line}: cannot read '{' '.join(words)}'")
                design.units = number(words[3], path, line)
            elif head == "DIEAREA":
                points = coordinates(words[1:], design, path, line)
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(read_row(words, design, path, line))
            elif head in SKIPPED_SECTIONS:
                skip_section(stream, head, path)
            elif head == "COMPONENTS":
                declared[head] = int(words[1])
                read_components(stream, design, path)
            elif head == "PINS":
                declared[head] = int(words[1])
                read_pins(stream, design, path)
            elif head == "NETS":
                declared[head] = int(words[1])
                read_nets(stream, design, path, keep_nets)
            else:
                raise LayoutError(f"{path}:{line}: unexpected statement '{head}'")
    if not ended:
        raise LayoutError(f"{path}: no END DESIGN")
    if design.units is None or design.die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    counts = {"COMPONENTS": len(design.components), "PINS": len(design.pins), "NETS": len(design.nets)}
    for section, count in declared.items():
        if counts[section] != count:
            raise LayoutError(f"{path}: {section} declares {count} entries, {counts[section]} read")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise LayoutError(f"{path}: no {section} section")
    return design


def microns(word, design, path, line):
    if design.units is None:
        raise LayoutError(f"{path}:{line}: coordinates ahead of UNITS")
    return number(word, path, line) / design.units


def coordinates(words, design, path, line):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise LayoutError(f"{path}:{line}: cannot read point list '{' '.join(words)}'")
        points.append((microns(words[index + 1], design, path, line), microns(words[index + 2], design, path, line)))
        index += 4
    return points


def read_row(words, design, path, line):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
    if len(words) < 6:
        raise LayoutError(f"{path}:{line}: cannot read '{' '.join(words)}'")
    x, y = microns(words[3], design, path, line), microns(words[4], design, path, line)
    columns, lines, step_x, step_y = 1, 1, 0.0, 0.0
    if len(words) >= 10 and words[6] == "DO" and words[8] == "BY":
        columns, lines = int(words[7]), int(words[9])
        if len(words) >= 13 and words[10] == "STEP":
            step_x, step_y = microns(words[11], design, path, line), microns(words[12], design, path, line)
    elif len(words) != 6:
        raise LayoutError(f"{path}:{line}: cannot read '{' '.join(words)}'")
    return {"name": words[1], "site": words[2], "x": x, "y": y, "orient": words[5],
            "columns": columns, "lines": lines, "step_x": step_x, "step_y": step_y}


def skip_section(stream, head, path):
    for line, words in stream:
        if words[0] == "END" and len(words) > 1 and words[1] == head:
            return
    raise LayoutError(f"{path}: section {head} has no END")


def read_components(stream, design, path):
    for line, words in stream:
        if words[0] == "END":
            if words[1:] != ["COMPONENTS"]:
                raise LayoutError(f"{path}:{line}: '{' '.join(words)}' inside COMPONENTS")
            return
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}:{line}: cannot read component '{' '.join(words)}'")
        component = Component(words[1], words[2])
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                raise LayoutError(f"{path}:{line}: cannot read component {component.name}")
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                point = words[index + 2:index + 6]
                if len(point) != 4 or point[0] != "(" or point[3] != ")" or index + 6 >= len(words) \
                        or words[index + 6] not in ORIENTATIONS:
                    raise LayoutError(f"{path}:{line}: cannot read the place of {component.name}")
                component.status = keyword
                component.x = microns(point[1], design, path, line)
                component.y = microns(point[2], design, path, line)
                component.orient = words[index + 6]
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in COMPONENT_ATTRIBUTES:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise LayoutError(f"{path}:{line}: unknown attribute '{keyword}' of {component.name}")
        if component.name in design.components:
            raise LayoutError(f"{path}:{line}: component {component.name} given twice")
        design.components[component.name] = component
    raise LayoutError(f"{path}: COMPONENTS has no END")


def read_pins(stream, design, path):
    for line, words in stream:
        if words[0] == "END":
            if words[1:] != ["PINS"]:
                raise LayoutError(f"{path}:{line}: '{' '.join(words)}' inside PINS")
            return
        if words[0] != "-" or len(words) < 2:
            raise LayoutError(f"{path}:{line}: cannot read pin '{' '.join(words)}'")
        pin = {"net": None, "direction": "INOUT", "use": "SIGNAL", "special": False}
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] == "NET" and index + 2 < len(words):
                pin["net"] = words[index + 2]
            elif word == "+" and words[index + 1] == "DIRECTION" and index + 2 < len(words):
                pin["direction"] = words[index + 2]
            elif word == "+" and words[index + 1] == "USE" and index + 2 < len(words):
                pin["use"] = words[index + 2]
            elif word == "+" and words[index + 1] == "SPECIAL":
                pin["special"] = True
        design.pins[words[1]] = pin
    raise LayoutError(f"{path}: PINS has no END")


def read_nets(stream, design, path, keep_nets):
    for line, words in stream:
        if words[0] == "END":
            if words[1:] != ["NETS"]:
                raise LayoutError(f"{path}:{line}: '{' '.join(words)}' inside NETS")
            return
        if words[0] != "-" or len(words) < 2:
            raise LayoutError(f"{path}:{line}: cannot read net '{' '.join(words)}'")
        name = words[1]
        if name in design.nets:
            raise LayoutError(f"{path}:{line}: net {name} given twice")
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = index + 1
            while close < len(words) and words[close] != ")":
                close += 1
            if close >= len(words) or close < index + 3:
                raise LayoutError(f"{path}:{line}: cannot read a connection of net {name}")
            owner, pin = words[index + 1], words[index + 2]
            if close > index + 3 and words[index + 3] != "+":
                raise LayoutError(f"{path}:{line}: cannot read a connection of net {name}")
            if owner == "*":
                raise LayoutError(f"{path}:{line}: net {name} connects every component's {pin}, which is not read")
            connections.append((owner, pin))
            index = close + 1
        if index < len(words) and words[index] != "+":
            raise LayoutError(f"{path}:{line}: cannot read net {name} at '{words[index]}'")
        design.nets[name] = connections if keep_nets else None
        for owner, pin in connections:
            if owner == "PIN":
                design.port_net[pin] = name
            else:
                design.pin_net[(owner, pin)] = name
    raise LayoutError(f"{path}: NETS has no END")


def on_row(design, component, macros):
    """True when a component's lower left corner is on a row and the cell
    ends within it."""
    width, _ = design.size(component, macros)
    for row in design.rows:
        for line in range(row["lines"]):
            y = row["y"] + line * row["step_y"]
            end_x = row["x"] + row["columns"] * row["step_x"]
            if abs(component.y - y) < 1e-6 and row["x"] - 1e-6 <= component.x and component.x + width <= end_x + 1e-6:
                return True
    return False


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    if not points:
        return math.nan, math.nan
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)
