#!/usr/bin/env python3
# Netlist copy with one cell changed
"""Copy a netlist with one two-input NAND turned into an AND.

The NAND is the first, by instance name, that drives the data pin of a flop
with a reset whose output is read by more than the next flop of its scan chain,
and from which no clock gate's enable is reached through logic and one more
flop.
Inverting it changes the function, so an equivalence check of the copy must
fail. The reset ties the flop to its partner, so the check fails at that flop,
and the gate's enable is kept away so that it does not fail at a gated clock.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(sky130_\w+)[ \t]+(\\\S+[ \t]|[\w$]+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)")
NAND = re.compile(r"^(sky130_fd_sc_hd__)nand2_([124])$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp")
RESET_FLOP = re.compile(r"^sky130_fd_sc_hd__s?dfr")


def fail(message):
    sys.exit(f"netlist_mutant: {message}")


# The checker prints escaped names without their backslash.
def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(text):
    instances = []
    for match in INSTANCE.finditer(text):
        body = match.group(3)
        pins = {pin: net for pin, net in PIN.findall(body)}
        if body.strip() and not pins:
            fail(f"cannot read the pins of {match.group(2).strip()}")
        instances.append((match.group(1), match.group(2).strip(), pins, match.span()))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")
    instances = read_instances(text)
    if not instances:
        fail(f"no cell instances in {args.netlist}")
    print(f"netlist_mutant: {len(instances)} instances read")

    # index the loads of every net
    loads = defaultdict(list)
    pins_by_name = {}
    for master, name, pins, _ in instances:
        pins_by_name[name] = pins
        for pin, net in pins.items():
            loads[net].append((master, name, pin))
    ports = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, re.M))

    # Tells whether a net reaches a clock gate's enable through logic and at most
    # one flop.
    def reaches_gate(start):
        stack = [(start, 1)]
        seen = set()
        while stack:
            net, flops_left = stack.pop()
            for load_master, load, pin in loads[net]:
                if CLOCK_GATE.match(load_master) and pin in ("GATE", "SCE"):
                    return True
                if (load, pin, flops_left) in seen:
                    continue
                seen.add((load, pin, flops_left))
                if FLOP.match(load_master):
                    if pin != "D" or flops_left == 0:
                        continue
                    left = flops_left - 1
                else:
                    left = flops_left
                for output in ("X", "Y", "Q"):
                    if pins_by_name[load].get(output):
                        stack.append((pins_by_name[load][output], left))
        return False

    # pick the first NAND on a functional flop input
    chosen = None
    for master, name, pins, span in sorted(instances, key=lambda instance: instance[1]):
        if not NAND.match(master) or "Y" not in pins:
            continue
        for load_master, flop, pin in loads[pins["Y"]]:
            if pin != "D" or not RESET_FLOP.match(load_master):
                continue
            flop_output = pins_by_name[flop].get("Q")
            if flop_output is None:
                continue
            readers = [entry for entry in loads[flop_output] if entry[1] != flop and entry[2] != "SCD"]
            if (readers or flop_output.split("[")[0] in ports) and not reaches_gate(flop_output):
                chosen = (master, name, pins["Y"], flop, span)
                break
        if chosen:
            break
    if not chosen:
        fail("no two-input NAND drives the data pin of a functional flop with a reset away from the clock gates")

    # swap the master and rename its output pin
    master, name, net, flop, (start, end) = chosen
    replacement = NAND.sub(r"\1and2_\2", master)
    statement = text[start:end].replace(master, replacement, 1)
    statement, count = re.subn(r"\.Y\(", ".X(", statement)
    if count != 1:
        fail(f"{name} has {count} output pins named Y")
    try:
        args.copy.write_text(text[:start] + statement + text[end:])
    except OSError as error:
        fail(f"cannot write {args.copy}: {error}")
    print(f"netlist_mutant: {plain(name)} changed from {master} to {replacement}, "
          f"output {plain(net)} into {plain(flop)}")
    print(f"netlist_mutant: copy in {args.copy}")


if __name__ == "__main__":
    main()
