#!/usr/bin/env python3
# Dropped cells of a routed-netlist equivalence run
"""Check that eqcheck dropped only taps, fill, decap and diodes, and passed unseen only
open-output buffers and inverters and spare cells."""

import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

DEFAULT_EMPTY = r"^sky130_fd_sc_hd__(tapvpwrvgnd_1|decap_[0-9]+|fill_[0-9]+)$"
DEFAULT_SINK = r"^sky130_fd_sc_hd__diode_2$"
# The router leaves buffers and inverters with no output connection as antenna loads
# (antload*).
DEFAULT_OPEN = r"^sky130_fd_sc_hd__((clk)?buf|(clk)?inv)_[0-9]+$"
# Spare cells for metal-only ECOs (spare_<group>_<kind>_<n>) are placed with their outputs
# open, so that a later fix can wire them up without new cells.
DEFAULT_SPARE = r"^spare_[0-9]{3}_[a-z0-9]+_[0-9]+$"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\)[ \t]*;", re.M | re.S)
PIN = re.compile(r"\.([\w$]+)\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)")
PORT = re.compile(r"^[ \t]*(input|output|inout)\b(?:[ \t]+wire)?[ \t]*(?:\[[^\]]*\])?[ \t]*([^;]+);", re.M)
ASSIGN = re.compile(r"^[ \t]*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M | re.S)
VERDICT = re.compile(r"instances dropped: (\d+) in the golden, (\d+) in the candidate; "
                     r"cells of the candidate that only load a net let off: (\d+)")
LIBERTY_ITEM = re.compile(r"^\s*(cell|pin|bus|pg_pin)\s*\(\s*\"?([^\")]+)\"?\s*\)|^\s*direction\s*:\s*\"?(\w+)\"?")


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}") from error


def liberty_files(job):
    match = re.search(r"^liberty_files:\s*\[(.*)\]\s*$", read_text(job), re.M)
    if not match:
        raise CheckError(f"no liberty_files line in {job}")
    files = re.findall(r"'([^']+)'", match.group(1))
    if not files:
        raise CheckError(f"liberty_files of {job} lists no file")
    return files


def output_pins(files):
    """Returns the output pin and bus names of every cell of the libraries."""
    outputs = {}
    for path in files:
        cell = pin = None
        for line in read_text(path).splitlines():
            match = LIBERTY_ITEM.match(line)
            if not match:
                continue
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name, None
                outputs.setdefault(cell, set())
            elif kind in ("pin", "bus"):
                pin = name
            elif kind == "pg_pin":
                pin = None
            elif direction == "output" and cell and pin:
                outputs[cell].add(pin)
    if not outputs:
        raise CheckError("no cells in the libraries")
    return outputs


def terms(expression):
    """Returns the net names of a connection, a concatenation split up."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
    names = []
    for term in re.split(r",(?![^\[]*\])", expression):
        term = term.strip()
        if term and not re.match(r"^\d+'[bdho]", term):
            names.append(term)
    return names


def base(name):
    return re.sub(r"\s*\[[^\]]*\]$", "", name.strip()).strip()


def read_netlist(path):
    text = read_text(path)
    instances = []
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = PIN.findall(body)
        if body.strip() and not pins:
            raise CheckError(f"cannot read the pins of {plain(name)}")
        instances.append((master, name.strip(), pins))
    if not instances:
        raise CheckError(f"no instances in {path}")
    ports = {}
    for direction, names in PORT.findall(text):
        for name in names.split(","):
            ports[name.strip()] = direction
    assigns = ASSIGN.findall(text)
    return instances, ports, assigns


def checker_counts(report, log):
    """Returns the golden's dropped, the candidate's dropped and the let-off counts, as both files give them."""
    try:
        counted = json.loads(read_text(report))["counted"]
        from_report = (counted["instances_dropped"][0], counted["instances_dropped"][1], counted["sinks_let_off"])
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckError(f"no dropped and let-off counts in {report}: {error!r}") from error
    if not all(isinstance(value, int) for value in from_report):
        raise CheckError(f"dropped and let-off counts in {report} are not whole numbers: {from_report}")
    verdicts = [line for line in read_text(log).splitlines() if "Verdict:" in line]
    if len(verdicts) != 1:
        raise CheckError(f"{len(verdicts)} verdict lines in {log}, expected 1")
    match = VERDICT.search(verdicts[0])
    if not match:
        raise CheckError(f"no dropped and let-off counts in the verdict line of {log}")
    from_log = tuple(int(value) for value in match.groups())
    if from_log != from_report:
        raise CheckError(f"{log} gives {from_log} and {report} gives {from_report}")
    return from_report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path, help="folder of the run (job.yaml, inputs/netlist.v, report.json, eqcheck.log)")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--log", type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--empty", default=DEFAULT_EMPTY, help="masters that may be dropped")
    parser.add_argument("--sink", default=DEFAULT_SINK, help="masters that may be let off as sink-only cells")
    parser.add_argument("--open", default=DEFAULT_OPEN, help="masters that may have no output connection at all")
    parser.add_argument("--spare", default=DEFAULT_SPARE, help="instance names of spare cells, whose outputs may drive nothing")
    parser.add_argument("--removed-port", action="append", default=[], help="output port taken off the copy, still read outside")
    args = parser.parse_args()
    report = args.report or args.dir / "report.json"
    log = args.log or args.dir / "eqcheck.log"
    netlist = args.netlist or args.dir / "inputs" / "netlist.v"
    empty_masters = re.compile(args.empty)
    sink_masters = re.compile(args.sink)
    open_masters = re.compile(args.open)
    spare_names = re.compile(args.spare)

    problems = []
    try:
        golden_dropped, dropped, let_off = checker_counts(report, log)
        print(f"dropped cells: the checker dropped {golden_dropped} reference and {dropped} netlist instances "
              f"and let off {let_off} sink-only cells")
        outputs = output_pins(liberty_files(args.dir / "job.yaml"))
        instances, ports, assigns = read_netlist(netlist)
        print(f"dropped cells: {len(instances)} instances in {netlist}")
    except CheckError as error:
        print(f"dropped cells: FAIL, {error}")
        return 1

    # nets that something reads
    loaded = {name for name, direction in ports.items() if direction != "input"} | set(args.removed_port)
    for _, right in assigns:
        loaded.update(terms(right))
    # Diodes do not count as loads, because the checker lets them off.
    for master, _, pins in instances:
        if not outputs.get(master):
            continue
        for pin, expression in pins:
            if base(pin) not in outputs[master]:
                loaded.update(terms(expression))
    loaded |= {base(name) for name in loaded}

    # sort the instances
    # Taps and fill have no Liberty view and no pins in the netlist.
    groups = Counter()
    for master, name, pins in instances:
        connected = [(pin, expression) for pin, expression in pins if terms(expression)]
        if master not in outputs:
            if connected or not empty_masters.match(master):
                problems.append(f"{plain(name)} is a {master}, which no library holds")
            else:
                groups["dropped", master] += 1
            continue
        driven = [term for pin, expression in connected if base(pin) in outputs[master] for term in terms(expression)]
        if not connected:
            if empty_masters.match(master):
                groups["dropped", master] += 1
            else:
                problems.append(f"{plain(name)} ({master}) has no connection, so it is dropped")
        elif not outputs[master]:
            if sink_masters.match(master):
                groups["let off", master] += 1
            else:
                problems.append(f"{plain(name)} ({master}) has inputs only, so it is let off")
        elif any(term in loaded or base(term) in loaded for term in driven):
            continue
        elif spare_names.match(plain(name)):
            groups["spare, output open", master] += 1
        elif not driven and open_masters.match(master):
            groups["output open", master] += 1
        else:
            problems.append(f"{plain(name)} ({master}) drives no load, so it is dropped unseen")

    # tie the checker's counts to the netlist
    totals = Counter()
    for (kind, master), count in sorted(groups.items()):
        totals[kind] += count
        print(f"dropped cells: {count:7d} {master}, {kind}")
    if golden_dropped != 0:
        problems.append(f"the checker dropped {golden_dropped} instances of the reference, which holds no physical cells")
    if dropped != totals["dropped"]:
        problems.append(f"the checker dropped {dropped} netlist instances, but the netlist holds {totals['dropped']} taps, fill and decap cells")
    if let_off != totals["let off"]:
        problems.append(f"the checker let off {let_off} sink-only cells, but the netlist holds {totals['let off']} diodes")

    for problem in problems:
        print(f"dropped cells: FAIL {problem}")
    if problems:
        print(f"dropped cells: FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}")
        return 1
    print(f"dropped cells: PASS, {dropped} taps, fill and decap cells dropped, {let_off} diodes let off, "
          f"{totals['output open']} buffers and inverters with an open output and {totals['spare, output open']} "
          f"spare cells driving nothing, nothing else")
    return 0


if __name__ == "__main__":
    sys.exit(main())
