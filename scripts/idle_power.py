#!/usr/bin/env python3
"""Idle power ratio"""

import argparse
import json
import os
import re
import shlex
import sys

import gate_sim

SCOPE = "power_top/tb/dut"
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NAMED_GROUPS = ["clock trunk", "regional gates", "fine clock gates", "pads", "branch buffers", "leaf buffers", "SRAMs",
                "other logic"]
VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
EMPTY_GROUP = {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "sequential cells": 0,
               "sequential internal": 0.0, "sequential switching": 0.0}
WRAPPER = """module power_top;
  %s tb ();
  initial begin
    string path;
    if ($value$plusargs("vcd=%%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, tb.dut);
    end
  end
endmodule
"""


def say(message):
    print("idle_power: " + message, flush=True)


def stop(message):
    gate_sim.fail_and_exit("idle_power", message)


PENDING_PREFIX = "own:idle_power"


def pending_rows(path):
    # Take the limits that the pending list holds open, by the key own:idle_power:LIMIT
    held = set()
    try:
        with open(path) as text:
            for line in text:
                fields = line.split()
                if fields and not fields[0].startswith("#") and fields[0].startswith(PENDING_PREFIX + ":"):
                    key = fields[0][len(PENDING_PREFIX) + 1:]
                    if key not in ("load_mw", "idle_mw", "ratio"):
                        stop("%s: no limit %s" % (path, fields[0]))
                    held.add(key)
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    return held


def read_figures(path):
    # Take the FIGURE lines of a run log or a window file
    figures = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^FIGURE (\w+) (\S+)\s*$", line)
            if match:
                try:
                    figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    stop("%s: cannot read %s" % (path, line.strip()))
    return figures


def dump_span(path):
    # Read the time unit from the header and the last time from the end of the dump
    with open(path, "rb") as dump:
        head = dump.read(65536).decode(errors="replace")
        dump.seek(0, os.SEEK_END)
        size = dump.tell()
        dump.seek(max(0, size - 65536))
        tail = dump.read().decode(errors="replace")
    unit = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head)
    times = re.findall(r"^#(\d+)\s*$", tail, re.M)
    if not unit or not times:
        stop("%s has no time scale or no time steps" % path)
    seconds = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    steps_per_ns = 1e-9 / (int(unit.group(1)) * seconds[unit.group(2)])
    return steps_per_ns, int(times[-1]), size


def simulate(args, build):
    # Run the workload on the netlist with the bench under a top that dumps the netlist's nets
    with open(args.design) as design_file:
        design = json.load(design_file)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    for path in bench["files"]:
        if not os.path.isfile(path):
            stop("missing bench file %s" % path)
    wrapper = os.path.join(build, "power_top.sv")
    with open(wrapper, "w") as out:
        out.write(WRAPPER % bench["top"])

    instances = gate_sim.read_netlist(args.netlist)
    masters = {master for master, pins in instances.values()}
    say("%d instances in %s" % (len(instances), args.netlist))
    models = gate_sim.write_cell_models(build, args.lib_dir, masters, args.macros, say)
    sources = [wrapper] + [os.path.abspath(path) for path in bench["files"]] + \
              [os.path.abspath(args.netlist)] + models
    binary = gate_sim.verilate(build, "power_top", sources, ["--trace", "--trace-underscore"],
                               args.threads, args.timeout, say)

    vcd = os.path.join(build, "workload.vcd")
    log_path = os.path.join(build, "workload.log")
    plusargs = shlex.split(args.plusargs) + ["+vcd=%s" % vcd, "+period_ns=%g" % period_ns]
    command = [binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed] + plusargs
    stamp_path = os.path.join(build, "run.stamp")
    stamp = gate_sim.digest([binary], command)
    if os.path.exists(vcd) and os.path.exists(stamp_path) and open(stamp_path).read().strip() == stamp:
        say("netlist and run unchanged, %s kept" % vcd)
    else:
        if os.path.exists(stamp_path):
            os.remove(stamp_path)
        say("running %s on the netlist, dump in %s" % (" ".join(command[1:]), vcd))
        gate_sim.run(command, log_path, args.timeout, "workload run", say)
        with open(stamp_path, "w") as out:
            out.write(stamp + "\n")

    # the activity counts only if the run passes on the netlist
    with open(log_path) as log:
        lines = log.read().splitlines()
    verdicts = [line for line in lines if not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines) or not verdicts or verdicts[-1] != "BENCH PASS":
        for line in [line for line in lines if "BENCH FAIL" in line][:5]:
            print("    " + line)
        stop("the workload run fails on the netlist, see %s" % log_path)
    say("workload run passes on the netlist: %s" % " ".join(command[1:]))
    return vcd, log_path, {(name, master) for name, (master, pins) in instances.items()}


def compare_instances(path, netlist_instances):
    # The run's netlist and the database must hold the same instances of the same masters, taps and fill aside
    database = set()
    with open(path) as listing:
        for line in listing:
            name, master = line.split()
            if not gate_sim.PHYSICAL_ONLY.match(master):
                database.add((name.replace("\\", ""), master))
    differ = database ^ netlist_instances
    if differ:
        stop("the netlist (%d instances) and the database (%d) are not of one layout: %d names or masters differ, "
             "such as %s" % (len(netlist_instances), len(database), len(differ),
                             " ".join(sorted(name for name, master in differ)[:3])))


def window_power(args, build, name, begin, end, vcd, scope):
    # Report the power of one window in the layout tool
    report = os.path.join(build, "power_%s.json" % name)
    breakdown = os.path.join(build, "power_%s_groups.txt" % name)
    env = dict(os.environ)
    env.update({"POWER_LIBS": " ".join(gate_sim.typical_libraries(args.lib_dir) + args.sram_libs),
                "POWER_ODB": os.path.abspath(args.odb), "POWER_SDC": os.path.abspath(args.sdc),
                "POWER_SPEF": os.path.abspath(args.spef) if args.spef else "",
                "POWER_SCOPE": scope, "POWER_BEGIN": str(begin), "POWER_END": str(end),
                "POWER_VCD": vcd, "POWER_REPORT": report,
                "POWER_INSTANCES": os.path.join(build, "instances_%s.txt" % name),
                "POWER_BREAKDOWN": breakdown})
    for path in [report, breakdown]:
        if os.path.exists(path):
            os.remove(path)
    log_path = os.path.join(build, "power_%s.log" % name)
    gate_sim.run(shlex.split(args.pnr) + [os.path.abspath(args.tcl)], log_path, args.timeout,
                 "power of the %s window" % name, say, env=env)


def read_window(folder, name):
    # Read the annotation count, the power report and the breakdown of one window
    log_path = os.path.join(folder, "power_%s.log" % name)
    report = os.path.join(folder, "power_%s.json" % name)
    try:
        with open(log_path) as log:
            text = log.read()
        with open(report) as out:
            groups = json.load(out)
    except (OSError, ValueError) as error:
        stop("cannot read the %s window: %s" % (name, error))
    from_dump = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    without = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not from_dump or not without:
        stop("%s gives no count of annotated pins" % log_path)
    pins = int(from_dump.group(1)) + int(without.group(1))
    annotated = 100.0 * int(from_dump.group(1)) / pins if pins else 0.0
    for group in GROUPS:
        if group not in groups or "total" not in groups[group]:
            stop("%s has no %s total" % (report, group))
    cells = {group: 1e3 * groups[group]["total"] for group in GROUPS}
    cells["cells"] = cells["Total"] - cells["Macro"] - cells["Pad"]

    # the breakdown must account for every cell of the report
    breakdown = read_breakdown(os.path.join(folder, "power_%s_groups.txt" % name))
    standard = [figures for group, figures in breakdown["groups"].items() if group != "SRAMs"]
    parts = {"standard cells": (sum(figures["total"] for figures in standard), cells["cells"]),
             "SRAMs": (breakdown["groups"]["SRAMs"]["total"], cells["Macro"]),
             "Vt leakage": (sum(figures["leakage"] for figures in breakdown["vt"].values()),
                            sum(figures["leakage"] for figures in standard))}
    for part, (found, wanted) in parts.items():
        if abs(found - wanted) > max(1e-3, 1e-3 * abs(wanted)):
            stop("the %s breakdown gives %.4f mW of %s, the report %.4f mW" % (name, found, part, wanted))
    if sum(figures["cells"] for figures in breakdown["vt"].values()) != sum(figures["cells"] for figures in standard):
        stop("the %s breakdown counts other standard cells by Vt than by group" % name)
    return cells, annotated, pins, breakdown


def read_breakdown(path):
    # Read the power of each group by kind and the leakage of each Vt, in mW
    groups = {}
    vts = {}
    try:
        with open(path) as text:
            lines = text.read().splitlines()
    except OSError as error:
        stop("cannot read %s: %s" % (path, error))
    for line in lines:
        fields = line.split(None, 8)
        try:
            if fields[0] == "group" and len(fields) == 9:
                internal, switching, leakage = [1e3 * float(field) for field in fields[1:4]]
                groups[fields[8].strip()] = {
                    "cells": int(fields[4]), "internal": internal, "switching": switching, "leakage": leakage,
                    "total": internal + switching + leakage, "sequential cells": int(fields[5]),
                    "sequential internal": 1e3 * float(fields[6]), "sequential switching": 1e3 * float(fields[7])}
            elif fields[0] == "vt" and len(fields) == 4:
                if fields[3] not in VTS:
                    stop("%s: %s standard cells of no known Vt (%s)" % (path, fields[2], fields[3]))
                vts[VTS[fields[3]]] = {"cells": int(fields[2]), "leakage": 1e3 * float(fields[1])}
            else:
                stop("%s: cannot read %s" % (path, line.strip()))
        except (IndexError, ValueError):
            stop("%s: cannot read %s" % (path, line.strip()))
    if not groups or not sum(figures["cells"] for figures in groups.values()):
        stop("%s holds no group with cells" % path)
    for group in NAMED_GROUPS:
        if group not in groups:
            stop("%s has no %s group" % (path, group))
    if not any(group.startswith("flops ") for group in groups):
        stop("%s has no flops group" % path)
    for vt in VTS.values():
        if vt not in vts:
            stop("%s has no %s leakage" % (path, vt))
    return {"groups": groups, "vt": vts}


def print_breakdown(windows):
    # Print the groups by kind in both windows, largest idle power first
    load, idle = windows["load"], windows["idle"]
    groups = sorted(idle["groups"], key=lambda group: -idle["groups"][group]["total"])
    say("%54s%-28s   %s" % ("", "load window", "idle window"))
    say("%-26s %6s %8s %8s   %8s %9s %9s   %8s %9s %9s"
        % ("group", "cells", "load mW", "idle mW", "int mW", "sw mW", "leak uW", "int mW", "sw mW", "leak uW"))
    for group in groups + ["standard cells"]:
        if group == "standard cells":
            rows = [total_of(window["groups"]) for window in (load, idle)]
        else:
            rows = [window["groups"].get(group, EMPTY_GROUP) for window in (load, idle)]
        say("%-26s %6d %8.3f %8.3f   %8.3f %9.3f %9.3f   %8.3f %9.3f %9.3f"
            % (group, rows[1]["cells"], rows[0]["total"], rows[1]["total"], rows[0]["internal"],
               rows[0]["switching"], 1e3 * rows[0]["leakage"], rows[1]["internal"], rows[1]["switching"],
               1e3 * rows[1]["leakage"]))

    # sequential cells, whose internal power is mostly that of the clock pin
    say("%-26s %6s   %8s %9s   %8s %9s" % ("sequential cells, mW", "cells", "load int", "output sw", "idle int",
                                            "output sw"))
    for group in groups:
        rows = [window["groups"].get(group, EMPTY_GROUP) for window in (load, idle)]
        if rows[1]["sequential cells"]:
            say("%-26s %6d   %8.3f %9.3f   %8.3f %9.3f"
                % (group, rows[1]["sequential cells"], rows[0]["sequential internal"],
                   rows[0]["sequential switching"], rows[1]["sequential internal"], rows[1]["sequential switching"]))

    # leakage by Vt
    count = sum(figures["cells"] for figures in idle["vt"].values())
    say("%-26s %6s %8s %10s %10s" % ("Vt", "cells", "share %", "load uW", "idle uW"))
    for vt in VTS.values():
        say("%-26s %6d %8.1f %10.3f %10.3f"
            % (vt, idle["vt"][vt]["cells"], 100.0 * idle["vt"][vt]["cells"] / count, 1e3 * load["vt"][vt]["leakage"],
               1e3 * idle["vt"][vt]["leakage"]))


def total_of(groups):
    # Sum the standard-cell groups
    total = dict(EMPTY_GROUP)
    for group, figures in groups.items():
        if group != "SRAMs":
            for key in total:
                total[key] += figures[key]
    return total


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power from the workload")
    parser.add_argument("netlist", nargs="?", help="netlist of the layout stage, for the workload run")
    parser.add_argument("--odb", help="database of the same stage, for power")
    parser.add_argument("--pnr", help="layout tool command that runs a Tcl script")
    parser.add_argument("--tcl", default="scripts/idle_power.tcl")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", help="extracted parasitics; else estimated from placement")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--plusargs", default="+test=workload")
    parser.add_argument("--macros", nargs="*", default=["rtl/macros/fakeram_256x64.sv",
                                                        "rtl/macros/fakeregfile_128x64.sv",
                                                        "rtl/macros/fakeregfile_64x64.sv"])
    parser.add_argument("--lib-dir", default=gate_sim.default_lib_dir())
    parser.add_argument("--windows", help="file with the FIGURE lines of the windows; default: the run's log")
    parser.add_argument("--results", help="folder with the power reports of a finished run, to judge them again "
                                          "without the workload run and the layout tool")
    parser.add_argument("--max", type=float, default=15.0, help="highest idle share of full load in percent")
    parser.add_argument("--required", type=float, help="idle share of full load in percent that the specification "
                                                       "requires; a pending row never holds a miss of it open")
    parser.add_argument("--pending", help="pending list whose own:idle_power:LIMIT rows hold a miss open")
    parser.add_argument("--max-load-mw", type=float, default=32.0,
                        help="highest standard-cell power of the load window in mW")
    parser.add_argument("--max-idle-mw", type=float, default=3.6,
                        help="highest standard-cell power of the idle window in mW")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="lowest share of pins with activity from the dump, in percent")
    parser.add_argument("--build", default="build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if not args.results and not (args.netlist and args.odb and args.pnr):
        parser.error("a netlist, --odb and --pnr are needed unless --results names a finished run")
    args.sram_libs = [os.path.join(args.lib_dir, name + ".lib")
                      for name in ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]]

    if args.results:
        inputs = [os.path.join(args.results, pattern % name) for name in WINDOWS
                  for pattern in ["power_%s.log", "power_%s.json", "power_%s_groups.txt"]]
    else:
        inputs = [args.netlist, args.odb, args.tcl, args.sdc, args.design] + args.macros + args.sram_libs + \
                 [path for path in [args.windows, args.spef] if path]
    for path in inputs:
        if not os.path.isfile(path):
            stop("missing file %s" % path)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    build_lock = gate_sim.lock(build, say)

    # power of each window, from the workload on the netlist or from a finished run
    windows = {}
    if args.results:
        say("reports of a finished run in %s, workload run and layout tool left out" % args.results)
        for name in WINDOWS:
            windows[name] = read_window(args.results, name)
    else:
        with open(args.design) as design_file:
            period_ns = json.load(design_file)["clocks"][0]["period_ns"]
        vcd, run_log, netlist_instances = simulate(args, build)
        window_file = args.windows or run_log
        figures = read_figures(window_file)
        steps_per_ns, last_step, size = dump_span(vcd)
        say("dump of %.0f MB up to %.1f ns, windows from %s" % (size / 1e6, last_step / steps_per_ns, window_file))
        for name, (start_figure, end_figure) in WINDOWS.items():
            if start_figure not in figures or end_figure not in figures:
                stop("%s gives no %s or %s" % (window_file, start_figure, end_figure))
            start_ns, end_ns = figures[start_figure], figures[end_figure]
            if not 0 <= start_ns < end_ns or end_ns * steps_per_ns > last_step:
                stop("%s window %.3f to %.3f ns lies outside the dump" % (name, start_ns, end_ns))
            say("%s window %.3f to %.3f ns (%.0f cycles)" % (name, start_ns, end_ns,
                                                             (end_ns - start_ns) / period_ns))
            window_power(args, build, name, round(start_ns * steps_per_ns), round(end_ns * steps_per_ns), vcd, SCOPE)
            compare_instances(os.path.join(build, "instances_%s.txt" % name), netlist_instances)
            windows[name] = read_window(build, name)

    results = {}
    breakdowns = {}
    for name, (cells, annotated, pins, breakdown) in windows.items():
        if annotated < args.min_annotated:
            stop("only %.1f %% of %d pins have activity from the dump in the %s window, at least %.1f %% needed"
                 % (annotated, pins, name, args.min_annotated))
        results[name] = cells
        breakdowns[name] = breakdown
        say("%s: %.3f mW of standard cells (sequential %.3f, combinational %.3f, clock %.3f), "
            "SRAMs %.3f mW left out, %.1f %% of %d pins from the dump"
            % (name, cells["cells"], cells["Sequential"], cells["Combinational"], cells["Clock"], cells["Macro"],
               annotated, pins))

    # power by group, kind and Vt in both windows
    print_breakdown(breakdowns)
    summary = os.path.join(build, "power_breakdown.json")
    with open(summary, "w") as out:
        json.dump({name: {"standard cells mW": results[name]["cells"], "groups mW": breakdowns[name]["groups"],
                          "Vt mW": breakdowns[name]["vt"]} for name in WINDOWS}, out, indent=1)
    say("breakdown in %s" % summary)

    # idle against full load, and both against their limits
    if results["load"]["cells"] <= 0:
        stop("no standard-cell power in the load window")
    ratio = 100.0 * results["idle"]["cells"] / results["load"]["cells"]
    if args.results:
        say("run: reports of %s" % args.results)
    else:
        say("run: %s on %s, %s" % (args.plusargs, os.path.basename(args.netlist),
                                   "parasitics from " + args.spef if args.spef else
                                   "parasitics estimated from placement"))
    say("load %.3f mW, idle %.3f mW, idle is %.1f %% of load" % (results["load"]["cells"], results["idle"]["cells"],
                                                                  ratio))
    # Judge each limit, and hold open only a miss that the pending list names
    held = pending_rows(args.pending) if args.pending else set()
    misses = {
        "load_mw": (results["load"]["cells"] > args.max_load_mw,
                    "load power %.3f mW is above %.1f mW" % (results["load"]["cells"], args.max_load_mw)),
        "idle_mw": (results["idle"]["cells"] > args.max_idle_mw,
                    "idle power %.3f mW is above %.1f mW" % (results["idle"]["cells"], args.max_idle_mw)),
        "ratio": (ratio > args.max, "idle power is %.1f %% of load, above %.1f %%" % (ratio, args.max)),
    }
    failures = []
    if args.required is not None and ratio > args.required:
        failures.append("idle power is %.1f %% of load, above the %.1f %% that the specification requires"
                        % (ratio, args.required))
    for key, (missed, message) in misses.items():
        if missed and key in held:
            say("OPEN %s, listed in %s" % (message, args.pending))
        elif missed:
            failures.append(message)
        elif key in held:
            failures.append("%s lists %s:%s, which is met" % (args.pending, PENDING_PREFIX, key))
    for message in failures[:-1]:
        print("idle_power: FAIL " + message, flush=True)
    if failures:
        stop(failures[-1])
    say("PASS%s: load %.3f mW (limit %.1f mW), idle %.3f mW (limit %.1f mW), idle power %.1f %% of load (limit %.1f %%%s)"
        % (" but for the misses held open above" if held else "", results["load"]["cells"], args.max_load_mw,
           results["idle"]["cells"], args.max_idle_mw, ratio, args.max,
           ", required %.1f %%" % args.required if args.required is not None else ""))


if __name__ == "__main__":
    try:
        main()
    except gate_sim.Failure as error:
        stop(str(error))
