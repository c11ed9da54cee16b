#!/usr/bin/env python3
# Output ports off a netlist copy
"""Copy a flat netlist with some output ports turned into plain wires.

The drivers of a removed port stay in the copy, so it is read the same way
as a reference written without that port.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"remove_ports: {message}")


def split_header(text, top):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not match:
        fail(f"no module {top}")
    end = text.find(");", match.end())
    if end < 0:
        fail(f"no end to the port list of {top}")
    return match.end(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to remove, once a port")
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        fail(f"cannot read {args.netlist}: {error}")

    # drop the ports from the module header
    start, end = split_header(text, args.top)
    ports = [port for port in re.split(r"[\s,]+", text[start:end]) if port]
    missing = [port for port in args.port if port not in ports]
    if missing:
        fail(f"{args.top} has no port {', '.join(missing)}")
    kept = [port for port in ports if port not in args.port]
    header = ",\n    ".join(kept)

    # turn each output declaration into a wire
    body_start = end
    next_module = text.find("endmodule", body_start)
    if next_module < 0:
        fail(f"no endmodule after {args.top}")
    body = text[body_start:next_module]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", body, count=1)
        if count != 1:
            fail(f"{port} is not declared as an output of {args.top}")

    try:
        args.copy.write_text(text[:start] + header + body + text[next_module:])
    except OSError as error:
        fail(f"cannot write {args.copy}: {error}")
    print(f"remove_ports: {args.copy} written without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
