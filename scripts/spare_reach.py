#!/usr/bin/env python3
"""Spare cell reach"""

import argparse
import bisect
import json
import os
import re
import subprocess
import sys

SPARE = re.compile(r"^spare_r(\d+)c(\d+)_(\w+)$")
REVISION_TIE = re.compile(r"^u_csr\.g_revision\[(\d)\]\.u_tie_(high|low)$")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLUS = re.compile(r"(?:^|\s)\+(?:\s|$)")
ROTATED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


def say(message):
    print("spare_reach: " + message, flush=True)


def read_settings(path):
    # Evaluate the layout settings in Tcl and print the lists that the check needs
    if not os.path.isfile(path):
        raise Failure("missing file %s" % path)
    names = ["platform", "tech_lef", "cell_lefs", "sram_masters", "spare_kinds", "spare_tie_low", "spare_tie_high",
             "spare_rows", "spare_columns"]
    script = "source {%s}\n" % path
    for name in names:
        script += 'puts "%s\\t[string map {\\n { }} [list {*}$%s]]"\n' % (name, name)
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure("cannot run tclsh on %s: %s" % (path, error))
    if result.returncode != 0:
        raise Failure("cannot read %s: %s" % (path, result.stderr.strip()))
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    for name in names:
        if not values.get(name):
            raise Failure("%s sets no %s" % (path, name))
    kinds = values["spare_kinds"]
    if len(kinds) % 2:
        raise Failure("%s: spare_kinds is not a list of kind and master pairs" % path)
    masters = dict(zip(kinds[0::2], kinds[1::2]))
    masters["tie_low"] = values["spare_tie_low"][0]
    masters["tie_high"] = values["spare_tie_high"][0]
    platform = values["platform"][0]
    lefs = values["tech_lef"] + values["cell_lefs"] + \
        [os.path.join(platform, "lef", master + ".lef") for master in values["sram_masters"]]
    # Even rows hold the full count of columns, odd rows one fewer
    rows = int(values["spare_rows"][0])
    columns = int(values["spare_columns"][0])
    clusters = (rows + 1) // 2 * columns + rows // 2 * (columns - 1)
    return lefs, masters, clusters


def read_lefs(paths):
    # Take each macro's class, size and signal pins
    masters = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            raise Failure("cannot read %s: %s" % (path, error))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise Failure("%s: macro %s has no SIZE" % (path, name))
            cls = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            inputs, outputs = [], []
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if not direction:
                    raise Failure("%s: pin %s of %s has no DIRECTION" % (path, pin, name))
                (inputs if direction.group(1) == "INPUT" else outputs).append(pin)
            classes = cls.group(1).split() if cls else []
            masters[name] = {"class": classes, "width": float(size.group(1)), "height": float(size.group(2)),
                             "inputs": inputs, "outputs": outputs,
                             "physical": bool(PHYSICAL_CLASSES & set(classes)) or not (inputs or outputs),
                             "block": classes[:1] == ["BLOCK"]}
    if not masters:
        raise Failure("no macros in %s" % " ".join(paths))
    return masters


class Lines:
    # Number the lines of a file that several loops read in turn
    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.handle)
        self.number += 1
        return line


def statements(lines):
    # Yield each statement of a section with its first line number, up to its END line
    text = []
    start = lines.number
    for line in lines:
        stripped = line.strip()
        if not text:
            if stripped.startswith("END "):
                yield lines.number, stripped, True
                return
            if not stripped or stripped.startswith("#"):
                continue
            start = lines.number
        text.append(stripped)
        if stripped.endswith(";"):
            yield start, " ".join(text), False
            text = []
    raise Failure("the file ends inside a section")


def read_def(path, spare_only_nets=True):
    # Take the units, every component with its master and place, and the connections of the nets that
    # touch a spare
    design = {"units": None, "components": {}, "nets": {}, "net_count": 0}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    with handle:
        lines = Lines(handle)
        for line in lines:
            number = lines.number
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise Failure("%s line %d cannot be read: %s" % (path, number, line.strip()))
                section = words[0]
                announced = int(words[1])
                read = 0
                for start, statement, end in statements(lines):
                    if end:
                        if statement.split()[:2] != ["END", section]:
                            raise Failure("%s line %d: %s inside %s" % (path, start, statement, section))
                        break
                    if not statement.startswith("- "):
                        raise Failure("%s line %d cannot be read: %s" % (path, start, statement[:120]))
                    read += 1
                    if section == "COMPONENTS":
                        read_component(design, path, start, statement)
                    else:
                        read_net(design, statement, spare_only_nets)
                if read != announced:
                    raise Failure("%s announces %d %s, %d read" % (path, announced, section, read))
                if section == "NETS":
                    design["net_count"] = read
    if design["units"] is None:
        raise Failure("%s has no UNITS DISTANCE MICRONS line" % path)
    if not design["components"]:
        raise Failure("%s has no COMPONENTS section" % path)
    if not design["net_count"]:
        raise Failure("%s has no NETS section" % path)
    return design


def read_component(design, path, number, statement):
    words = statement.split()
    if len(words) < 3:
        raise Failure("%s line %d cannot be read: %s" % (path, number, statement[:120]))
    name = words[1].replace("\\", "")
    place = PLACEMENT.search(statement)
    location = None
    if place:
        location = (int(place.group(2)), int(place.group(3)), place.group(4))
    elif "UNPLACED" not in words:
        raise Failure("%s line %d holds no placement that the check reads: %s" % (path, number, statement[:120]))
    design["components"][name] = {"master": words[2], "location": location}


def read_net(design, statement, spare_only):
    # The connections stand before the first + of the statement
    words = statement[2:].split(None, 1)
    name = words[0].replace("\\", "")
    rest = words[1] if len(words) > 1 else ""
    plus = PLUS.search(rest)
    if plus:
        rest = rest[:plus.start()]
    connections = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(rest)]
    if not spare_only or SPARE.match(name) or any(SPARE.match(inst) or REVISION_TIE.match(inst)
                                                  for inst, pin in connections):
        design["nets"][name] = connections


def centre(component, master, units):
    x, y, orient = component["location"]
    width, height = master["width"], master["height"]
    if orient in ROTATED:
        width, height = height, width
    return x / units + width / 2.0, y / units + height / 2.0


def classify(design, masters):
    # Sort the components into spares, logic cells and the rest, and sum the areas
    spares = {}
    logic = {}
    areas = {"spares": 0.0, "standard cells": 0.0}
    counts = {"SRAMs": 0, "physical-only": 0}
    units = design["units"]
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Failure("%s has master %s, which no LEF holds" % (name, component["master"]))
        if master["block"]:
            counts["SRAMs"] += 1
            continue
        if master["physical"]:
            counts["physical-only"] += 1
            continue
        area = master["width"] * master["height"]
        areas["standard cells"] += area
        if component["location"] is None:
            raise Failure("%s (%s) is not placed" % (name, component["master"]))
        point = centre(component, master, units)
        spare = SPARE.match(name)
        if spare:
            areas["spares"] += area
            spares[name] = {"cluster": (int(spare.group(1)), int(spare.group(2))), "kind": spare.group(3),
                            "master": component["master"], "centre": point}
        else:
            logic[name] = point
    return spares, logic, areas, counts


def cluster_name(cluster):
    return "spare_r%dc%d" % cluster


def check_counts(spares, kinds, clusters_expected):
    # Check for one spare of every kind in every cluster, of the kind's master
    misses = []
    by_cluster = {}
    for name, spare in spares.items():
        by_cluster.setdefault(spare["cluster"], set()).add(spare["kind"])
        wanted = kinds.get(spare["kind"])
        if wanted is None:
            misses.append("%s is of no spare kind in the settings (%s)" % (name, ", ".join(kinds)))
        elif spare["master"] != wanted:
            misses.append("%s is a %s, not the %s of its kind" % (name, spare["master"], wanted))
    counts = {kind: sum(1 for spare in spares.values() if spare["kind"] == kind) for kind in kinds}
    if len(set(counts.values())) != 1:
        misses.append("the spare count differs between kinds: %s"
                      % ", ".join("%s %d" % item for item in sorted(counts.items())))
    if len(by_cluster) != clusters_expected:
        misses.append("%d clusters, %d expected" % (len(by_cluster), clusters_expected))
    for cluster, found in sorted(by_cluster.items()):
        missing = sorted(set(kinds) - found)
        if missing:
            misses.append("%s has no %s" % (cluster_name(cluster), ", ".join(missing)))
    return counts, len(by_cluster), misses


def check_wiring(design, spares, masters):
    # Hold every input to the cluster's tie-low net, and every output but the tie-low cell's open
    misses = []
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    for name, spare in sorted(spares.items()):
        low = cluster_name(spare["cluster"]) + "_low"
        master = masters[spare["master"]]
        for pin in master["inputs"]:
            net = net_of.get((name, pin))
            if net != low:
                misses.append("%s/%s is on %s, not on its cluster's tie-low net %s"
                              % (name, pin, "net " + net if net else "no net", low))
        for pin in master["outputs"]:
            net = net_of.get((name, pin))
            if spare["kind"] == "tie_low":
                if net != low:
                    misses.append("%s/%s drives %s, not the tie-low net %s"
                                  % (name, pin, "net " + net if net else "no net", low))
            elif net is not None and len(design["nets"][net]) > 1:
                misses.append("%s/%s drives net %s, which should be open" % (name, pin, net))
    for net, connections in sorted(design["nets"].items()):
        match = re.match(r"^(spare_r\d+c\d+)_low$", net)
        if not match:
            continue
        strangers = [inst for inst, pin in connections
                     if inst not in spares or cluster_name(spares[inst]["cluster"]) != match.group(1)]
        if strangers:
            misses.append("tie-low net %s reaches %d pins outside its cluster, such as %s"
                          % (net, len(strangers), strangers[0]))
    return misses


def check_revision(design, masters, bits=4):
    # Each metal revision bit: both tie cells abut in one row, and exactly one of them drives a load
    misses = []
    units = design["units"]
    for bit in range(bits):
        names = {side: "u_csr.g_revision[%d].u_tie_%s" % (bit, side) for side in ("high", "low")}
        missing = [name for name in names.values() if name not in design["components"]]
        if missing:
            misses.append("metal revision bit %d has no %s" % (bit, " or ".join(missing)))
            continue
        low, high = design["components"][names["low"]], design["components"][names["high"]]
        if low["location"] is None or high["location"] is None:
            misses.append("metal revision bit %d: a tie cell is unplaced" % bit)
            continue
        width = masters[low["master"]]["width"]
        gap = abs((high["location"][0] - low["location"][0]) / units - width)
        if high["location"][1] != low["location"][1] or gap > 1e-6:
            misses.append("metal revision bit %d: the tie cells do not abut in one row" % bit)
        loaded = []
        for side, pin in (("high", "H"), ("low", "L")):
            for net, connections in design["nets"].items():
                if (names[side], pin) in connections and len(connections) > 1:
                    loaded.append((side, net, len(connections) - 1))
        if len(loaded) != 1:
            misses.append("metal revision bit %d is read from %d of its tie cells, not one" % (bit, len(loaded)))
        else:
            side, net, loads = loaded[0]
            say("metal revision bit %d: tie-%s drives %s, %d load%s" % (bit, side, net, loads, "s" if loads > 1 else ""))
    return misses


def nearest(x, y, xs, points):
    # Walk out from the cell's x in both directions, nearer side first, until x alone is too far
    best, found = float("inf"), None
    right = bisect.bisect_left(xs, x)
    left = right - 1
    while left >= 0 or right < len(xs):
        if right < len(xs) and (left < 0 or xs[right] - x <= x - xs[left]):
            index, dx = right, xs[right] - x
            right += 1
        else:
            index, dx = left, x - xs[left]
            left -= 1
        if dx >= best:
            break
        distance = dx + abs(points[index][1] - y)
        if distance < best:
            best, found = distance, index
    return best, found


def reach(spares, logic, kinds, limit):
    # Measure from every logic cell to the nearest spare of each kind, centre to centre, x plus y
    figures = {}
    for kind in kinds:
        members = sorted((spare["centre"][0], spare["centre"][1], name)
                         for name, spare in spares.items() if spare["kind"] == kind)
        if not members:
            continue
        xs = [member[0] for member in members]
        worst = (-1.0, None, None)
        over = 0
        for cell, (x, y) in logic.items():
            distance, index = nearest(x, y, xs, members)
            if distance > limit:
                over += 1
            if distance > worst[0]:
                worst = (distance, cell, members[index][2])
        figures[kind] = {"spares": len(members), "worst_um": round(worst[0], 3), "worst_cell": worst[1],
                         "nearest_spare": worst[2], "over_limit": over}
    return figures


def main():
    parser = argparse.ArgumentParser(description="Distance from every logic cell to the nearest spare of each kind, "
                                                 "and the spares' count, wiring and area, in a DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--limit", type=float, default=25.0, help="um, cell centre to spare centre, x plus y")
    parser.add_argument("--clusters", type=int,
                        help="clusters expected (default: every point of the grid in the settings)")
    parser.add_argument("--settings", default="flow/settings.tcl", help="layout settings with the kit and spare kinds")
    parser.add_argument("--out", help="JSON of the figures; default: beside the DEF")
    args = parser.parse_args()
    if not os.path.isfile(args.def_file):
        raise Failure("missing file %s" % args.def_file)
    if "FLOW_HOME" not in os.environ:
        raise Failure("FLOW_HOME is not set")

    # Read the kit and the kinds
    lefs, kinds, grid_clusters = read_settings(args.settings)
    if args.clusters is None:
        args.clusters = grid_clusters
    say("%d spare kinds from %s: %s" % (len(kinds), args.settings, " ".join(kinds)))
    say("reading %d LEF files" % len(lefs))
    masters = read_lefs(lefs)
    say("%d masters" % len(masters))

    # Read the layout
    say("reading %s" % args.def_file)
    design = read_def(args.def_file)
    spares, logic, areas, counts = classify(design, masters)
    say("%d components: %d spares, %d logic cells, %d SRAMs and %d physical-only cells (taps, fill, decap) left out"
        % (len(design["components"]), len(spares), len(logic), counts["SRAMs"], counts["physical-only"]))
    if not spares:
        raise Failure("no spare cells (spare_r<row>c<column>_<kind>) in %s" % args.def_file)
    if not logic:
        raise Failure("no logic cells in %s" % args.def_file)

    # Check the count and the wiring
    misses = []
    per_kind, clusters, count_misses = check_counts(spares, kinds, args.clusters)
    misses += count_misses
    say("%d clusters; spares of each kind: %s" % (clusters, ", ".join("%s %d" % item for item in per_kind.items())))
    wiring_misses = check_wiring(design, spares, masters)
    misses += wiring_misses
    say("wiring of %d spares checked on %d nets: %d misses" % (len(spares), len(design["nets"]), len(wiring_misses)))

    # Check the metal revision's tie pairs
    revision_misses = check_revision(design, masters)
    misses += revision_misses

    # Measure the reach of each kind
    say("measuring %d logic cells against each kind, limit %g um" % (len(logic), args.limit))
    figures = reach(spares, logic, kinds, args.limit)
    say("%-9s %6s %9s %11s  %-22s %s" % ("kind", "spares", "worst um", "over limit", "nearest spare", "cell"))
    for kind, entry in figures.items():
        say("%-9s %6d %9.2f %11d  %-22s %s" % (kind, entry["spares"], entry["worst_um"], entry["over_limit"],
                                                entry["nearest_spare"], entry["worst_cell"]))
        if entry["over_limit"]:
            misses.append("%s: %d cells over %g um from the nearest spare, the worst %s at %.2f um from %s"
                          % (kind, entry["over_limit"], args.limit, entry["worst_cell"], entry["worst_um"],
                             entry["nearest_spare"]))

    # Sum the area
    share = 100.0 * areas["spares"] / areas["standard cells"]
    say("spares %.1f um2, %.2f %% of the %.1f um2 of standard cells (every component but the SRAMs and the "
        "physical-only cells, spares included)" % (areas["spares"], share, areas["standard cells"]))

    out = args.out or os.path.splitext(args.def_file)[0] + "_spare_reach.json"
    summary = {"def": args.def_file, "limit_um": args.limit, "clusters": clusters, "spares": len(spares),
               "logic_cells": len(logic), "kinds": figures, "spare_area_um2": round(areas["spares"], 3),
               "standard_cell_area_um2": round(areas["standard cells"], 3), "spare_share_percent": round(share, 3),
               "area_base": "every component but the SRAMs and the physical-only cells, spares included",
               "misses": misses}
    try:
        with open(out, "w") as handle:
            json.dump(summary, handle, indent=1)
    except OSError as error:
        raise Failure("cannot write %s: %s" % (out, error))
    say("figures in %s" % out)

    for message in misses[:40]:
        say("FAIL " + message)
    if len(misses) > 40:
        say("FAIL and %d misses more, listed in %s" % (len(misses) - 40, out))
    if misses:
        return 1
    worst = max(figures.values(), key=lambda entry: entry["worst_um"])
    say("PASS %d clusters of %d kinds, inputs tied low and outputs open; every logic cell within %g um of each kind "
        "(worst %.2f um, %s)" % (clusters, len(kinds), args.limit, worst["worst_um"],
                                 next(kind for kind, entry in figures.items() if entry is worst)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        say("FAIL " + str(error))
        sys.exit(1)
