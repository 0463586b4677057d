#!/usr/bin/env python3
"""Clock network power of the workload's busy and idle windows, by region and by kind of clock cell

Reads the workload dump that scripts/idle_power.py left in its build folder, and the same layout stage,
constraints and parasitics. Each region's tree is walked from its regional gate, from the ungated
tap or from the hclk scan multiplexer down to the sinks. The sum over all regions and the trunk must
equal, within 0.5%, the clock group of the layout tool's own power report in the same session, or the
clock groups of a breakdown that --reference names; otherwise, or when a clock cell is reached from
no root, the script fails.
"""

import argparse
import json
import os
import re
import shlex
import sys

import gate_sim
import idle_power

CLOCK_GROUPS = ["clock trunk", "regional gates", "fine clock gates", "pads", "branch buffers", "leaf buffers"]
KINDS = ["regional gate", "fine gates", "pads", "branch buffers", "leaf buffers", "other clock cells", "trunk"]


def say(message):
    print("clock_power: " + message, flush=True)


def stop(message):
    gate_sim.fail_and_exit("clock_power", message)


def read_table(path):
    # Read the cells, masters and sinks lines that scripts/clock_power.tcl wrote
    cells, masters, sinks, gates = {}, {}, {}, {}
    try:
        with open(path) as text:
            for line in text:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "cells" and len(fields) >= 6:
                    region, kind = " ".join(fields[5:]).split("|")
                    cells[(region, kind)] = {"cells": int(fields[1]), "internal": 1e3 * float(fields[2]),
                                             "switching": 1e3 * float(fields[3]), "leakage": 1e3 * float(fields[4])}
                elif fields[0] == "masters" and len(fields) >= 2:
                    masters[tuple(fields[1].split("|"))] = fields[2:]
                elif fields[0] == "sinks" and len(fields) == 3:
                    sinks[fields[2]] = int(fields[1])
                elif fields[0] == "gates" and len(fields) == 3:
                    gates[fields[2]] = int(fields[1])
                else:
                    stop("%s: cannot read %s" % (path, line.strip()))
    except (OSError, ValueError) as error:
        stop("cannot read %s: %s" % (path, error))
    if not cells or not sinks:
        stop("%s holds no clock cells or no sinks" % path)
    return cells, masters, sinks, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="database of the layout stage that idle_power measured")
    parser.add_argument("--pnr", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--spef", help="extracted parasitics; else estimated from placement")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--tcl", default="scripts/clock_power.tcl")
    parser.add_argument("--power", default="build/checks/idle_power", help="build folder of scripts/idle_power.py")
    parser.add_argument("--reference", help="breakdown of scripts/idle_power.py (power_breakdown.json) to compare "
                                            "with, in place of the layout tool's clock group")
    parser.add_argument("--lib-dir", default=gate_sim.default_lib_dir())
    parser.add_argument("--build", default="build/checks/clock_power")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    vcd = os.path.join(args.power, "workload.vcd")
    run_log = os.path.join(args.power, "workload.log")
    sram_libs = [os.path.join(args.lib_dir, name + ".lib")
                 for name in ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]]
    for path in [args.odb, args.sdc, args.tcl, vcd, run_log] + sram_libs + \
            ([args.spef] if args.spef else []) + ([args.reference] if args.reference else []):
        if not os.path.isfile(path):
            stop("missing file %s" % path)
    breakdown = None
    if args.reference:
        try:
            with open(args.reference) as text:
                breakdown = json.load(text)
        except (OSError, ValueError) as error:
            stop("cannot read %s: %s" % (args.reference, error))
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    figures = idle_power.read_figures(run_log)
    steps_per_ns, last_step, size = idle_power.dump_span(vcd)
    tables = {}
    tool_clock = {}
    for name, (start_figure, end_figure) in idle_power.WINDOWS.items():
        if start_figure not in figures or end_figure not in figures:
            stop("%s gives no %s or %s" % (run_log, start_figure, end_figure))
        start_ns, end_ns = figures[start_figure], figures[end_figure]
        if not 0 <= start_ns < end_ns or end_ns * steps_per_ns > last_step:
            stop("%s window %.3f to %.3f ns lies outside the dump" % (name, start_ns, end_ns))
        out = os.path.join(build, "clock_power_%s.txt" % name)
        for path in [out, out + ".json"]:
            if os.path.exists(path):
                os.remove(path)
        env = dict(os.environ)
        env.update({"POWER_LIBS": " ".join(gate_sim.typical_libraries(args.lib_dir) + sram_libs),
                    "POWER_ODB": os.path.abspath(args.odb), "POWER_SDC": os.path.abspath(args.sdc),
                    "POWER_SPEF": os.path.abspath(args.spef) if args.spef else "",
                    "POWER_SCOPE": idle_power.SCOPE, "POWER_BEGIN": str(round(start_ns * steps_per_ns)),
                    "POWER_END": str(round(end_ns * steps_per_ns)), "POWER_VCD": os.path.abspath(vcd),
                    "CLOCK_POWER_OUT": out})
        say("%s window %.3f to %.3f ns" % (name, start_ns, end_ns))
        try:
            gate_sim.run(shlex.split(args.pnr) + [os.path.abspath(args.tcl)], os.path.join(build, "clock_power_%s.log"
                                                                                           % name),
                         args.timeout, "clock power of the %s window" % name, say, env=env)
        except gate_sim.Failure as error:
            stop(str(error))
        tables[name] = read_table(out)
        try:
            with open(out + ".json") as text:
                tool_clock[name] = 1e3 * json.load(text)["Clock"]["total"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            stop("cannot read the clock group of %s.json: %s" % (out, error))

    # Power of each region by kind, busy / idle in mW
    load_cells, masters, sinks, gates = tables["load"]
    idle_cells = tables["idle"][0]
    regions = sorted({region for region, kind in load_cells} | {region for region, kind in idle_cells})
    say("%-10s %6s %6s  %-20s %s" % ("region", "sinks", "cells", "busy / idle mW", "by kind, busy / idle mW"))
    for region in regions:
        keys = [(region, kind) for kind in KINDS if (region, kind) in load_cells or (region, kind) in idle_cells]
        total = [sum(window.get(key, {}).get(part, 0.0) for key in keys for part in ("internal", "switching",
                                                                                       "leakage"))
                 for window in (load_cells, idle_cells)]
        count = sum(load_cells.get(key, idle_cells.get(key, {"cells": 0}))["cells"] for key in keys)
        parts = []
        for key in keys:
            pair = [sum(window.get(key, {}).get(part, 0.0) for part in ("internal", "switching", "leakage"))
                    for window in (load_cells, idle_cells)]
            parts.append("%s %d: %.3f / %.3f" % (key[1], load_cells.get(key, idle_cells.get(key))["cells"], *pair))
        say("%-10s %6d %6d  %8.3f / %-8.3f  %s" % (region, sinks.get(region, 0), count, total[0], total[1],
                                                   "; ".join(parts)))
    for key in sorted(masters):
        say("masters %s %s: %s" % (key[0], key[1], " ".join(masters[key])))
    say("fine gates by unit: %s (%d in all)" % (", ".join("%s %d" % item for item in sorted(gates.items())) or "none",
                                                sum(gates.values())))

    # The clock groups of idle_power's breakdown must hold the same power
    failures = []
    for name, (cells, masters_unused, sinks_unused, gates_unused) in tables.items():
        ours = sum(figures[part] for figures in cells.values() for part in ("internal", "switching", "leakage"))
        if breakdown is None:
            theirs, source = tool_clock[name], "the layout tool's clock group"
        else:
            try:
                groups = breakdown[name]["groups mW"]
                theirs = sum(groups[group]["total"] for group in CLOCK_GROUPS)
            except (KeyError, TypeError) as error:
                stop("%s has no clock group %s in the %s window" % (args.reference, error, name))
            source = "the clock groups of " + args.reference
        say("%s window: %.3f mW in clock cells here, %.3f mW in %s" % (name, ours, theirs, source))
        if abs(ours - theirs) > 0.005 * max(theirs, 1e-9):
            failures.append("the %s window's clock cells (%.3f mW) differ from %s (%.3f mW)"
                            % (name, ours, source, theirs))
    unreached = [key for key in load_cells if key[0] == "unreached"]
    if unreached:
        failures.append("clock cells reached from no root and not in the trunk: %s"
                        % ", ".join("%s %d" % (key[1], load_cells[key]["cells"]) for key in unreached))
    for message in failures:
        print("clock_power: FAIL " + message, flush=True)
    if failures:
        sys.exit(1)
    say("PASS every clock cell placed in a region or the trunk, and the sums agree with %s"
        % (args.reference or "the layout tool's clock group"))


if __name__ == "__main__":
    main()
