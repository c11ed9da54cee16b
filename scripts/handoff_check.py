#!/usr/bin/env python3
# Read-back checks of the hand-off views

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from def_pins import TOLERANCE, PinError, read_def, read_lef  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent
VERDICTS = ("PASS", "OPEN", "FAIL")
TIMER_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "bidirect"}
OBJECT_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design", "list",
}


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def fail(self, text):
        self.failures += 1
        print(f"FAIL {text}")

    def note(self, text):
        print(f"{self.name}: {text}")

    def finish(self):
        if self.failures:
            print(f"{self.name}: FAIL, {self.failures} failures")
            return 1
        print(f"{self.name}: PASS")
        return 0


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# sign-off run

def check_run(args):
    report = Report("run check")
    path = Path(args.run) / "report.json"
    try:
        run = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        report.fail(f"sign-off run: {path} cannot be read ({error})")
        return report.finish()

    verdict = run.get("verdict")
    if verdict not in VERDICTS:
        report.fail(f"verdict: {path} gives {verdict!r}, expected one of {', '.join(VERDICTS)} from a whole run")
    inputs = run.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        report.fail(f"inputs: {path} records no input checksums")
        inputs = {}
    # A required input may be compared through a copy, given as NAME=COPY.
    copies = {}
    for required in args.require:
        name, _, copy = required.partition("=")
        copies[name] = copy or name
        if name not in inputs:
            report.fail(f"inputs: {name} is not among the run's inputs")
    for name, recorded in sorted(inputs.items()):
        path = copies.get(name, name)
        if not Path(path).is_file():
            report.fail(f"inputs: {path} is missing")
        elif digest(path) != recorded:
            judged = "the file" if path == name else f"the {name}"
            report.fail(f"inputs: {path} differs from {judged} that the run judged")
    report.note(f"{len(inputs)} recorded inputs compared")

    if report.failures == 0 and args.verdict_out:
        line = f"SIGNOFF {verdict} (signoff {run.get('version', 'unknown')}, run {args.run})"
        Path(args.verdict_out).write_text(line + "\n")
        report.note(line)
        if verdict != "PASS":
            report.note(f"the layout is not signed off, the verdict is SIGNOFF {verdict}")
    return report.finish()


# LEF abstract against the routed DEF

def same_shapes(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(sorted(first), sorted(second)):
        if layer_a != layer_b or any(abs(a - b) > TOLERANCE for a, b in zip(box_a, box_b)):
            return False
    return True


def check_lef(args):
    report = Report("lef check")
    try:
        layout = read_def(args.def_file)
        abstract = read_lef(args.lef)
    except (OSError, PinError) as error:
        report.fail(f"read: {error}")
        return report.finish()

    if abstract.name != layout.name:
        report.fail(f"name: macro {abstract.name}, design {layout.name}")
    if abs(abstract.width - layout.width) > TOLERANCE or abs(abstract.height - layout.height) > TOLERANCE:
        report.fail(f"size: {abstract.width} x {abstract.height} um, die {layout.width} x {layout.height} um")

    # signal pins
    expected = layout.signal_pins()
    found = abstract.signal_pins()
    for name in sorted(set(expected) - set(found)):
        report.fail(f"pins: {name} is missing from the abstract")
    for name in sorted(set(found) - set(expected)):
        report.fail(f"pins: {name} is in the abstract and not in the DEF")
    sides = {}
    for name in sorted(set(expected) & set(found)):
        want, have = expected[name], found[name]
        try:
            want_edge, have_edge = layout.edge(want), abstract.edge(have)
        except PinError as error:
            report.fail(f"pins: {error}")
            continue
        sides[have_edge] = sides.get(have_edge, 0) + 1
        if have_edge != want_edge:
            report.fail(f"pins: {name} is on the {have_edge} edge, the DEF has it on the {want_edge} edge")
        elif have.layers() != want.layers():
            report.fail(f"pins: {name} is on {', '.join(have.layers())}, the DEF has {', '.join(want.layers())}")
        elif not same_shapes(have.shapes, want.shapes):
            report.fail(f"pins: {name} lies at {abstract.position(have):.3f} um along its edge, "
                        f"the DEF has {layout.position(want):.3f} um")
        if have.direction != want.direction:
            report.fail(f"pins: {name} is {have.direction} in the abstract and {want.direction} in the DEF")
    report.note(f"{len(found)} signal pins, " + ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items())))

    # supply pins
    expected = layout.supply_pins()
    found = abstract.supply_pins()
    if not expected:
        report.fail("supplies: the DEF has no supply pins")
    for name in sorted(set(expected) | set(found)):
        if name not in found or name not in expected:
            report.fail(f"supplies: {name} is not a supply pin of both the abstract and the DEF")
            continue
        want, have = expected[name], found[name]
        off_layer = [layer for layer in have.layers() if layer != args.supply_layer]
        if off_layer:
            report.fail(f"supplies: {name} has shapes on {', '.join(off_layer)}, expected {args.supply_layer} only")
        elif have.use != want.use or not same_shapes(have.shapes, want.shapes):
            report.fail(f"supplies: {name} differs from the DEF's straps ({len(have.shapes)} shapes, DEF {len(want.shapes)})")
        else:
            report.note(f"{name}: {len(have.shapes)} strap{'s' if len(have.shapes) != 1 else ''} on {args.supply_layer}")

    # blockages
    blocked = args.blocked.split(",")
    die = (0.0, 0.0, layout.width, layout.height)
    for layer in blocked:
        shapes = abstract.blockages.get(layer, [])
        if not any(all(abs(a - b) <= TOLERANCE for a, b in zip(shape, die)) for shape in shapes):
            report.fail(f"blockages: {layer} is not blocked over the whole die")
    for layer in sorted(set(abstract.blockages) - set(blocked)):
        report.fail(f"blockages: {layer} is blocked, and only {', '.join(blocked)} may be")
    return report.finish()


# Liberty model in a fresh timer

def run_timer(args, script, environment, report):
    """Run the timer on a script. Return its output lines, or None if it could not run."""
    command = args.sta.split() + ["-no_splash", "-exit", str(SCRIPTS / script)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                                timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        report.fail(f"timer: {' '.join(command)} did not run ({error})")
        return None
    lines = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0:
        for line in lines[-10:]:
            print(f"  {line}")
        report.fail(f"timer: exit code {result.returncode}")
        return None
    return lines


def check_liberty(args):
    report = Report("liberty check")
    try:
        layout = read_def(args.def_file)
    except (OSError, PinError) as error:
        report.fail(f"read: {error}")
        return report.finish()
    lines = run_timer(args, "liberty_ports.tcl", {"LIBERTY_FILE": args.lib}, report)
    if lines is None:
        return report.finish()

    cells = []
    ports = {}
    done = False
    for line in lines:
        if line.startswith("liberty ports: cell "):
            cells.append(line.split()[3])
        elif line.startswith("liberty ports: port "):
            _, _, _, cell, name, direction = line.split()
            ports[name] = direction
        elif line == "liberty ports: done":
            done = True
        elif re.match(r"^(Error|\[ERROR)", line):
            report.fail(f"load: {line}")
        elif line.strip():
            print(f"  {line}")
    if not done:
        report.fail("load: the timer stopped before it listed the ports")
    if cells != [args.top]:
        report.fail(f"cells: the model holds {cells}, expected the one cell {args.top}")

    expected = {name: TIMER_DIRECTIONS.get(pin.direction, pin.direction) for name, pin in layout.signal_pins().items()}
    for name in sorted(set(expected) - set(ports)):
        report.fail(f"ports: {name} is missing from the model")
    for name in sorted(set(ports) - set(expected)):
        report.fail(f"ports: {name} is in the model and not in the DEF")
    for name in sorted(set(expected) & set(ports)):
        if expected[name] != ports[name]:
            report.fail(f"ports: {name} is {ports[name]} in the model and {expected[name]} in the DEF")
    report.note(f"{len(ports)} ports in the model, {len(expected)} signal pins in the DEF")
    return report.finish()


# SDC in a fresh timer on the routed netlist

def logical_lines(text):
    """Join continued lines and drop comments."""
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def check_sdc(args):
    report = Report("sdc check")
    try:
        text = Path(args.sdc).read_text()
    except OSError as error:
        report.fail(f"read: {error}")
        return report.finish()

    # stands alone
    delays = 0
    for number, line in enumerate(logical_lines(text), 1):
        words = line.split()
        if words[0] == "source":
            report.fail(f"alone: command {number} sources {words[-1]}")
        # names in braces hold brackets of their own
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        for called in re.findall(r"\[\s*([A-Za-z_][\w:]*)", bare):
            if called not in OBJECT_COMMANDS:
                report.fail(f"alone: command {number} calls {called}")
        if words[0] in ("set_input_delay", "set_output_delay"):
            delays += 1
            if not re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
                report.fail(f"delays: command {number} gives {words[1]} where a number must stand")
    if delays == 0:
        report.fail("delays: no port delay in the file")
    report.note(f"{delays} port delays")

    # no object unmatched
    environment = {"SDC_LIBERTY": " ".join(args.lib), "SDC_NETLIST": args.netlist, "SDC_TOP": args.top,
                   "SDC_FILE": args.sdc}
    lines = run_timer(args, "sdc_read.tcl", environment, report)
    if lines is None:
        return report.finish()
    stage = "load"
    for line in lines:
        if line == "sdc read: start":
            stage = "read"
        elif line == "sdc read: end":
            stage = "end"
        elif re.match(r"^(Warning|Error|\[WARNING|\[ERROR)", line):
            report.fail(f"{stage}: {line}")
        elif line.startswith("sdc read: "):
            report.note(line[len("sdc read: "):])
    if stage != "end":
        report.fail(f"read: the timer stopped in the {stage} stage")
    return report.finish()


def main():
    parser = argparse.ArgumentParser(description="Read-back checks of the hand-off views")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="the sign-off run of the layout being handed off")
    run.add_argument("--run", required=True, help="sign-off run folder")
    run.add_argument("--require", action="append", default=[],
                     help="input that the run must have judged, as NAME or NAME=COPY")
    run.add_argument("--verdict-out", help="file for the verdict line")

    lef = commands.add_parser("lef", help="abstract against the routed DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--blocked", default="met1,met2,met3,met4", help="layers blocked over the whole die")
    lef.add_argument("--supply-layer", default="met5")

    liberty = commands.add_parser("liberty", help="timing model in a fresh timer, against the DEF's ports")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--def", dest="def_file", required=True)
    liberty.add_argument("--top", required=True)

    sdc = commands.add_parser("sdc", help="constraints in a fresh timer on the routed netlist")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--top", required=True)
    sdc.add_argument("--lib", action="append", required=True, help="Liberty file, cells first")

    for timed in (liberty, sdc):
        timed.add_argument("--sta", default="sta", help="timer command")
        timed.add_argument("--timeout", type=int, default=600)

    args = parser.parse_args()
    checks = {"run": check_run, "lef": check_lef, "liberty": check_liberty, "sdc": check_sdc}
    return checks[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
