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
    env = dict(os.environ)
    env.update({"POWER_LIBS": " ".join(gate_sim.typical_libraries(args.lib_dir) + args.sram_libs),
                "POWER_ODB": os.path.abspath(args.odb), "POWER_SDC": os.path.abspath(args.sdc),
                "POWER_SPEF": os.path.abspath(args.spef) if args.spef else "",
                "POWER_SCOPE": scope, "POWER_BEGIN": str(begin), "POWER_END": str(end),
                "POWER_VCD": vcd, "POWER_REPORT": report,
                "POWER_INSTANCES": os.path.join(build, "instances_%s.txt" % name),
                "POWER_GROUPS": os.path.join(build, "groups_%s.txt" % name)})
    for path in [report, env["POWER_GROUPS"]]:
        if os.path.exists(path):
            os.remove(path)
    log_path = os.path.join(build, "power_%s.log" % name)
    gate_sim.run(shlex.split(args.pnr) + [os.path.abspath(args.tcl)], log_path, args.timeout,
                 "power of the %s window" % name, say, env=env)
    with open(log_path) as log:
        text = log.read()
    from_dump = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    without = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not from_dump or not without:
        stop("%s gives no count of annotated pins" % log_path)
    pins = int(from_dump.group(1)) + int(without.group(1))
    annotated = 100.0 * int(from_dump.group(1)) / pins if pins else 0.0
    try:
        with open(report) as out:
            groups = json.load(out)
    except (OSError, ValueError) as error:
        stop("cannot read %s: %s" % (report, error))
    for group in GROUPS:
        if group not in groups or "total" not in groups[group]:
            stop("%s has no %s total" % (report, group))
    return groups, annotated, pins


def read_breakdown(path):
    # Read the power of each group of instances, in mW
    breakdown = {}
    try:
        with open(path) as text:
            for line in text:
                fields = line.split(None, 3)
                if len(fields) != 4:
                    stop("%s: cannot read %s" % (path, line.strip()))
                breakdown[fields[3].strip()] = (1e3 * float(fields[0]), 1e3 * float(fields[1]), int(fields[2]))
    except (OSError, ValueError) as error:
        stop("cannot read %s: %s" % (path, error))
    if not breakdown:
        stop("%s holds no group" % path)
    return breakdown


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power from the workload")
    parser.add_argument("netlist", help="netlist of the layout stage, for the workload run")
    parser.add_argument("--odb", required=True, help="database of the same stage, for power")
    parser.add_argument("--pnr", required=True, help="layout tool command that runs a Tcl script")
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
    parser.add_argument("--max", type=float, default=15.0, help="highest idle share of full load in percent")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="lowest share of pins with activity from the dump, in percent")
    parser.add_argument("--build", default="build/checks/idle_power")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.sram_libs = [os.path.join(args.lib_dir, name + ".lib")
                      for name in ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"]]

    for path in [args.netlist, args.odb, args.tcl, args.sdc, args.design] + args.macros + args.sram_libs + \
            [path for path in [args.windows, args.spef] if path]:
        if not os.path.isfile(path):
            stop("missing file %s" % path)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    build_lock = gate_sim.lock(build, say)

    # activity of the workload on the netlist
    with open(args.design) as design_file:
        period_ns = json.load(design_file)["clocks"][0]["period_ns"]
    vcd, run_log, netlist_instances = simulate(args, build)
    window_file = args.windows or run_log
    figures = read_figures(window_file)
    steps_per_ns, last_step, size = dump_span(vcd)
    say("dump of %.0f MB up to %.1f ns, windows from %s" % (size / 1e6, last_step / steps_per_ns, window_file))

    # power of each window
    results = {}
    for name, (start_figure, end_figure) in WINDOWS.items():
        if start_figure not in figures or end_figure not in figures:
            stop("%s gives no %s or %s" % (window_file, start_figure, end_figure))
        start_ns, end_ns = figures[start_figure], figures[end_figure]
        if not 0 <= start_ns < end_ns or end_ns * steps_per_ns > last_step:
            stop("%s window %.3f to %.3f ns lies outside the dump" % (name, start_ns, end_ns))
        say("%s window %.3f to %.3f ns (%.0f cycles)" % (name, start_ns, end_ns, (end_ns - start_ns) / period_ns))
        groups, annotated, pins = window_power(args, build, name, round(start_ns * steps_per_ns),
                                               round(end_ns * steps_per_ns), vcd, SCOPE)
        compare_instances(os.path.join(build, "instances_%s.txt" % name), netlist_instances)
        if annotated < args.min_annotated:
            stop("only %.1f %% of %d pins have activity from the dump, at least %.1f %% needed"
                 % (annotated, pins, args.min_annotated))
        cells = {group: 1e3 * groups[group]["total"] for group in GROUPS}
        cells["cells"] = cells["Total"] - cells["Macro"] - cells["Pad"]
        results[name] = cells
        say("%s: %.3f mW of standard cells (sequential %.3f, combinational %.3f, clock %.3f), "
            "SRAMs %.3f mW left out, %.1f %% of %d pins from the dump"
            % (name, cells["cells"], cells["Sequential"], cells["Combinational"], cells["Clock"], cells["Macro"],
               annotated, pins))

    # power by group in both windows, largest idle share first
    breakdowns = {name: read_breakdown(os.path.join(build, "groups_%s.txt" % name)) for name in WINDOWS}
    say("%-34s %8s %10s %10s %10s" % ("group", "cells", "load mW", "idle mW", "leak mW"))
    for group in sorted(breakdowns["idle"], key=lambda group: -breakdowns["idle"][group][0]):
        idle_mw, leak_mw, count = breakdowns["idle"][group]
        load_mw = breakdowns["load"].get(group, (0.0, 0.0, 0))[0]
        say("%-34s %8d %10.3f %10.3f %10.3f" % (group, count, load_mw, idle_mw, leak_mw))

    # idle against full load
    if results["load"]["cells"] <= 0:
        stop("no standard-cell power in the load window")
    ratio = 100.0 * results["idle"]["cells"] / results["load"]["cells"]
    say("run: %s on %s, %s" % (args.plusargs, os.path.basename(args.netlist),
                               "parasitics from " + args.spef if args.spef else "parasitics estimated from placement"))
    say("load %.3f mW, idle %.3f mW, idle is %.1f %% of load" % (results["load"]["cells"], results["idle"]["cells"],
                                                                  ratio))
    if ratio > args.max:
        stop("idle power is %.1f %% of load, above %.1f %%" % (ratio, args.max))
    say("PASS idle power %.1f %% of load, at most %.1f %%" % (ratio, args.max))


if __name__ == "__main__":
    try:
        main()
    except gate_sim.Failure as error:
        stop(str(error))
