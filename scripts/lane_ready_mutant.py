#!/usr/bin/env python3
# RTL copy with late lane ready bits

import argparse
import re
import shutil
import sys
from pathlib import Path

MODULE = "input_interface.sv"
RESET = re.compile(r"^( *)s_axis_lane_ready <= '0;\n", re.M)
UPDATE = re.compile(r"^( *)s_axis_lane_ready <= lane_ready;\n", re.M)
ANCHOR = re.compile(r"^( *)logic +\[LANES-1:0\] +stage_ready;\n", re.M)


def fail(message):
    sys.exit(f"lane_ready_mutant: {message}")


def replace_once(pattern, text, make):
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        fail(f"expected one line matching '{pattern.pattern.strip()}' in {MODULE}, found {len(matches)}")
    match = matches[0]
    return text[:match.start()] + make(match.group(1)) + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with s_axis_lane_ready delayed.")
    parser.add_argument("rtl", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--cycles", type=int, default=4)
    args = parser.parse_args()
    if args.cycles < 1:
        fail("--cycles must be at least 1")

    source = args.rtl / MODULE
    try:
        text = source.read_text()
    except OSError as error:
        fail(f"cannot read {source}: {error}")

    # add a delay line in front of the output register
    cycles = args.cycles
    text = replace_once(ANCHOR, text, lambda indent: (
        f"{indent}logic [LANES-1:0] stage_ready;\n"
        f"{indent}logic [{cycles - 1}:0][LANES-1:0] lane_ready_late;\n"))
    text = replace_once(RESET, text, lambda indent: (
        f"{indent}s_axis_lane_ready <= '0;\n{indent}lane_ready_late <= '0;\n"))
    shift = "lane_ready" if cycles == 1 else f"{{lane_ready_late[{cycles - 2}:0], lane_ready}}"
    text = replace_once(UPDATE, text, lambda indent: (
        f"{indent}lane_ready_late <= {shift};\n"
        f"{indent}s_axis_lane_ready <= lane_ready_late[{cycles - 1}];\n"))

    # write the whole folder, with the changed module
    if args.copy.exists():
        shutil.rmtree(args.copy)
    shutil.copytree(args.rtl, args.copy)
    (args.copy / MODULE).write_text(text)
    print(f"lane_ready_mutant: {args.copy / MODULE} delays s_axis_lane_ready by {cycles} more cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
