#!/usr/bin/env python3
"""Clock trunk width check"""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}

# Cells of the trunk as the clock tree stage names them (flow/cts.tcl)
TRUNK_CELL = re.compile(r"^clk_(root|spine|rib_\w+|fill|ungated)(_\d+(_repeater)?)?$")
BRANCH_CELL = re.compile(r"^clk_(fill|ungated)_\d+$")


class Failure(Exception):
    pass


def say(message):
    print("check_trunk_width: " + message, flush=True)


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error}")


def read_lef(path):
    """Return each routing layer's width and table of widths, and each via's layers, in microns."""
    text = read_text(path, "tech LEF")
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not width:
            raise Failure(f"layer {name} of {path} has no WIDTH")
        table = re.search(r"WIDTHTABLE\s+([\d.\s]+?)\s*(ORTHOGONAL|WRONGDIRECTION)?\s*;", body)
        widths = [float(value) for value in table.group(1).split()] if table and not table.group(2) else []
        layers[name] = {"width": float(width.group(1)), "table": widths}
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        vias[name] = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer in layers]
    if not layers:
        raise Failure(f"{path} holds no routing layer")
    return layers, vias


class Tokens:
    def __init__(self, lines):
        self.items = [(word, number, text) for number, text in lines for word in TOKEN.findall(text)]
        self.index = 0

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            number, text = self.items[-1][1:] if self.items else (0, "")
            raise self.error("the statement ends early", number, text)
        self.index += 1
        return self.items[self.index - 1][0]

    def error(self, reason, number=None, text=None):
        if number is None:
            position = min(self.index, len(self.items) - 1)
            number, text = self.items[position][1:]
        return Failure(f"cannot parse line {number}: '{text.strip()}' ({reason})")

    def expect(self, word):
        if self.peek() != word:
            raise self.error(f"'{word}' expected")
        self.take()

    def integer(self):
        word = self.peek()
        if word is None or not re.fullmatch(r"-?\d+", word):
            raise self.error("a number expected")
        return int(self.take())


def parse_point(tokens, last):
    tokens.expect("(")
    values = []
    for axis in range(2):
        if tokens.peek() == "*":
            if last is None:
                raise tokens.error("'*' with no point before it")
            tokens.take()
            values.append(last[axis])
        else:
            values.append(tokens.integer())
    if tokens.peek() != ")":
        tokens.integer()
    tokens.expect(")")
    return tuple(values)


def parse_net(lines, via_layers, routing_layers):
    """Parse one net's statement into its connections, rule and wire segments."""
    tokens = Tokens(lines)
    tokens.expect("-")
    net = {"name": tokens.take(), "pins": [], "rule": None, "segments": [], "points": set()}
    while tokens.peek() == "(":
        tokens.take()
        instance = tokens.take()
        pin = tokens.take()
        while tokens.peek() not in (")", None):
            tokens.take()
        tokens.expect(")")
        net["pins"].append((instance, pin))
    while tokens.peek() != ";":
        tokens.expect("+")
        keyword = tokens.take()
        if keyword == "NONDEFAULTRULE":
            net["rule"] = tokens.take()
        elif keyword in NET_KEYWORDS:
            tokens.take()
        elif keyword in WIRING_KEYWORDS:
            parse_wiring(tokens, net, via_layers, routing_layers)
        else:
            raise tokens.error(f"net keyword {keyword} is not read here")
    tokens.take()
    if tokens.peek() is not None:
        raise tokens.error("text after the end of the net")
    return net


def parse_wiring(tokens, net, via_layers, routing_layers):
    first = True
    while first or tokens.peek() == "NEW":
        if not first:
            tokens.take()
        first = False
        layer = tokens.take()
        if layer not in routing_layers:
            raise tokens.error(f"{layer} is no routing layer of the tech LEF")
        taper = None
        if tokens.peek() == "TAPER":
            tokens.take()
            taper = "DEFAULT"
        elif tokens.peek() == "TAPERRULE":
            tokens.take()
            taper = tokens.take()
        if tokens.peek() == "STYLE":
            tokens.take()
            tokens.integer()
        last = None
        while tokens.peek() not in ("NEW", "+", ";", None):
            word = tokens.peek()
            if word == "MASK":
                tokens.take()
                tokens.take()
            elif word == "(":
                point = parse_point(tokens, last)
                if last is not None and point != last:
                    if point[0] != last[0] and point[1] != last[1]:
                        raise tokens.error("a segment that is neither horizontal nor vertical")
                    net["segments"].append({"layer": layer, "taper": taper, "from": last, "to": point})
                net["points"].add((layer, point))
                last = point
            elif word == "RECT":
                tokens.take()
                tokens.expect("(")
                for _ in range(4):
                    tokens.integer()
                tokens.expect(")")
            elif word == "VIRTUAL":
                tokens.take()
                last = parse_point(tokens, last)
            elif word in via_layers:
                tokens.take()
                if tokens.peek() in ORIENTATIONS:
                    tokens.take()
                if last is None:
                    raise tokens.error(f"via {word} with no point before it")
                others = [name for name in via_layers[word] if name != layer]
                if len(others) != 1 or layer not in via_layers[word]:
                    raise tokens.error(f"via {word} does not join {layer} to one other layer")
                layer = others[0]
                net["points"].add((layer, last))
            else:
                raise tokens.error(f"'{word}' is neither a point, a patch nor a known via")


def read_def(path, via_layers, routing_layers):
    """Read the units, the non-default rules, the trunk cells and the trunk nets of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the DEF {path}: {error}")
    design = {"units": None, "rules": {}, "cells": {}, "nets": [], "ruled": {}, "vias": dict(via_layers)}
    sections = set()
    with handle:
        try:
            read_sections(handle, design, sections, routing_layers)
        except Failure as error:
            raise Failure(f"{path}, {error}")
    for name in ("NETS", "COMPONENTS"):
        if name not in sections:
            raise Failure(f"{path} has no {name} section")
    if design["units"] is None:
        raise Failure(f"{path} gives no UNITS DISTANCE MICRONS")
    return design


def read_sections(handle, design, sections, routing_layers):
    section = None
    statement = []
    for number, text in enumerate(handle, 1):
        stripped = text.strip()
        if section is None:
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
            if match:
                design["units"] = int(match.group(1))
            match = re.match(r"(NONDEFAULTRULES|VIAS|COMPONENTS|NETS)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
                sections.add(section)
                statement = []
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
            if match and TRUNK_CELL.match(match.group(1)):
                design["cells"][match.group(1)] = match.group(2)
            continue
        if section == "NETS":
            if stripped.startswith("- "):
                statement = [(number, text)]
            elif statement:
                statement.append((number, text))
            elif stripped:
                raise Failure(f"cannot parse line {number}: '{stripped}' (outside any net)")
            if statement and stripped.endswith(";"):
                read_net(design, statement, routing_layers)
                statement = []
            continue
        if stripped.startswith("- "):
            statement = [(number, text)]
        elif statement:
            statement.append((number, text))
        if statement and stripped.endswith(";"):
            if section == "NONDEFAULTRULES":
                read_rule(design, statement)
            else:
                read_via(design, statement, routing_layers)
            statement = []
    if section is not None:
        raise Failure(f"the file ends inside {section}")


def read_rule(design, statement):
    tokens = Tokens(statement)
    tokens.expect("-")
    name = tokens.take()
    layers = {}
    while tokens.peek() != ";":
        tokens.expect("+")
        keyword = tokens.take()
        if keyword == "LAYER":
            layer = tokens.take()
            tokens.expect("WIDTH")
            layers[layer] = tokens.integer()
            while tokens.peek() in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                tokens.take()
                tokens.integer()
        elif keyword in ("VIA", "VIARULE"):
            tokens.take()
        elif keyword == "MINCUTS":
            tokens.take()
            tokens.integer()
        elif keyword == "HARDSPACING":
            pass
        else:
            raise tokens.error(f"rule keyword {keyword} is not read here")
    design["rules"][name] = layers


def read_via(design, statement, routing_layers):
    name = statement[0][1].split()[1]
    words = TOKEN.findall(" ".join(text for _, text in statement))
    design["vias"][name] = sorted({word for word in words if word in routing_layers})


def read_net(design, statement, routing_layers):
    header = TOKEN.findall(statement[0][1])
    if len(header) < 2:
        raise Failure(f"cannot parse line {statement[0][0]}: '{statement[0][1].strip()}' (no net name)")
    # Read the header alone first, since most nets are not part of the trunk
    words = []
    for _, text in statement:
        words.extend(TOKEN.findall(text))
        if "+" in words or words[-1:] == [";"]:
            break
    pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
    if "NONDEFAULTRULE" in words[:-1]:
        design["ruled"][header[1]] = words[words.index("NONDEFAULTRULE") + 1]
    trunk = any(TRUNK_CELL.match(instance) and (pin == "A" or (pin == "Y" and not BRANCH_CELL.match(instance)))
                for instance, pin in pins)
    if trunk:
        design["nets"].append(parse_net(statement, design["vias"], routing_layers))


def microns(value, units):
    return f"{value / units:g}"


def covered(low, high, intervals):
    """Return the length of [low, high] that the intervals cover."""
    total = 0
    reach = low
    for start, end in sorted(intervals):
        start = max(start, reach)
        end = min(end, high)
        if end > start:
            total += end - start
            reach = end
    return total


def near_pins(segment, pin_points, distance):
    (x1, y1), (x2, y2) = segment["from"], segment["to"]
    if y1 == y2:
        low, high = sorted((x1, x2))
        intervals = [(x - distance, x + distance) for x, y in pin_points if abs(y - y1) <= distance]
    else:
        low, high = sorted((y1, y2))
        intervals = [(y - distance, y + distance) for x, y in pin_points if abs(x - x1) <= distance]
    return covered(low, high, intervals)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", required=True, help="tech LEF, for the layers' default widths")
    parser.add_argument("--layers", default="M6,M7", help="layers of the trunk (default M6,M7)")
    parser.add_argument("--factor", type=float, default=2.0, help="planned width over the default width (default 2)")
    parser.add_argument("--pin-distance", type=float, default=1.0,
                        help="microns around each pin within which a narrower wire is allowed (default 1.0)")
    parser.add_argument("--pin-layers", default="M1,M2",
                        help="layers on which the wiring meets the cells' pins (default M1,M2)")
    parser.add_argument("--pending", help="pending list whose own:trunk_width row holds a width miss open")
    args = parser.parse_args()

    try:
        status = check(args)
        return judge_pending(status, args.pending)
    except Failure as error:
        say(f"FAIL {error}")
        return 1


def judge_pending(status, pending):
    # Hold a miss open where the pending list says why, and fail a row that a passing trunk makes stale
    if pending is None:
        return status
    try:
        with open(pending) as text:
            rows = [line.split(None, 1) for line in text if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Failure(f"cannot read {pending}: {error}")
    reasons = [row[1].strip() for row in rows if row[0] == "own:trunk_width" and len(row) == 2]
    if status and reasons:
        say(f"OPEN the trunk's width miss is held open by {pending}: {reasons[0]}")
        return 0
    if not status and reasons:
        raise Failure(f"{pending} lists own:trunk_width, which is met")
    return status


def check(args):
    # Default widths and vias from the tech LEF
    say(f"reading {args.lef}")
    layers, vias = read_lef(args.lef)
    trunk_layers = args.layers.split(",")
    pin_layers = args.pin_layers.split(",")
    for layer in trunk_layers + pin_layers:
        if layer not in layers:
            raise Failure(f"{layer} is no routing layer of {args.lef}")

    say(f"reading {args.def_file}")
    design = read_def(args.def_file, vias, set(layers))

    # Planned widths against the layers' tables of widths
    units = design["units"]
    default = {layer: round(layers[layer]["width"] * units) for layer in layers}
    planned = {layer: round(args.factor * default[layer]) for layer in trunk_layers}
    say("planned widths " + ", ".join(f"{layer} {microns(planned[layer], units)} um ({args.factor:g} x "
                                      f"{microns(default[layer], units)})" for layer in trunk_layers))
    for layer in trunk_layers:
        table = [round(width * units) for width in layers[layer]["table"]]
        if table and planned[layer] not in table:
            say(f"note: the table of widths of {layer} ({' '.join(microns(width, units) for width in table)} um) "
                f"lacks the planned {microns(planned[layer], units)} um")

    # Trunk cells and nets
    cells = design["cells"]
    nets = design["nets"]
    say(f"{len(cells)} trunk cells in COMPONENTS: " + " ".join(sorted(cells)))
    if not nets:
        raise Failure(f"no trunk nets in {args.def_file}: no net reaches the A pin of a trunk cell")
    say(f"{len(nets)} trunk nets: " + " ".join(net["name"] for net in nets))
    trunk_rules = {net["rule"] for net in nets}
    for name, rule in sorted(design["ruled"].items()):
        if rule in trunk_rules and name not in {net["name"] for net in nets}:
            say(f"note: {name} has the trunk's rule {rule} but reaches no trunk cell")

    # Lengths on the trunk layers by width, apart from the wire near pins
    failures = []
    passes = 0
    distance = args.pin_distance * units
    totals = {"total": 0, "planned": 0, "default": 0, "other": 0, "near": 0}
    say(f"lengths in um on {' '.join(trunk_layers)}, wire within {args.pin_distance:g} um of a pin counted apart")
    say(f"{'net':28s} {'pins':>4s} {'total':>8s} {'planned':>8s} {'default':>8s} {'other':>8s} {'at pins':>8s}")
    for net in nets:
        faults = []
        rule = design["rules"].get(net["rule"])
        if net["rule"] is None:
            faults.append("carries no non-default rule")
            rule = {}
        elif rule is None:
            faults.append(f"names the rule {net['rule']}, which NONDEFAULTRULES lacks")
            rule = {}
        for layer in trunk_layers:
            if layer in rule and rule[layer] != planned[layer]:
                faults.append(f"rule {net['rule']} gives {layer} {microns(rule[layer], units)} um, "
                              f"not the planned {microns(planned[layer], units)} um")

        # Points where the wiring meets the cells' pins
        pin_points = {point for layer, point in net["points"] if layer in pin_layers}
        figures = {"total": 0, "planned": 0, "default": 0, "other": 0, "near": 0}
        narrow = {}
        for segment in net["segments"]:
            if segment["layer"] not in trunk_layers:
                continue
            (x1, y1), (x2, y2) = segment["from"], segment["to"]
            length = abs(x2 - x1) + abs(y2 - y1)
            layer = segment["layer"]
            if segment["taper"] == "DEFAULT" or (segment["taper"] is None and layer not in rule):
                width = default[layer]
            elif segment["taper"] is not None:
                taper_rule = design["rules"].get(segment["taper"])
                if taper_rule is None or layer not in taper_rule:
                    raise Failure(f"net {net['name']} tapers to the rule {segment['taper']}, "
                                  f"which gives no width on {layer}")
                width = taper_rule[layer]
            else:
                width = rule[layer]
            near = near_pins(segment, pin_points, distance)
            figures["total"] += length
            figures["near"] += near
            kind = "planned" if width == planned[layer] else "default" if width == default[layer] else "other"
            figures[kind] += length - near
            if kind != "planned" and length > near:
                narrow.setdefault((layer, width), 0)
                narrow[(layer, width)] += length - near

        for key in totals:
            totals[key] += figures[key]
        say(f"{net['name']:28s} {len(net['pins']):4d} " +
            " ".join(f"{figures[key] / units:8.1f}" for key in ("total", "planned", "default", "other", "near")))
        if figures["total"] == 0:
            say(f"note: {net['name']} has no wire on {' '.join(trunk_layers)}")
        for (layer, width), length in sorted(narrow.items()):
            label = "the default width" if width == default[layer] else "width"
            faults.append(f"{length / units:.1f} um on {layer} at {label} {microns(width, units)} um away from its "
                          f"pins, planned {microns(planned[layer], units)} um")
        if faults:
            failures.append(net["name"])
            for fault in faults:
                say(f"FAIL {net['name']}: {fault}")
        else:
            passes += 1

    say(f"{'all':28s} {'':4s} " +
        " ".join(f"{totals[key] / units:8.1f}" for key in ("total", "planned", "default", "other", "near")))
    say(f"{passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
