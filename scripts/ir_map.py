#!/usr/bin/env python3
# IR drop map of a supply net

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_pins import PinError, read_def  # noqa: E402

EMPTY = (48, 48, 48)
# blue, cyan, green, yellow, red
SCALE = [(0, 0, 160), (0, 170, 220), (0, 190, 60), (240, 220, 0), (220, 0, 0)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    index = min(int(fraction), len(SCALE) - 2)
    part = fraction - index
    low, high = SCALE[index], SCALE[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def log_figure(text, label):
    match = re.search(rf"^{label}\s*:\s*(\S+)", text, re.M)
    if not match:
        raise ValueError(f"no '{label}' line in the drop log")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Map of the static drop of one supply net, from the sign-off run's node voltages")
    parser.add_argument("--voltages", required=True, type=Path, help="NET.voltage.csv of the sign-off run")
    parser.add_argument("--log", required=True, type=Path, help="NET.log of the same analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die")
    # Two cell rows a pixel, so that no line of pixels falls between rows
    parser.add_argument("--pixel", type=float, default=5.44, help="um per pixel")
    parser.add_argument("--nominal", type=float, default=1.8, help="supply voltage that the drop is a share of")
    parser.add_argument("--out", required=True, type=Path, help="PNG to write")
    args = parser.parse_args()

    try:
        die = read_def(args.def_file)
        log = args.log.read_text()
        supply = log_figure(log, "Supply voltage")
        net = re.search(r"^Net\s*:\s*(\S+)", log, re.M).group(1)
        columns = int(die.width / args.pixel) + 1
        lines = int(die.height / args.pixel) + 1
        worst = [[None] * columns for _ in range(lines)]
        nodes = 0
        peak = 0.0
        with open(args.voltages, newline="") as handle:
            for row in csv.DictReader(handle):
                x, y, voltage = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
                drop = abs(supply - voltage)
                column, line = int(x / args.pixel), lines - 1 - int(y / args.pixel)
                if not (0 <= column < columns and 0 <= line < lines):
                    raise ValueError(f"node {row['Instance']}/{row['Terminal']} at ({x}, {y}) lies off the die")
                if worst[line][column] is None or drop > worst[line][column]:
                    worst[line][column] = drop
                peak = max(peak, drop)
                nodes += 1
    except (OSError, ValueError, KeyError, AttributeError, PinError) as error:
        print(f"ir map: FAIL, {args.voltages}: {error}")
        return 1
    if nodes == 0 or peak == 0.0:
        print(f"ir map: FAIL, {args.voltages} holds no drop")
        return 1

    rows = [[EMPTY if drop is None else colour(drop / peak) for drop in row] for row in worst]
    write_png(args.out, columns, lines, rows)
    print(f"ir map: {net}, {nodes} nodes, worst drop {peak * 1000:.2f} mV ({100 * peak / args.nominal:.2f}% of {args.nominal:g} V), "
          f"scale blue 0 mV to red {peak * 1000:.2f} mV, {args.pixel:g} um a pixel, grey where no cell pin lies; "
          f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
