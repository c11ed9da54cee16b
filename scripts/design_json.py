#!/usr/bin/env python3
# Design description fields for make
"""Print one field of design.json, one item a line, for the Makefile and the run scripts."""

import argparse
import json
import os
import sys
from pathlib import Path

def define_words(defines):
    """Defines as NAME=VALUE words, from a table or a list."""
    if not defines:
        return []
    if isinstance(defines, dict):
        return [name if value is None else f"{name}={value}" for name, value in defines.items()]
    return [str(define) for define in defines]


FIELDS = {
    "top": lambda design: [design["top"]],
    "rtl": lambda design: design["files"],
    "macros": lambda design: design.get("macros") or [],
    "bench-top": lambda design: [design["bench"]["top"]],
    "bench": lambda design: design["bench"]["files"],
    "plusargs": lambda design: design["bench"]["plusargs"],
    "period": lambda design: [str(design["clocks"][0]["period_ns"])],
    "defines": lambda design: define_words(design.get("defines")),
    "bench-defines": lambda design: define_words(design["bench"].get("defines")),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("field", choices=sorted(FIELDS))
    parser.add_argument("--design", type=Path, default=Path(os.environ.get("DESIGN") or "design.json"))
    args = parser.parse_args()
    try:
        design = json.loads(args.design.read_text())
        values = FIELDS[args.field](design)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit(f"design_json: cannot read {args.field} from {args.design}: {error}")
    for value in values:
        print(value)


if __name__ == "__main__":
    main()
