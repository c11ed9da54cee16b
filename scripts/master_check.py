#!/usr/bin/env python3
# Master check against the cell list
"""List every master of a netlist (.v), a DEF or a GDS and hold it to the cell list.

Fails on any master that is not on allowed.txt (the three SRAM macros aside), naming
each spare cell (spare_*) that has one, and, for a DEF or a netlist, on any drive 12
or 16 cell (clock_only.txt) whose output net is not a clock net: a net marked USE
CLOCK, or one whose loads are all clock pins, reached directly or through buffers,
inverters and clock mux inputs.
"""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_list import cell_blocks, kit_folder, pin_blocks  # noqa: E402

SRAM_MACROS = (
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
)
KIT_PREFIX = "sky130_"
VIA_NAME = re.compile(r"(?i)(^\$?via|via\d|_via|^\$\$)")
VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "genvar", "integer", "specify",
    "endspecify", "timescale",
}


class CheckError(Exception):
    """The input could not be read or understood; the check fails."""


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, "rt", errors="replace")


def read_list(path):
    if not path.is_file():
        raise CheckError(f"missing list {path}")
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not names:
        raise CheckError(f"empty list {path}")
    return set(names)


# Pin facts from Liberty

def read_pins(lib_paths):
    """Return {cell: {pin: (direction, is_clock, function)}} for the given Liberty files."""
    cells = {}
    for lib in lib_paths:
        if not lib.is_file():
            raise CheckError(f"missing Liberty file {lib}")
        text = lib.read_text(errors="replace")
        for name, body in cell_blocks(text):
            pins = {}
            for pin, pin_body in pin_blocks(body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                clock = re.search(r"\bclock\s*:\s*\"?true", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                base = re.sub(r"\[.*$", "", pin)
                pins.setdefault(base, (
                    direction.group(1) if direction else "unknown",
                    bool(clock),
                    function.group(1) if function else "",
                ))
            # bus groups carry the direction and clock flag outside their pin groups
            for match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                window = body[match.end():match.end() + 400]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", window)
                pins[match.group(1)] = (direction.group(1) if direction else "unknown", False, "")
            cells.setdefault(name, pins)
    return cells


def transparent_inputs(pins):
    """Input pins through which a clock passes on to the cell's output."""
    outputs = [pin for pin, facts in pins.items() if facts[0] == "output"]
    inputs = [pin for pin, facts in pins.items() if facts[0] == "input"]
    if len(outputs) != 1:
        return set()
    function = pins[outputs[0]][2].replace(" ", "")
    if len(inputs) == 1 and function in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})"):
        return set(inputs)
    if set(inputs) == {"A0", "A1", "S"}:
        return {"A0", "A1"}
    return set()


# Connectivity and the clock net rule

class Design:
    def __init__(self):
        self.masters = {}
        self.net_pins = defaultdict(list)
        self.instance_nets = defaultdict(dict)
        self.clock_marked = set()

    def connect(self, instance, pin, net):
        self.net_pins[net].append((instance, pin))
        self.instance_nets[instance][pin] = net


def clock_nets(design, pin_facts):
    """Nets marked as clocks, or whose every load is a clock pin, directly or through transparent cells."""
    verdict = {}

    def is_clock(net, visiting):
        if net in design.clock_marked:
            return True
        if net in verdict:
            return verdict[net]
        if net in visiting:
            return False
        visiting.add(net)
        loads = 0
        result = True
        for instance, pin in design.net_pins.get(net, []):
            if instance is None:
                result = False
                break
            facts = pin_facts.get(design.masters.get(instance, ""), {})
            direction, clock, _ = facts.get(pin, ("unknown", False, ""))
            if direction == "output":
                continue
            loads += 1
            if clock:
                continue
            if pin in transparent_inputs(facts):
                outputs = [name for name, item in facts.items() if item[0] == "output"]
                out_net = design.instance_nets[instance].get(outputs[0])
                if out_net is not None and is_clock(out_net, visiting):
                    continue
            result = False
            break
        visiting.discard(net)
        result = result and loads > 0
        verdict[net] = result
        return result

    return lambda net: is_clock(net, set())


# Readers

def read_def(path):
    design = Design()
    section = None
    statement = []
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    if len(statement) < 3:
                        raise CheckError(f"unreadable component: {' '.join(statement[:6])}")
                    design.masters[statement[1]] = statement[2]
                else:
                    read_def_net(design, statement)
            statement = []
    if not design.masters:
        raise CheckError(f"no COMPONENTS found in {path}")
    return design


def read_def_net(design, statement):
    net = statement[1].replace("\\", "")
    position = 2
    while position < len(statement):
        word = statement[position]
        if word == "(" and position + 3 < len(statement) and statement[position + 3] == ")":
            owner, pin = statement[position + 1], statement[position + 2]
            if owner == "PIN":
                design.net_pins[net].append((None, pin))
            elif owner != "*":
                design.connect(owner, pin, net)
            position += 4
            continue
        if word == "+":
            if position + 2 < len(statement) and statement[position + 1] == "USE" and statement[position + 2] == "CLOCK":
                design.clock_marked.add(net)
            if position + 1 < len(statement) and statement[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
        position += 1


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def net_expression(tokens):
    """Split a connection's tokens into single net names; constants and concatenation braces are dropped."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if token[0].isdigit():
            index += 1
            continue
        name = token.rstrip()
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index + 1)
            name += "[" + "".join(tokens[index + 2:close]) + "]"
            index = close + 1
        else:
            index += 1
        nets.append(name)
    return nets


def read_verilog(path):
    with open_text(path) as handle:
        tokens = verilog_tokens(handle.read())
    modules = {}
    current = None
    statement = []
    for token in tokens:
        if token == "module" and current is None:
            current = []
            statement = []
            continue
        if token == "endmodule":
            if current is None:
                raise CheckError("endmodule without module")
            modules[current[0][0] if current and current[0] else f"module{len(modules)}"] = current
            current = None
            continue
        if current is None:
            continue
        if token == ";":
            current.append(statement)
            statement = []
        else:
            statement.append(token)
    if not modules:
        raise CheckError(f"no module found in {path}")

    designs = {}
    for name, statements in modules.items():
        design = Design()
        aliases = {}
        for words in statements[1:]:
            if not words or words[0] in VERILOG_KEYWORDS:
                if words and words[0] == "assign" and "=" in words:
                    split = words.index("=")
                    left = net_expression(words[1:split])
                    right = net_expression(words[split + 1:])
                    if len(left) == 1 and len(right) == 1:
                        aliases[left[0]] = right[0]
                continue
            master = words[0]
            position = 1
            if position < len(words) and words[position] == "#":
                depth = 0
                position += 1
                while position < len(words):
                    if words[position] == "(":
                        depth += 1
                    elif words[position] == ")":
                        depth -= 1
                        if depth == 0:
                            position += 1
                            break
                    position += 1
            if position + 1 >= len(words) or words[position + 1] != "(":
                raise CheckError(f"unreadable statement in module {name}: {' '.join(words[:8])}")
            instance = words[position]
            design.masters[instance] = master
            read_connections(design, instance, words[position + 2:-1])
        designs[name] = (design, aliases)
    return designs


def read_connections(design, instance, words):
    position = 0
    while position < len(words):
        if words[position] == "." and position + 2 < len(words) and words[position + 2] == "(":
            pin = words[position + 1]
            depth = 1
            end = position + 3
            while end < len(words) and depth:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                end += 1
            nets = net_expression(words[position + 3:end - 1])
            if len(nets) == 1:
                design.connect(instance, pin, nets[0])
            else:
                for net in nets:
                    design.net_pins[net].append((instance, pin))
            position = end
        else:
            position += 1


def resolve_aliases(design, aliases):
    """Join nets that assign statements tie together."""
    def root(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    if not aliases:
        return design
    joined = Design()
    joined.masters = design.masters
    for net, pins in design.net_pins.items():
        for instance, pin in pins:
            if instance is None:
                joined.net_pins[root(net)].append((None, pin))
            else:
                joined.connect(instance, pin, root(net))
    for net in design.clock_marked:
        joined.clock_marked.add(root(net))
    return joined


def read_gds(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise CheckError(f"klayout's Python module is needed to read a GDS ({error})")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = list(layout.top_cells())
    if len(tops) != 1:
        raise CheckError(f"expected one top cell in {path}, found {len(tops)}")
    top = tops[0]
    counts = Counter()
    for instance in top.each_inst():
        counts[layout.cell(instance.cell_index).name] += instance.size()
    return top.name, counts


# The check

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="netlist (.v), DEF or GDS, optionally gzipped")
    parser.add_argument("--cells", type=Path, default=Path("build/cells"),
                        help="folder with allowed.txt and clock_only.txt")
    parser.add_argument("--lib", type=Path, help="Liberty file for pin facts (default: the kit's typical corner)")
    args = parser.parse_args()

    failures = []
    try:
        allowed = read_list(args.cells / "allowed.txt")
        clock_only = read_list(args.cells / "clock_only.txt")
        print(f"master_check: {len(allowed)} allowed cells, {len(clock_only)} of them clock-only, "
              f"from {args.cells}")
        pin_facts = None
        for path in args.files:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
            kind = input_kind(path)
            print(f"master_check: reading {path} as {kind}")
            if kind == "gds":
                top, counts = read_gds(path)
                print(f"master_check: top cell {top}")
                failures += judge_masters(path, counts, allowed, gds=True)
                continue
            if pin_facts is None:
                pin_facts = read_pins(liberty_files(args.lib))
            if kind == "def":
                designs = {"def": (read_def(path), {})}
            else:
                designs = read_verilog(path)
            module_names = set(designs)
            for module, (design, aliases) in designs.items():
                design = resolve_aliases(design, aliases)
                leaf = {instance: master for instance, master in design.masters.items()
                        if master not in module_names}
                if len(designs) > 1:
                    print(f"master_check: module {module}")
                failures += judge_masters(path, Counter(leaf.values()), allowed)
                failures += judge_spares(path, leaf, allowed)
                failures += judge_clock_only(path, design, pin_facts, clock_only)
    except CheckError as error:
        print(f"master_check: cannot check: {error}")
        print("master_check: FAIL")
        return 1

    if failures:
        print(f"master_check: FAIL ({len(failures)} problems)")
        return 1
    print("master_check: PASS")
    return 0


def input_kind(path):
    suffixes = [suffix.lower() for suffix in path.suffixes if suffix.lower() != ".gz"]
    last = suffixes[-1] if suffixes else ""
    if last in (".v", ".vg", ".sv"):
        return "netlist"
    if last == ".def":
        return "def"
    if last in (".gds", ".gds2", ".gdsii"):
        return "gds"
    raise CheckError(f"unknown kind of file {path} (expected .v, .def or .gds)")


def liberty_files(lib):
    kit = kit_folder()
    files = [lib if lib else kit / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"]
    macro_folder = kit.parent / "sky130_sram_macros" / "lib"
    files += [macro_folder / f"{name}_TT_1p8V_25C.lib" for name in SRAM_MACROS]
    return files


def judge_masters(path, counts, allowed, gds=False):
    failures = []
    vias = 0
    print(f"master_check: {sum(counts.values())} instances of {len(counts)} masters")
    for master, count in sorted(counts.items()):
        if master in allowed:
            state = "allowed"
        elif master in SRAM_MACROS:
            state = "SRAM macro"
        elif gds and not master.startswith(KIT_PREFIX) and VIA_NAME.search(master):
            vias += count
            continue
        else:
            state = "OFF THE LIST"
            failures.append(f"{path}: {master} is off the list ({count} instances)")
        print(f"  {count:8d}  {master}  {state}")
    if vias:
        print(f"master_check: {vias} via instances left aside")
    for failure in failures:
        print(f"master_check: {failure}")
    return failures


def judge_spares(path, masters, allowed):
    """Names the spare cells (spare_*) and fails on each one whose master is off the list."""
    spares = {instance: master for instance, master in masters.items() if instance.lstrip("\\").startswith("spare_")}
    failures = [f"{path}: spare {instance} is a {master}, which is off the list"
                for instance, master in sorted(spares.items()) if master not in allowed]
    kinds = ", ".join(f"{count} {master}" for master, count in sorted(Counter(spares.values()).items()))
    print(f"master_check: {len(spares)} spare cells" + (f": {kinds}" if kinds else ""))
    for failure in failures:
        print(f"master_check: {failure}")
    return failures


def judge_clock_only(path, design, pin_facts, clock_only):
    failures = []
    is_clock = clock_nets(design, pin_facts)
    checked = 0
    for instance, master in sorted(design.masters.items()):
        if master not in clock_only:
            continue
        checked += 1
        facts = pin_facts.get(master)
        if not facts:
            failures.append(f"{path}: no pin facts for {master}")
            continue
        outputs = [pin for pin, item in facts.items() if item[0] == "output"]
        for pin in outputs:
            net = design.instance_nets[instance].get(pin)
            if net is None:
                failures.append(f"{path}: {instance} ({master}) has no net on {pin}")
            elif not is_clock(net):
                failures.append(f"{path}: {instance} ({master}) drives {net}, which is not a clock net")
    print(f"master_check: {checked} drive 12 or 16 instances, each held to a clock net")
    for failure in failures:
        print(f"master_check: {failure}")
    return failures


if __name__ == "__main__":
    sys.exit(main())
