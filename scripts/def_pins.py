# Block pins from a DEF or a LEF abstract

import re
from dataclasses import dataclass, field

EDGES = ("north", "east", "south", "west")
TOLERANCE = 0.0005


class PinError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str
    use: str
    shapes: list = field(default_factory=list)

    def layers(self):
        return sorted({layer for layer, _ in self.shapes})

    def is_supply(self):
        return self.use in ("POWER", "GROUND")


@dataclass
class Block:
    name: str
    width: float
    height: float
    pins: dict
    blockages: dict = field(default_factory=dict)

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items() if not pin.is_supply()}

    def supply_pins(self):
        return {name: pin for name, pin in self.pins.items() if pin.is_supply()}

    def edge(self, pin):
        """Return the one edge that every shape of the pin touches."""
        edges = set()
        for _, (x0, y0, x1, y1) in pin.shapes:
            touched = []
            if abs(y1 - self.height) < TOLERANCE:
                touched.append("north")
            if abs(x1 - self.width) < TOLERANCE:
                touched.append("east")
            if abs(y0) < TOLERANCE:
                touched.append("south")
            if abs(x0) < TOLERANCE:
                touched.append("west")
            if len(touched) != 1:
                raise PinError(f"pin {pin.name}: a shape touches {len(touched)} edges, expected one")
            edges.add(touched[0])
        if len(edges) != 1:
            raise PinError(f"pin {pin.name}: shapes on {len(edges)} edges")
        return edges.pop()

    def position(self, pin):
        """Return the centre of the pin along its edge, from the west or south end."""
        edge = self.edge(pin)
        _, (x0, y0, x1, y1) = pin.shapes[0]
        if edge in ("north", "south"):
            return (x0 + x1) / 2
        return (y0 + y1) / 2


# DEF

def orient(x, y, orientation):
    """Turn a point of a pin shape by the pin's orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }
    if orientation not in turns:
        raise PinError(f"unknown orientation {orientation}")
    return turns[orientation]


def section(text, keyword):
    match = re.search(rf"^\s*{keyword}\s+\d+\s*;(.*?)^\s*END\s+{keyword}\b", text, re.M | re.S)
    if not match:
        raise PinError(f"no {keyword} section")
    return match.group(1)


def read_def(path):
    text = open(path, errors="replace").read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not (design and units and die):
        raise PinError(f"{path}: DESIGN, UNITS or a rectangular DIEAREA is missing")
    scale = float(units.group(1))
    die_x0, die_y0, die_x1, die_y1 = (int(value) for value in die.groups())

    pins = {}
    for statement in section(text, "PINS").split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise PinError(f"{path}: unparsed pin statement: {' '.join(tokens[:8])}")
        name = tokens[1]
        direction = use = None
        boxes = []
        for index, token in enumerate(tokens):
            if token == "DIRECTION":
                direction = tokens[index + 1]
            elif token == "USE":
                use = tokens[index + 1]
            elif token == "LAYER":
                # skip MASK, SPACING and DESIGNRULEWIDTH to the first point
                start = tokens.index("(", index)
                corners = tokens[start:start + 8]
                if [corners[0], corners[3], corners[4], corners[7]] != ["(", ")", "(", ")"]:
                    raise PinError(f"{path}: pin {name}: unparsed layer shape")
                numbers = [int(value) for value in corners[1:3] + corners[5:7]]
                boxes.append((tokens[index + 1], numbers))
            elif token in ("FIXED", "PLACED", "COVER"):
                x, y = int(tokens[index + 2]), int(tokens[index + 3])
                turn = tokens[index + 5]
                for layer, (bx0, by0, bx1, by1) in boxes:
                    ax, ay = orient(bx0, by0, turn)
                    bx, by = orient(bx1, by1, turn)
                    shape = (
                        (min(ax, bx) + x - die_x0) / scale, (min(ay, by) + y - die_y0) / scale,
                        (max(ax, bx) + x - die_x0) / scale, (max(ay, by) + y - die_y0) / scale,
                    )
                    pins.setdefault(name, Pin(name, direction or "", use or "SIGNAL")).shapes.append((layer, shape))
                boxes = []
        if boxes:
            raise PinError(f"{path}: pin {name} has shapes and no placement")
        if name not in pins:
            raise PinError(f"{path}: pin {name} has no placed shape")
    return Block(design.group(1), (die_x1 - die_x0) / scale, (die_y1 - die_y0) / scale, pins)


# LEF

def read_lef(path):
    text = open(path, errors="replace").read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        raise PinError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise PinError(f"{path}: macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)) or float(origin.group(2))):
        raise PinError(f"{path}: macro {name} has an origin other than 0 0")

    pins = {}
    for pin_name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", pin_body, re.M)
        pin = Pin(pin_name, direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        pin.shapes = shapes(pin_body, f"{path}: pin {pin_name}")
        pins[pin_name] = pin

    blockages = {}
    for obs_body in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S):
        for layer, shape in shapes(obs_body, f"{path}: OBS"):
            blockages.setdefault(layer, []).append(shape)
    return Block(name, float(size.group(1)), float(size.group(2)), pins, blockages)


def shapes(body, where):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(value) for value in words[1:5]]
            if layer is None or len(numbers) != 4:
                raise PinError(f"{where}: unparsed RECT line: {line.strip()}")
            found.append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
        elif words[0] in ("POLYGON", "VIA", "PATH"):
            raise PinError(f"{where}: {words[0]} shapes are not read")
    return found
