#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Targets of the specification
MAX_DIE_AREA = 7.0e6
ASPECT_RANGE = (1.9, 2.1)
MIN_CHANNEL = 35.0
NORTH_CHANNEL = 40.0
NORTH_PIN_REACH = 40.0
SCAN_CHAINS = 8
SPARE_REACH = 100.0
TOP_SIGNAL_LAYER = "met4"
ALLOWED_ORIENTATIONS = {"N", "S", "FN", "FS"}
SOUTH_PREFIXES = ("s_axis_", "m_axis_")
# Stream pins keep release 1.0's places from the west end of the die, for the neighbours.
STREAM_STARTS = {"s_axis_tdata[0]": 49.91, "m_axis_tdata[0]": 812.13}
PIN_TOLERANCE = 0.01
# Faces of the banks' write data, read data and write select, by arrangement: in the south
# band both read ports face the m_axis pins and the selects face the gap between the banks;
# in a west column both write ports face the gap and the read data leaves outward.
BANK_FACES = {
    "south_band": ({"dout1": "S", "csb0": "E"}, {"dout1": "S", "csb0": "W"}),
    "west_column": ({"din0": "N", "dout1": "S"}, {"din0": "S", "dout1": "N"}),
}
NORTH_PORTS = re.compile(
    r"^(clk|pclk|rst_n|presetn|paddr|pwdata|prdata|psel|penable|pwrite|pready|pslverr"
    r"|test_mode|scan_en|scan_in|scan_out)(\[\d+\])?$"
)
METAL_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
UNCOUNTED = re.compile(r"__(fill|decap)\w*_\d+$")
SPARE_NAME = re.compile(r"^spare_(\d{3})_([a-z0-9]+)_(\d+)$")


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        if not passed:
            self.failed += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def read_settings(folder, level):
    """Source the Tcl settings files and return their plain variables. Each file reads the
    level's own file of the same name after it, where FLOW_LEVEL names a level."""
    files = [str(path) for path in sorted(Path(folder).glob("*.tcl"))]
    if not files:
        raise RuntimeError(f"no settings in {folder}")
    if level and not (Path(folder) / level).is_dir():
        raise RuntimeError(f"no settings of the level {level} in {folder}")
    environment = dict(os.environ, FLOW_LEVEL=level)
    script = (
        "foreach file $argv {source $file}\n"
        "foreach name [lsort [info vars]] {\n"
        "  if {![array exists $name] && $name ni {argv argv0 argc file name tcl_interactive}} {\n"
        "    puts [list $name [string map {\\n { }} [set $name]]]\n"
        "  }\n"
        "}\n"
    )
    result = subprocess.run(["tclsh", "/dev/stdin", *files], input=script, capture_output=True, text=True,
                            env=environment)
    if result.returncode != 0:
        raise RuntimeError(f"settings did not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\S+) (.*)$", line)
        if match:
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[match.group(1)] = value
    return settings


def read_lef(path, sizes, pins, repeaters, outputs):
    """Collect each macro's size, the centre of its first shape of each signal pin, the
    input and output of each cell that has one of each, and every cell's outputs."""
    text = Path(path).read_text()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = macro.group(1), macro.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not size:
            continue
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        centres = {}
        directions = {"INPUT": [], "OUTPUT": []}
        for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
            if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            if direction and direction.group(1) in directions:
                directions[direction.group(1)].append(pin.group(1))
            rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
            if rect:
                x0, y0, x1, y1 = map(float, rect.groups())
                centres[pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
        pins[name] = centres
        outputs[name] = directions["OUTPUT"]
        if len(directions["INPUT"]) == 1 and len(directions["OUTPUT"]) == 1:
            repeaters[name] = (directions["INPUT"][0], directions["OUTPUT"][0])


def def_statements(lines, section):
    """Yield the statements ('- ...;') of one DEF section."""
    inside = False
    statement = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if re.match(rf"^{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            return
        if stripped.startswith("-") and statement:
            yield " ".join(statement)
            statement = []
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    lines = Path(path).read_text().splitlines()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "routed_layers": set()}
    units = 1000.0
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
            design["die"] = (min(numbers[0::2]) / units, min(numbers[1::2]) / units,
                             max(numbers[0::2]) / units, max(numbers[1::2]) / units)
        elif stripped.startswith("ROW "):
            design["rows"].append(stripped)
        elif stripped.startswith("COMPONENTS"):
            break
    for statement in def_statements(lines, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        design["components"][clean(words[1])] = {
            "master": words[2],
            "place": (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None,
            "status": place.group(1) if place else None,
        }
    for statement in def_statements(lines, "PINS"):
        words = statement.split()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        design["pins"][clean(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    for statement in def_statements(lines, "NETS"):
        words = statement.split()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design["nets"][clean(words[1])] = [(clean(inst), clean(pin)) for inst, pin in connections]
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement):
            design["routed_layers"].add(layer)
    design["units"] = units
    return design


def core_box(design):
    """Bounding box of the placement rows, in microns."""
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        words = row.split()
        x, y = float(words[3]), float(words[4])
        count_x = int(words[words.index("DO") + 1])
        count_y = int(words[words.index("BY") + 1])
        step_x = float(words[words.index("STEP") + 1])
        step_y = float(words[words.index("STEP") + 2])
        site_width = step_x if count_x > 1 else 0.46 * units
        height = step_y * count_y if count_y > 1 else 2.72 * units
        boxes.append((x, y, x + max(step_x * count_x, site_width), y + height))
    if not boxes:
        raise RuntimeError("the DEF has no rows")
    return tuple(value / units for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                             max(b[2] for b in boxes), max(b[3] for b in boxes)))


def oriented(point, size, orientation):
    """Move a point of a master into its placed frame; returns the point and the placed size."""
    x, y = point
    width, height = size
    table = {
        "N": ((x, y), (width, height)),
        "S": ((width - x, height - y), (width, height)),
        "FN": ((width - x, y), (width, height)),
        "FS": ((x, height - y), (width, height)),
        "W": ((height - y, x), (height, width)),
        "E": ((y, width - x), (height, width)),
        "FW": ((y, x), (height, width)),
        "FE": ((height - y, width - x), (height, width)),
    }
    return table[orientation]


def face(point, size):
    x, y = point
    width, height = size
    distances = {"W": x, "E": width - x, "S": y, "N": height - y}
    return min(distances, key=distances.get)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_outline(report, design, core, settings, sizes):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check("die area", width * height < MAX_DIE_AREA,
                 f"{width:.1f} x {height:.1f} um = {width * height / 1e6:.3f} mm2 (under {MAX_DIE_AREA / 1e6:.0f})")
    aspect = width / height
    report.check("die aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1] and width > height,
                 f"{aspect:.3f}, long side south (target {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if UNCOUNTED.search(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    limit = float(settings.get("utilization_limit", 0))
    utilization = 100.0 * used / core_area
    report.check("utilization", not unknown and 0 < utilization <= limit,
                 f"{utilization:.1f}% of a {core_area / 1e6:.3f} mm2 core (cells, taps and macros; limit {limit:.0f}%)"
                 + (f"; masters without LEF: {sorted(unknown)[:5]}" if unknown else ""))


def find_macros(design, settings, sizes, pins):
    """Sort the SRAMs into planes and rings by lane, banks and queue."""
    plane_master = settings["plane_master"]
    ring_master = settings["ring_master"]
    macros = {name: component for name, component in design["components"].items()
              if component["master"] in (plane_master, ring_master, settings["queue_master"])}
    planes = {name: c for name, c in macros.items() if c["master"] == plane_master}
    levels = {name: re.split(r"[./]", name) for name in macros}
    # The lane is the first level of the path at which the plane memories differ, or that has a number.
    lane_level = None
    if planes:
        first = levels[next(iter(planes))]
        for level in range(len(first)):
            if any(len(levels[name]) <= level or levels[name][level] != first[level] for name in planes):
                lane_level = level
                break
        if lane_level is None and len(planes) == 1:
            lane_level = next((level for level, part in enumerate(first) if re.search(r"\d", part)), None)
    lanes = {}
    for name in planes:
        if lane_level is None:
            continue
        number = re.search(r"(\d+)\D*$", levels[name][lane_level])
        if number:
            lanes[name] = int(number.group(1))
    rings = {}
    for name, component in macros.items():
        if component["master"] != ring_master or lane_level is None:
            continue
        for plane, lane in lanes.items():
            if levels[name][:lane_level + 1] == levels[plane][:lane_level + 1]:
                rings[name] = lane
    return macros, lanes, rings


def macro_box(component, sizes):
    x, y, orientation = component["place"]
    _, size = oriented((0, 0), sizes[component["master"]], orientation)
    return (x, y, x + size[0], y + size[1])


def check_macros(report, design, core, settings, sizes, pins):
    macros, lanes, rings = find_macros(design, settings, sizes, pins)
    count = {kind: sum(1 for c in macros.values() if c["master"] == settings[kind])
             for kind in ("plane_master", "ring_master", "queue_master")}
    expected_lanes = len(lanes)
    report.check("macro count",
                 expected_lanes > 0 and count["ring_master"] == expected_lanes + 2 and count["queue_master"] == 1
                 and len(rings) == expected_lanes,
                 f"{count['plane_master']} planes, {len(rings)} rings, {count['ring_master'] - len(rings)} banks, "
                 f"{count['queue_master']} queue")
    unplaced = [name for name, c in macros.items() if c["place"] is None]
    report.check("macros placed", not unplaced, f"{len(macros) - len(unplaced)} of {len(macros)}")
    placed = {name: c for name, c in macros.items() if c["place"] is not None}

    bad = [f"{name} {c['place'][2]}" for name, c in placed.items() if c["place"][2] not in ALLOWED_ORIENTATIONS]
    report.check("macro orientation", not bad, "R0 or mirrored only" + (f"; not so: {bad}" if bad else ""))

    grid = [name for name, c in placed.items()
            if abs(c["place"][0] * 200 - round(c["place"][0] * 200)) > 1e-6
            or abs(c["place"][1] * 200 - round(c["place"][1] * 200)) > 1e-6]
    report.check("manufacturing grid", not grid, "macro origins on 0.005 um" + (f"; off: {grid}" if grid else ""))

    # channels on every side with pins
    boxes = {name: macro_box(c, sizes) for name, c in placed.items()}
    narrow = []
    smallest = None
    for name, component in placed.items():
        x, y, orientation = component["place"]
        master = component["master"]
        faces = set()
        for point in pins[master].values():
            moved, size = oriented(point, sizes[master], orientation)
            faces.add(face(moved, size))
        x0, y0, x1, y1 = boxes[name]
        for side in sorted(faces):
            gaps = []
            if side == "N":
                gaps.append(core[3] - y1)
            elif side == "S":
                gaps.append(y0 - core[1])
            elif side == "E":
                gaps.append(core[2] - x1)
            else:
                gaps.append(x0 - core[0])
            for other, (u0, v0, u1, v1) in boxes.items():
                if other == name:
                    continue
                if side in "NS" and u0 < x1 and u1 > x0:
                    gap = v0 - y1 if side == "N" else y0 - v1
                elif side in "EW" and v0 < y1 and v1 > y0:
                    gap = u0 - x1 if side == "E" else x0 - u1
                else:
                    continue
                if gap >= 0 or min(x1, u1) > max(x0, u0) and min(y1, v1) > max(y0, v0):
                    gaps.append(gap)
            channel = min(gaps)
            smallest = channel if smallest is None else min(smallest, channel)
            if channel < MIN_CHANNEL - 1e-6:
                narrow.append(f"{name} {side} {channel:.1f} um")
    report.check("pin-side channels", not narrow and smallest is not None,
                 f"narrowest {smallest if smallest is not None else float('nan'):.1f} um (at least {MIN_CHANNEL:.0f})"
                 + (f"; narrow: {narrow[:6]}" if narrow else ""))

    north = [(name, core[3] - boxes[name][3]) for name in rings if name in boxes]
    short = [f"{name} {gap:.1f} um" for name, gap in north if gap < NORTH_CHANNEL - 1e-6]
    report.check("north channel", north and not short,
                 f"rings {min((gap for _, gap in north), default=float('nan')):.1f} um or more below the core's "
                 f"north edge (at least {NORTH_CHANNEL:.0f})" + (f"; short: {short}" if short else ""))

    # pin faces
    wrong = []
    for name, lane in sorted(lanes.items(), key=lambda item: item[1]):
        if name not in placed:
            continue
        wrong += pin_faces(name, placed[name], sizes, pins, {"din0": "S", "wmask0": "S", "dout1": "N"})
    for name, lane in sorted(rings.items(), key=lambda item: item[1]):
        if name not in placed:
            continue
        wrong += pin_faces(name, placed[name], sizes, pins, {"din0": "N", "wmask0": "N", "dout1": "S"})
    report.check("macro pin faces", not wrong and lanes,
                 "plane port 0 south toward the loaders and port 1 north, ring port 1 south toward the lane "
                 "logic and port 0 north" + (f"; wrong: {wrong[:6]}" if wrong else ""))

    # The banks are taken from the west or from the south, as their arrangement sets them.
    arrangement = settings.get("shared_arrangement", "south_band")
    banks = sorted((name for name, c in placed.items() if c["master"] == settings["ring_master"] and name not in rings),
                   key=lambda name: boxes[name][1] if arrangement == "west_column" else boxes[name][0])
    wrong = []
    if arrangement not in BANK_FACES or len(banks) != 2:
        wrong.append(f"{len(banks)} banks placed in the arrangement {arrangement}")
    else:
        for name, wanted in zip(banks, BANK_FACES[arrangement]):
            wrong += pin_faces(name, placed[name], sizes, pins, wanted)
    report.check("bank pin faces", not wrong,
                 f"{arrangement}: " + ("read ports south, write selects facing each other" if arrangement == "south_band"
                                       else "write ports facing each other, read ports outward")
                 + (f"; wrong: {wrong[:4]}" if wrong else ""))
    return boxes, rings


def pin_faces(name, component, sizes, pins, wanted):
    master = component["master"]
    orientation = component["place"][2]
    wrong = []
    for bus, side in wanted.items():
        for pin, point in pins[master].items():
            if re.sub(r"\[\d+\]$", "", pin) != bus:
                continue
            moved, size = oriented(point, sizes[master], orientation)
            if face(moved, size) != side:
                wrong.append(f"{name} {pin} faces {face(moved, size)}")
                break
    return wrong


def ring_channels(boxes, rings, core):
    """The gaps between the rings, and between the outer rings and the core's ends."""
    spans = sorted((boxes[name][0], boxes[name][2]) for name in rings if name in boxes)
    edges = [core[0]] + [value for span in spans for value in span] + [core[2]]
    return [(edges[index], edges[index + 1]) for index in range(0, len(edges), 2)] if spans else []


def check_pins(report, design, core, boxes, rings):
    x0, y0, x1, y1 = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signals.items() if pin["place"] is None]
    report.check("pins placed", not unplaced and signals, f"{len(signals) - len(unplaced)} of {len(signals)} signal pins"
                 + (f"; unplaced: {unplaced[:6]}" if unplaced else ""))

    def edge(pin):
        x, y = pin["place"]
        distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        return min(distances, key=distances.get)

    placed = {name: pin for name, pin in signals.items() if pin["place"] is not None}
    streams = {name: pin for name, pin in placed.items() if name.startswith(SOUTH_PREFIXES)}
    off_south = [name for name, pin in streams.items() if edge(pin) != "south"]
    report.check("stream pins south", streams and not off_south, f"{len(streams)} stream pins"
                 + (f"; elsewhere: {off_south[:6]}" if off_south else ""))

    inputs = [pin["place"][0] for name, pin in streams.items() if name.startswith("s_axis_")]
    outputs = [pin["place"][0] for name, pin in streams.items() if name.startswith("m_axis_")]
    report.check("s_axis west of m_axis", inputs and outputs and max(inputs) < min(outputs),
                 f"s_axis {min(inputs, default=0):.0f} to {max(inputs, default=0):.0f} um, "
                 f"m_axis {min(outputs, default=0):.0f} to {max(outputs, default=0):.0f} um")

    offsets = {name: (pin["place"][0] - x0 if pin["place"] else None) for name, pin in
               ((name, signals.get(name, {"place": None})) for name in STREAM_STARTS)}
    moved = [f"{name} at {offset if offset is None else round(offset, 3)}" for name, offset in offsets.items()
             if offset is None or abs(offset - STREAM_STARTS[name]) > PIN_TOLERANCE]
    report.check("stream pin places", not moved,
                 ", ".join(f"{name} at {place:.2f} um" for name, place in STREAM_STARTS.items()) + " from the west end"
                 + (f"; elsewhere: {moved}" if moved else ""))

    buses = {}
    for name, pin in streams.items():
        buses.setdefault(re.sub(r"\[\d+\]$", "", name), []).append((bus_index(name), pin["place"][0]))
    unordered = [bus for bus, bits in buses.items()
                 if [x for _, x in sorted(bits)] != sorted(x for _, x in bits)]
    report.check("stream bit order", not unordered, "every stream bus runs from bit 0 in the west"
                 + (f"; not so: {unordered}" if unordered else ""))

    northern = {name: pin for name, pin in placed.items() if NORTH_PORTS.match(name)}
    off_north = [name for name, pin in northern.items() if edge(pin) != "north"]
    report.check("clock, APB and scan pins north", northern and not off_north, f"{len(northern)} pins"
                 + (f"; elsewhere: {off_north[:6]}" if off_north else ""))
    channels = ring_channels(boxes, rings, core)
    far = [name for name, pin in northern.items()
           if not any(west - NORTH_PIN_REACH <= pin["place"][0] <= east + NORTH_PIN_REACH for west, east in channels)]
    report.check("north pins by the ring channels", channels and not far,
                 f"each within {NORTH_PIN_REACH:.0f} um of one of {len(channels)} ring channels"
                 + (f"; farther: {far[:6]}" if far else ""))

    top = METAL_ORDER.index(TOP_SIGNAL_LAYER)
    high = [f"{name} {pin['layer']}" for name, pin in signals.items()
            if pin["layer"] in METAL_ORDER and METAL_ORDER.index(pin["layer"]) > top or pin["layer"] is None]
    routed = sorted(layer for layer in design["routed_layers"] if layer in METAL_ORDER and METAL_ORDER.index(layer) > top)
    report.check("signal pin layers", not high and not routed, f"signal pins and wires on {TOP_SIGNAL_LAYER} or below"
                 + (f"; above: {high[:6]} {routed}" if high or routed else ""))


def check_layer_settings(report, settings):
    top = METAL_ORDER.index(TOP_SIGNAL_LAYER)
    problems = []
    for name in ("signal_layers", "clock_layers", "pin_layer"):
        value = settings.get(name)
        if value is None:
            problems.append(f"{name} missing")
            continue
        for layer in re.split(r"[-\s]+", value.strip()):
            if layer not in METAL_ORDER or METAL_ORDER.index(layer) > top:
                problems.append(f"{name} = {value}")
    for name, least in (("channel_min", MIN_CHANNEL), ("north_channel", NORTH_CHANNEL)):
        if float(settings.get(name, 0)) < least:
            problems.append(f"{name} = {settings.get(name)} under {least:.0f}")
    if int(settings.get("scan_chains", 0)) != SCAN_CHAINS:
        problems.append(f"scan_chains = {settings.get('scan_chains')}")
    report.check("flow settings", not problems, "routing layers, channels and chains as targeted"
                 + (f"; {problems}" if problems else ""))


def check_scan(report, design, repeaters):
    components = design["components"]
    nets = design["nets"]
    pin_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = net
    loads = {}
    for net, connections in nets.items():
        loads[net] = connections
    flops = {name for name, c in components.items() if re.search(r"__sdf\w+_\d+$", c["master"])}

    def reached(net, seen):
        """Input pins and ports that a net reaches through repeaters."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
                continue
            master = components.get(inst, {}).get("master", "")
            if master in repeaters and pin == repeaters[master][0]:
                following = pin_of.get((inst, repeaters[master][1]))
                if following and following not in seen:
                    seen.add(following)
                    found += reached(following, seen)
            else:
                found.append((inst, pin))
        return found

    lengths = []
    problems = []
    covered = set()
    for chain in range(SCAN_CHAINS):
        start = pin_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            problems.append(f"scan_in[{chain}] has no net")
            continue
        net = start
        length = 0
        while True:
            targets = reached(net, {net})
            followers = [inst for inst, pin in targets if pin == "SCD" and inst in flops]
            if len(followers) > 1:
                problems.append(f"chain {chain} forks after {length} flops")
                break
            if not followers:
                if ("PIN", f"scan_out[{chain}]") not in targets:
                    problems.append(f"chain {chain} stops after {length} flops short of scan_out[{chain}]")
                break
            flop = followers[0]
            if flop in covered:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            covered.add(flop)
            length += 1
            net = pin_of.get((flop, "Q"))
            if net is None:
                problems.append(f"chain {chain} stops at {flop}, whose Q drives nothing")
                break
        lengths.append(length)
    if len(flops) != len(covered):
        problems.append(f"{len(flops) - len(covered)} of {len(flops)} scan flops in no chain")
    balanced = lengths and max(lengths) - min(lengths) <= 1
    spares = sum(1 for flop in flops if flop.startswith("spare_"))
    report.check("scan chains", not problems and balanced and len(lengths) == SCAN_CHAINS and flops,
                 f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"{len(flops)} scan flops, {spares} of them spares" + (f"; {problems[:4]}" if problems else ""))
    return covered


def clock_root(design, pin_of, net, repeaters):
    """Follow a net through cells with one input and one output while it has a single load,
    as the flow does from the clock port to the net that the spare flops take."""
    seen = {net}
    while True:
        loads = [(inst, pin) for inst, pin in design["nets"].get(net, []) if inst != "PIN"]
        if len(loads) != 1:
            return net
        inst, pin = loads[0]
        master = design["components"].get(inst, {}).get("master")
        following = pin_of.get((inst, repeaters[master][1])) if master in repeaters and repeaters[master][0] == pin else None
        if following is None or following in seen:
            return net
        seen.add(following)
        net = following


def spare_clocks(design, settings, repeaters, outputs):
    """The nets that spare flops may take: clk behind any port buffer, and the output of the
    test clock mux. A missing net is None."""
    pin_of = {}
    for name, connections in design["nets"].items():
        for inst, pin in connections:
            pin_of[(inst, pin)] = name
    clock = pin_of.get(("PIN", settings["spare_clock_port"]))
    if clock is not None:
        clock = clock_root(design, pin_of, clock, repeaters)
    mux = settings["spare_pclk_mux"]
    pclk = None
    component = design["components"].get(mux)
    if component is not None:
        for pin in outputs.get(component["master"], []):
            pclk = pin_of.get((mux, pin), pclk)
    return clock, pclk


def check_spares(report, design, settings, sizes, macro_boxes, chained, repeaters, outputs):
    """Every spare group complete, fixed, off the macro halos, with its flops on a chain and
    clocked by clk or pclk."""
    words = settings["spare_cells"].split()
    if len(words) % 3:
        raise ValueError(f"spare_cells is not a list of kind, master and count: {settings['spare_cells']}")
    content = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        for index in range(1, int(count) + 1):
            content[f"{kind}_{index}"] = master
    content[f"{settings['spare_tie_kind']}_1"] = settings["spare_tie_master"]
    halo = float(settings["macro_halo"])
    clock, pclk = spare_clocks(design, settings, repeaters, outputs)
    clock_pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "CLK" and inst.startswith("spare_"):
                clock_pins[inst] = net

    problems = []
    if clock is None:
        problems.append(f"no net on port {settings['spare_clock_port']}")
    if pclk is None:
        problems.append(f"no net on the output of {settings['spare_pclk_mux']}")
    flops = {"clk": 0, "pclk": 0}
    groups = {}
    area = 0.0
    for name, component in sorted(design["components"].items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name} is not a spare name")
            continue
        group, member = match.group(1), f"{match.group(2)}_{match.group(3)}"
        groups.setdefault(group, set()).add(member)
        master = component["master"]
        if content.get(member) != master:
            problems.append(f"{name} is a {master}, expected {content.get(member, 'no such member')}")
        if component["status"] != "FIXED":
            problems.append(f"{name} is {component['status'] or 'unplaced'}, not fixed")
            continue
        if master not in sizes:
            problems.append(f"{name} is a {master}, which has no LEF size")
            continue
        x, y, _ = component["place"]
        width, height = sizes[master]
        area += width * height
        for macro, (x0, y0, x1, y1) in macro_boxes.items():
            if x < x1 + halo and x0 - halo < x + width and y < y1 + halo and y0 - halo < y + height:
                problems.append(f"{name} is within {halo:g} um of {macro}")
        if re.search(r"__sdf\w+_\d+$", master):
            net = clock_pins.get(name)
            if net is not None and net == clock:
                flops["clk"] += 1
            elif net is not None and net == pclk:
                flops["pclk"] += 1
            else:
                problems.append(f"{name} is clocked by {net or 'no net'}, not {clock} or {pclk}")
            if name not in chained:
                problems.append(f"{name} is on no scan chain")
    for group, members in sorted(groups.items()):
        missing = sorted(set(content) - members)
        if missing:
            problems.append(f"group {group} lacks {', '.join(missing)}")
    # reach of the groups from the logic
    centres = {}
    for name, component in design["components"].items():
        match = SPARE_NAME.match(name)
        if match and component["place"]:
            centres.setdefault(match.group(1), []).append(component["place"][:2])
    centres = [(sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
               for places in centres.values()]
    distances = []
    for name, component in design["components"].items():
        master = component["master"]
        if (name.startswith("spare_") or component["place"] is None or master not in sizes
                or master in settings.get("sram_masters", "").split() or UNCOUNTED.search(master)
                or "tapvpwrvgnd" in master):
            continue
        x, y = component["place"][:2]
        distances.append(min(((x - u) ** 2 + (y - v) ** 2) ** 0.5 for u, v in centres) if centres else float("inf"))
    distances.sort()
    within = sum(1 for d in distances if d <= SPARE_REACH) / len(distances) if distances else 0.0
    reach = (f"; {100 * within:.1f}% of {len(distances)} logic cells within {SPARE_REACH:.0f} um of a group, "
             f"the farthest {distances[-1]:.0f} um" if distances else "; no logic cells")
    report.check("spare cells", groups and not problems,
                 f"{len(groups)} groups of {len(content)} cells, {area:.0f} um2, spare flops {flops['clk']} on {clock} "
                 f"and {flops['pclk']} on {pclk}" + reach
                 + (f"; {len(problems)} problems: {problems[:4]}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF and the flow settings against the floorplan "
                                     "and scan targets; exit 1 on a failed check, 2 where the checks cannot run.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="folder of the flow's Tcl settings")
    parser.add_argument("--level", default=os.environ.get("FLOW_LEVEL", ""),
                        help="level whose own settings are read after the common ones (default: FLOW_LEVEL)")
    arguments = parser.parse_args()

    report = Report()
    try:
        level = f" with the level {arguments.level}" if arguments.level else ""
        print(f"floorplan check: reading {arguments.settings}{level} and {arguments.def_file}", flush=True)
        settings = read_settings(arguments.settings, arguments.level)
        sizes = {}
        pins = {}
        repeaters = {}
        outputs = {}
        read_lef(settings["cell_lef"], sizes, pins, repeaters, outputs)
        for master in settings["sram_masters"].split():
            read_lef(f"{settings['sram_dir']}/lef/{master}.lef", sizes, pins, repeaters, outputs)
        design = read_def(arguments.def_file)
        core = core_box(design)
        check_layer_settings(report, settings)
        check_outline(report, design, core, settings, sizes)
        boxes, rings = check_macros(report, design, core, settings, sizes, pins)
        check_pins(report, design, core, boxes, rings)
        chained = check_scan(report, design, repeaters)
        check_spares(report, design, settings, sizes, boxes, chained, repeaters, outputs)
    except (OSError, RuntimeError, KeyError, ValueError, IndexError) as error:
        report.check("check ran", False, f"{type(error).__name__}: {error}")
        print("FAIL")
        return 2
    print("FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
