#!/usr/bin/env python3
# Broken scan chain for the shift check's self-test

import argparse
import re
import sys
from pathlib import Path

TIE = "scan_break_tie"
LOW = "scan_break_low"
HIGH = "scan_break_high"

# Each fault names the pins it may cut and the side of the tie cell that takes them.
FAULTS = {
    "open-scd": [("SCD", LOW)],
    "open-sce": [("SCE", LOW)],
    "stuck-reset": [("RESET_B", LOW), ("SET_B", LOW)],
}


def chain_flops(listing, chain):
    flops = []
    for line in listing.read_text().splitlines():
        number, name = line.split(" ", 1)
        if int(number) == chain:
            flops.append(name)
    return flops


def instance_span(text, name):
    """Finds the statement of one instance: from its master to the closing semicolon."""
    match = re.search(r"\n\s*(\S+)\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise RuntimeError(f"no instance {name}")
    end = text.index(";", match.end())
    return match.start(), end + 1


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain broken.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=Path, required=True, help="chain list from scan_chains.py")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--fault", choices=sorted(FAULTS), required=True)
    parser.add_argument("--top", default="bullhead_rpd")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    flops = chain_flops(args.chains, args.chain)
    if not flops:
        sys.exit(f"scan break: chain {args.chain} is not in {args.chains}")

    # pick the first flop from the middle of the chain that has a pin to cut
    target = None
    for name in flops[len(flops) // 2:] + flops[:len(flops) // 2]:
        start, end = instance_span(text, name)
        statement = text[start:end]
        for pin, tie in FAULTS[args.fault]:
            if re.search(r"\." + pin + r"\(", statement):
                target = (name, start, end, pin, tie)
                break
        if target:
            break
    if not target:
        sys.exit(f"scan break: no flop of chain {args.chain} has a pin for {args.fault}")
    name, start, end, pin, tie = target
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({tie})", text[start:end])
    if count != 1:
        sys.exit(f"scan break: {name} has {count} {pin} connections")
    position = flops.index(name) + 1

    # tie the pin to a new constant cell declared after the port list
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b[^;]*;", text)
    if not header:
        sys.exit(f"scan break: no module {args.top}")
    tie_cell = (f"\n wire {HIGH};\n wire {LOW};\n"
                f" sky130_fd_sc_hd__conb_1 {TIE} (.HI({HIGH}),\n    .LO({LOW}));\n")
    broken = text[:header.end()] + tie_cell + text[header.end():start] + statement + text[end:]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(broken)
    print(f"scan break: chain {args.chain}, flop {position} of {len(flops)} ({name}), {pin} tied to {tie}, "
          f"netlist in {args.out}")


if __name__ == "__main__":
    main()
