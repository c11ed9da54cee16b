#!/usr/bin/env python3
"""Power breakdown of a sign-off run by unit and by register bank."""

import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

FIGURES = [
    ("power_mw", "total"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GATE_FLOPS = 16
GATE_SHARE = 0.25
TOLERANCE_MW = 1e-6


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ---------------------------------------------------------------------------
# Banks: a group of flops of one RTL register, or of the registers that one
# always block loads under one condition or that one clock gate opens. Each rule
# is (pattern on the flop's RTL name, bank name template). The pattern's groups
# fill the template; a packed array flattened by synthesis is split by its entry
# width (the "entry" rule).

LANE = r"(?P<lane>g_lane\[\d+\]\.u_lane)"
RULES = [
    # lane FIFOs, one bank an entry gate
    (LANE + r"\.(?P<fifo>u_plane_fifo|u_segment_fifo|u_word_queue)\.g_entry\[(?P<i>\d+)\]\.stored\[\d+\]$",
     "{lane}.{fifo}.g_entry[{i}]"),
    # start capture and the segment slot records
    (LANE + r"\.block_(width|height|magref|causal|descriptor_fault|length)(\[\d+\])?$", "{lane}.block"),
    (LANE + r"\.g_segment_record\[(?P<s>\d+)\]\.(start|length|words)\[\d+\]$", "{lane}.g_segment_record[{s}]"),
    # plane loader rows: each pair is loaded under one condition
    (LANE + r"\.u_plane_loader\.upper_row_[01]\[\d+\]$", "{lane}.u_plane_loader.upper_rows"),
    (LANE + r"\.u_plane_loader\.lower_row_[01]\[\d+\]$", "{lane}.u_plane_loader.lower_rows"),
    # segment loader's registered ring write
    (LANE + r"\.u_segment_loader\.write_(address|data)\[\d+\]$", "{lane}.u_segment_loader.write_port"),
    # column decoder stages
    (LANE + r"\.u_column_decoder\.(s_window|s_bits|s_new|s_offsets|s_skip|s_pad|s_last)(\[\d+\])?$",
     "{lane}.u_column_decoder.s_stage"),
    (LANE + r"\.u_column_decoder\.group_(bits|new|offsets)\[\d+\]$", "{lane}.u_column_decoder.group"),
    (LANE + r"\.u_column_decoder\.(d_candidate|d_base|d_cs_bottom|d_magref_bits|d_group_end|d_stripe_end"
     r"|d_block_end|d_pad|d_slot|d_column)(\[\d+\])?$", "{lane}.u_column_decoder.d_stage"),
    (LANE + r"\.u_column_decoder\.(left_cs|left_below|upper_left|upper_current)(\[\d+\])?$",
     "{lane}.u_column_decoder.p_stage"),
    (LANE + r"\.u_column_decoder\.line_pending_(column|value)(\[\d+\])?$", "{lane}.u_column_decoder.line_pending_write"),
    # input interface: port, head, skid and reserve registers, and the bus stages
    (r"u_input\.port_(data|keep|user|dest|last)(\[\d+\])?$", "u_input.port"),
    (r"u_input\.head_(data|keep|user|dest|last)(\[\d+\])?$", "u_input.head"),
    (r"u_input\.skid_(data|keep|user|dest|last)(\[\d+\])?$", "u_input.skid"),
    (r"u_input\.reserve_(data|keep|user|dest|last)(\[\d+\])?$", "u_input.reserve"),
    (r"u_input\.g_stage\[(?P<k>\d+)\]\.(data|lane|kind|last|bytes)(\[\d+\])?$", "u_input.g_stage[{k}].stage"),
    (r"u_input\.g_stage\[(?P<k>\d+)\]\.spare_(data|lane|kind|last|bytes)(\[\d+\])?$", "u_input.g_stage[{k}].spare"),
    # descriptor queue and dispatch
    (r"u_queue\.ram_write_(address|data)\[\d+\]$", "u_queue.write_port"),
    (r"u_dispatch\.start_(width|height|magref|causal|faulty|length)(\[\d+\])?$", "u_dispatch.start"),
    # completion buffer: per-lane words, bank write ports, the page pool by entry
    (r"u_completion\.g_hold\[(?P<k>\d+)\]\.(data\[\d+\]|last)$", "u_completion.g_hold[{k}]"),
    (r"u_completion\.(even|odd)_write_(address|data)\[\d+\]$", "u_completion.write_ports"),
    (r"u_completion\.(read_address\[\d+\]|read_last_[123])$", "u_completion.read_port"),
    ("entry", r"u_completion\.page_fill\[(?P<bit>\d+)\]$", 4, "u_completion.page[{entry}]"),
    (r"u_completion\.page_ended\[(?P<k>\d+)\]$", "u_completion.page[{k}]"),
    ("entry", r"u_completion\.next_page\[(?P<bit>\d+)\]$", 5, "u_completion.next_page[{entry}]"),
    ("entry", r"u_completion\.free_page\[(?P<bit>\d+)\]$", 5, "u_completion.free_page[{entry}]"),
    ("entry", r"u_completion\.open_page\[(?P<bit>\d+)\]$", 5, "u_completion.open_page[{entry}]"),
    ("entry", r"u_completion\.open_count\[(?P<bit>\d+)\]$", 5, "u_completion.open_count[{entry}]"),
    ("entry", r"u_completion\.list_head\[(?P<bit>\d+)\]$", 5, "u_completion.list_head[{entry}]"),
    ("entry", r"u_completion\.finished\[(?P<bit>\d+)\]$", 6, "u_completion.finished[{entry}]"),
    # block counter: the low half and its carry flag share one gate
    (r"u_clk_registers\.(blocks_low\[\d+\]|low_full)$", "u_clk_registers.blocks_low"),
    # output queue: one bank an entry gate, with its last bit
    (r"u_output\.g_queue\[(?P<k>\d+)\]\.(data\[\d+\]|last)$", "u_output.g_queue[{k}]"),
]
_COMPILED = []
for _rule in RULES:
    if _rule[0] == "entry":
        _COMPILED.append(("entry", re.compile(_rule[1]), _rule[2], _rule[3]))
    else:
        _COMPILED.append(("plain", re.compile(_rule[0]), None, _rule[1]))

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def split_path(name):
    """Split a flat name at the dots that are outside brackets."""
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def rtl_name(instance):
    return SUFFIX.sub("", instance)


def bank_of(instance):
    """The bank of a flop, by its RTL name."""
    name = rtl_name(instance)
    for kind, pattern, width, template in _COMPILED:
        match = pattern.match(name)
        if not match:
            continue
        groups = {key: value for key, value in match.groupdict().items() if value is not None}
        if kind == "entry":
            groups["entry"] = int(groups["bit"]) // width
        return template.format(**groups)
    if instance.startswith("spare_"):
        return "spare flops"
    # a vector: its bits; a scalar: itself
    return re.sub(r"\[\d+\]$", "", name)


def hierarchy_of(name):
    """The hierarchy above a flat RTL name (its last component is the register)."""
    return tuple(split_path(rtl_name(name))[:-1])


# Units and sub-units, by the hierarchy
LANE_PARTS = {
    "u_plane_fifo": "u_plane_fifo",
    "u_segment_fifo": "u_segment_fifo",
    "u_word_queue": "u_word_queue",
    "u_plane_loader": "u_plane_loader",
    "u_segment_loader": "u_segment_loader",
    "u_forward_reader": "readers",
    "u_backward_reader": "readers",
    "u_ring_arbiter": "readers",
    "u_plane_reader": "readers",
    "u_column_decoder": "u_column_decoder",
    "u_plane_memory": "memories",
    "u_ring_memory": "memories",
    "u_gate": "clock gate",
    "u_block_gate": "lane registers",
    "g_segment_record": "lane registers",
}
SHARED_ORDER = ["u_input", "u_queue", "u_dispatch", "u_completion", "u_output", "u_apb", "u_clk_registers",
                "u_status_crossing", "u_control_crossing", "u_clk_reset", "u_apb_reset", "u_apb_clk_side_sync", "top registers"]
LANE_ORDER = ["u_plane_fifo", "u_segment_fifo", "u_word_queue", "u_plane_loader", "u_segment_loader", "readers",
              "u_column_decoder", "memories", "clock gate", "lane registers", "lane, shared by its parts"]


def unit_of(path):
    """(unit, sub-unit) of an owner path; the path may end in a bank."""
    parts = [part for part in path if not part.startswith("#")]
    if not path:
        return ("unattributed", "")
    if parts and parts[0] == "#spare":
        return ("spare cells", "")
    if path[0] == "#spare":
        return ("spare cells", "")
    if not parts:
        # a top-level register's own bank
        return ("top registers", "")
    lane = re.fullmatch(r"g_lane\[(\d+)\]", parts[0])
    if lane:
        name = f"lane {lane.group(1)}"
        if len(parts) >= 3:
            part = re.sub(r"\[\d+\]$", "", parts[2])
            return (name, LANE_PARTS.get(part, parts[2]))
        if len(parts) == 2 and any(part.startswith("#bank") for part in path):
            return (name, "lane registers")
        return (name, "lane, shared by its parts")
    return (parts[0], "")


# ---------------------------------------------------------------------------
# Readers

def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read as JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no \"figures\"")
    found = {}
    for key, _ in FIGURES:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            fail(f"{path}: the figure {key} is missing or not a number ({value!r})")
        found[key] = float(value)
    found["workload_ns"] = figures.get("workload_ns")
    found["verdict"] = report.get("verdict")
    found["inputs"] = report.get("inputs")
    return found


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: the header is {header!r}, expected {HEADER!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path} line {number}: {len(fields)} fields, expected 6 with an instance and a cell: {line.strip()[:120]!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power that is not a number: {line.strip()[:120]!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: a power that is not finite: {line.strip()[:120]!r}")
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 * max(1.0, abs(values[3])) + 1e-15:
                fail(f"{path} line {number}: internal + switching + leakage is not the total: {line.strip()[:120]!r}")
            if fields[0] in rows:
                fail(f"{path} line {number}: the instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_groups(run):
    """The command's own groups, from power/clocks.log, or None where it is absent."""
    path = run / "power" / "clocks.log"
    if not path.is_file():
        return None
    groups = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            groups[match.group(2)] = match.group(1)
    if not groups:
        fail(f"{path} has no GROUP lines")
    return groups


def liberty_paths(run):
    path = run / "power" / "power.tcl"
    if not path.is_file():
        fail(f"{path} is missing (it names the Liberty files of the power run)")
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]*\"\s*)+)\]", path.read_text())
    if not match:
        fail(f"{path} does not name the Liberty files (set ::so::libs)")
    paths = [Path(item) for item in re.findall(r"\"([^\"]*)\"", match.group(1))]
    for item in paths:
        if not item.is_file():
            fail(f"{item}, a Liberty file of the power run, is missing")
    return paths


TOKEN = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;{}\n]*);")


def read_liberty(paths, wanted):
    """{cell: {"pins": {pin: (direction, is_clock, capacitance)}, "kind": flop|latch|gate|logic, "macro": bool}}."""
    cells = {}
    for index, path in enumerate(paths):
        text = path.read_text()
        stack = []
        cell = None
        pin = None
        for match in TOKEN.finditer(text):
            group, argument, close, attribute, value = match.groups()
            if group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "kind": "logic", "macro": index > 0 or argument.startswith("sky130_sram"),
                            "name": argument} if argument in wanted else None
                    if cell is not None:
                        cells[argument] = cell
                elif cell is not None and len(stack) == 3:
                    if group in ("pin", "bus"):
                        pin = [re.sub(r"\[.*$", "", argument), "input", False, 0.0]
                        cell["pins"].setdefault(pin[0], pin)
                    elif group in ("ff", "ff_bank"):
                        cell["kind"] = "flop"
                    elif group in ("latch", "latch_bank") and cell["kind"] == "logic":
                        cell["kind"] = "latch"
                elif cell is not None and len(stack) == 4 and stack[2][0] == "bus" and group == "pin":
                    pass
            elif close:
                if stack:
                    closed = stack.pop()
                    if closed[0] in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    if closed[0] == "cell":
                        cell = None
            elif attribute and cell is not None:
                value = value.strip().strip('"')
                if len(stack) == 2 and attribute == "clock_gating_integrated_cell":
                    cell["kind"] = "gate"
                if pin is not None and len(stack) in (3, 4) and stack[-1][0] in ("pin", "bus"):
                    if attribute == "direction":
                        pin[1] = value
                    elif attribute == "clock" and value == "true":
                        pin[2] = True
                    elif attribute == "capacitance" and len(stack) == 3:
                        try:
                            pin[3] = float(value)
                        except ValueError:
                            pass
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty file of the power run defines {', '.join(missing[:5])}")
    return cells


STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def net_names(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip().lstrip("\\").strip() for item in text[1:-1].split(",") if item.strip()]
    return [text.lstrip("\\").strip()] if text else []


def read_netlist(path):
    """(ports {name: direction}, instances {name: (cell, [(pin, net), ...])})."""
    if not path.is_file():
        fail(f"{path} is missing (use --no-netlist for a breakdown without connectivity)")
    text = path.read_text()
    start = text.find(");")
    if not text.lstrip().startswith("module") or start < 0:
        fail(f"{path} is not a flat Verilog netlist")
    ports = {}
    instances = {}
    for statement in text[start + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: cannot read the port declaration {statement[:80]!r}")
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if word in ("wire", "endmodule", "assign"):
            if word == "assign":
                fail(f"{path}: an assign statement, which this reader does not follow: {statement[:80]!r}")
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: cannot read the statement {statement[:80]!r}")
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = []
        for pin, nets in CONNECTION.findall(body + " "):
            for bit, net in enumerate(reversed(net_names(nets or ""))):
                pins.append((pin, net, bit))
        if name in instances:
            fail(f"{path}: the instance {name} appears twice")
        instances[name] = (cell, pins)
    return ports, instances


def read_loads(path, banks):
    """{bank: (loads, clock, kind, rtl flops)} and {clock: edges} from the monitor's lines."""
    if not path.is_file():
        fail(f"{path} is missing")
    loads, cycles = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "CYCLES" and len(fields) == 4 and fields[2].isdigit() and fields[3].isdigit():
            cycles[fields[1]] = int(fields[2])
        elif fields[0] == "BANK" and len(fields) == 7 and fields[2].isdigit() and fields[4].isdigit() and fields[5].isdigit() \
                and fields[6] in ("shared", "always", "per_bit", "gated"):
            if fields[1] in loads:
                fail(f"{path} line {number}: the bank {fields[1]} is counted twice")
            loads[fields[1]] = (int(fields[4]), fields[3], fields[6], int(fields[2]))
        else:
            fail(f"{path} line {number}: not a CYCLES or BANK line: {line[:120]!r}")
    if "clk" not in cycles or cycles["clk"] == 0:
        fail(f"{path} gives no clk cycle count")
    for bank, (_, clock, _, _) in loads.items():
        if clock not in cycles:
            fail(f"{path}: the bank {bank} counts edges of {clock}, whose edges are not counted")
        if bank not in banks:
            fail(f"{path}: the bank {bank} has no flop in the netlist; the monitor and the bank rules disagree")
    return loads, cycles


def check_monitor_sources(path, run_inputs):
    """The monitor must have run on the RTL and bench that the sign-off run hashed."""
    if not isinstance(run_inputs, dict) or not any(key.startswith("rtl/") for key in run_inputs):
        fail("report.json lists no RTL inputs, so the monitor's RTL cannot be held against the run's")
    if not path.is_file():
        fail(f"{path} is missing (it gives the RTL that the monitor ran on)")
    rtl_dir, digests = None, {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "rtl":
            rtl_dir = fields[1].rstrip("/") + "/"
        elif len(fields) == 2 and re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            digests[fields[1]] = fields[0]
    if rtl_dir is None or not digests:
        fail(f"{path} gives no rtl line or no sha256 sums")
    monitor = {("rtl/" + name[len(rtl_dir):] if name.startswith(rtl_dir) else name): digest
               for name, digest in digests.items()}
    differ = [name for name, digest in sorted(run_inputs.items())
              if (name.startswith("rtl/") and monitor.get(name) != digest)
              or (name.startswith("tb/") and name in monitor and monitor[name] != digest)]
    if differ:
        fail(f"the monitor's sources differ from the sign-off run's in {', '.join(differ[:5])}"
             f"{f' and {len(differ) - 5} more' if len(differ) > 5 else ''} ({path} against report.json)")
    return sum(1 for name in run_inputs if name in monitor)


# ---------------------------------------------------------------------------
# Attribution

def attribute(instances, ports, library, table):
    """Owner path and pin classes of every cell of the netlist."""
    drivers = {}
    loads = defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("<port>", name)
        else:
            loads[name].append(("<port>", name))
    sequential = {}
    for name, (cell, pins) in instances.items():
        info = library[cell]
        for pin, net, _ in pins:
            direction = info["pins"].get(pin, [pin, None])[1]
            if direction is None:
                fail(f"the Liberty of {cell} has no pin {pin} (instance {name})")
            if direction == "output":
                if net in drivers:
                    fail(f"the net {net} has two drivers ({drivers[net][0]} and {name})")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        if info["kind"] in ("flop", "latch", "gate") or info["macro"]:
            sequential[name] = info

    owner = {}
    classes = {}
    banks = {}
    # fixed owners: flops by their bank, macros and gates by their name, spare cells
    for name, (cell, pins) in instances.items():
        info = library[cell]
        if name.startswith("spare_"):
            owner[name] = ("#spare",)
            if info["kind"] == "flop" and not info["macro"]:
                banks[name] = "spare flops"
        elif info["macro"]:
            owner[name] = tuple(split_path(name)[:-1])
        elif info["kind"] == "flop":
            bank = bank_of(name)
            banks[name] = bank
            owner[name] = hierarchy_of(name) + ("#bank " + bank,)
        elif info["kind"] in ("latch", "gate"):
            owner[name] = tuple(split_path(name)[:-1])

    def sink_class(name, pin):
        cell = instances[name][0]
        info = library[cell]
        if info["pins"][pin][2]:
            return "clock"
        if pin in ("SCD", "SCE"):
            return "scan"
        if pin in ("RESET_B", "SET_B"):
            return "reset"
        return "data"

    # cells in reverse order of their loads (iterative depth-first search)
    state = {}
    outputs = defaultdict(list)
    for net, (name, pin) in drivers.items():
        if name != "<port>":
            outputs[name].append(net)

    def resolve(start):
        stack = [(start, False)]
        while stack:
            name, ready = stack.pop()
            if name in owner and name in classes:
                continue
            if ready:
                paths, found = [], set()
                for net in outputs[name]:
                    for load, pin in loads[net]:
                        if load == "<port>":
                            paths.append(())
                            found.add("port")
                        elif load in sequential:
                            paths.append(owner[load])
                            found.add(sink_class(load, pin))
                        else:
                            paths.append(owner.get(load, ()))
                            found |= classes.get(load, {"loop"})
                if name not in owner:
                    owner[name] = common(paths) if paths else ()
                classes[name] = found if found else {"open"}
                state[name] = 2
                continue
            if state.get(name) == 1:
                continue
            state[name] = 1
            stack.append((name, True))
            for net in outputs[name]:
                for load, _ in loads[net]:
                    if load != "<port>" and load not in sequential and state.get(load) is None:
                        stack.append((load, False))

    for name in instances:
        if name not in sequential:
            resolve(name)

    # Give a clock gate to the bank that it drives alone
    for name, info in sequential.items():
        if info["kind"] != "gate" or name.startswith("spare_"):
            continue
        paths = [() if load == "<port>" else owner.get(load, ()) for net in outputs[name] for load, _ in loads[net]]
        path = common(paths) if paths else ()
        if path and path[-1].startswith("#bank "):
            owner[name] = path
    # sequential cells: flops, macros and clock gates
    for name, info in sequential.items():
        classes[name] = {"#macro"} if info["macro"] else {"#flop"} if info["kind"] == "flop" else {"#gate"}
    return owner, classes, banks, drivers, loads


def common(paths):
    first = paths[0]
    length = len(first)
    for path in paths[1:]:
        length = min(length, len(path))
        for index in range(length):
            if path[index] != first[index]:
                length = index
                break
    return first[:length]


def category(classes):
    for kind in ("flop", "macro", "gate"):
        if classes == {"#" + kind}:
            return kind
    if classes <= {"clock"}:
        return "clock"
    if classes <= {"data"}:
        return "data"
    if classes <= {"scan"}:
        return "scan"
    if classes <= {"reset"}:
        return "reset"
    if classes <= {"open"}:
        return "open"
    return "mixed"


# ---------------------------------------------------------------------------
# Output

def mw(watts):
    return watts * 1e3


NUMBER = re.compile(r"^[-+]?[\d.]+%?$|^-$|^not measured$")


def rst_table(headers, rows, title=None):
    cells = [[str(item) for item in row] for row in rows]
    numeric = [bool(cells) and all(NUMBER.match(row[i]) for row in cells) for i in range(len(headers))]
    widths = [max(len(headers[i]), *(len(row[i]) for row in cells)) if cells else len(headers[i]) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    lines += [rule, "  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(row[i].rjust(widths[i]) if numeric[i] else row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def f3(value):
    return f"{value:.3f}"


def share_text(value):
    return "not measured" if value is None else f"{100 * value:.2f}%"


UNIT_COLUMNS = ("flops", "macros", "logic", "clock")


def unit_key(key):
    unit, sub = key
    lane = re.fullmatch(r"lane (\d+)", unit)
    if lane:
        return (0, int(lane.group(1)), LANE_ORDER.index(sub) if sub in LANE_ORDER else 99, sub)
    if unit in SHARED_ORDER:
        return (1, SHARED_ORDER.index(unit), 0, sub)
    if unit == "unattributed":
        return (3, 0, 0, sub)
    if unit in ("spare cells", "physical cells"):
        return (4, 0, 0, unit)
    return (2, 0, 0, unit)


# ---------------------------------------------------------------------------
# Steps

def parse_arguments(argv):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("run", type=Path, help="sign-off run folder (with report.json and power/instances.tsv)")
    parser.add_argument("--loads", type=Path,
                        help="CYCLES and BANK lines of tools/bank_loads.sh, with its inputs.txt in the same folder")
    parser.add_argument("--out", type=Path, default=Path("build/power_breakdown/report"), help="output folder")
    parser.add_argument("--netlist", type=Path, help="flat netlist (default RUN/layout/final.v)")
    parser.add_argument("--no-netlist", action="store_true", help="no connectivity: only flops and named cells")
    return parser.parse_args(argv)


def read_run(run):
    if not run.is_dir():
        fail(f"{run} is not a folder")
    return read_report(run), read_instances(run), read_groups(run)


def check_table(run, figures, table, lines):
    """Sums of the table against the command's figures."""
    say = lines.append
    sums = [sum(row[i] for row in table.values()) for i in range(1, 5)]
    say(f"Power breakdown of {run}")
    say("")
    say("Figures of the sign-off command (report.json), mW:")
    for key, label in FIGURES:
        say(f"  {label:<14} {figures[key]:12.4f}")
    say(f"  verdict {figures['verdict']}, workload {figures['workload_ns']} ns")
    say("")
    say(f"Per-instance table: {len(table)} rows, internal {mw(sums[0]):.6f} + switching {mw(sums[1]):.6f} "
        f"+ leakage {mw(sums[2]):.9f} = {mw(sums[3]):.6f} mW")
    for index, key in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
        difference = mw(sums[index]) - figures[key]
        state = "equal" if abs(difference) < TOLERANCE_MW else "DIFFERENT"
        say(f"  {key}: table {mw(sums[index]):.9f}, command {figures[key]:.9f} ({state}, {difference:+.3e} mW)")
    return sums


def find_fixed_macro_figure(figures, table, sums, lines):
    """The figure that the command adds to the table for each macro."""
    say = lines.append
    macro_cells = {row[0] for row in table.values() if row[0].startswith("sky130_sram_")}
    macros = [name for name, row in table.items() if row[0] in macro_cells]
    added = figures["power_mw"] - mw(sums[3])
    say("")
    if macros:
        each = added / len(macros)
        macro_table = sum(table[name][4] for name in macros)
        macro_check = mw(macro_table) + added - figures["macro_power_mw"]
        say(f"Total {figures['power_mw']:.9f} - table {mw(sums[3]):.9f} = {added:.9f} mW over {len(macros)} macros "
            f"= {each:.9f} mW each ({', '.join(sorted(macro_cells))})")
        say(f"  macro figure {figures['macro_power_mw']:.9f} = the macros' rows {mw(macro_table):.9f} + {added:.9f} "
            f"({'holds' if abs(macro_check) < TOLERANCE_MW else 'DOES NOT HOLD'}, {macro_check:+.3e} mW)")
        say(f"  internal + switching + leakage ({figures['internal_power_mw'] + figures['switching_power_mw'] + figures['leakage_power_mw']:.6f}) "
            f"leave the fixed macro figure out; the total has it")
    else:
        say(f"Total - table = {added:.9f} mW, and the table lists no macro")
    return macro_cells, macros, added


def rebuild_split(figures, table, groups, macro_cells, added, lines):
    """The command's clock, sequential, combinational and macro split, from its groups."""
    say = lines.append
    say("")
    if groups is None:
        say("power/clocks.log is absent: the command's clock/sequential/combinational split is not rebuilt")
        return
    split = defaultdict(float)
    for name, row in table.items():
        group = "macro" if row[0] in macro_cells else groups.get(name, "combinational")
        split[group] += row[4]
    split["macro"] += added / 1e3
    say("The command's split, rebuilt from power/clocks.log (GROUP lines) and the table:")
    for group in ("clock", "sequential", "combinational", "macro"):
        difference = mw(split[group]) - figures[f"{group}_power_mw"]
        say(f"  {group:<14} {mw(split[group]):12.6f} mW, command {figures[f'{group}_power_mw']:.6f} "
            f"({'equal' if abs(difference) < TOLERANCE_MW else 'DIFFERENT'})")


def read_connectivity(args, table, libs, lines):
    """(ports, instances, library) of the run's netlist, or None with --no-netlist."""
    if args.no_netlist:
        lines += ["", "--no-netlist: flops and named cells only; no cell is attributed by connectivity"]
        return None
    netlist = args.netlist or args.run / "layout" / "final.v"
    ports, instances = read_netlist(netlist)
    missing = [name for name in instances if name not in table]
    if missing:
        fail(f"{len(missing)} instances of {netlist} are not in the power table, e.g. {missing[0]}")
    return ports, instances, read_liberty(libs, {cell for cell, _ in instances.values()})


def attribute_by_netlist(connectivity, table):
    """Owner path and kind of every cell, by the loads of its outputs."""
    ports, instances, library = connectivity
    owner, classes, bank_of_flop, _, net_loads = attribute(instances, ports, library, table)
    records = {name: (owner[name], category(classes[name])) for name in instances}
    physical = [name for name in table if name not in instances]
    return records, bank_of_flop, physical, net_loads


def attribute_by_name(table, groups, macro_cells):
    """Owner path and kind of flops and named cells, with no netlist."""
    records, bank_of_flop = {}, {}
    for name, row in table.items():
        cell = row[0]
        if re.search(r"__(s?df|s?edf)[a-z]*_\d+$", cell):
            bank = bank_of(name)
            bank_of_flop[name] = bank
            records[name] = ((("#spare",) if name.startswith("spare_") else hierarchy_of(name)) + ("#bank " + bank,), "flop")
        elif cell in macro_cells or "sdlclkp" in cell or (name.startswith("spare_")):
            records[name] = (("#spare",) if name.startswith("spare_") else tuple(split_path(name)[:-1]), "named")
        elif (groups or {}).get(name) == "clock" or (groups is None and re.match(r"(clock_|clkbuf|cts)", name)):
            records[name] = ((), "clock")
        else:
            records[name] = ((), "not attributed (no netlist)")
    return records, bank_of_flop, [], None


def group_by_unit(records, physical, table, macro_cells, each_macro):
    """Rows of the unit table, in unit order, and their sums."""
    unit_rows = defaultdict(lambda: defaultdict(float))
    unit_counts = defaultdict(lambda: defaultdict(int))
    for name, (path, kind) in records.items():
        unit, sub = unit_of(path)
        cell = table[name][0]
        if kind == "flop":
            column = "flops"
        elif cell in macro_cells:
            column = "macros"
            unit_rows[(unit, sub)]["fixed"] += each_macro
        elif kind in ("clock", "gate") or "sdlclkp" in cell:
            column = "clock"
        else:
            column = "logic"
        if unit == "unattributed":
            sub = {"clock": "clock tree"}.get(column, "logic")
        unit_rows[(unit, sub)][column] += table[name][4]
        unit_counts[(unit, sub)][column] += 1
    for name in physical:
        unit_rows[("physical cells", "")]["logic"] += table[name][4]
        unit_counts[("physical cells", "")]["logic"] += 1

    unit_table = []
    grand = defaultdict(float)
    for key in sorted(unit_rows, key=unit_key):
        row = unit_rows[key]
        table_total = sum(row[column] for column in UNIT_COLUMNS)
        for column in UNIT_COLUMNS + ("fixed",):
            grand[column] += row[column]
        unit_table.append({"unit": key[0], "part": key[1], "flop_count": unit_counts[key]["flops"],
                           **{column: row[column] for column in UNIT_COLUMNS + ("fixed",)},
                           "table": table_total, "total": table_total + row["fixed"]})
    return unit_table, grand


def check_units(grand, sums, figures):
    """The units must add up to the table, and with the fixed figure to the total."""
    grand_table = sum(grand[column] for column in UNIT_COLUMNS)
    if abs(mw(grand_table) - mw(sums[3])) > TOLERANCE_MW:
        fail(f"the units add up to {mw(grand_table):.6f} mW, the table to {mw(sums[3]):.6f} mW")
    if abs(mw(grand_table + grand["fixed"]) - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the units with the fixed macro figure add up to {mw(grand_table + grand['fixed']):.6f} mW, "
             f"the command's total is {figures['power_mw']:.6f} mW")
    return grand_table


def flops_by_bank(bank_of_flop):
    bank_flops = defaultdict(list)
    for name, bank in bank_of_flop.items():
        bank_flops[bank].append(name)
    spare = bank_flops.pop("spare flops", [])
    return bank_flops, spare


def check_monitor_banks(loads, bank_flops):
    """Every bank of at least 16 flops must have its own count in the monitor."""
    missing = [f"{bank} ({len(names)} flops)" for bank, names in sorted(bank_flops.items(), key=lambda item: natural(item[0]))
               if len(names) >= GATE_FLOPS and bank not in loads]
    if missing:
        fail(f"the monitor has no entry for {len(missing)} of the banks of at least {GATE_FLOPS} flops: {', '.join(missing[:5])}"
             f"{f' and {len(missing) - 5} more' if len(missing) > 5 else ''}")


def gate_rule(flops, share, kind):
    if flops < GATE_FLOPS:
        return "under 16 flops"
    if share is None:
        return "not measured"
    if kind == "gated":
        return "gated"
    if kind == "per_bit":
        return "no: no shared enable"
    if share < GATE_SHARE:
        return "yes"
    return "no: loads too often"


def group_by_bank(bank_flops, records, table, loads, cycles):
    """Rows of the bank table: each bank's flops, the cells attributed to it and its load share."""
    attributed = defaultdict(lambda: defaultdict(float))
    attributed_count = defaultdict(lambda: defaultdict(int))
    for name, (path, kind) in records.items():
        if kind == "flop" or not path or not path[-1].startswith("#bank "):
            continue
        bank = path[-1][6:]
        column = "clock" if kind == "gate" else kind
        attributed[bank][column] += table[name][4]
        attributed_count[bank][column] += 1

    bank_table = []
    for bank, names in bank_flops.items():
        extra = attributed[bank]
        share, kind, clock, edges = None, "", "", None
        if loads is not None and bank in loads:
            count, clock, kind, _ = loads[bank]
            edges = count
            # a lane's gated clock is clk's; the APB side's banks count against pclk
            share = count / cycles["pclk" if clock == "pclk" else "clk"]
        flops = len(names)
        unit, sub = unit_of(records[names[0]][0])
        bank_table.append({
            "bank": bank, "unit": unit, "part": sub, "flops": flops,
            "internal": sum(table[name][1] for name in names), "switching": sum(table[name][2] for name in names),
            "leakage": sum(table[name][3] for name in names), "total": sum(table[name][4] for name in names),
            "data": extra["data"], "data_cells": attributed_count[bank]["data"],
            "clock": extra["clock"], "clock_cells": attributed_count[bank]["clock"],
            "other": sum(value for key, value in extra.items() if key not in ("data", "clock")),
            "other_cells": sum(value for key, value in attributed_count[bank].items() if key not in ("data", "clock")),
            "other_kinds": {key: (attributed_count[bank][key], value) for key, value in extra.items() if key not in ("data", "clock")},
            "share": share, "kind": kind, "clock_name": clock, "loads": edges, "rule": gate_rule(flops, share, kind),
        })
    bank_table.sort(key=lambda row: (unit_key((row["unit"], row["part"])), natural(row["bank"])))
    for row in bank_table:
        row["all"] = row["total"] + row["data"] + row["clock"] + row["other"]
    return bank_table


def fifo_entries(bank_table):
    return [row for row in bank_table if re.search(r"\.(u_plane_fifo|u_segment_fifo|u_word_queue)\.g_entry\[", row["bank"])]


def write_tables(out, unit_table, bank_table, records, table, cycles):
    """units.csv, banks.csv and cells.csv."""
    out.mkdir(parents=True, exist_ok=True)
    with (out / "units.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "part", "flops", "flops_mw", "macros_mw", "logic_mw", "clock_mw", "table_mw",
                         "fixed_macro_mw", "total_mw"])
        for row in unit_table:
            writer.writerow([row["unit"], row["part"], row["flop_count"]] +
                            [f"{mw(row[key]):.6f}" for key in ("flops", "macros", "logic", "clock", "table", "fixed", "total")])
    with (out / "banks.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["bank", "unit", "part", "flops", "flop_internal_mw", "flop_switching_mw", "flop_leakage_mw",
                         "flop_total_mw", "data_cells", "data_mw", "clock_cells", "clock_mw", "other_cells", "other_mw",
                         "bank_total_mw", "clock", "enable", "loads", "clk_cycles", "load_share", "gate_rule"])
        for row in bank_table:
            writer.writerow([row["bank"], row["unit"], row["part"], row["flops"]] +
                            [f"{mw(row[key]):.6f}" for key in ("internal", "switching", "leakage", "total")] +
                            [row["data_cells"], f"{mw(row['data']):.6f}", row["clock_cells"], f"{mw(row['clock']):.6f}",
                             row["other_cells"], f"{mw(row['other']):.6f}", f"{mw(row['all']):.6f}", row["clock_name"],
                             row["kind"], "" if row["loads"] is None else row["loads"], "" if cycles is None else cycles["clk"],
                             "" if row["share"] is None else f"{row['share']:.6f}", row["rule"]])
    with (out / "cells.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "kind", "unit", "part", "bank", "total_mw"])
        for name, (path, kind) in sorted(records.items()):
            if kind == "flop":
                continue
            unit, sub = unit_of(path)
            bank = path[-1][6:] if path and path[-1].startswith("#bank ") else ""
            writer.writerow([name, table[name][0], kind, unit, sub, bank, f"{mw(table[name][4]):.9f}"])


def unit_sections(unit_table, grand, grand_table, figures, each_macro, by_netlist):
    """(a) The unit table, the units summed and the lane parts."""
    text = []
    if by_netlist:
        text.append("Rows: a unit's flops; its macros (the table's row, then the command's fixed figure of "
                    f"{mw(each_macro):.3f} mW each); logic and clock cells attributed to it by connectivity (every load "
                    "in the unit). Clock cells with loads in more than one unit are the shared clock tree; logic cells "
                    "so are unattributed.\n")
    text.append(rst_table(
        ["unit", "part", "flops", "flops mW", "macros mW", "logic mW", "clock cells mW", "table mW", "fixed macro mW", "total mW"],
        [(r["unit"], r["part"] or "-", r["flop_count"]) + tuple(f3(mw(r[key])) for key in
                                                        ("flops", "macros", "logic", "clock", "table", "fixed", "total"))
         for r in unit_table] +
        [("all", "-", sum(r["flop_count"] for r in unit_table)) + tuple(f3(mw(grand[key])) for key in UNIT_COLUMNS) +
         (f3(mw(grand_table)), f3(mw(grand["fixed"])), f3(mw(grand_table + grand["fixed"])))],
        "(a) By unit"))

    # sum the units over their parts
    by_unit = defaultdict(lambda: [0.0, 0.0])
    for r in unit_table:
        by_unit[r["unit"]][0] += r["table"]
        by_unit[r["unit"]][1] += r["total"]
    text.append(rst_table(["unit", "table mW", "with fixed macro mW", "share of total"],
                          [(unit, f3(mw(a)), f3(mw(b)), f"{100 * mw(b) / figures['power_mw']:.1f}%")
                           for unit, (a, b) in sorted(by_unit.items(), key=lambda item: unit_key((item[0], "")))],
                          "(a) Units summed"))

    # sum the lane parts over the lanes
    lane_parts = defaultdict(lambda: [0, 0.0, 0.0])
    for r in unit_table:
        if r["unit"].startswith("lane "):
            lane_parts[r["part"]][0] += r["flop_count"]
            lane_parts[r["part"]][1] += r["table"]
            lane_parts[r["part"]][2] += r["total"]
    if lane_parts:
        text.append(rst_table(["lane part (5 lanes)", "flops", "table mW", "with fixed macro mW"],
                              [(part, n, f3(mw(a)), f3(mw(b))) for part, (n, a, b) in
                               sorted(lane_parts.items(), key=lambda item: LANE_ORDER.index(item[0]) if item[0] in LANE_ORDER else 99)],
                              "(a) Lane parts, the five lanes summed"))
    return text


def bank_sections(bank_table, cycles, spare, table):
    """(b) The banks of at least 16 flops, one by one and by kind, and the rest in sums."""
    text = []
    large = [row for row in bank_table if row["flops"] >= GATE_FLOPS]
    text.append(f"A bank is the group of flops of one RTL register (an array entry or a vector), or of the registers "
                f"that one always block loads under one condition. 'data' and 'clock' are the cells attributed to the "
                f"bank by connectivity: every load is one of the bank's flops or another of its cells; data cells reach "
                f"only D pins (the load-enable muxes, and next-state logic that feeds this bank alone), clock cells only "
                f"clock pins; scan-path cells are in banks.csv. 'flop int' is the flops' internal power, 'flop' their "
                f"total. Load share: clk edges (or edges of "
                f"the bank's own clock) at which the bank's load enable is true, over the {cycles['clk'] if cycles else '?'} "
                f"clk cycles of the run (pclk banks: over its {cycles.get('pclk', '?') if cycles else '?'} pclk cycles). Rule: at least {GATE_FLOPS} flops, one shared load enable, share under "
                f"{100 * GATE_SHARE:.0f}%.\n")
    if any(row["kind"] == "gated" for row in large):
        text.append("A bank behind its own clock gate (enable 'gated', gate 'gated') is counted at the edges of the "
                    "gate's input clock at which the gate's enable is true, so its load share is the share of clk "
                    "cycles in which its gate opens. The gate cell and the clock cells that it drives alone are in "
                    "the bank's clock column.\n")
    text.append(rst_table(
        ["bank", "clock", "flops", "flop int mW", "flop mW", "data cells", "data mW", "clock cells", "clock mW",
         "enable", "loads", "load share", "gate"],
        [(row["bank"], row["clock_name"] or "-", row["flops"], f3(mw(row["internal"])), f3(mw(row["total"])),
          row["data_cells"], f3(mw(row["data"])), row["clock_cells"], f3(mw(row["clock"])), row["kind"] or "-",
          "-" if row["loads"] is None else row["loads"], share_text(row["share"]), row["rule"])
         for row in large],
        f"(b) Banks of at least {GATE_FLOPS} flops ({len(large)} banks, {sum(r['flops'] for r in large)} flops)"))

    # fold the lanes and entries into kinds
    kinds = defaultdict(list)
    for row in large:
        kinds[re.sub(r"\[\d+\]", "[*]", row["bank"])].append(row)
    kind_rows = []
    for kind, rows in sorted(kinds.items(), key=lambda item: -sum(r["all"] for r in item[1])):
        shares = [r["share"] for r in rows if r["share"] is not None]
        rules = sorted({r["rule"] for r in rows})
        kind_rows.append((kind, len(rows), sum(r["flops"] for r in rows), f3(mw(sum(r["internal"] for r in rows))),
                          f3(mw(sum(r["total"] for r in rows))), f3(mw(sum(r["data"] for r in rows))),
                          f3(mw(sum(r["clock"] for r in rows))),
                          share_range(shares), "; ".join(rules)))
    text.append(rst_table(["bank kind", "banks", "flops", "flop int mW", "flop mW", "data mW", "clock mW", "load share",
                           "gate"], kind_rows, "(b) Banks of at least 16 flops by kind (lanes and entries folded)"))

    # sum the banks that meet the rule, and the small ones
    yes = [row for row in large if row["rule"] == "yes"]
    text.append(f"Banks that meet the rule: {len(yes)}, {sum(r['flops'] for r in yes)} flops, flops "
                f"{mw(sum(r['total'] for r in yes)):.3f} mW (internal {mw(sum(r['internal'] for r in yes)):.3f}), "
                f"attributed data cells {mw(sum(r['data'] for r in yes)):.3f} mW, clock cells "
                f"{mw(sum(r['clock'] for r in yes)):.3f} mW.\n")
    small = [row for row in bank_table if row["flops"] < GATE_FLOPS]
    text.append(f"Banks under {GATE_FLOPS} flops: {len(small)} banks, {sum(row['flops'] for row in small)} flops, "
                f"flops {mw(sum(row['total'] for row in small)):.3f} mW, attributed cells "
                f"{mw(sum(row['data'] + row['clock'] + row['other'] for row in small)):.3f} mW (all in banks.csv). "
                f"Spare flops (no RTL register): {len(spare)}, {mw(sum(table[name][4] for name in spare)):.3f} mW.\n")
    return text


def fifo_section(fifo, unit_table, estimate):
    """The lane FIFO and word-queue entries, summed by FIFO."""
    text = ["Lane beat FIFO entries\n----------------------\n"]
    other = defaultdict(lambda: [0, 0.0])
    for r in fifo:
        for key, (count, value) in r["other_kinds"].items():
            other[key][0] += count
            other[key][1] += value
    text.append(rst_table(
        ["FIFO", "entries", "flops", "flop internal mW", "flop switching mW", "flop total mW", "data cells",
         "data cells mW", "clock cells", "clock cells mW"],
        [(label, len(part), sum(r["flops"] for r in part), f3(mw(sum(r["internal"] for r in part))),
          f3(mw(sum(r["switching"] for r in part))), f3(mw(sum(r["total"] for r in part))),
          sum(r["data_cells"] for r in part), f3(mw(sum(r["data"] for r in part))),
          sum(r["clock_cells"] for r in part), f3(mw(sum(r["clock"] for r in part))))
         for label, part in [(label, [r for r in fifo if f".{pattern}." in r["bank"] or not pattern]) for label, pattern in
                             (("plane FIFO", "u_plane_fifo"), ("segment FIFO", "u_segment_fifo"),
                              ("word queue", "u_word_queue"), ("all", ""))]]))
    text.append("Other cells attributed to FIFO entries: " +
                (", ".join(f"{key} {count} cells {mw(value):.3f} mW" for key, (count, value) in sorted(other.items())) or "none")
                + ".\n")
    fifo_parts = [r for r in unit_table if r["part"] in ("u_plane_fifo", "u_segment_fifo", "u_word_queue")]
    text.append("Clock cells exclusive to a FIFO (loads in several of its entries, not one): "
                f"{mw(sum(r['clock'] for r in fifo_parts)):.3f} mW; logic so: {mw(sum(r['logic'] for r in fifo_parts)):.3f} mW "
                "(both in the unit table, in no bank).\n")
    if estimate:
        text.append(estimate + "\n")
    return text


NOT_ATTRIBUTED = {
    "clock": "clock cells with loads in more than one unit (the shared tree)",
    "data": "logic with loads in more than one unit, or driving a port",
    "mixed": "cells that reach several kinds of pin in more than one unit",
    "open": "cells with no load", "reset": "reset buffers with loads in more than one unit",
    "scan": "scan cells with loads in more than one unit",
}


def unattributed_section(records, table, physical):
    """Cells in no unit, and cells in a unit but in no bank."""
    text = ["Not attributed\n--------------\n"]
    rest = defaultdict(lambda: [0, 0.0])
    for name, (path, kind) in records.items():
        if not path:
            rest[kind][0] += 1
            rest[kind][1] += table[name][4]
    for key, (count, watts) in sorted(rest.items(), key=lambda item: -item[1][1]):
        text.append(f"* {key}: {count} cells, {mw(watts):.3f} mW: {NOT_ATTRIBUTED.get(key, key)}\n")
    if physical:
        text.append(f"* physical cells (in the table, not in the netlist: fill, taps, diodes): {len(physical)}, "
                    f"{mw(sum(table[name][4] for name in physical)):.6f} mW\n")
    unit_only = defaultdict(lambda: [0, 0.0])
    for name, (path, kind) in records.items():
        if path and not path[-1].startswith("#bank ") and path[0] != "#spare":
            unit_only[kind][0] += 1
            unit_only[kind][1] += table[name][4]
    text.append("* in a unit but in no bank (their loads span several banks of one unit, or they are macros or clock "
                "gates): " + ", ".join(f"{kind} {count} cells {mw(watts):.3f} mW" for kind, (count, watts) in
                                       sorted(unit_only.items(), key=lambda item: -item[1][1])) + "\n")
    return text


def load_notes(bank_table, loads, bank_flops, cycles):
    """Banks without a load share, widths that differ from the RTL, and the edges counted."""
    unmeasured = [row["bank"] for row in bank_table if row["flops"] >= GATE_FLOPS and row["share"] is None]
    text = [f"\nBanks of at least {GATE_FLOPS} flops without a measured load share: {len(unmeasured)}"
            + (": " + ", ".join(unmeasured) if unmeasured else "") + ".\n"]
    widths = [f"{bank} (RTL {loads[bank][3]}, netlist {len(bank_flops[bank])})" for bank in sorted(loads, key=natural)
              if loads[bank][3] != len(bank_flops[bank])]
    text.append("Banks whose netlist has fewer or more flops than the RTL register: "
                + (", ".join(widths) if widths else "none") + ".\n")
    text.append("Clock edges counted: " + ", ".join(f"{clock} {count}" for clock, count in sorted(cycles.items())) + ".\n")
    return text


def main(argv=None):
    args = parse_arguments(argv)
    run = args.run
    figures, table, groups = read_run(run)

    # Check the table against the command's figures
    lines = []
    sums = check_table(run, figures, table, lines)
    libs = None if args.no_netlist else liberty_paths(run)
    macro_cells, macros, added = find_fixed_macro_figure(figures, table, sums, lines)
    rebuild_split(figures, table, groups, macro_cells, added, lines)
    each_macro = added / len(macros) / 1e3 if macros else 0.0

    # Attribute every cell to a unit and a bank
    connectivity = read_connectivity(args, table, libs, lines)
    if connectivity is None:
        records, bank_of_flop, physical, net_loads = attribute_by_name(table, groups, macro_cells)
    else:
        records, bank_of_flop, physical, net_loads = attribute_by_netlist(connectivity, table)

    # Group by unit
    unit_table, grand = group_by_unit(records, physical, table, macro_cells, each_macro)
    grand_table = check_units(grand, sums, figures)

    # Group by bank, with the monitor's load shares
    bank_flops, spare = flops_by_bank(bank_of_flop)
    loads, cycles, sources = None, None, 0
    if args.loads:
        sources = check_monitor_sources(args.loads.parent / "inputs.txt", figures["inputs"])
        loads, cycles = read_loads(args.loads, bank_flops)
        check_monitor_banks(loads, bank_flops)
    bank_table = group_by_bank(bank_flops, records, table, loads, cycles)
    fifo = fifo_entries(bank_table)
    estimate = None
    if connectivity is not None:
        _, instances, library = connectivity
        estimate = clock_leaf_estimate(instances, library, table, records, bank_of_flop, net_loads, fifo)

    # Write the tables and the report
    write_tables(args.out, unit_table, bank_table, records, table, cycles)
    text = ["Power breakdown\n===============\n", "::\n\n" + "\n".join("  " + line for line in lines) + "\n"]
    text += unit_sections(unit_table, grand, grand_table, figures, each_macro, connectivity is not None)
    text += bank_sections(bank_table, cycles, spare, table)
    text += fifo_section(fifo, unit_table, estimate)
    text += unattributed_section(records, table, physical)
    if loads is not None:
        text += load_notes(bank_table, loads, bank_flops, cycles)
        text.append(f"Sources of the monitor's run that the sign-off run also hashed: {sources}, all equal.\n")
    report = "\n".join(text)
    (args.out / "breakdown.rst").write_text(report)
    print(report)
    print(f"power-breakdown: wrote {args.out / 'breakdown.rst'}, units.csv, banks.csv and cells.csv")
    return 0


def share_range(shares):
    if not shares:
        return "not measured"
    low, high = f"{100 * min(shares):.2f}%", f"{100 * max(shares):.2f}%"
    return low if low == high else f"{low[:-1]}-{high}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def clock_leaf_estimate(instances, library, table, records, bank_of_flop, loads, fifo):
    """The leaf clock drivers' power shared out by clock pin capacitance: an estimate, outside the tables."""
    fifo_banks = {row["bank"] for row in fifo}
    shared = 0.0
    leaf_total = 0.0
    leaves = 0
    for name, (cell, pins) in instances.items():
        if records[name][1] != "clock":
            continue
        nets = [net for pin, net, _ in pins if library[cell]["pins"][pin][1] == "output"]
        sinks = [(load, pin) for net in nets for load, pin in loads[net] if load != "<port>"]
        if not sinks or not all(load in bank_of_flop for load, _ in sinks):
            continue
        leaves += 1
        capacitance = {}
        for load, pin in sinks:
            capacitance[load] = library[instances[load][0]]["pins"][pin][3]
        total_cap = sum(capacitance.values())
        if total_cap <= 0:
            continue
        power = table[name][4]
        leaf_total += power
        shared += power * sum(value for load, value in capacitance.items() if bank_of_flop[load] in fifo_banks) / total_cap
    return (f"Estimate, not in the tables: the {leaves} clock cells that drive only flops ('leaf' drivers) take "
            f"{leaf_total * 1e3:.3f} mW; shared out by the clock pin capacitance they drive, the FIFO entries' part is "
            f"{shared * 1e3:.3f} mW (wire capacitance is not shared out by place, so this is an estimate)")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"power-breakdown: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
