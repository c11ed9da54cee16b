#!/usr/bin/env python3
# ECO wiring: hold, splice and check

import argparse
import re
import sys


class WiringError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, keyword):
    start = next((index for index, line in enumerate(lines) if line.startswith(keyword + " ")), None)
    end = next((index for index, line in enumerate(lines) if line.startswith("END " + keyword)), None)
    if start is None or end is None or end < start:
        raise WiringError(f"no {keyword} section")
    return start, end


def statements(lines):
    """Yields (name, text) for each statement of a NETS or SPECIALNETS section body."""
    name = None
    parts = []
    for line in lines:
        text = line.strip()
        if not text:
            continue
        if name is None:
            if not text.startswith("- "):
                raise WiringError(f"unparsed line: {text[:80]}")
            name = text.split()[1]
            parts = []
        parts.append(text)
        if text.endswith(";"):
            yield name, " ".join(parts)
            name = None
    if name is not None:
        raise WiringError(f"statement of {name} has no end")


def layer_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    for line in read_lines(lef_path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer, routing = words[1], False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif layer and words[:2] == ["END", layer]:
            layer = None
    if not widths:
        raise WiringError(f"no routing layer widths in {lef_path}")
    return widths


def layer_order(lef_path):
    """Returns the LEF's layers in order and the layers of each via."""
    order = []
    via_layers = {}
    via = None
    for line in read_lines(lef_path):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and via is None:
            order.append(words[1])
        elif len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            via_layers[via] = set()
        elif via and len(words) >= 2 and words[0] == "LAYER":
            via_layers[via].add(words[1])
        elif via and words[:2] == ["END", via]:
            via = None
    return order, via_layers


def split_net(text):
    """Returns the head (name, pins, properties) and the routing words of a net."""
    body = text[:-1].strip()
    head, found, routing = body.partition(" + ROUTED ")
    if found and " + " in f" {routing} ":
        raise WiringError(f"net {text.split()[1]}: properties after the wiring")
    if not re.fullmatch(r"- \S+( \( [^()]* \))*( \+ USE \w+)?", head):
        raise WiringError(f"net {text.split()[1]}: unparsed net {head[:80]}")
    return head, routing.split() if found else []


def wiring_statements(words):
    """Splits routing words into statements, one per ROUTED or NEW."""
    current = []
    for word in words:
        if word == "NEW":
            if current:
                yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def special_wiring(name, words, widths):
    """Turns regular wiring into special wires with the same shapes."""
    paths = []
    rects = []
    for statement in wiring_statements(words):
        layer = statement[0]
        if layer not in widths:
            raise WiringError(f"net {name}: unknown layer {layer}")
        half = widths[layer] // 2
        points = []
        index = 1
        while index < len(statement):
            word = statement[index]
            if word == "(" and statement[index + 3] == ")":
                x, y = statement[index + 1], statement[index + 2]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index += 4
            elif word == "RECT" and statement[index + 1] == "(" and statement[index + 6] == ")" and points:
                x, y = points[-1]
                left, bottom, right, top = (int(value) for value in statement[index + 2:index + 6])
                # The reader takes a special rectangle only with one side even, so an odd
                # by odd patch becomes two that overlap, each a unit narrower.
                if (right - left) % 2 and (top - bottom) % 2:
                    pieces = [(left, right - 1), (left + 1, right)]
                else:
                    pieces = [(left, right)]
                for piece_left, piece_right in pieces:
                    rects.append(f"+ RECT {layer} ( {x + piece_left} {y + bottom} ) ( {x + piece_right} {y + top} )")
                index += 7
            elif re.fullmatch(r"[A-Za-z]\w*", word) and points and index == len(statement) - 1:
                x, y = points[-1]
                paths.append(f"{layer} 0 ( {x} {y} ) {word}")
                index += 1
            else:
                raise WiringError(f"net {name}: unparsed wiring {' '.join(statement)}")
        if len(points) > 2 or not points:
            raise WiringError(f"net {name}: unparsed wiring {' '.join(statement)}")
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            if x1 != x2 and y1 != y2:
                raise WiringError(f"net {name}: diagonal wire {' '.join(statement)}")
            # Regular wires reach half their width past each end, special wires stop there.
            if y1 == y2:
                low, high = sorted((x1, x2))
                paths.append(f"{layer} {2 * half} ( {low - half} {y1} ) ( {high + half} {y1} )")
            else:
                low, high = sorted((y1, y2))
                paths.append(f"{layer} {2 * half} ( {x1} {low - half} ) ( {x1} {high + half} )")
    lines = []
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    lines.extend("      " + rect for rect in rects)
    return lines


def read_names(path):
    names = {plain(line.strip()) for line in read_lines(path) if line.strip()}
    if not names:
        raise WiringError(f"no nets in {path}")
    return names


def hold(arguments):
    lines = read_lines(arguments.connected)
    widths = layer_widths(arguments.lef)
    eco_names = read_names(arguments.nets)
    special_start, special_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")
    if not special_end < nets_start:
        raise WiringError("NETS before SPECIALNETS")

    # sort the nets
    routed = []
    held = []
    found = set()
    for name, text in statements(lines[nets_start + 1:nets_end]):
        head, words = split_net(text)
        if plain(name) in eco_names:
            routed.append("    " + text)
            found.add(plain(name))
        else:
            held.append((name, head, words))
    missing = eco_names - found
    if missing:
        raise WiringError(f"ECO nets not in the DEF: {' '.join(sorted(missing)[:10])}")

    # write the held nets as special ones
    special = list(statements(lines[special_start + 1:special_end]))
    output = lines[:special_start]
    output.append(f"SPECIALNETS {len(special) + len(held)} ;")
    output.extend("    " + text for _, text in special)
    shapes = 0
    for name, head, words in held:
        wiring = special_wiring(name, words, widths)
        shapes += len(wiring)
        output.append("    " + head)
        output.extend(wiring)
        output[-1] += " ;"
    output.append("END SPECIALNETS")
    output.extend(lines[special_end + 1:nets_start])
    output.append(f"NETS {len(routed)} ;")
    output.extend(routed)
    output.extend(lines[nets_end:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_wiring: {len(held)} nets held as special wiring ({shapes} shapes), {len(routed)} left to route")


def splice(arguments):
    eco_names = read_names(arguments.nets)
    routed_lines = read_lines(arguments.routed)
    start, end = section(routed_lines, "NETS")
    routes = {}
    for name, text in statements(routed_lines[start + 1:end]):
        if plain(name) in eco_names:
            routes[plain(name)] = text
    missing = eco_names - set(routes)
    if missing:
        raise WiringError(f"ECO nets not in {arguments.routed}: {' '.join(sorted(missing)[:10])}")

    # swap in the routed ECO nets
    lines = read_lines(arguments.connected)
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    spliced = 0
    for name, text in statements(lines[start + 1:end]):
        if plain(name) in eco_names:
            head = split_net(text)[0]
            if head != split_net(routes[plain(name)])[0]:
                raise WiringError(f"net {name}: pins differ between the DEFs")
            text = routes[plain(name)]
            spliced += 1
        output.append("    " + text)
    output.extend(lines[end:])
    if spliced != len(eco_names):
        raise WiringError(f"{spliced} of {len(eco_names)} ECO nets spliced")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco_wiring: wiring of {spliced} ECO nets spliced into {arguments.out}")


def wiring_of(path):
    lines = read_lines(path)
    start, end = section(lines, "NETS")
    nets = {}
    for name, text in statements(lines[start + 1:end]):
        words = split_net(text)[1]
        nets[plain(name)] = sorted(" ".join(statement) for statement in wiring_statements(words))
    special_start, special_end = section(lines, "SPECIALNETS")
    return nets, lines[special_start:special_end + 1]


def check(arguments):
    eco_names = read_names(arguments.nets)
    order, via_layers = layer_order(arguments.lef)
    bottom, top = arguments.layers.split("-")
    if bottom not in order or top not in order:
        raise WiringError(f"layers {arguments.layers} not in {arguments.lef}")
    allowed = set(order[order.index(bottom):order.index(top) + 1])
    start_nets, start_special = wiring_of(arguments.start)
    final_nets, final_special = wiring_of(arguments.final)
    faults = []

    # other nets as they were
    if start_special != final_special:
        faults.append("special wiring differs")
    for name in sorted(set(start_nets) | set(final_nets)):
        if name in eco_names:
            continue
        if name not in start_nets or name not in final_nets:
            faults.append(f"net {name} is in one DEF only")
        elif start_nets[name] != final_nets[name]:
            faults.append(f"net {name} has other wiring")

    # changed nets within their layers
    for name in sorted(eco_names):
        if name not in final_nets:
            faults.append(f"ECO net {name} is not in {arguments.final}")
            continue
        for statement in final_nets[name]:
            words = statement.split()
            layers = {words[0]}
            for word in words[1:]:
                if word in via_layers:
                    layers |= via_layers[word]
                elif re.fullmatch(r"[A-Za-z]\w*", word) and word != "RECT":
                    layers.add(f"the via {word}, which the LEF lacks")
            if not layers <= allowed:
                faults.append(f"ECO net {name} has wiring on {' '.join(sorted(layers - allowed))}")
                break

    for fault in faults[:20]:
        print(f"eco_wiring: {fault}")
    held = len(set(start_nets) - eco_names)
    if faults:
        raise WiringError(f"{len(faults)} faults, {held} other nets compared")
    print(f"eco_wiring: PASS, {held} other nets and the special wiring as at the start, "
          f"{len(eco_names)} ECO nets within {arguments.layers}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--connected", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--lef", required=True)
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--connected", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--start", required=True)
    check_parser.add_argument("--final", required=True)
    check_parser.add_argument("--nets", required=True)
    check_parser.add_argument("--lef", required=True)
    check_parser.add_argument("--layers", required=True)
    arguments = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "check": check}[arguments.command](arguments)
    except (WiringError, OSError, ValueError, IndexError) as error:
        print(f"eco_wiring: FAIL, {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
