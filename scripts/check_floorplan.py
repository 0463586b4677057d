#!/usr/bin/env python3
"""Floorplan, pin and south band check"""

import argparse
import fnmatch
import os
import re
import shlex
import subprocess
import sys

CLOCK_FROM_MIDDLE = 10.0
DIRECTORY_MASTER = "fakeram_256x64"
SRAM_COUNTS = {"fakeram_256x64": 8, "fakeregfile_128x64": 4, "fakeregfile_64x64": 4}
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.05
# Outline fixed at the RTL freeze of Release 1.3, and the locked ceiling on its area
DIE_SIZE = (250.56, 125.28)
DIE_AREA_MAX = 34270.0
TOP_SIGNAL_LAYER = 7
CHAINS = 32
CLOCK_GAP = 6.0
EDGE_TOLERANCE = 0.5
SOUTH_PINS_PER_UM = {"M5": 6.0, "M7": 3.0}
# The floorplan raises both densities in steps of 2 % where the core is narrower than the nominal span;
# Release 1.3's outline takes two steps
SOUTH_DENSITY_OVER = 1.05
WEST_LAYERS = ("M4", "M6")
SPAN_TOLERANCE = 1.0
SOUTH_BAND_DEPTH = 20.0
EDGE_NAMES = {"bottom": "south", "left": "west", "top": "north", "right": "east"}
SPARE_FLOP = re.compile(r"^spare_r\d+c\d+_flop(?:_[a-z])?$")

failures = []


def fail(message):
    failures.append(message)
    print("  FAIL " + message)


def passed(message):
    print("  ok   " + message)


def read_settings(path):
    # Evaluate the settings in Tcl itself and print the values the check needs
    names = ["platform", "tech_lef", "cell_lefs", "sram_masters", "macro_halo", "signal_layers"]
    script = "source {%s}\n" % path
    for name in names:
        script += 'puts "%s\\t[string map {\\n { }} [list $%s]]"\n' % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        sys.exit("check_floorplan: cannot read %s: %s" % (path, result.stderr.strip()))
    values = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        values[name] = value
    return values


def read_pin_order(path):
    # Take the one pin list out of the floorplan script, whose other commands need the router
    with open(path) as script:
        text = script.read()
    start = text.find("set pin_order {")
    if start < 0:
        sys.exit("check_floorplan: %s holds no pin_order list" % path)
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    order = tcl_list(text[text.index("{", start):end + 1])
    return {edge: tcl_list("{%s}" % names) for edge, names in zip(order[0::2], order[1::2])}


def tcl_list(text):
    result = subprocess.run(["tclsh"], input="foreach item %s { puts [string map {\\n { }} $item] }\n" % text,
                            capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        sys.exit("check_floorplan: cannot read the Tcl list %s" % text)
    return result.stdout.splitlines()


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    sizes[master] = {"class": "", "size": None}
                elif master and words[0] == "CLASS":
                    sizes[master]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif master and words[0] == "SIZE":
                    sizes[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return sizes


def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit("check_floorplan: %s has no DIEAREA" % path)
    design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count, _, step, _ = row.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
            design["components"][name.replace("\\", "")] = {"master": master, "location": location}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            if "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            shape = re.search(r"\+\s+LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            design["pins"][name.replace("\\", "")] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
                "orientation": place.group(4) if place else None,
                "shape": tuple(int(value) / scale for value in shape.groups()) if shape else None}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, rest = match.groups()
            design["nets"][name.replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
    return design


def footprint(component, sizes):
    width, height = sizes[component["master"]]["size"]
    x, y, orient = component["location"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def core_box(design):
    if not design["rows"]:
        sys.exit("check_floorplan: no rows")
    rows = design["rows"]
    levels = sorted(set(r[1] for r in rows))
    height = min(b - a for a, b in zip(levels, levels[1:]))
    return (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + height)


def matches(name, pattern):
    return fnmatch.fnmatchcase(name, pattern)


def check_utilization(design, sizes):
    print("utilization at the floorplan")
    core = core_box(design)
    area = 0.0
    for name, component in design["components"].items():
        kind = sizes.get(component["master"])
        if kind is None:
            fail("%s has master %s, which no LEF holds" % (name, component["master"]))
            continue
        if "WELLTAP" in kind["class"] or "ENDCAP" in kind["class"]:
            continue
        area += kind["size"][0] * kind["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    message = "utilization %.2f %% of a %.1f x %.1f um core" % (utilization, core[2] - core[0], core[3] - core[1])
    if abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE:
        passed(message)
    else:
        fail(message + ", not %.0f %%" % UTILIZATION)


def check_outline(design):
    print("outline")
    lx, ly, ux, uy = design["die"]
    width, height = ux - lx, uy - ly
    ratio = width / height
    message = "die %.3f x %.3f um (%.1f um2), ratio %.3f" % (width, height, width * height, ratio)
    if abs(ratio / ASPECT - 1) > ASPECT_TOLERANCE:
        fail(message + ", not 2:1")
    elif abs(width - DIE_SIZE[0]) > 0.001 or abs(height - DIE_SIZE[1]) > 0.001:
        fail(message + ", not the outline fixed at the RTL freeze, %.3f x %.3f um" % DIE_SIZE)
    elif width * height > DIE_AREA_MAX:
        fail(message + ", over %.0f um2" % DIE_AREA_MAX)
    else:
        passed(message)


def check_srams(design, sizes, halo):
    print("SRAMs")
    start = len(failures)
    core = core_box(design)
    srams = {name: c for name, c in design["components"].items()
             if sizes.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    for master, count in SRAM_COUNTS.items():
        found = [n for n, c in srams.items() if c["master"] == master]
        if len(found) == count:
            passed("%d instances of %s" % (count, master))
        else:
            fail("%d instances of %s, not %d" % (len(found), master, count))
    cells = []
    for name, component in design["components"].items():
        if name in srams or component["location"] is None or component["master"] not in sizes:
            continue
        cells.append((name, footprint(component, sizes)))
    for name, component in sorted(srams.items()):
        if component["location"] is None:
            fail("%s is not placed" % name)
            continue
        box = footprint(component, sizes)
        orient = component["location"][2]
        if orient not in ("N", "FN"):
            fail("%s has orientation %s, not N (R0) or FN (MY)" % (name, orient))
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            fail("%s at %s lies outside the core %s" % (name, box, core))
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [cell for cell, cell_box in cells if overlaps(cell_box, keep_out)]
        if intruders:
            fail("%s has %d cells in its halo, such as %s" % (name, len(intruders), intruders[0]))
    directory = [c for c in srams.values() if c["master"] == DIRECTORY_MASTER and c["location"]]
    if directory:
        tops = [footprint(c, sizes)[3] for c in directory]
        if all(core[3] - top <= halo for top in tops) and max(tops) - min(tops) < 1e-6:
            passed("the %d directory SRAMs stand in one row along the north edge" % len(directory))
        else:
            fail("directory SRAM tops at %s are not all along the north edge (core top %.2f)" %
                 (sorted(set(round(t, 3) for t in tops)), core[3]))
    if len(failures) == start:
        passed("orientations, core and halos of %d SRAMs" % len(srams))


def side_of(location, die):
    x, y = location
    lx, ly, ux, uy = die
    if abs(y - ly) <= EDGE_TOLERANCE:
        return "bottom"
    if abs(y - uy) <= EDGE_TOLERANCE:
        return "top"
    if abs(x - lx) <= EDGE_TOLERANCE:
        return "left"
    if abs(x - ux) <= EDGE_TOLERANCE:
        return "right"
    return "inside"


def bits_of(pins, base):
    members = []
    for name in pins:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if name == base:
            members.append((-1, name))
        elif match and match.group(1) == base:
            members.append((int(match.group(2)), name))
    return [name for _, name in sorted(members)]


def simple_tables(text):
    # Split each reStructuredText simple table into its rows of cells, joining continuation lines
    lines = text.splitlines()
    tables = []
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index]):
            index += 1
            continue
        columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
        borders = 0
        rows = []
        while index < len(lines) and borders < 3:
            line = lines[index]
            index += 1
            if re.fullmatch(r"=+( +=+)+", line):
                borders += 1
                continue
            if not line.strip():
                continue
            cells = []
            for number, (left, right) in enumerate(columns):
                stop = None if number == len(columns) - 1 else columns[number + 1][0]
                cells.append(line[left:stop].strip())
            if cells[0] or not rows:
                rows.append(cells)
            else:
                rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
        tables.append(rows)
    return tables


def read_doc_order(path):
    # Take each edge's groups from the page's tables and expand them into ports in order
    with open(path) as handle:
        text = handle.read()
    sections = re.split(r"^(South edge|West edge)\n-+\n", text, flags=re.M)
    edges = {}
    for title, body in zip(sections[1::2], sections[2::2]):
        edge = "bottom" if title == "South edge" else "left"
        groups = []
        ports_of = {}
        for rows in simple_tables(body):
            header = [cell.lower() for cell in rows[0]]
            if header[:2] == ["order", "group"]:
                columns = {name: header.index(name) for name in header}
                for row in rows[1:]:
                    if not row[0].isdigit():
                        continue
                    span = columns.get("span (um)")
                    groups.append({"name": row[1], "ports": re.findall(r"``([^`]+)``", row[2]),
                                   "pins": int(row[columns["pins"]].replace(",", "")),
                                   "span": float(row[span]) if span is not None else None})
            elif header[0] == "group" and header[1].startswith("ports"):
                for row in rows[1:]:
                    ports_of[row[0]] = re.findall(r"``([^`]+)``", row[1])
        if not groups:
            sys.exit("check_floorplan: %s has no group table under %s" % (path, title))
        order = []
        for group in groups:
            if any("*" in name for name in group["ports"]):
                number = re.search(r" (\d+)$", group["name"])
                if group["name"] in ports_of:
                    names = ports_of[group["name"]]
                elif number and re.sub(r"\d+$", "k", group["name"]) in ports_of:
                    names = [re.sub(r"k_", number.group(1) + "_", name, count=1)
                             for name in ports_of[re.sub(r"\d+$", "k", group["name"])]]
                else:
                    sys.exit("check_floorplan: %s gives no ports in order for %s" % (path, group["name"]))
                strays = [name for name in names if not any(matches(name, glob) for glob in group["ports"])]
                if strays:
                    sys.exit("check_floorplan: %s lists %s under %s" % (path, strays[0], group["name"]))
                group["ports"] = names
            order.extend(group["ports"])
        edges[edge] = {"groups": groups, "order": order}
    if set(edges) != {"bottom", "left"}:
        sys.exit("check_floorplan: %s has no South edge or West edge section" % path)
    return edges


def read_pin_edits(path, design):
    # Swap or move placed pins, for a bad case built from a real layout
    pins = design["pins"]
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "swap" and len(words) == 3 and words[1] in pins and words[2] in pins:
                first, second = pins[words[1]], pins[words[2]]
                first["location"], second["location"] = second["location"], first["location"]
            elif words[0] == "move" and len(words) == 4 and words[1] in pins:
                pins[words[1]]["location"] = (float(words[2]), float(words[3]))
            elif words[0] == "shift" and len(words) == 4 and words[1] in pins and pins[words[1]]["location"]:
                x, y = pins[words[1]]["location"]
                pins[words[1]]["location"] = (x + float(words[2]), y + float(words[3]))
            else:
                sys.exit("check_floorplan: cannot apply %s" % line.strip())
            print("check_floorplan: %s" % " ".join(words))


def check_pins(design, listed, doc, doc_path):
    print("pins")
    start = len(failures)
    die = design["die"]
    core = core_box(design)
    pins = design["pins"]

    # Hold the flow's list to the page
    for edge in ("bottom", "left"):
        expected = doc[edge]["order"]
        names = listed.get(edge, [])
        if names != expected:
            place = next((k for k, (a, b) in enumerate(zip(names, expected)) if a != b), min(len(names), len(expected)))
            found = names[place] if place < len(names) else "nothing"
            wanted = expected[place] if place < len(expected) else "nothing"
            fail("the flow's pin list differs from %s on the %s edge: place %d holds %s, not %s" %
                 (doc_path, EDGE_NAMES[edge], place + 1, found, wanted))
    for edge in set(listed) - {"bottom", "left"}:
        fail("the flow lists pins on the %s edge, which %s leaves empty" % (EDGE_NAMES.get(edge, edge), doc_path))

    for name, pin in pins.items():
        if pin["location"] is None:
            fail("pin %s is not placed" % name)
        elif pin["layer"] and re.fullmatch(r"M\d+", pin["layer"]) and int(pin["layer"][1:]) > TOP_SIGNAL_LAYER:
            fail("pin %s is on %s, above M%d" % (name, pin["layer"], TOP_SIGNAL_LAYER))

    # Keep every pin shape inside the die
    outside = []
    for name, pin in sorted(pins.items()):
        if pin["location"] is None:
            continue
        if pin["shape"] is None or pin["orientation"] not in ("N", "S"):
            fail("pin %s has no shape or an orientation (%s) that the check does not read" % (name, pin["orientation"]))
            continue
        x, y = pin["location"]
        left, bottom, right, top = pin["shape"]
        if pin["orientation"] == "S":
            left, bottom, right, top = -right, -top, -left, -bottom
        box = (x + left, y + bottom, x + right, y + top)
        if box[0] < die[0] - 1e-6 or box[1] < die[1] - 1e-6 or box[2] > die[2] + 1e-6 or box[3] > die[3] + 1e-6:
            outside.append("%s (%.3f %.3f %.3f %.3f)" % ((name,) + box))
    if outside:
        fail("%d pin shapes reach past the die, such as %s" % (len(outside), outside[0]))

    # Walk each edge in the page's order
    covered = set()
    missing = []
    off_edge = []
    out_of_order = []
    for edge, names in ((edge, doc[edge]["order"]) for edge in ("bottom", "left")):
        axis = 0 if edge in ("bottom", "top") else 1
        previous = None
        for base in names:
            members = bits_of(pins, base)
            if not members:
                missing.append(base)
                continue
            for name in members:
                covered.add(name)
                location = pins[name]["location"]
                if location is None:
                    continue
                if side_of(location, die) != edge:
                    off_edge.append("%s at (%.3f, %.3f), not on the %s edge" % (name, location[0], location[1], EDGE_NAMES[edge]))
                if previous is not None and location[axis] <= previous[1]:
                    out_of_order.append("%s at %.3f um, not after %s at %.3f um" %
                                        (name, location[axis], previous[0], previous[1]))
                previous = (name, location[axis])
    if missing:
        fail("%d ports of %s have no pin in the layout, such as %s" % (len(missing), doc_path, missing[0]))
    if off_edge:
        fail("%d pins are off their edge, such as %s" % (len(off_edge), off_edge[0]))
    if out_of_order:
        fail("%d pins are out of the order of %s, such as %s" % (len(out_of_order), doc_path, out_of_order[0]))
    unlisted = sorted(set(pins) - covered)
    if unlisted:
        fail("%d pins are in no list, such as %s" % (len(unlisted), unlisted[0]))

    # Count and measure each group against the page
    for edge in ("bottom", "left"):
        for group in doc[edge]["groups"]:
            members = [name for base in group["ports"] for name in bits_of(pins, base)]
            if len(members) != group["pins"]:
                fail("%s has %d pins, not the %d of %s" % (group["name"], len(members), group["pins"], doc_path))
            placed = [pins[name]["location"][0] for name in members if pins[name]["location"]]
            if group["span"] is not None and placed:
                span = max(placed) - min(placed)
                if abs(span - group["span"]) > SPAN_TOLERANCE:
                    fail("%s spans %.2f um, not the %.1f um of %s" % (group["name"], span, group["span"], doc_path))

    # Keep the south pins inside the core's width and at their layers' density
    south = [(name, pin) for name, pin in pins.items() if pin["location"] and side_of(pin["location"], die) == "bottom"]
    west = [(name, pin) for name, pin in pins.items() if pin["location"] and side_of(pin["location"], die) == "left"]
    if south:
        xs = [pin["location"][0] for _, pin in south]
        span = max(xs) - min(xs)
        outside = [name for name, pin in south if not core[0] <= pin["location"][0] <= core[2]]
        if outside:
            fail("%d south pins lie outside the core's %.2f to %.2f um, such as %s" % (len(outside), core[0], core[2], outside[0]))
        densities = []
        for layer in sorted(set(pin["layer"] for _, pin in south)):
            count = sum(1 for _, pin in south if pin["layer"] == layer)
            density = count / span if span > 0 else float("inf")
            densities.append("%s %.2f" % (layer, density))
            if layer not in SOUTH_PINS_PER_UM:
                fail("%d south pins are on %s, not on %s" % (count, layer, " or ".join(SOUTH_PINS_PER_UM)))
            elif density > SOUTH_PINS_PER_UM[layer] * SOUTH_DENSITY_OVER:
                fail("%d south pins on %s come at %.2f a micron, over %.0f" % (count, layer, density, SOUTH_PINS_PER_UM[layer]))
        if len(failures) == start:
            passed("%d south pins from %.2f to %.2f um (%.1f um) inside the core, pins a micron %s" %
                   (len(south), min(xs), max(xs), span, ", ".join(densities)))
    wrong = [name for name, pin in west if pin["layer"] not in WEST_LAYERS]
    if wrong:
        fail("%d west pins are on other layers than %s, such as %s" % (len(wrong), " and ".join(WEST_LAYERS), wrong[0]))

    # Find clk alone in its gap near the middle of the south edge
    clock = pins.get("clk")
    if clock is None or clock["location"] is None:
        fail("clk is missing or not placed")
    else:
        x = clock["location"][0]
        middle = (die[0] + die[2]) / 2
        nearest = sorted(abs(pin["location"][0] - x) for name, pin in south if name != "clk")
        if side_of(clock["location"], die) != "bottom" or abs(x - middle) > CLOCK_FROM_MIDDLE:
            fail("clk at %s is not near the middle of the south edge (%.2f um)" % (clock["location"], middle))
        elif nearest and nearest[0] < CLOCK_GAP / 2 - 0.5:
            fail("clk shares its gap: the nearest south pin is %.2f um away" % nearest[0])
        else:
            passed("clk alone at %.2f um, %.2f um from the middle of the south edge, %.2f um to the next pin" %
                   (x, middle - x, nearest[0] if nearest else 0))
    if len(failures) == start:
        passed("%d pins on their edges in the order, counts and spans of %s" % (len(pins), doc_path))


def check_layers(settings):
    print("routing layers")
    top = settings["signal_layers"].split("-")[-1]
    if re.fullmatch(r"M(\d+)", top) and int(top[1:]) <= TOP_SIGNAL_LAYER:
        passed("signal layers %s" % settings["signal_layers"])
    else:
        fail("signal layers %s reach above M%d" % (settings["signal_layers"], TOP_SIGNAL_LAYER))


def check_chains(design):
    print("scan chains")
    pins_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins_of[(inst, pin)] = net
    masters = {name: c["master"] for name, c in design["components"].items()}

    # Follow a net through buffers and inverters to the scan inputs and scan outputs it reaches
    def successors(net, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            master = masters.get(inst, "")
            if inst == "PIN" and pin.startswith("scan_out"):
                found.append(("PIN", pin))
            elif pin == "SI" and master.startswith("SDF"):
                found.append((inst, "SI"))
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and depth < 12:
                found += successors(pins_of.get((inst, "Y")), depth + 1)
        return found

    lengths = []
    for index in range(CHAINS):
        port = "scan_in[%d]" % index
        net = pins_of.get(("PIN", port))
        flops = 0
        end = None
        if net is None:
            fail("%s drives no net" % port)
        while net is not None and flops <= len(masters):
            targets = successors(net)
            if len(targets) != 1:
                fail("%s forks or stops after %d flops: %s" % (port, flops, targets[:3]))
                break
            inst, pin = targets[0]
            if inst == "PIN":
                end = pin
                break
            flops += 1
            net = pins_of.get((inst, "QN"))
        if end is not None:
            lengths.append(flops)

    # Leave out the spare flops, whose clock and scan inputs are tied low
    spares = sum(1 for name, master in masters.items() if master.startswith("SDF") and SPARE_FLOP.match(name))
    scan_flops = sum(1 for master in masters.values() if master.startswith("SDF")) - spares
    if len(lengths) == CHAINS and sum(lengths) != scan_flops:
        fail("the chains hold %d flops of %d scan flops, %d spare flops aside" % (sum(lengths), scan_flops, spares))
    elif len(lengths) == CHAINS:
        passed("%d chains from scan_in to scan_out hold all %d scan flops, %d to %d a chain; %d spare flops off them" %
               (CHAINS, scan_flops, min(lengths), max(lengths), spares))


def run_south_band(odb, pnr, depth, out):
    # Read the gcell usage of the global route in the layout tool
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "south_band.tcl")
    environment = dict(os.environ, SOUTH_BAND_ODB=odb, SOUTH_BAND_DEPTH=str(depth))
    print("check_floorplan: reading the global route of %s" % odb, flush=True)
    try:
        result = subprocess.run(shlex.split(pnr) + [script], env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, "the layout tool did not run: %s" % error
    text = result.stdout + result.stderr
    if out:
        with open(out, "w") as handle:
            handle.write(text)
    if result.returncode != 0:
        tail = [line for line in text.splitlines() if line.strip()][-3:]
        return None, "the layout tool ended with status %d: %s" % (result.returncode, " / ".join(tail))
    return text, None


def check_south_band(text, error, layers):
    print("south band")
    if text is None:
        fail("no gcell usage for the south band: %s" % error)
        return
    grid = None
    figures = {}
    overflows = []
    done = False
    for line in text.splitlines():
        if not line.startswith("south_band: "):
            continue
        body = line[len("south_band: "):]
        if body.startswith("grid "):
            grid = body
        elif body.startswith("over "):
            overflows.append(body[len("over "):])
        elif body.startswith("layer "):
            words = body.split()
            figures[words[1]] = {key: int(value) for key, value in zip(words[2::2], words[3::2])}
        elif body == "done":
            done = True
    if grid is None or not done:
        fail("the gcell usage report is cut short or missing")
        return
    print("  %s" % grid)
    absent = [layer for layer in layers if layer not in figures]
    if absent:
        fail("the gcell usage report has no %s" % " ".join(absent))
        return
    if sum(figures[layer]["usage"] for layer in layers) == 0:
        fail("the gcell grid holds no usage, so the database has no global route")
        return
    for layer in layers:
        numbers = figures[layer]
        message = "%s: usage %.1f %% of capacity, %d of %d gcells at capacity, %d over" % (
            layer, 100.0 * numbers["usage"] / max(1, numbers["capacity"]), numbers["full"], numbers["gcells"], numbers["over"])
        if numbers["over"] > 0:
            fail("south band %s, the worst by %d" % (message, numbers["worst"]))
        else:
            passed(message)
        if numbers["die_over"] > numbers["over"]:
            print("  note %s has %d more gcells over capacity outside the band" % (layer, numbers["die_over"] - numbers["over"]))
    for overflow in overflows:
        print("  over %s" % overflow)


def signal_layer_names(settings):
    low, high = (int(layer[1:]) for layer in settings["signal_layers"].split("-"))
    return ["M%d" % level for level in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan, pin and scan targets, "
                                     "and its global route to the south band's capacity.")
    parser.add_argument("--floorplan", help="DEF written after the floorplan")
    parser.add_argument("--placed", help="DEF written after placement")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--script", default="flow/floorplan.tcl", help="floorplan script with the pin list")
    parser.add_argument("--pin-order", default="doc/pin_order.rst", help="page with the pin order")
    parser.add_argument("--pin-edits", help="swap or move placed pins first (bad cases)")
    parser.add_argument("--global-route", metavar="ODB", help="database written after global routing")
    parser.add_argument("--pnr", help="layout tool command that runs a Tcl script")
    parser.add_argument("--band-depth", type=float, default=SOUTH_BAND_DEPTH, help="um from the south edge")
    parser.add_argument("--band-out", help="file for the gcell usage report")
    parser.add_argument("--band-report", help="judge a saved gcell usage report instead")
    args = parser.parse_args()

    if "FLOW_HOME" not in os.environ:
        sys.exit("check_floorplan: FLOW_HOME is not set")
    if bool(args.floorplan) != bool(args.placed):
        sys.exit("check_floorplan: give --floorplan and --placed together")
    if args.global_route and not args.pnr:
        sys.exit("check_floorplan: --global-route needs --pnr")
    if not (args.placed or args.global_route or args.band_report):
        sys.exit("check_floorplan: give --floorplan and --placed, --global-route or --band-report")
    settings = read_settings(args.settings)

    if args.placed:
        lefs = [settings["tech_lef"]] + tcl_list(settings["cell_lefs"])
        lefs += [os.path.join(settings["platform"], "lef", m + ".lef") for m in tcl_list(settings["sram_masters"])]
        print("check_floorplan: reading %d LEF files" % len(lefs))
        sizes = read_lef_sizes(lefs)
        print("check_floorplan: reading %s and %s" % (args.floorplan, args.placed))
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        if args.pin_edits:
            read_pin_edits(args.pin_edits, placed)
        doc = read_doc_order(args.pin_order)

        check_utilization(floorplan, sizes)
        check_outline(placed)
        check_srams(placed, sizes, float(settings["macro_halo"]))
        check_pins(placed, read_pin_order(args.script), doc, args.pin_order)
        check_layers(settings)
        check_chains(placed)

    if args.global_route or args.band_report:
        if args.band_report:
            print("check_floorplan: judging the gcell usage in %s" % args.band_report)
            with open(args.band_report) as handle:
                text, error = handle.read(), None
        else:
            text, error = run_south_band(args.global_route, args.pnr, args.band_depth, args.band_out)
        check_south_band(text, error, signal_layer_names(settings))

    if failures:
        print("check_floorplan: FAIL, %d findings" % len(failures))
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
