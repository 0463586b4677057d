#!/usr/bin/env python3
"""Registers clocked in the workload's idle window, by unit and register group

Reads a layout stage's netlist and the workload dump that scripts/idle_power.py left in its build
folder (run make idle-power on the same stage first). Each flop's clock pin is traced up through
the clock buffers and inverters to the first clock gate: a regional gate (u_gate_*), a fine gate
(any other ICG) or none, when the flop hangs on the ungated tree itself. For every register group
(the register's name without its bit index) of the units that no regional gate clocks, the table
gives its bits, how they are clocked, how many of them see a clock edge in the idle window and how
many change their value there. A group whose flops are missing from the dump, a clock net without
a driver or a window outside the dump fails the script.
"""

import argparse
import json
import os
import re
import sys

import gate_sim
import idle_power

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKINV|INV)")
REGIONAL = re.compile(r"^u_gate_")
# units whose registers no regional gate clocks
UNGATED_UNITS = re.compile(r"^(u_intake|u_dir_xbar|u_csr|u_ahb_bridge|u_tracker|u_reset_sync\w*|u_fill|"
                           r"g_core\[\d\]\.u_core_port|u_scan\w*)\.")


def say(message):
    print("idle_registers: " + message, flush=True)


def stop(message):
    gate_sim.fail_and_exit("idle_registers", message)


def group_of(name):
    # the register's name without the cell suffix and the last bit index
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(name):
    match = UNGATED_UNITS.match(name)
    return re.sub(r"\[\d\]", "[k]", match.group(1)) if match else None


def trace_clocks(instances):
    # For each flop, the first clock gate above it, or None for the ungated tree
    driver = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = name
    found = {}
    for name, (master, pins) in instances.items():
        if not FLOP.match(master):
            continue
        net = pins.get("CLK")
        if net is None:
            stop("flop %s (%s) has no CLK pin" % (name, master))
        gate = None
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                break
            source_master, source_pins = instances[source]
            if gate_sim.CLOCK_GATE.match(source_master):
                gate = source
                break
            if not BUFFER.match(source_master) or "A" not in source_pins:
                break
            net = source_pins["A"]
        else:
            stop("the clock of %s does not end within 64 cells" % name)
        found[name] = gate
    return found


def vcd_names(vcd, scope):
    # Map each net of the scope to its identifier code, from the dump's header
    codes = {}
    stack = []
    with open(vcd, errors="replace") as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                stack.append(fields[2])
            elif fields[0] == "$upscope":
                stack.pop()
            elif fields[0] == "$var" and "/".join(stack) == scope:
                name = fields[4]
                if len(fields) > 6 and fields[5].startswith("["):
                    name += fields[5]
                codes.setdefault(name.replace("\\", ""), fields[3])
            elif fields[0] == "$enddefinitions":
                break
    return codes


def toggles(vcd, wanted, begin, end):
    # Count the value changes of the wanted scalar codes inside [begin, end)
    counts = dict.fromkeys(wanted, 0)
    time = 0
    inside = False
    with open(vcd, "rb") as dump:
        for line in dump:
            head = line[:1]
            if head == b"#":
                time = int(line[1:])
                if time >= end:
                    break
                inside = time >= begin
            elif inside and head in (b"0", b"1", b"x", b"z"):
                code = line[1:].strip().decode()
                if code in counts:
                    counts[code] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Registers clocked in the idle window, by unit and group")
    parser.add_argument("netlist", help="netlist of the layout stage that the workload ran on")
    parser.add_argument("--power", default="build/checks/idle_power", help="build folder of make idle-power")
    parser.add_argument("--json", help="write the table here")
    parser.add_argument("--window", default="idle", choices=sorted(idle_power.WINDOWS))
    args = parser.parse_args()
    vcd = os.path.join(args.power, "workload.vcd")
    log = os.path.join(args.power, "workload.log")
    for path in (args.netlist, vcd, log):
        if not os.path.isfile(path):
            stop("missing file %s" % path)
    instances = gate_sim.read_netlist(args.netlist)
    gates = trace_clocks(instances)
    figures = idle_power.read_figures(log)
    start_figure, end_figure = idle_power.WINDOWS[args.window]
    if start_figure not in figures or end_figure not in figures:
        stop("%s gives no %s or %s" % (log, start_figure, end_figure))
    steps_per_ns, last_step, size = idle_power.dump_span(vcd)
    begin = round(figures[start_figure] * steps_per_ns)
    end = round(figures[end_figure] * steps_per_ns)
    if not 0 <= begin < end <= last_step:
        stop("window %d to %d lies outside the dump (up to %d)" % (begin, end, last_step))
    codes = vcd_names(vcd, idle_power.SCOPE.replace("/", "/"))
    if not codes:
        stop("%s has no nets under %s" % (vcd, idle_power.SCOPE))

    # the flops of the ungated units, with their clock and output nets
    rows = {}
    wanted = set()
    for name, gate in gates.items():
        unit = unit_of(name)
        if unit is None:
            continue
        master, pins = instances[name]
        out = pins.get("QN") or pins.get("Q")
        clock = pins["CLK"]
        for net in (out, clock):
            if net not in codes:
                stop("net %s of %s is not in the dump" % (net, name))
        wanted.update([codes[out], codes[clock]])
        kind = "ungated tree" if gate is None else ("regional gate" if REGIONAL.match(gate) else "fine gate")
        rows.setdefault((unit, group_of(name)), []).append((kind, gate, codes[clock], codes[out]))
    if not rows:
        stop("no flop of the ungated units in %s" % args.netlist)
    say("%d flops of the ungated units in %d groups; counting %d nets in %s, window %d to %d"
        % (sum(len(v) for v in rows.values()), len(rows), len(wanted), vcd, begin, end))
    counts = toggles(vcd, wanted, begin, end)

    table = []
    for (unit, group), flops in sorted(rows.items()):
        kinds = sorted({kind for kind, *_ in flops})
        clocked = sum(1 for kind, gate, clock, out in flops if counts[clock] > 0)
        changing = sum(1 for kind, gate, clock, out in flops if counts[out] > 0)
        table.append({"unit": unit, "group": group, "bits": len(flops), "clocking": "+".join(kinds),
                      "fine gates": len({gate for kind, gate, *_ in flops if kind == "fine gate"}),
                      "clocked in idle": clocked, "changing in idle": changing})
    units = {}
    for row in table:
        total = units.setdefault(row["unit"], {"bits": 0, "ungated tree": 0, "clocked in idle": 0,
                                               "changing in idle": 0})
        total["bits"] += row["bits"]
        if row["clocking"] == "ungated tree":
            total["ungated tree"] += row["bits"]
        total["clocked in idle"] += row["clocked in idle"]
        total["changing in idle"] += row["changing in idle"]
    print("%-16s %-44s %5s %-22s %6s %8s %8s" % ("unit", "group", "bits", "clocking", "gates", "clocked", "changing"))
    for row in table:
        if row["clocked in idle"]:
            print("%-16s %-44s %5d %-22s %6d %8d %8d" % (row["unit"], row["group"], row["bits"], row["clocking"],
                                                          row["fine gates"], row["clocked in idle"],
                                                          row["changing in idle"]))
    print("by unit: bits, on the ungated tree, clocked in the %s window, changing there" % args.window)
    for unit, total in sorted(units.items()):
        print("  %-16s %6d %6d %6d %6d" % (unit, total["bits"], total["ungated tree"], total["clocked in idle"],
                                           total["changing in idle"]))
    clocked = sum(t["clocked in idle"] for t in units.values())
    changing = sum(t["changing in idle"] for t in units.values())
    say("%d of %d flops of the ungated units are clocked in the %s window, %d of them change there"
        % (clocked, sum(t["bits"] for t in units.values()), args.window, changing))
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"window": args.window, "groups": table, "units": units}, out, indent=1)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except gate_sim.Failure as error:
        stop(str(error))
