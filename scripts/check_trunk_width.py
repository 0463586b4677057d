#!/usr/bin/env python3
"""Clock trunk width and spacing check"""

import argparse
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"}
SPECIAL_NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "VOLTAGE"}
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
BUCKET = 2000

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
    """Return each routing layer's width, spacing and widths table, and each via's layers and metal, in microns."""
    text = read_text(path, "tech LEF")
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if not width:
            raise Failure(f"layer {name} of {path} has no WIDTH")
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"WIDTHTABLE\s+([\d.\s]+?)\s*(ORTHOGONAL|WRONGDIRECTION)?\s*;", body)
        widths = [float(value) for value in table.group(1).split()] if table and not table.group(2) else []
        layers[name] = {"width": float(width.group(1)), "spacing": float(spacing.group(1)) if spacing else None,
                        "table": widths}
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        shapes = {}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words or words[0] not in ("LAYER", "RECT", "POLYGON"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif layer not in layers:
                continue
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and \
                    all(re.fullmatch(r"-?[\d.]+", value) for value in words[1:5]):
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                raise Failure(f"via {name} of {path}: '{line.strip()}' on {layer} is not read here")
        names = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M) if layer in layers]
        vias[name] = {"layers": names, "shapes": shapes}
    if not layers:
        raise Failure(f"{path} holds no routing layer")
    return layers, vias


class Tokens:
    def __init__(self, lines):
        self.items = [(word, number, text) for number, text in lines for word in TOKEN.findall(text)]
        self.index = 0

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.items[index][0] if index < len(self.items) else None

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
    """Return a point and its extension, None where the wire's own applies."""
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
    extension = None
    if tokens.peek() != ")":
        extension = tokens.integer()
    tokens.expect(")")
    return tuple(values), extension


def segment_box(start, end, width, extensions):
    """Return the metal of a straight wire from its centre line, width and end extensions."""
    (x1, y1), (x2, y2) = start, end
    low, high = width // 2, width - width // 2
    if y1 == y2:
        (left, left_ext), (right, right_ext) = sorted([(x1, extensions[0]), (x2, extensions[1])])
        return (left - left_ext, y1 - low, right + right_ext, y1 + high)
    (bottom, bottom_ext), (top, top_ext) = sorted([(y1, extensions[0]), (y2, extensions[1])])
    return (x1 - low, bottom - bottom_ext, x1 + high, top + top_ext)


def via_boxes(via, point, layers, count=(1, 1), step=(0, 0)):
    """Place a via's metal on the given layers at a point, repeated as in DO ... BY ... STEP."""
    boxes = []
    for layer in layers:
        for column in range(count[0]):
            for row in range(count[1]):
                x = point[0] + column * step[0]
                y = point[1] + row * step[1]
                for x1, y1, x2, y2 in via["shapes"].get(layer, []):
                    boxes.append((layer, (x + x1, y + y1, x + x2, y + y2)))
    return boxes


def parse_net(lines, design, routing_layers, trunk_layers, trunk):
    """Parse one net's statement into its connections, rule, wire segments and its metal on the trunk layers."""
    tokens = Tokens(lines)
    tokens.expect("-")
    net = {"name": tokens.take(), "pins": [], "rule": None, "segments": [], "points": set(), "boxes": []}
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
            parse_wiring(tokens, net, design, routing_layers, trunk_layers, trunk)
        else:
            raise tokens.error(f"net keyword {keyword} is not read here")
    tokens.take()
    if tokens.peek() is not None:
        raise tokens.error("text after the end of the net")
    return net


def wire_width(design, net, layer, taper):
    if taper == "DEFAULT":
        return design["default"][layer]
    rule = design["rules"].get(taper if taper is not None else net["rule"], {})
    if taper is not None and layer not in rule:
        raise Failure(f"net {net['name']} tapers to the rule {taper}, which gives no width on {layer}")
    return rule.get(layer, {}).get("width", design["default"][layer])


def parse_wiring(tokens, net, design, routing_layers, trunk_layers, trunk):
    vias = design["vias"]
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
        width = wire_width(design, net, layer, taper)
        last = None
        last_extension = None
        while tokens.peek() not in ("NEW", "+", ";", None):
            word = tokens.peek()
            if word == "MASK":
                tokens.take()
                tokens.take()
            elif word == "(":
                point, extension = parse_point(tokens, last)
                extension = width // 2 if extension is None else extension
                if last is not None and point != last:
                    if point[0] != last[0] and point[1] != last[1]:
                        raise tokens.error("a segment that is neither horizontal nor vertical")
                    box = segment_box(last, point, width, (last_extension, extension))
                    if trunk:
                        net["segments"].append({"layer": layer, "taper": taper, "width": width,
                                                "from": last, "to": point, "box": box})
                    if layer in trunk_layers:
                        net["boxes"].append((layer, box))
                net["points"].add((layer, point))
                last = point
                last_extension = extension
            elif word == "RECT":
                tokens.take()
                tokens.expect("(")
                corners = [tokens.integer() for _ in range(4)]
                tokens.expect(")")
                if last is None:
                    raise tokens.error("a patch with no point before it")
                if layer in trunk_layers:
                    x1, x2 = sorted((corners[0], corners[2]))
                    y1, y2 = sorted((corners[1], corners[3]))
                    net["boxes"].append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            elif word == "VIRTUAL":
                tokens.take()
                last, last_extension = parse_point(tokens, last)
                last_extension = width // 2 if last_extension is None else last_extension
            elif word in vias:
                tokens.take()
                if tokens.peek() in ORIENTATIONS:
                    if tokens.take() != "N":
                        raise tokens.error(f"via {word} is turned, which is not read here")
                if last is None:
                    raise tokens.error(f"via {word} with no point before it")
                others = [name for name in vias[word]["layers"] if name != layer]
                if len(others) != 1 or layer not in vias[word]["layers"]:
                    raise tokens.error(f"via {word} does not join {layer} to one other layer")
                net["boxes"].extend(via_boxes(vias[word], last, [name for name in vias[word]["layers"]
                                                                 if name in trunk_layers]))
                layer = others[0]
                width = wire_width(design, net, layer, taper)
                last_extension = width // 2
                net["points"].add((layer, last))
            else:
                raise tokens.error(f"'{word}' is neither a point, a patch nor a known via")


def parse_special_net(lines, design, routing_layers, trunk_layers):
    """Parse one special net's statement into its metal on the trunk layers."""
    tokens = Tokens(lines)
    tokens.expect("-")
    net = {"name": tokens.take(), "boxes": []}
    while tokens.peek() == "(":
        while tokens.peek() not in (")", None):
            tokens.take()
        tokens.expect(")")
    while tokens.peek() != ";":
        tokens.expect("+")
        keyword = tokens.take()
        if keyword in SPECIAL_NET_KEYWORDS:
            tokens.take()
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            parse_special_wiring(tokens, net, design, routing_layers, trunk_layers)
        elif keyword == "RECT":
            layer = tokens.take()
            corners = [parse_point(tokens, None)[0] for _ in range(2)]
            if layer in trunk_layers:
                (x1, y1), (x2, y2) = corners
                net["boxes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        else:
            raise tokens.error(f"special net keyword {keyword} is not read here")
    tokens.take()
    if tokens.peek() is not None:
        raise tokens.error("text after the end of the net")
    return net


def parse_special_wiring(tokens, net, design, routing_layers, trunk_layers):
    # Take special wires as flush with their end points, as the layout tool writes them: the M1 rails
    # end where the rows end.
    vias = design["vias"]
    first = True
    while first or tokens.peek() == "NEW":
        if not first:
            tokens.take()
        first = False
        layer = tokens.take()
        if layer not in routing_layers:
            raise tokens.error(f"{layer} is no routing layer of the tech LEF")
        width = tokens.integer()
        while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "STYLE", "MASK"):
            tokens.take()
            tokens.take()
            tokens.take()
        last = None
        last_extension = 0
        while tokens.peek() not in ("NEW", "+", ";", None):
            word = tokens.peek()
            if word == "(":
                point, extension = parse_point(tokens, last)
                extension = extension or 0
                if last is not None and point != last:
                    if point[0] != last[0] and point[1] != last[1]:
                        raise tokens.error("a segment that is neither horizontal nor vertical")
                    if layer in trunk_layers:
                        net["boxes"].append((layer, segment_box(last, point, width, (last_extension, extension))))
                last = point
                last_extension = extension
            elif word in vias:
                tokens.take()
                if tokens.peek() in ORIENTATIONS:
                    if tokens.take() != "N":
                        raise tokens.error(f"via {word} is turned, which is not read here")
                if last is None:
                    raise tokens.error(f"via {word} with no point before it")
                count, step = (1, 1), (0, 0)
                if tokens.peek() == "DO":
                    tokens.take()
                    count = (tokens.integer(), 0)
                    tokens.expect("BY")
                    count = (count[0], tokens.integer())
                    tokens.expect("STEP")
                    step = (tokens.integer(), tokens.integer())
                net["boxes"].extend(via_boxes(vias[word], last, [name for name in vias[word]["layers"]
                                                                 if name in trunk_layers], count, step))
            else:
                raise tokens.error(f"'{word}' is neither a point nor a known via")


def read_def(path, vias, layers, trunk_layers):
    """Read the units, the non-default rules, the trunk cells, the trunk nets and the other metal of a DEF."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read the DEF {path}: {error}")
    design = {"units": None, "rules": {}, "cells": {}, "nets": [], "ruled": {}, "lef_vias": vias, "vias": {},
              "layers": layers, "default": {}, "boxes": {layer: [] for layer in trunk_layers}, "read": 0}
    sections = set()
    with handle:
        try:
            read_sections(handle, design, sections, set(layers), trunk_layers)
        except Failure as error:
            raise Failure(f"{path}, {error}")
    for name in ("NETS", "COMPONENTS"):
        if name not in sections:
            raise Failure(f"{path} has no {name} section")
    if design["units"] is None:
        raise Failure(f"{path} gives no UNITS DISTANCE MICRONS")
    return design


def set_units(design, units):
    design["units"] = units
    design["default"] = {name: round(layer["width"] * units) for name, layer in design["layers"].items()}
    for name, via in design["lef_vias"].items():
        design["vias"][name] = {"layers": via["layers"],
                                "shapes": {layer: [tuple(round(value * units) for value in box) for box in boxes]
                                           for layer, boxes in via["shapes"].items()}}


def read_sections(handle, design, sections, routing_layers, trunk_layers):
    section = None
    statement = []
    for number, text in enumerate(handle, 1):
        stripped = text.strip()
        if section is None:
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", stripped)
            if match:
                set_units(design, int(match.group(1)))
            match = re.match(r"(NONDEFAULTRULES|VIAS|COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
            if match:
                section = match.group(1)
                sections.add(section)
                statement = []
                if section in ("NONDEFAULTRULES", "VIAS", "SPECIALNETS", "NETS") and design["units"] is None:
                    raise Failure(f"cannot parse line {number}: '{stripped}' (no UNITS DISTANCE MICRONS before it)")
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
            if match and TRUNK_CELL.match(match.group(1)):
                design["cells"][match.group(1)] = match.group(2)
            continue
        if stripped.startswith("- "):
            statement = [(number, text)]
        elif statement:
            statement.append((number, text))
        elif stripped and section in ("NETS", "SPECIALNETS"):
            raise Failure(f"cannot parse line {number}: '{stripped}' (outside any net)")
        if statement and stripped.endswith(";"):
            if section == "NETS":
                read_net(design, statement, routing_layers, trunk_layers)
            elif section == "SPECIALNETS":
                net = parse_special_net(statement, design, routing_layers, trunk_layers)
                add_boxes(design, net)
            elif section == "NONDEFAULTRULES":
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
            layers[layer] = {"width": tokens.integer()}
            while tokens.peek() in ("DIAGWIDTH", "SPACING", "WIREEXT"):
                word = tokens.take().lower()
                layers[layer][word] = tokens.integer()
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
    """Read a DEF via's metal, given as rectangles or by a via rule's cut array and enclosures."""
    tokens = Tokens(statement)
    tokens.expect("-")
    name = tokens.take()
    shapes = {}
    generated = {}
    while tokens.peek() != ";":
        tokens.expect("+")
        keyword = tokens.take()
        if keyword == "RECT":
            layer = tokens.take()
            (x1, y1), (x2, y2) = (parse_point(tokens, None)[0] for _ in range(2))
            if layer in routing_layers:
                shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "VIARULE":
            generated["rule"] = tokens.take()
        elif keyword == "LAYERS":
            generated["layers"] = [tokens.take() for _ in range(3)]
        elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            generated[keyword] = (tokens.integer(), tokens.integer())
        elif keyword in ("ENCLOSURE", "OFFSET"):
            generated[keyword] = tuple(tokens.integer() for _ in range(4))
        elif keyword == "PATTERN":
            tokens.take()
        else:
            raise tokens.error(f"via keyword {keyword} is not read here")
    if generated:
        for key in ("layers", "CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            if key not in generated:
                raise tokens.error(f"via {name} of a via rule gives no {key}")
        rows, columns = generated["ROWCOL"]
        cut_width = columns * generated["CUTSIZE"][0] + (columns - 1) * generated["CUTSPACING"][0]
        cut_height = rows * generated["CUTSIZE"][1] + (rows - 1) * generated["CUTSPACING"][1]
        origin = generated.get("ORIGIN", (0, 0))
        offset = generated.get("OFFSET", (0, 0, 0, 0))
        enclosure = generated["ENCLOSURE"]
        for index, layer in ((0, generated["layers"][0]), (1, generated["layers"][2])):
            half_x = cut_width // 2 + enclosure[2 * index]
            half_y = cut_height // 2 + enclosure[2 * index + 1]
            if cut_width % 2 or cut_height % 2:
                raise tokens.error(f"via {name} has a cut array of odd size, which is not read here")
            x = origin[0] + offset[2 * index]
            y = origin[1] + offset[2 * index + 1]
            shapes.setdefault(layer, []).append((x - half_x, y - half_y, x + half_x, y + half_y))
    design["vias"][name] = {"layers": sorted(layer for layer in shapes if layer in routing_layers), "shapes": shapes}


def read_net(design, statement, routing_layers, trunk_layers):
    header = TOKEN.findall(statement[0][1])
    if len(header) < 2:
        raise Failure(f"cannot parse line {statement[0][0]}: '{statement[0][1].strip()}' (no net name)")
    # Read the header alone first, to tell the trunk nets from the others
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
    net = parse_net(statement, design, routing_layers, trunk_layers, trunk)
    if trunk:
        design["nets"].append(net)
    design["read"] += 1
    add_boxes(design, net)


def add_boxes(design, net):
    for layer, box in net["boxes"]:
        design["boxes"][layer].append((box, net["name"]))


def microns(value, units):
    return f"{value / units:g}"


def merged(intervals):
    result = []
    for start, end in sorted(intervals):
        if result and start <= result[-1][1]:
            result[-1][1] = max(result[-1][1], end)
        elif end > start:
            result.append([start, end])
    return result


def covered(low, high, intervals):
    """Return the length of [low, high] that the intervals cover."""
    return sum(max(0, min(end, high) - max(start, low)) for start, end in merged(intervals))


def outside(intervals, holes):
    """Return the length of the intervals that lies outside the holes."""
    total = 0
    for start, end in merged(intervals):
        total += (end - start) - covered(start, end, holes)
    return total


def pin_intervals(segment, pin_points, distance):
    (x1, y1), (x2, y2) = segment["from"], segment["to"]
    if y1 == y2:
        return [(x - distance, x + distance) for x, y in pin_points if abs(y - y1) <= distance]
    return [(y - distance, y + distance) for x, y in pin_points if abs(x - x1) <= distance]


def close_runs(segment, candidates, spacing):
    """Return the stretches of a trunk wire along which another net's metal runs closer than the spacing."""
    x1, y1, x2, y2 = segment["box"]
    horizontal = segment["from"][1] == segment["to"][1]
    runs = []
    for (ox1, oy1, ox2, oy2), name in candidates:
        if horizontal:
            start, end = max(x1, ox1), min(x2, ox2)
            gap = max(oy1 - y2, y1 - oy2)
        else:
            start, end = max(y1, oy1), min(y2, oy2)
            gap = max(ox1 - x2, x1 - ox2)
        if end > start and gap < spacing:
            runs.append((start, end, gap, name))
    return runs


def bucket_range(box, margin):
    x1, y1, x2, y2 = box
    return [(bx, by) for bx in range((x1 - margin) // BUCKET, (x2 + margin) // BUCKET + 1)
            for by in range((y1 - margin) // BUCKET, (y2 + margin) // BUCKET + 1)]


def neighbours(design, nets, trunk_layers, spacing):
    """Collect for each trunk segment the other nets' metal on its layer that comes within the spacing."""
    buckets = {}
    for net in nets:
        for segment in net["segments"]:
            if segment["layer"] in trunk_layers:
                segment["near"] = []
                for key in bucket_range(segment["box"], spacing[segment["layer"]]):
                    buckets.setdefault((segment["layer"],) + key, []).append((net["name"], segment))
    for layer in trunk_layers:
        margin = spacing[layer]
        for box, name in design["boxes"][layer]:
            seen = set()
            for key in bucket_range(box, 0):
                for owner, segment in buckets.get((layer,) + key, []):
                    if owner != name and id(segment) not in seen:
                        seen.add(id(segment))
                        x1, y1, x2, y2 = segment["box"]
                        if box[0] < x2 + margin and box[2] > x1 - margin and \
                                box[1] < y2 + margin and box[3] > y1 - margin:
                            segment["near"].append((box, name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", required=True, help="tech LEF, for the layers' default widths and spacings")
    parser.add_argument("--layers", default="M6,M7", help="layers of the trunk (default M6,M7)")
    parser.add_argument("--width-factor", type=float, default=1.0,
                        help="planned width over the default width (default 1)")
    parser.add_argument("--spacing-factor", type=float, default=2.0,
                        help="planned spacing to other nets over the layer's SPACING (default 2)")
    parser.add_argument("--pin-distance", type=float, default=1.0,
                        help="microns around each pin within which the wire may miss the rule (default 1.0)")
    parser.add_argument("--pin-layers", default="M1,M2",
                        help="layers on which the wiring meets the cells' pins (default M1,M2)")
    parser.add_argument("--pending", help="pending list whose own:trunk_width row holds a miss of the rule open")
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
        say(f"OPEN the trunk's miss of its rule is held open by {pending}: {reasons[0]}")
        return 0
    if not status and reasons:
        raise Failure(f"{pending} lists own:trunk_width, which is met")
    return status


def check(args):
    # Default widths, spacings and vias from the tech LEF
    say(f"reading {args.lef}")
    layers, vias = read_lef(args.lef)
    trunk_layers = args.layers.split(",")
    pin_layers = args.pin_layers.split(",")
    for layer in trunk_layers + pin_layers:
        if layer not in layers:
            raise Failure(f"{layer} is no routing layer of {args.lef}")
    for layer in trunk_layers:
        if layers[layer]["spacing"] is None:
            raise Failure(f"layer {layer} of {args.lef} has no SPACING")

    say(f"reading {args.def_file}")
    design = read_def(args.def_file, vias, layers, trunk_layers)
    units = design["units"]
    default = design["default"]
    say(f"{design['read']} nets read, " + ", ".join(f"{len(design['boxes'][layer])} shapes on {layer}"
                                                      for layer in trunk_layers))

    # Planned widths and spacings against the layers' tables of widths
    planned = {layer: round(args.width_factor * default[layer]) for layer in trunk_layers}
    spacing = {layer: round(args.spacing_factor * layers[layer]["spacing"] * units) for layer in trunk_layers}
    say("planned widths " + ", ".join(f"{layer} {microns(planned[layer], units)} um ({args.width_factor:g} x "
                                      f"{microns(default[layer], units)})" for layer in trunk_layers))
    say("planned spacings " + ", ".join(f"{layer} {microns(spacing[layer], units)} um ({args.spacing_factor:g} x "
                                        f"{layers[layer]['spacing']:g})" for layer in trunk_layers))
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
    neighbours(design, nets, trunk_layers, spacing)

    # Lengths on the trunk layers by width and by clearance, apart from the wire near pins
    failures = []
    passes = 0
    distance = args.pin_distance * units
    columns = ("total", "planned", "default", "other", "near", "close", "taper")
    totals = dict.fromkeys(columns, 0)
    say(f"lengths in um on {' '.join(trunk_layers)}, wire within {args.pin_distance:g} um of a pin counted apart; "
        f"'close' is wire away from pins that runs beside other nets' metal nearer than the planned spacing")
    say(f"{'net':28s} {'pins':>4s} {'total':>8s} {'planned':>8s} {'default':>8s} {'other':>8s} {'at pins':>8s} "
        f"{'close':>8s} {'taper':>8s}")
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
            if layer not in rule:
                continue
            if rule[layer]["width"] != planned[layer]:
                faults.append(f"rule {net['rule']} gives {layer} {microns(rule[layer]['width'], units)} um, "
                              f"not the planned {microns(planned[layer], units)} um")
            given = rule[layer].get("spacing", round(layers[layer]["spacing"] * units))
            if given != spacing[layer]:
                faults.append(f"rule {net['rule']} gives {layer} a spacing of {microns(given, units)} um, "
                              f"not the planned {microns(spacing[layer], units)} um")

        # Points where the wiring meets the cells' pins
        pin_points = {point for layer, point in net["points"] if layer in pin_layers}
        figures = dict.fromkeys(columns, 0)
        narrow = {}
        close = {}
        for segment in net["segments"]:
            if segment["layer"] not in trunk_layers:
                continue
            (x1, y1), (x2, y2) = segment["from"], segment["to"]
            length = abs(x2 - x1) + abs(y2 - y1)
            layer = segment["layer"]
            width = segment["width"]
            holes = pin_intervals(segment, pin_points, distance)
            near = covered(min(x1, x2) if y1 == y2 else min(y1, y2), max(x1, x2) if y1 == y2 else max(y1, y2), holes)
            figures["total"] += length
            figures["near"] += near
            if segment["taper"] is not None:
                figures["taper"] += length
            kind = "planned" if width == planned[layer] else "default" if width == default[layer] else "other"
            figures[kind] += length - near
            if kind != "planned" and length > near:
                narrow.setdefault((layer, width), 0)
                narrow[(layer, width)] += length - near

            # Stretches beside other nets' metal, nearer than the planned spacing
            runs = close_runs(segment, segment["near"], spacing[layer])
            missed = outside([(start, end) for start, end, _, _ in runs], holes)
            if missed > 0:
                figures["close"] += missed
                entry = close.setdefault(layer, {"length": 0, "gap": None, "names": {}})
                entry["length"] += missed
                for start, end, gap, name in runs:
                    if outside([(start, end)], holes) > 0:
                        entry["gap"] = gap if entry["gap"] is None else min(entry["gap"], gap)
                        entry["names"][name] = entry["names"].get(name, 0) + end - start

        for key in totals:
            totals[key] += figures[key]
        say(f"{net['name']:28s} {len(net['pins']):4d} " + " ".join(f"{figures[key] / units:8.1f}" for key in columns))
        if not net["segments"]:
            faults.append("has no routed wire")
        elif figures["total"] == 0:
            say(f"note: {net['name']} has no wire on {' '.join(trunk_layers)}")
        for (layer, width), length in sorted(narrow.items()):
            label = "the default width" if width == default[layer] else "width"
            faults.append(f"{length / units:.1f} um on {layer} at {label} {microns(width, units)} um away from its "
                          f"pins, planned {microns(planned[layer], units)} um")
        for layer, entry in sorted(close.items()):
            names = sorted(entry["names"], key=lambda name: -entry["names"][name])
            gap = "overlapping" if entry["gap"] < 0 else f"nearest {microns(entry['gap'], units)} um"
            faults.append(f"{entry['length'] / units:.1f} um on {layer} closer than the planned "
                          f"{microns(spacing[layer], units)} um to other nets away from its pins ({gap}, beside "
                          f"{' '.join(names[:4])}{' and others' if len(names) > 4 else ''})")
        if faults:
            failures.append(net["name"])
            for fault in faults:
                say(f"FAIL {net['name']}: {fault}")
        else:
            passes += 1

    say(f"{'all':28s} {'':4s} " + " ".join(f"{totals[key] / units:8.1f}" for key in columns))
    say(f"{passes} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
