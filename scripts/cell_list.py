#!/usr/bin/env python3
# Yield-approved cell list
"""Build the yield-approved list of sky130_fd_sc_hd cells from the installed library.

Writes allowed.txt (every cell that may appear in the layout), clock_only.txt (drive 12
and 16 cells, which may appear only on clock nets), dont_use.txt (every cell that must
not be inserted on a data net: the removed cells and the clock-only ones) and
removed.tsv (each removed cell with its reason).
"""

import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
KEPT_DELAY = "dlygate4sd3_1"
MAX_LOGIC_INPUTS = 4


def kit_folder():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    pdk = os.environ.get("PDK", "sky130A")
    return Path(root) / pdk / "libs.ref" / "sky130_fd_sc_hd"


def groups(text, keyword, name_pattern):
    """Yield (name, body) for each group `keyword (name) { ... }` of a Liberty text."""
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?({name_pattern})"?\s*\)\s*\{{', text):
        start = match.end()
        depth = 1
        position = start
        while depth and position < len(text):
            char = text[position]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            position += 1
        yield match.group(1), text[start:position]


def cell_blocks(text):
    """Yield (name, body) for each cell group of a Liberty file."""
    return groups(text, "cell", r"[\w]+")


def pin_blocks(body):
    """Yield (pin name, pin body) for the pins of a cell."""
    return groups(body, "pin", r"[\w\[\]]+")


def describe(body):
    """Return the facts about a cell that the rules need."""
    seen = set()
    logic_inputs = 0
    for name, pin in pin_blocks(body):
        # scan cells repeat their pins inside a test_cell group
        if name in seen:
            continue
        seen.add(name)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin)
        if not direction or direction.group(1) != "input":
            continue
        if re.search(r"\bclock\s*:\s*\"?true", pin):
            continue
        logic_inputs += 1
    flop = re.search(r"\bff\s*\(", body)
    latch = re.search(r"\blatch\s*\(", body)
    clear = re.search(r"\bclear\s*:", body)
    preset = re.search(r"\bpreset\s*:", body)
    clock_gate = re.search(r"\bclock_gating_integrated_cell\s*:", body)
    return {
        "logic_inputs": logic_inputs,
        "flop": bool(flop),
        "latch": bool(latch),
        "set_and_reset": bool(flop and clear and preset),
        "clock_gate": bool(clock_gate),
    }


def removal_reason(short, facts):
    """Return why a cell is removed, or None if it stays on the list."""
    if short.startswith("lpflow_"):
        return "lpflow cell"
    if "keeper" in short or "bushold" in short:
        return "keeper cell"
    if "iso" in short and not short.startswith("lpflow_"):
        return "isolation cell"
    if "lsbuf" in short:
        return "level shifter"
    if facts["logic_inputs"] > MAX_LOGIC_INPUTS:
        return f"{facts['logic_inputs']} logic inputs"
    if facts["set_and_reset"]:
        return "set-and-reset flop"
    if re.match(r"s?edf", short):
        return "enable flop"
    if facts["latch"] and not facts["clock_gate"]:
        return "latch"
    if re.match(r"(dlygate|dlymetal|clkdlybuf)", short) and short != KEPT_DELAY:
        return "delay cell"
    return None


def physical_cells(lef_text):
    """Cells of the LEF that carry no timing (taps, fill), kept on the list."""
    found = []
    for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1", lef_text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r"CLASS\s+CORE\s+(WELLTAP|SPACER)", body):
            found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--lib", help="Liberty file (default: the kit's typical corner)")
    parser.add_argument("--lef", help="cell LEF (default: the kit's)")
    args = parser.parse_args()

    folder = kit_folder()
    lib = Path(args.lib) if args.lib else folder / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"
    lef = Path(args.lef) if args.lef else folder / "lef" / "sky130_fd_sc_hd.lef"
    for path in (lib, lef):
        if not path.is_file():
            sys.exit(f"cell_list: missing {path}")

    print(f"cell_list: reading {lib}")
    text = lib.read_text()
    allowed = []
    clock_only = []
    removed = []
    for name, body in cell_blocks(text):
        if not name.startswith(PREFIX):
            continue
        short = name[len(PREFIX):]
        reason = removal_reason(short, describe(body))
        if reason:
            removed.append((name, reason))
            continue
        allowed.append(name)
        if re.search(r"_(12|16)$", short) and not re.match(r"(decap|fill)", short):
            clock_only.append(name)

    print(f"cell_list: reading {lef}")
    for name in physical_cells(lef.read_text()):
        if name in allowed or not name.startswith(PREFIX):
            continue
        reason = removal_reason(name[len(PREFIX):], describe(""))
        if reason:
            removed.append((name, reason))
            continue
        allowed.append(name)

    if len(allowed) < 100 or not removed:
        sys.exit(f"cell_list: implausible result ({len(allowed)} allowed, {len(removed)} removed)")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "allowed.txt").write_text("".join(f"{name}\n" for name in sorted(allowed)))
    (out / "clock_only.txt").write_text("".join(f"{name}\n" for name in sorted(clock_only)))
    dont_use = sorted({name for name, _ in removed} | set(clock_only))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in dont_use))
    (out / "removed.tsv").write_text("".join(f"{name}\t{reason}\n" for name, reason in sorted(removed)))
    print(f"cell_list: {len(allowed)} allowed, {len(clock_only)} of them clock-only, "
          f"{len(removed)} removed, written to {out}")


if __name__ == "__main__":
    main()
