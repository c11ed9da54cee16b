#!/usr/bin/env python3
# Netlist copy with one unloaded logic cell
"""Copy a flat netlist with one extra two-input NAND whose output is left open.

The NAND reads the input nets of the first NAND by instance name. Nothing
reads it, so an equivalence check may drop it, and a check of the dropped
cells must name it.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(sky130_fd_sc_hd__nand2_[124])[ \t]+(\\\S+[ \t]|[\w$]+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)")


def fail(message):
    sys.exit(f"netlist_spare_cell: {message}")


# The checker prints escaped names without their backslash.
def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--name", default="open_nand_probe", help="instance name of the extra cell")
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")
    if re.search(r"\b" + re.escape(args.name) + r"\b", text):
        fail(f"{args.netlist} already holds the name {args.name}")

    # take the inputs of the first NAND by name
    nands = sorted(((match.group(2).strip(), match.group(3)) for match in INSTANCE.finditer(text)))
    for name, body in nands:
        pins = dict(PIN.findall(body))
        if pins.get("A") and pins.get("B"):
            break
    else:
        fail("no two-input NAND with both inputs connected")

    # add the cell at the end of the module
    end = text.rfind("endmodule")
    if end < 0:
        fail("no endmodule")
    # An escaped net name ends at white space, so each gets one before its bracket.
    cell = f"  sky130_fd_sc_hd__nand2_1 {args.name} (.A({pins['A']} ), .B({pins['B']} ), .Y());\n"
    try:
        args.copy.write_text(text[:end] + cell + text[end:])
    except OSError as error:
        fail(f"cannot write {args.copy}: {error}")
    print(f"netlist_spare_cell: {args.name} added, reading {pins['A']} and {pins['B']} as {plain(name)} does, output open")
    print(f"netlist_spare_cell: copy in {args.copy}")


if __name__ == "__main__":
    main()
