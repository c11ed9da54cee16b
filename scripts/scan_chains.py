#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S")
MODULE = re.compile(r"\bmodule\s+(\S+)\s*(?:#\s*\((.*?)\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", re.S)
DIRECTION = re.compile(r"\b(input|output|inout)\b([^,;]*)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri", "wand", "wor"}


class TraceError(Exception):
    pass


class Cell:
    """Pin directions and kind of one library cell, from its simulation model."""

    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.primitives = set()
        self.inverting = False
        self.unit_delay = False
        self.sequential = ""

    @property
    def is_repeater(self):
        return len(self.inputs) == 1 and len(self.outputs) == 1 and self.primitives <= {"buf", "not"} and bool(self.primitives)

    @property
    def is_flop(self):
        return self.sequential == "flop"

    @property
    def is_scan_flop(self):
        return self.is_flop and "SCD" in self.inputs

    @property
    def is_clock_gate(self):
        return "GCLK" in self.outputs

    @property
    def is_latch(self):
        return self.sequential == "latch" and not self.is_clock_gate


def read_models(paths):
    """Reads port directions and primitives of every cell model in the files."""
    cells = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text(errors="replace"))
        for match in MODULE.finditer(text):
            name, _, header, body = match.groups()
            # Power-pin variants add a power-good primitive after every gate.
            if "VPWR" in header:
                continue
            cell = cells.setdefault(name, Cell(name))
            for direction, rest in DIRECTION.findall(header + ";" + body):
                words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", rest))
                if not words:
                    continue
                (cell.outputs if direction == "output" else cell.inputs).add(words[-1])
            if "specify" not in body:
                for statement in body.split(";"):
                    words = statement.split()
                    if len(words) >= 2 and words[0] not in DECLARATIONS:
                        cell.primitives.add(words[0])
                inversions = sum(1 for statement in body.split(";") if statement.split()[:1] == ["not"])
                cell.inverting = inversions % 2 == 1
            cell.unit_delay = cell.unit_delay or "`UNIT_DELAY" in body
            if "udp_dff" in body:
                cell.sequential = "flop"
            elif "udp_dlatch" in body and not cell.sequential:
                cell.sequential = "latch"
    return cells


class Netlist:
    """Connectivity of one flat module: instances, their pins' nets, and the ports."""

    def __init__(self, path, top, cells):
        self.cells = cells
        self.instances = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.output_ports = set()
        self.ranges = {}
        self.port_width = {}
        self.parse(path, top)

    def parse(self, path, top):
        text = COMMENT.sub(" ", Path(path).read_text())
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise TraceError(f"no module {top} in {path}")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise TraceError(f"module {top} has no endmodule")
        tokens = TOKEN.findall(text, start.end(), end)
        position = tokens.index(";") + 1
        while position < len(tokens):
            finish = tokens.index(";", position)
            self.statement(tokens[position:finish])
            position = finish + 1

    def bits(self, tokens):
        """Turns an expression into its bit nets, most significant first."""
        if not tokens:
            return []
        if tokens[0] == "{":
            parts = []
            depth = 0
            current = []
            for token in tokens[1:-1]:
                depth += token == "{"
                depth -= token == "}"
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        name = tokens[0]
        if "'" in name:
            width, value = name.split("'")
            digits = value[2:] if value[0] in "sS" else value[1:]
            if value.lstrip("sS")[0] not in "bB":
                raise TraceError(f"constant {name} is not binary")
            digits = digits.replace("_", "")
            count = int(width) if width else len(digits)
            return [f"1'b{digit}" for digit in digits.rjust(count, "0")[-count:]]
        if len(tokens) == 1:
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [name]
        if tokens[1] == "[" and tokens[-1] == "]":
            inner = tokens[2:-1]
            if ":" in inner:
                msb, lsb = int(inner[0]), int(inner[2])
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            return [f"{name}[{inner[0]}]"]
        raise TraceError(f"cannot read expression {' '.join(tokens)}")

    def statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0]
        if keyword in DECLARATIONS:
            width = None
            names = tokens[1:]
            if names and names[0] == "[":
                close = names.index("]")
                width = (int(names[1]), int(names[3]))
                names = names[close + 1:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    self.ranges[name] = width
                if keyword in ("input", "output"):
                    self.port_width[name] = abs(width[0] - width[1]) + 1 if width else 1
                    for bit in self.bits([name]):
                        if keyword == "input":
                            self.driver[bit] = ("port", bit)
                        else:
                            self.output_ports.add(bit)
            return
        if keyword == "assign":
            equals = tokens.index("=")
            targets = self.bits(tokens[1:equals])
            sources = self.bits(tokens[equals + 1:])
            if len(targets) != len(sources):
                raise TraceError(f"assign of unequal widths: {' '.join(tokens)}")
            for target, source in zip(targets, sources):
                self.add_instance("assign", f"assign {target}", {"A": source, "X": target})
            return
        master, name = tokens[0], tokens[1]
        if master not in self.cells:
            raise TraceError(f"no simulation model for {master} ({name})")
        if name == "#":
            raise TraceError(f"parameters on instance of {master}")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise TraceError(f"{name}: connection by position")
            pin = tokens[position + 1]
            depth = 0
            close = position + 2
            while True:
                depth += tokens[close] == "("
                depth -= tokens[close] == ")"
                if depth == 0:
                    break
                close += 1
            bits = self.bits(tokens[position + 3:close])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position = close + 1
        self.add_instance(master, name, pins)

    def add_instance(self, master, name, pins):
        if not pins:
            return
        index = len(self.instances)
        self.instances.append((name, master, pins))
        if master == "assign":
            outputs = {"X"}
        else:
            cell = self.cells[master]
            outputs = cell.outputs
            for pin in pins:
                base = pin.split("[")[0]
                if base not in cell.outputs and base not in cell.inputs:
                    raise TraceError(f"{name}: {master} has no pin {base}")
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs:
                if net in self.driver:
                    raise TraceError(f"net {net} has two drivers")
                self.driver[net] = (index, pin)
            else:
                self.loads[net].append((index, pin))

    def kind(self, index):
        master = self.instances[index][1]
        return None if master == "assign" else self.cells[master]

    def is_repeater(self, index):
        cell = self.kind(index)
        return cell is None or cell.is_repeater

    def repeater_output(self, index):
        name, master, pins = self.instances[index]
        cell = self.kind(index)
        pin = "X" if cell is None else next(iter(cell.outputs))
        return pins.get(pin), (cell is not None and cell.inverting)


def endpoints(netlist, net, inverted, scan_out):
    """Lists the scan inputs, latch inputs and scan outputs that a net reaches through repeaters.

    Each item carries the buffers and inverters on its own path."""
    found = []
    stack = [(net, inverted, 0, 0)]
    seen = set()
    while stack:
        net, inverted, buffers, inverters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.output_ports and net.startswith(scan_out + "["):
            found.append(("port", net, inverted, buffers, inverters))
        for index, pin in netlist.loads.get(net, []):
            cell = netlist.kind(index)
            if netlist.is_repeater(index):
                output, inverting = netlist.repeater_output(index)
                if output is not None:
                    stack.append((output, inverted ^ inverting, buffers + (not inverting), inverters + inverting))
            elif cell.is_scan_flop and pin == "SCD":
                found.append(("flop", index, inverted, buffers, inverters))
            elif cell.is_latch and pin == "D":
                found.append(("latch", index, inverted, buffers, inverters))
    return found


def source(netlist, net):
    """Finds the driver of a net behind repeaters, with the inversions on the way."""
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return None, inverted
        if driver[0] == "port":
            return driver, inverted
        index = driver[0]
        if not netlist.is_repeater(index):
            return driver, inverted
        name, master, pins = netlist.instances[index]
        cell = netlist.kind(index)
        inverted ^= cell is not None and cell.inverting
        net = pins.get("A" if cell is None else next(iter(cell.inputs)))
    return None, inverted


def clock_roots(netlist, net, memo):
    """Traces a clock net back to ports through repeaters, clock gates and muxes."""
    if net in memo:
        return memo[net]
    memo[net] = (set(), set(), "loop in clock network")
    driver = netlist.driver.get(net)
    roots, parities, problem = set(), set(), None
    if driver is None:
        problem = f"clock net {net} has no driver"
    elif driver[0] == "port":
        roots, parities = {driver[1]}, {False}
    else:
        index = driver[0]
        name, master, pins = netlist.instances[index]
        cell = netlist.kind(index)
        if cell is not None and cell.unit_delay:
            inputs = []
            problem = f"clock passes {master} {name}, whose model has a unit delay"
        elif netlist.is_repeater(index):
            inputs = [(pins.get("A" if cell is None else next(iter(cell.inputs))), cell is not None and cell.inverting)]
        elif cell.is_clock_gate:
            inputs = [(pins.get("CLK"), False)]
        elif re.search(r"__mux2_\d+$", master):
            inputs = [(pins.get("A0"), False), (pins.get("A1"), False)]
        else:
            inputs = []
            problem = f"clock passes {master} {name}, which the trace does not model"
        for input_net, inverting in inputs:
            if input_net is None:
                problem = f"clock cell {name} has an open input"
                continue
            upstream_roots, upstream_parities, upstream_problem = clock_roots(netlist, input_net, memo)
            roots |= upstream_roots
            parities |= {parity ^ inverting for parity in upstream_parities}
            problem = problem or upstream_problem
    memo[net] = (roots, parities, problem)
    return memo[net]


def trace(netlist, chains, scan_in, scan_out, scan_enable, clock):
    """Walks every chain and checks that each scan flop sits on exactly one."""
    errors = []
    results = []
    on_chain = {}
    for chain in range(chains):
        starts = [(f"{scan_in}[{chain}]", False)]
        length = latches = buffers = inverters = 0
        inverted = False
        failure = None
        last = f"{scan_in}[{chain}]"
        while True:
            found = []
            for net, parity in starts:
                found.extend(endpoints(netlist, net, parity, scan_out))
            if not found:
                failure = f"ends at {last}, which reaches no scan flop and not {scan_out}[{chain}]"
                break
            if len(found) > 1:
                names = [item[1] if item[0] == "port" else netlist.instances[item[1]][0] for item in found]
                failure = f"forks after {last} into {', '.join(names[:4])}"
                break
            kind, target, inverted, path_buffers, path_inverters = found[0]
            buffers += path_buffers
            inverters += path_inverters
            if kind == "port":
                if target != f"{scan_out}[{chain}]":
                    failure = f"reaches {target} instead of {scan_out}[{chain}]"
                break
            name, master, pins = netlist.instances[target]
            if target in on_chain:
                failure = f"loops back to {name}, already on chain {on_chain[target]}"
                break
            on_chain[target] = chain
            if kind == "flop":
                length += 1
            else:
                latches += 1
            # a cell with both outputs used is followed from each
            starts = [(pins[pin], inverted ^ (pin == "Q_N")) for pin in ("Q", "Q_N") if pin in pins]
            last = name
        results.append(dict(chain=chain, length=length, latches=latches, buffers=buffers,
                            inverters=inverters, inverted=inverted, failure=failure))
        if failure:
            errors.append(f"chain {chain}: {failure}")

    # every flop on a chain, with scan enable and a clock that the shift reaches
    memo = {}
    off_chain = []
    bad_enable = []
    bad_clock = []
    falling = []
    no_delay = set()

    def blame(index, problem):
        chain = on_chain.get(index)
        if chain is not None and not results[chain]["failure"]:
            results[chain]["failure"] = problem
            errors.append(f"chain {chain}: {problem}")

    for index, (name, master, pins) in enumerate(netlist.instances):
        cell = netlist.kind(index)
        if cell is None:
            continue
        if cell.is_flop and index not in on_chain:
            off_chain.append(name)
        if cell.is_flop and not cell.unit_delay:
            no_delay.add(master)
        if cell.is_scan_flop or cell.is_clock_gate:
            driver, inverted = source(netlist, pins.get("SCE"))
            if driver != ("port", scan_enable) or inverted:
                bad_enable.append(name)
                blame(index, f"scan enable of {name} does not come from {scan_enable}")
        if cell.is_flop:
            clock_net = pins.get("CLK") or pins.get("CLK_N")
            roots, parities, problem = clock_roots(netlist, clock_net, memo) if clock_net else (set(), set(), "no clock")
            if problem or clock not in roots:
                bad_clock.append(f"{name} ({problem or 'clock from ' + ', '.join(sorted(roots))})")
                blame(index, f"{name} is off the {clock} tree")
            elif parities != {False} or "CLK_N" in pins:
                falling.append(name)
                blame(index, f"{name} shifts on the falling edge")
    if off_chain:
        errors.append(f"{len(off_chain)} flops on no chain, first {', '.join(off_chain[:3])}")
    if bad_enable:
        errors.append(f"{len(bad_enable)} scan enable pins not driven by {scan_enable}, first {', '.join(bad_enable[:3])}")
    if bad_clock:
        errors.append(f"{len(bad_clock)} flops off the {clock} tree, first {'; '.join(bad_clock[:3])}")
    # The shift check samples and drives on opposite edges of one clock, so every flop must take the rising edge.
    if falling:
        errors.append(f"{len(falling)} flops shift on the falling edge, first {', '.join(falling[:3])}")
    # The testbench relies on the models' unit delay at every flop output.
    if no_delay:
        errors.append(f"flop models without a unit delay: {', '.join(sorted(no_delay))}")
    return results, errors, on_chain


def write_include(path, results, netlist_path):
    lengths = ", ".join(str(result["length"]) for result in results)
    inverted = ", ".join("1'b1" if result["inverted"] else "1'b0" for result in results)
    path.write_text(
        f"// Scan chains of {netlist_path}\n"
        f"localparam int SCAN_CHAINS = {len(results)};\n"
        f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n"
        f"localparam bit SCAN_INVERTED [SCAN_CHAINS] = '{{{inverted}}};\n"
    )


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--out", type=Path, required=True, help="folder for the include and the chain list")
    parser.add_argument("--top", default="bullhead_rpd")
    parser.add_argument("--chains", type=int, help="required chain count")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    # read models and netlist
    try:
        print(f"scan chains: reading {args.netlist}", flush=True)
        cells = read_models(args.models)
        netlist = Netlist(args.netlist, args.top, cells)
    except (OSError, ValueError, TraceError) as error:
        print(f"scan chains: FAIL, cannot read the netlist: {error}")
        return 1
    width = netlist.port_width.get(args.scan_in)
    if width is None or netlist.port_width.get(args.scan_out) != width:
        print(f"scan chains: FAIL, ports {args.scan_in} and {args.scan_out} missing or of unequal width")
        return 1
    if args.chains is not None and width != args.chains:
        print(f"scan chains: FAIL, {width} scan inputs, expected {args.chains}")
        return 1
    print(f"scan chains: {len(netlist.instances)} instances, {width} chains", flush=True)

    # trace and report
    results, errors, on_chain = trace(netlist, width, args.scan_in, args.scan_out, args.scan_enable, args.clock)
    for result in results:
        print(f"chain {result['chain']}: {'FAIL' if result['failure'] else 'ok  '} {result['length']:5d} flops, "
              f"{result['latches']} latches, {result['buffers']} buffers, {result['inverters']} inverters, "
              f"{'inverted' if result['inverted'] else 'not inverted'}"
              + (f", {result['failure']}" if result['failure'] else ""))
    lengths = [result["length"] for result in results]
    print(f"scan chains: {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "chains.txt", "w") as listing:
        order = sorted(on_chain.items(), key=lambda item: item[1])
        for index, chain in order:
            listing.write(f"{chain} {netlist.instances[index][0]}\n")
    include = args.out / "scan_chains.svh"
    include.unlink(missing_ok=True)
    if errors:
        for error in errors:
            print(f"scan chains: FAIL {error}")
        return 1
    write_include(include, results, args.netlist)
    print(f"scan chains: PASS, include in {include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
