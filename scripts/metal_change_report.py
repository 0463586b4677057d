#!/usr/bin/env python3
"""Routing of the nets that a metal-only change touched."""

import argparse
import json
import re
import sys

VIA = re.compile(r"^VIA(\d)(\d)$")


class Failure(Exception):
    pass


def say(message):
    print("metal_change_report: " + message, flush=True)


def read_nets(path):
    # Split the NETS section into one statement a net
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure("cannot read %s: %s" % (path, error))
    start = re.search(r"^NETS \d+ ;", text, re.MULTILINE)
    end = re.search(r"^END NETS", text, re.MULTILINE)
    if not start or not end:
        raise Failure("%s has no NETS section" % path)
    nets = {}
    for statement in text[start.end():end.start()].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            raise Failure("%s: unparsed net statement: %s" % (path, statement[:80]))
        name = statement.split()[1]
        nets[name] = statement
    return nets


def routing(statement):
    # Pins, wire length by layer in DEF units, and vias by cut layer
    pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]))
    wires = {}
    vias = {}
    patches = 0
    parts = re.split(r"\+\s*ROUTED|\bNEW\b", statement)
    for part in parts[1:]:
        part = part.split("+")[0]
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            raise Failure("empty wire in %s" % statement[:80])
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    raise Failure("unparsed point in %s" % part[:80])
                previous = points[-1] if points else (None, None)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                patches += 1
                index = close + 1
            elif VIA.match(token):
                match = VIA.match(token)
                cut = "V%s" % min(match.groups())
                vias[cut] = vias.get(cut, 0) + 1
                index += 1
            elif re.match(r"^(MASK|STYLE|TAPER|TAPERRULE|N|S|E|W|FN|FS|FE|FW)$", token):
                index += 2 if token in ("MASK", "STYLE", "TAPERRULE") else 1
            elif re.match(r"^-?\d+$", token):
                index += 1
            else:
                raise Failure("unparsed routing token %s in %s" % (token, part[:80]))
        for first, second in zip(points, points[1:]):
            wires[layer] = wires.get(layer, 0) + abs(second[0] - first[0]) + abs(second[1] - first[1])
    return {"pins": pins, "wires": wires, "vias": vias, "patches": patches}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the released database")
    parser.add_argument("changed", help="DEF after the metal-only change")
    parser.add_argument("--dbu", type=int, default=1000, help="DEF units a micron")
    parser.add_argument("--out", help="JSON of the figures")
    args = parser.parse_args()

    try:
        say("reading %s" % args.start)
        before = read_nets(args.start)
        say("reading %s" % args.changed)
        after = read_nets(args.changed)

        # Find the nets whose pins or wires differ
        names = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if not names:
            raise Failure("no net differs between the two DEFs")
        say("%d of %d nets differ" % (len(names), len(after)))

        report = {}
        totals = {"before": {"wires": {}, "vias": {}}, "after": {"wires": {}, "vias": {}}}
        for name in names:
            entry = {}
            for side, nets in (("before", before), ("after", after)):
                if name in nets:
                    entry[side] = routing(nets[name])
                    for kind in ("wires", "vias"):
                        for layer, value in entry[side][kind].items():
                            totals[side][kind][layer] = totals[side][kind].get(layer, 0) + value
            report[name] = entry
            pins = {side: len(entry[side]["pins"]) if side in entry else 0 for side in ("before", "after")}
            say("net %s: %d pins before, %d after" % (name, pins["before"], pins["after"]))

        # Print wire length and vias by layer
        layers = sorted(set(totals["before"]["wires"]) | set(totals["after"]["wires"]))
        cuts = sorted(set(totals["before"]["vias"]) | set(totals["after"]["vias"]))
        say("layer  wire before um  wire after um")
        for layer in layers:
            say("%-5s  %14.3f  %13.3f" % (layer, totals["before"]["wires"].get(layer, 0) / args.dbu,
                                          totals["after"]["wires"].get(layer, 0) / args.dbu))
        say("cut    vias before  vias after")
        for cut in cuts:
            say("%-5s  %11d  %10d" % (cut, totals["before"]["vias"].get(cut, 0), totals["after"]["vias"].get(cut, 0)))
    except Failure as failure:
        say("FAIL %s" % failure)
        return 1

    if args.out:
        with open(args.out, "w") as handle:
            json.dump({"nets": report, "totals": totals, "dbu": args.dbu}, handle, indent=1)
        say("figures in %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
