#!/usr/bin/env python3
"""Routed layout check"""

import argparse
import fnmatch
import pathlib
import re
import sys

DESIGN = "kasese_tsc"
SPARE_PIN = re.compile(r"^spare_r\d+c\d+_\w+/\S+$")


def read(folder, name):
    path = folder / name
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    return path.read_text()


def number(text, pattern, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise ValueError(f"{source} has no line matching '{pattern}'")
    return match.group(1)


def listed(text, heading):
    """Return the indented names under a heading line of a report."""
    names = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.startswith(heading):
            for item in lines[index + 1:]:
                if not item.startswith("  "):
                    break
                names.append(item.strip())
    return names


def pending_checks(path):
    """Return the sign-off checks that the pending list holds open for this design."""
    checks = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        parts = fields[0].split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(DESIGN, parts[0]):
            checks.add(parts[1])
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, type=pathlib.Path, help="layout folder of the route stage")
    parser.add_argument("--pending", required=True, type=pathlib.Path, help="signoff/pending")
    parser.add_argument("--eco", action="store_true", help="judge the database that the ECO stage delivered too")
    args = parser.parse_args()

    failures = []
    passes = 0

    def judge(name, fault, detail):
        nonlocal passes
        if fault:
            failures.append(name)
            print(f"check_route: FAIL {name}: {detail}", flush=True)
        else:
            passes += 1
            print(f"check_route: pass {name}: {detail}", flush=True)

    def run(name, step):
        try:
            step()
        except (OSError, ValueError) as error:
            judge(name, True, f"cannot be judged, {error}")

    open_checks = pending_checks(args.pending)
    print(f"check_route: {args.results}, pending checks: {' '.join(sorted(open_checks)) or 'none'}", flush=True)

    # Constraints that name nothing or fail to read
    def constraints():
        text = read(args.results, "6_route_sdc.log")
        messages = [line for line in text.splitlines() if re.search(r"WARNING|ERROR|Error|Warning", line)]
        judge("constraints", messages, f"{len(messages)} messages while reading the SDC" +
              "".join(f"\n    {line}" for line in messages[:20]))

    # Endpoints that no clock reaches
    def endpoints():
        text = read(args.results, "6_route_constraints.rpt")
        heading = "unconstrained endpoints without false paths:"
        count = int(number(text, rf"^{heading} (\d+)", "6_route_constraints.rpt"))
        names = listed(text, heading)
        judge("unconstrained", count > 0, f"{count} endpoints" + "".join(f"\n    {name}" for name in names[:20]))

    # Registers without a clock, leaving out the spare cells, whose clock pins are tied low
    def unclocked():
        text = read(args.results, "6_route_constraints.rpt")
        match = re.search(r"^(.*There (?:are|is) (\d+) unclocked register.*)$", text, re.MULTILINE)
        pins = listed(text, match.group(1)) if match else []
        if match and len(pins) != int(match.group(2)):
            raise ValueError(f"6_route_constraints.rpt counts {match.group(2)} unclocked register pins and lists "
                             f"{len(pins)}")
        spares = [pin for pin in pins if SPARE_PIN.match(pin)]
        others = [pin for pin in pins if not SPARE_PIN.match(pin)]
        judge("unclocked", others, f"{len(others)} register or latch pins without a clock" +
              (f"; {len(spares)} clock pins of spare cells, tied low, left out" if spares else "") +
              "".join(f"\n    {pin}" for pin in others[:20]))

    # Router violations, unless routing is pending
    def router():
        text = read(args.results, "6_route_drc.rpt")
        count = len(re.findall(r"^violation type:", text, re.MULTILINE))
        kinds = sorted(set(re.findall(r"^violation type: (.*)$", text, re.MULTILINE)))
        held = count > 0 and "routing" in open_checks
        judge("router_drc", count > 0 and not held,
              f"{count} violations" + (f" ({', '.join(kinds)})" if kinds else "") +
              (", listed as pending" if held else ""))

    # Global route overflow
    # The route stage (flow/route.tcl) leaves at most two gcell edges, each one track over capacity,
    # to the detailed router, whose markers router_drc judges; this applies the same rule. No report
    # means the global route left no edge over capacity.
    def overflow():
        path = args.results / "6_route_congestion.rpt"
        text = path.read_text() if path.is_file() else ""
        count = len(re.findall(r"^violation type:", text, re.MULTILINE))
        tracks = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
        if len(tracks) != count:
            raise ValueError(f"6_route_congestion.rpt lists {count} edges and {len(tracks)} congestion values")
        worst = max(tracks, default=0)
        judge("overflow", count > 2 or worst > 1,
              f"{count} gcell edges over capacity, by at most {worst} tracks" +
              (" (up to two edges one track over are left to the detailed router)" if count else ""))

    # Layout report of the route stage
    def layout():
        text = read(args.results, "6_route_layout.rpt")
        source = "6_route_layout.rpt"
        unrouted = int(number(text, r"^unrouted nets: (\d+)", source))
        judge("unrouted", unrouted > 0, f"{unrouted} nets" +
              "".join(f"\n    {name}" for name in listed(text, "unrouted nets:")[:20]))
        loose = int(number(text, r"^unconnected supply pins: (\d+)", source))
        judge("supply_pins", loose > 0, f"{loose} supply pins on no supply net" +
              "".join(f"\n    {name}" for name in listed(text, "unconnected supply pins:")[:20]))
        for net in ("VDD", "VSS"):
            state = number(text, rf"^power grid {net}: (.*)$", source)
            judge(f"grid_{net}", state != "connected", state)
        illegal = int(number(text, r"^macros: \d+, illegal: (\d+)", source))
        judge("macros", illegal > 0, f"{illegal} illegal macros" +
              "".join(f"\n    {line}" for line in listed(text, "macros:")))
        placement = number(text, r"^placement: (.*)$", source)
        judge("placement", placement != "legal", placement)
        antennas = int(number(text, r"^antenna violations: (\d+)", source))
        held = antennas > 0 and "antenna" in open_checks
        judge("antenna", antennas > 0 and not held, f"{antennas} violations" + (", listed as pending" if held else ""))

    # Slack after routing, unless slack is pending
    # Where the ECO stage delivers its own database, its repair on the extracted wires closes timing
    # and the eco step judges it, so the route stage's slack is only printed.
    def slack():
        text = read(args.results, "6_route_timing.rpt")
        setup = float(number(text, r"^worst slack max (\S+)", "6_route_timing.rpt"))
        hold = float(number(text, r"^worst slack min (\S+)", "6_route_timing.rpt"))
        negative = setup < 0 or hold < 0
        held = negative and "slack" in open_checks
        replaced = False
        if args.eco:
            delivered_by = number(read(args.results, "7_eco_delivered.txt"), r"^database (\S+)$",
                                  "7_eco_delivered.txt")
            replaced = delivered_by != "6_route"
        judge("slack", negative and not held and not replaced,
              f"setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps" + (", listed as pending" if held else "") +
              (", the ECO stage delivers its own database" if negative and replaced else ""))

    # The database that the ECO stage delivered: which one, its slack and its router markers
    def delivered():
        text = read(args.results, "7_eco_delivered.txt")
        source = "7_eco_delivered.txt"
        database = number(text, r"^database (\S+)$", source)
        reason = number(text, r"^reason (.*)$", source)
        setup = float(number(text, r"^setup_wns (\S+)$", source))
        hold = float(number(text, r"^hold_wns (\S+)$", source))
        markers = int(number(text, r"^router_markers (\d+)$", source))
        print(f"check_route: the ECO stage delivered {database}: {reason}", flush=True)
        negative = setup < 0 or hold < 0
        held = negative and "slack" in open_checks
        judge("eco_slack", negative and not held, f"{database}: setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps, "
              "both modes, all corners" + (", listed as pending" if held else ""))
        held = markers > 0 and "routing" in open_checks
        judge("eco_router_drc", markers > 0 and not held,
              f"{database}: {markers} router markers" + (", listed as pending" if held else ""))

    steps = [("constraints", constraints), ("unconstrained", endpoints), ("unclocked", unclocked),
             ("router_drc", router), ("overflow", overflow), ("layout", layout), ("slack", slack)]
    if args.eco:
        steps.append(("eco", delivered))
    for name, step in steps:
        run(name, step)

    print(f"check_route: {passes} passed, {len(failures)} failed", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
