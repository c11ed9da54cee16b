#!/usr/bin/env python3
# Block layout picture
import argparse
import collections
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

TILE_UM = 15.0
CHAR_PIXELS = 8

# unit colours and the instance names that place a cell in a unit
UNITS = [
    ("lane 0", r"g_lane\\?\[0\\?\]", 0x4e79a7),
    ("lane 1", r"g_lane\\?\[1\\?\]", 0xf28e2b),
    ("lane 2", r"g_lane\\?\[2\\?\]", 0x59a14f),
    ("lane 3", r"g_lane\\?\[3\\?\]", 0xb07aa1),
    ("lane 4", r"g_lane\\?\[4\\?\]", 0x76b7b2),
    ("lane 5", r"g_lane\\?\[5\\?\]", 0x9c755f),
    ("input and queue", r"u_input|u_queue|u_dispatch", 0xedc948),
    ("completion and output", r"u_completion|u_output", 0xe15759),
    ("registers and crossings", r"u_apb|u_clk_registers|u_control_crossing|u_status_crossing|u_.*reset", 0xbab0ac),
]
OTHER_COLOUR = 0x808080
SPARE = re.compile(r"^spare_(\d{3})_")
SPARE_COLOUR = 0xffffff
SPARE_MARK_UM = 14.0
PHYSICAL = re.compile(r"tapvpwrvgnd|__fill_|__decap_|__tap")

# pin colours by interface
PIN_GROUPS = [
    ("stream in", r"^s_axis", 0x59a14f),
    ("stream out", r"^m_axis", 0xe15759),
    ("APB", r"^p", 0x4e79a7),
    ("clocks, resets and test", r"^(clk|rst_n|scan|test_mode)", 0xffffff),
]


def parse_lef(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def parse_def(path):
    units = 1000.0
    die = None
    components = []
    pins = []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = [number / units for number in numbers]
            elif words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components.append((words[1], words[2], float(match.group(1)) / units,
                                       float(match.group(2)) / units, match.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "special": "SPECIAL" in words}
                    pins.append(pin)
                if pin is not None:
                    layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                    if layer and "layer" not in pin:
                        pin["layer"] = layer.group(1)
                        pin["box"] = [float(layer.group(i)) / units for i in range(2, 6)]
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if place:
                        pin["at"] = (float(place.group(1)) / units, float(place.group(2)) / units)
    if die is None:
        sys.exit("layout picture: no DIEAREA in the DEF")
    return die, components, pins


def net_segments(path, names):
    """Returns the straight wire segments of the named nets, in microns."""
    units = 1000.0
    segments = []
    inside = False
    current = None
    point = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "NETS":
                inside = True
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            elif inside and words[0] == "-":
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in names else None
            if not inside or current is None:
                continue
            for piece in re.split(r"(?:ROUTED|NEW) ", line)[1:]:
                points = point.findall(piece)
                last = None
                for x, y in points:
                    if last is not None:
                        x = last[0] if x == "*" else float(x) / units
                        y = last[1] if y == "*" else float(y) / units
                    else:
                        x, y = float(x) / units, float(y) / units
                    if last is not None and (x, y) != last:
                        segments.append((last[0], last[1], x, y))
                    last = (x, y)
    return segments


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if re.match(pattern, name):
            return index
    return None


def shade(colour, level):
    # scale a colour from a dark grey at no cells to full at the busiest tiles
    base = 0x18
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [int(base + (channel - base) * level) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--nets", help="file of net names whose wires are drawn over the layout")
    parser.add_argument("--nets-label", default="changed nets", help="legend entry of those wires")
    args = parser.parse_args()

    sizes = parse_lef(args.lef)
    die, components, pins = parse_def(args.def_file)
    print(f"layout picture: {len(components)} components, {len(pins)} pins")
    x0, y0, x1, y1 = die
    columns = int((x1 - x0) / TILE_UM) + 1
    rows = int((y1 - y0) / TILE_UM) + 1

    # sum cell area and unit votes by tile
    area = collections.defaultdict(float)
    votes = collections.defaultdict(collections.Counter)
    macros = []
    spares = collections.defaultdict(list)
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        spare = SPARE.match(name)
        if spare:
            spares[spare.group(1)].append((x, y, x + width, y + height))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width > 50 and height > 50:
            macros.append((name.replace("\\", ""), master, x, y, width, height))
            continue
        if PHYSICAL.search(master):
            continue
        tile = (int((x + width / 2 - x0) / TILE_UM), int((y + height / 2 - y0) / TILE_UM))
        area[tile] += width * height
        unit = unit_of(name)
        if unit is not None:
            votes[tile][unit] += 1
    if missing:
        sys.exit(f"layout picture: no LEF size for {len(missing)} masters, e.g. {sorted(missing)[0]}")

    # spread unit votes to tiles that hold only unnamed logic
    for _ in range(6):
        grown = {}
        for (column, row) in area:
            if votes.get((column, row)):
                continue
            near = collections.Counter()
            for dc in (-1, 0, 1):
                for dr in (-1, 0, 1):
                    near.update(votes.get((column + dc, row + dr), {}))
            if near:
                grown[(column, row)] = near
        if not grown:
            break
        for tile, near in grown.items():
            votes[tile] = collections.Counter({near.most_common(1)[0][0]: 1})

    # The viewer draws text at a fixed pixel size from its lower left corner.
    scale = ((x1 - x0) + 200) / args.width

    # draw into a layout, one layer per colour
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    colours = {}

    def layer_for(colour, kind):
        key = (colour, kind)
        if key not in colours:
            colours[key] = len(colours) + 1
        return layout.layer(colours[key], 0)

    tile_area = TILE_UM * TILE_UM
    for tile, cell_area in area.items():
        density = min(cell_area / tile_area, 1.0)
        level = round(min(density / 0.8, 1.0) * 4) / 4
        unit = votes[tile].most_common(1)[0][0] if votes.get(tile) else None
        colour = UNITS[unit][2] if unit is not None else OTHER_COLOUR
        box = db.DBox(x0 + tile[0] * TILE_UM, y0 + tile[1] * TILE_UM,
                      x0 + (tile[0] + 1) * TILE_UM, y0 + (tile[1] + 1) * TILE_UM)
        top.shapes(layer_for(shade(colour, max(level, 0.15)), "fill")).insert(box)

    for name, master, x, y, width, height in macros:
        top.shapes(layer_for(0x3a3a3a, "block")).insert(db.DBox(x, y, x + width, y + height))
        top.shapes(layer_for(0xdddddd, "macro")).insert(db.DBox(x, y, x + width, y + height))
        label = re.sub(r"g_lane\[(\d)\]\.u_lane\.u_(\w+)_memory\.u_macro", r"lane \1 \2", name)
        label = label.replace("u_completion.u_", "").replace(".u_macro", "").replace("u_queue.u_ram", "queue")
        label = label.replace("_bank", " bank")
        top.shapes(layer_for(0xffffff, "text")).insert(
            db.DText(label, x + width / 2 - len(label) * CHAR_PIXELS / 2 * scale, y + height / 2 - 6 * scale))

    # Each spare group gets a mark larger than itself, since a group is about a pixel tall.
    for boxes in spares.values():
        middle_x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        middle_y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        half = SPARE_MARK_UM / 2
        top.shapes(layer_for(SPARE_COLOUR, "spare")).insert(
            db.DBox(middle_x - half, middle_y - half, middle_x + half, middle_y + half))
    print(f"layout picture: {len(spares)} spare groups marked")

    pin_length = 40.0
    for pin in pins:
        if pin["special"] or "at" not in pin:
            continue
        px, py = pin["at"]
        colour = OTHER_COLOUR
        for _, pattern, group_colour in PIN_GROUPS:
            if re.match(pattern, pin["name"]):
                colour = group_colour
                break
        if py <= y0 + 1:
            box = db.DBox(px - 2, y0 - pin_length, px + 2, y0)
        elif py >= y1 - 1:
            box = db.DBox(px - 2, y1, px + 2, y1 + pin_length)
        elif px <= x0 + 1:
            box = db.DBox(x0 - pin_length, py - 2, x0, py + 2)
        else:
            box = db.DBox(x1, py - 2, x1 + pin_length, py + 2)
        top.shapes(layer_for(colour, "pin")).insert(box)

    top.shapes(layer_for(0xffffff, "outline")).insert(db.DBox(x0, y0, x1, y1))

    # The wires are drawn 4 um wide, so that they show at this scale.
    drawn_nets = []
    if args.nets:
        with open(args.nets) as handle:
            names = {line.strip().replace("\\", "") for line in handle if line.strip()}
        segments = net_segments(args.def_file, names)
        for sx0, sy0, sx1, sy1 in segments:
            box = db.DBox(min(sx0, sx1) - 2, min(sy0, sy1) - 2, max(sx0, sx1) + 2, max(sy0, sy1) + 2)
            top.shapes(layer_for(0xffff00, "wire")).insert(box)
        drawn_nets = [(args.nets_label, 0xffff00)]
        print(f"layout picture: {len(segments)} wire segments of {len(names)} nets drawn")

    # legend below the block
    legend_y = y0 - 120
    entries = [(label, colour) for label, _, colour in UNITS if any(
        votes[tile] and UNITS[votes[tile].most_common(1)[0][0]][0] == label for tile in votes)]
    if spares:
        entries.append(("spare cell groups", SPARE_COLOUR))
    entries += drawn_nets
    entries += [(f"pins: {label}", colour) for label, _, colour in PIN_GROUPS]
    step = (x1 - x0) / 4
    for index, (label, colour) in enumerate(entries):
        lx = x0 + (index % 4) * step
        ly = legend_y - (index // 4) * 70
        top.shapes(layer_for(colour, "legend")).insert(db.DBox(lx, ly, lx + 40, ly + 40))
        top.shapes(layer_for(0xffffff, "text")).insert(db.DText(label, lx + 60, ly - 8 * scale))

    with tempfile.TemporaryDirectory() as folder:
        stream = os.path.join(folder, "picture.oas")
        layout.write(stream)
        view = lay.LayoutView()
        view.set_config("background-color", "#000000")
        view.set_config("default-text-size", "30")
        view.set_config("grid-visible", "false")
        view.load_layout(stream, False)
        view.clear_layers()
        for (colour, kind), number in colours.items():
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if kind in ("macro", "outline", "text") else 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.zoom_fit()
        height = int(args.width * ((y1 - y0) + 400) / ((x1 - x0) + 200))
        view.save_image(args.out, args.width, height)
    print(f"layout picture: wrote {args.out}")


if __name__ == "__main__":
    main()
