# -----------------------------------------------------------------------------
# views_def.py : die, pins and layers of a routed DEF
# -----------------------------------------------------------------------------

import re
from dataclasses import dataclass, field


class DefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = "INPUT"
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)  # (layer, x1, y1, x2, y2) in database units


@dataclass
class Design:
    name: str
    units: int
    die: tuple
    pins: dict
    layers: set
    masters: set


# Pin shapes are given about the placement point, turned by its orientation.
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
WIRE_LAYER = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\S+)")


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def place(points, origin, orientation):
    turn = ORIENTATIONS.get(orientation)
    if turn is None:
        raise DefError(f"unknown pin orientation {orientation}")
    (x1, y1), (x2, y2) = (turn(x, y) for x, y in points)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def read_pin(statement):
    tokens = statement.split("+")
    name_part = tokens[0].split()
    if len(name_part) != 2 or name_part[0] != "-":
        raise DefError(f"unreadable pin statement: {statement.strip()[:80]}")
    pin = Pin(name_part[1])
    ports = [[[], None]]
    for token in tokens[1:]:
        words = token.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DIRECTION":
            pin.direction = words[1]
        elif keyword == "USE":
            pin.use = words[1]
        elif keyword == "PORT":
            if ports[-1][0] or ports[-1][1]:
                ports.append([[], None])
        elif keyword == "LAYER":
            points = [(int(x), int(y)) for x, y in POINT.findall(token)]
            if len(points) != 2:
                raise DefError(f"pin {pin.name}: unreadable shape on {words[1]}")
            ports[-1][0].append((words[1], points))
        elif keyword in ("POLYGON", "VIA"):
            raise DefError(f"pin {pin.name}: {keyword} shapes are not handled")
        elif keyword in ("PLACED", "FIXED", "COVER"):
            points = POINT.findall(token)
            if len(points) != 1 or len(words) < 5:
                raise DefError(f"pin {pin.name}: unreadable placement")
            ports[-1][1] = ((int(points[0][0]), int(points[0][1])), words[-1])
    for shapes, placement in ports:
        if shapes and placement is None:
            raise DefError(f"pin {pin.name} has a shape without a placement")
        for layer, points in shapes:
            pin.shapes.append((layer, *place(points, *placement)))
    return pin


def read_design(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DefError(f"{path} cannot be read: {error.strerror}")

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not (design and units and die):
        raise DefError(f"{path} lacks its DESIGN, UNITS or DIEAREA line")
    corners = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    if len(corners) != 2:
        raise DefError(f"{path}: the die is not a rectangle")

    pins_text = section(text, "PINS")
    components = section(text, "COMPONENTS")
    if pins_text is None or components is None:
        raise DefError(f"{path} lacks a complete PINS or COMPONENTS section")
    pins = {}
    for statement in pins_text.split(";"):
        if statement.strip():
            pin = read_pin(statement)
            pins[pin.name] = pin

    layers = set()
    for name in ("NETS", "SPECIALNETS"):
        body = section(text, name)
        if body is None:
            raise DefError(f"{path} lacks a complete {name} section")
        layers.update(WIRE_LAYER.findall(body))
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))

    (x1, y1), (x2, y2) = corners
    return Design(design.group(1), int(units.group(1)), (x1, y1, x2, y2), pins, layers, masters)
