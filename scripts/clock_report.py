#!/usr/bin/env python3
"""Clock report by region"""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

CORNERS = ("slow", "fast", "typical")
SKEW_CORNERS = ("slow", "fast")
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
LINES = {
    "parasitics": re.compile(r"parasitics (.+)$"),
    "gates": re.compile(r"gates (\d+)$"),
    "sink": re.compile(rf"sink (\S+) (register|sram) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "tap": re.compile(rf"tap (\S+) ({NUMBER}) ({NUMBER})$"),
    "unwalked": re.compile(r"unwalked (\S+)$"),
    "fine_gate": re.compile(r"fine gate (\S+)$"),
    "unannotated": re.compile(r"unannotated drivers (\d+)$"),
    "clock_unannotated": re.compile(r"unannotated clock net of (\S+)$"),
    "registers": re.compile(r"registers clk (\d+) walked (\d+) gated (\d+)$"),
    "pairs": re.compile(r"pairs (begin|end)$"),
    "done": re.compile(r"done$"),
}
OPENSTA_SETUP = re.compile(rf"^\s*({NUMBER}) setup skew$")
TOLERANCE = 0.0015

# Modules at the ends of the budget's worst pairs, which split near the trunk root
MODULES = (("tracker", re.compile(r"u_tracker\.")), ("crossbar", re.compile(r"u_dir_xbar\.")),
           ("bank", re.compile(r"g_dir\[\d+\]\.u_dir_bank\.")), ("core", re.compile(r"g_core\[\d+\]\.u_core_port\.")))
PAIR_CLASSES = (("tracker", "bank"), ("crossbar", "bank"), ("bank", "crossbar"))


class ReportError(Exception):
    pass


class Corner:
    def __init__(self, name):
        self.name = name
        self.sinks = {}
        self.regions = {}
        self.taps = {}
        self.unwalked = []
        self.counted = self.walked = self.gated = None
        self.parasitics = None
        self.unannotated = None
        self.clock_unannotated = []
        self.spef_warnings = []
        self.gates = None
        self.pairs = 0
        self.fine_gates = set()
        self.gate_pairs = 0
        self.gate_setup = None
        self.lowest_setup = None
        self.opensta_setup = {}
        self.worst = {}
        self.classes = {}
        self.done = False

    def figures(self):
        return {"parasitics": self.parasitics, "unannotated": self.unannotated, "regions": self.regions,
                "taps": self.taps, "counted": self.counted, "gated": self.gated, "pairs": self.pairs,
                "fine_gates": len(self.fine_gates), "gate_pairs": self.gate_pairs,
                "opensta_setup": self.opensta_setup.get("clk"),
                "worst": {f"{scope} {check}": list(value) for (scope, check), value in self.worst.items()},
                "classes": [{"source": source, "target": target, "from": start, "to": end, "pairs": figures["pairs"],
                             "setup": list(figures["setup"]) if "setup" in figures else None,
                             "hold": list(figures["hold"]) if "hold" in figures else None}
                            for (source, target, start, end), figures in sorted(self.classes.items())]}

    def add_sink(self, region, kind, pin, early, late, slew):
        module = next((name for name, pattern in MODULES if pattern.match(pin)), None)
        self.sinks[pin] = (region, early, late, module)
        figures = self.regions.setdefault(region, {"registers": 0, "srams": 0, "early": early, "late": late, "slew": slew})
        figures["registers" if kind == "register" else "srams"] += 1
        figures["early"] = min(figures["early"], early)
        figures["late"] = max(figures["late"], late)
        figures["slew"] = max(figures["slew"], slew)

    # Keep the largest setup skew and the most negative hold skew of each scope
    def add_pair(self, scope, check, skew, source, target, crpr):
        current = self.worst.get((scope, check))
        if current is None or (skew > current[0] if check == "setup" else skew < current[0]):
            self.worst[(scope, check)] = (skew, source, target, crpr)

    # Read one traced pair: clk_skew: SOURCE ^ LATENCY -> TARGET ^ LATENCY crpr = CRPR skew = SKEW
    def read_pair(self, fields):
        if len(fields) != 14 or fields[0] != "clk_skew:" or fields[4] != "->" or fields[8] != "crpr" or fields[11] != "skew":
            raise ReportError(f"{self.name}: unread skew trace: {' '.join(fields)}")
        source = fields[1].replace("\\", "")
        target = fields[5].replace("\\", "")
        if fields[2] != "^" or fields[6] != "^":
            raise ReportError(f"{self.name}: a pair on a falling edge, which the report does not judge: {' '.join(fields)}")
        if target in self.fine_gates:
            skew = float(fields[3]) - float(fields[7]) - float(fields[10])
            self.gate_pairs += 1
            self.gate_setup = skew if self.gate_setup is None else max(self.gate_setup, skew)
            return
        if source not in self.sinks or target not in self.sinks:
            raise ReportError(f"{self.name}: a pair outside the walked clock sinks: {source} to {target}")
        source_latency, target_latency, crpr = float(fields[3]), float(fields[7]), float(fields[10])
        source_region, source_early, source_late, source_module = self.sinks[source]
        target_region, target_early, target_late, target_module = self.sinks[target]
        if abs(source_latency - source_late) < TOLERANCE and abs(target_latency - target_early) < TOLERANCE:
            check = "setup"
            skew = source_latency - target_latency - crpr
        elif abs(source_latency - source_early) < TOLERANCE and abs(target_latency - target_late) < TOLERANCE:
            check = "hold"
            skew = source_latency - target_latency + crpr
        else:
            raise ReportError(f"{self.name}: a pair whose latencies match neither side: {' '.join(fields)}")
        self.pairs += 1
        clock = "hclk" if source_region == "hclk" else "clk"
        if (source_region == "hclk") != (target_region == "hclk"):
            raise ReportError(f"{self.name}: a pair across clk and hclk: {source} to {target}")
        self.add_pair(clock, check, skew, source, target, crpr)
        if check == "setup" and clock == "clk":
            self.lowest_setup = skew if self.lowest_setup is None else min(self.lowest_setup, skew)
        if source_region == target_region:
            self.add_pair(source_region, check, skew, source, target, crpr)
        else:
            self.add_pair("between", check, skew, source, target, crpr)
        if (source_module, target_module) in PAIR_CLASSES:
            self.add_class_pair((source_module, target_module, source_region, target_region), check, skew,
                                source, target, crpr)

    # Keep the count and the worst setup and hold skew of a pair class from one region to another
    def add_class_pair(self, key, check, skew, source, target, crpr):
        figures = self.classes.setdefault(key, {"pairs": 0})
        figures["pairs"] += 1
        current = figures.get(check)
        if current is None or (skew > current[0] if check == "setup" else skew < current[0]):
            figures[check] = (skew, source, target, crpr)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock latency, skew and taps by region, against the specification's limits.")
    parser.add_argument("--def", dest="def_file", help="layout after the clock tree")
    parser.add_argument("--judge", metavar="FILE", help="judge the figures of an earlier run (its figures.json) again")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of a corner; without them wires are estimated from the placement")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", default="build/clock_report")
    parser.add_argument("--corners", default="slow fast typical")
    parser.add_argument("--max-insertion", type=float, default=380.0, help="ps, clk pin to any register or SRAM")
    parser.add_argument("--max-skew", type=float, default=60.0, help="ps, any register pair from its common point")
    parser.add_argument("--max-tap", type=float, default=170.0, help="ps, clk pin to each regional gate")
    parser.add_argument("--min-gated", type=float, default=85.0, help="percent of clk registers behind a regional gate")
    parser.add_argument("--max-slew", type=float, default=60.0, help="ps, at register clock pins at the typical corner")
    parser.add_argument("--timeout", type=float, default=2400.0, help="seconds for each corner")
    parser.add_argument("--jobs", type=int, default=3, help="corners timed at once, each on up to 4 threads")
    return parser.parse_args()


def read_corner(corner, process, log):
    for raw in process.stdout:
        line = raw.rstrip("\n")
        if line.startswith("clk_skew: "):
            corner.read_pair(line.split())
            continue
        log.write(line + "\n")
        if line.startswith("[WARNING") and ".spef line" in line:
            corner.spef_warnings.append(line)
        match = OPENSTA_SETUP.match(line)
        if match and corner.pairs and "clk" not in corner.opensta_setup:
            corner.opensta_setup["clk"] = float(match.group(1))
        if not line.startswith("clock_report: "):
            continue
        body = line[len("clock_report: "):]
        for kind, pattern in LINES.items():
            match = pattern.match(body)
            if match:
                break
        else:
            raise ReportError(f"{corner.name}: unread line: {line}")
        if kind == "parasitics":
            corner.parasitics = match.group(1)
        elif kind == "gates":
            corner.gates = int(match.group(1))
        elif kind == "sink":
            region, kind_name, pin, early, late, slew = match.groups()
            corner.add_sink(region, kind_name, pin, float(early), float(late), float(slew))
        elif kind == "tap":
            corner.taps[match.group(1)] = {"early": float(match.group(2)), "late": float(match.group(3))}
        elif kind == "unannotated":
            corner.unannotated = int(match.group(1))
        elif kind == "clock_unannotated":
            corner.clock_unannotated.append(match.group(1))
        elif kind == "fine_gate":
            corner.fine_gates.add(match.group(1).replace("\\", ""))
        elif kind == "unwalked":
            corner.unwalked.append(match.group(1))
        elif kind == "registers":
            corner.counted, corner.walked, corner.gated = (int(value) for value in match.groups())
        elif kind == "done":
            corner.done = True


def run_corner(arguments, name, spef, results, errors):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
    environment = dict(os.environ, CLOCK_REPORT_CORNER=name, CLOCK_REPORT_DEF=arguments.def_file,
                       CLOCK_REPORT_SDC=arguments.sdc, CLOCK_REPORT_SPEF=spef,
                       CLOCK_REPORT_PAIRS="1" if name in SKEW_CORNERS else "0")
    log_path = os.path.join(arguments.out, f"{name}.log")
    print(f"clock_report: timing the {name} corner, log in {log_path}", flush=True)
    corner = Corner(name)
    process = subprocess.Popen(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4", script],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment, text=True)
    timed_out = threading.Event()
    timer = threading.Timer(arguments.timeout, lambda: (timed_out.set(), process.kill()))
    timer.start()
    try:
        with open(log_path, "w") as log:
            read_corner(corner, process, log)
        status = process.wait()
    except ReportError as error:
        process.kill()
        process.wait()
        errors.append(str(error))
        return
    finally:
        timer.cancel()
    if status != 0:
        with open(log_path) as handle:
            tail = "\n".join(handle.read().splitlines()[-15:])
        reason = f"was stopped after {arguments.timeout:.0f} s" if timed_out.is_set() else f"ended with status {status}"
        errors.append(f"the {name} corner {reason}:\n{tail}")
        return
    results[name] = corner
    print(f"clock_report: {name} corner read, {corner.pairs} register pairs, {len(corner.fine_gates)} fine clock gates "
          f"whose {corner.gate_pairs} enable checks are left to the gating slack", flush=True)


def check_corner(corner):
    if not corner.done:
        raise ReportError(f"{corner.name}: the report did not finish")
    if corner.parasitics is None or corner.counted is None:
        raise ReportError(f"{corner.name}: no parasitics or register count")
    if corner.spef_warnings:
        raise ReportError(f"{corner.name}: the parasitics do not fit the layout ({len(corner.spef_warnings)} warnings), "
                          f"first: {corner.spef_warnings[0]}")
    if not corner.parasitics.startswith("estimated") and corner.unannotated is None:
        raise ReportError(f"{corner.name}: no count of nets without parasitics")
    if corner.clock_unannotated:
        raise ReportError(f"{corner.name}: clock nets without parasitics, driven by {' '.join(corner.clock_unannotated[:10])}")
    if corner.gates != 17 or len(corner.taps) != 17:
        raise ReportError(f"{corner.name}: found {corner.gates} gates and {len(corner.taps)} taps, not 17")
    for name in list(corner.taps) + ["ungated", "hclk"]:
        if name not in corner.regions:
            raise ReportError(f"{corner.name}: no sinks in region {name}")
    if corner.walked != corner.counted:
        raise ReportError(f"{corner.name}: the tree walk found {corner.walked} clk registers, the timer {corner.counted}, "
                          f"among them {' '.join(corner.unwalked[:10])}")
    if corner.name in SKEW_CORNERS:
        for scope in ("clk", "hclk"):
            for check in ("setup", "hold"):
                if (scope, check) not in corner.worst:
                    raise ReportError(f"{corner.name}: no {check} pairs on {scope}")
        for source, target in PAIR_CLASSES:
            if not any(key[:2] == (source, target) for key in corner.classes):
                raise ReportError(f"{corner.name}: no {source}-to-{target} pairs traced")
        # Check the trace against the timer's own setup figure, the largest of either sign
        # The timer counts a fine gate's enable check as a pair too, so its largest skew is taken in.
        largest = max(abs(corner.worst[("clk", "setup")][0]), abs(corner.lowest_setup))
        if corner.gate_setup is not None:
            largest = max(largest, abs(corner.gate_setup))
        if "clk" not in corner.opensta_setup or abs(largest - abs(corner.opensta_setup["clk"])) > 0.01:
            raise ReportError(f"{corner.name}: the traced setup skew {largest:.3f} differs from the timer's "
                              f"{corner.opensta_setup.get('clk')}")


def main():
    arguments = parse_arguments()
    if arguments.judge:
        with open(arguments.judge) as handle:
            saved = json.load(handle)
        for key in ("layout", "corners", "results"):
            if key not in saved:
                raise ReportError(f"{arguments.judge} has no {key}")
        print(f"clock_report: judging the figures in {arguments.judge}", flush=True)
        return summarize(arguments, saved["layout"], saved["corners"], saved["results"])
    if not arguments.def_file:
        raise ReportError("give --def, or --judge with earlier figures")
    corners = arguments.corners.split()
    if not corners or any(corner not in CORNERS for corner in corners):
        raise ReportError(f"corners must come from {' '.join(CORNERS)}")
    spefs = {}
    for item in arguments.spef:
        corner, _, path = item.partition("=")
        if corner not in CORNERS or not path:
            raise ReportError(f"--spef wants CORNER=FILE, not {item}")
        spefs[corner] = path
    for path in [arguments.def_file, arguments.sdc] + list(spefs.values()):
        if not os.path.isfile(path):
            raise ReportError(f"cannot read {path}")
    os.makedirs(arguments.out, exist_ok=True)

    results = {}
    errors = []
    for first in range(0, len(corners), max(1, arguments.jobs)):
        threads = [threading.Thread(target=run_corner, args=(arguments, name, spefs.get(name, ""), results, errors))
                   for name in corners[first:first + max(1, arguments.jobs)]]
        for thread in threads:
            thread.start()
        for thread in threads:
            thread.join()
    if errors:
        raise ReportError("\n".join(errors))
    for name in corners:
        check_corner(results[name])
    figures = {name: results[name].figures() for name in corners}
    with open(os.path.join(arguments.out, "figures.json"), "w") as handle:
        json.dump({"layout": arguments.def_file, "corners": corners, "results": figures}, handle, indent=1)
    return summarize(arguments, arguments.def_file, corners, figures)


# Tabulate the tracker-to-bank, crossbar-to-bank and bank-to-crossbar pairs by the regions at their ends
def summarize_classes(arguments, name, corner, misses):
    if "classes" not in corner:
        raise ReportError(f"{name}: the figures hold no pairs by class")
    lines = ["", f"{'pairs':<18} {'from':<8} {'to':<8} {'traced':>8} {'setup skew':>10} {'hold skew':>10}"]
    for source, target in PAIR_CLASSES:
        label = f"{source} to {target}"
        rows = [row for row in corner["classes"] if (row["source"], row["target"]) == (source, target)]
        if not rows:
            raise ReportError(f"{name}: no {source}-to-{target} pairs in the figures")
        for row in rows:
            setup = row["setup"][0] if row["setup"] else None
            hold = row["hold"][0] if row["hold"] else None
            lines.append(f"{label:<18} {row['from']:<8} {row['to']:<8} {row['pairs']:>8} "
                         f"{'-' if setup is None else format(setup, '.1f'):>10} {'-' if hold is None else format(hold, '.1f'):>10}")
            where = f"{label} from {row['from']} to {row['to']}"
            if setup is not None and setup > arguments.max_skew:
                misses.append(f"{name}: setup skew of {where} is {setup:.1f} ps, over {arguments.max_skew:.0f}")
            if hold is not None and -hold > arguments.max_skew:
                misses.append(f"{name}: hold skew of {where} is {hold:.1f} ps, beyond -{arguments.max_skew:.0f}")
        for check in ("setup", "hold"):
            found = [row[check] for row in rows if row[check]]
            if found:
                skew, start, end, crpr = (max if check == "setup" else min)(found, key=lambda item: item[0])
                lines.append(f"{label}, {check} skew {skew:.1f}: {start} to {end}, CRPR {crpr:.1f}")
    return lines


# The specification's budget, nominal terms at SS in ps, with the 5% late derate on each
BUDGET_DERATE = 1.05
BUDGET_TRUNK = 30 + 25 + 100
BUDGET_GATE_LEAF = 40 + 125
BUDGET_REGION_SKEW = 5 + 15 + 0.10 * (40 + 125)


# Set each term of the slow corner against its budget
def summarize_budget(arguments, corner, gates):
    lines = ["", "budget by term at the slow corner, ps",
             f"{'term':<50} {'budget':>7} {'measured':>9}  where"]

    def row(term, budget, measured, where):
        lines.append(f"{term:<50} {budget:>7.1f} {measured:>9.1f}  {where}"
                     + ("  (over its budget)" if measured > budget else ""))

    tap = max(gates, key=lambda region: corner["taps"][region]["late"])
    row("clk pin to gate clock pin (mux, root, trunk)", BUDGET_TRUNK * BUDGET_DERATE,
        corner["taps"][tap]["late"], f"u_gate_{tap}")
    below = {region: corner["regions"][region]["late"] - corner["taps"][region]["late"] for region in gates}
    deepest = max(below, key=below.get)
    row("gate clock pin to latest sink (gate, pads, leaves)", BUDGET_GATE_LEAF * BUDGET_DERATE, below[deepest], deepest)
    latest = max(gates + ["ungated"], key=lambda region: corner["regions"][region]["late"])
    row("clk pin to latest sink (insertion)", arguments.max_insertion, corner["regions"][latest]["late"], latest)
    skews = {region: max(abs(corner["worst"][f"{region} {check}"][0]) for check in ("setup", "hold")
                         if f"{region} {check}" in corner["worst"]) for region in gates}
    widest = max(skews, key=skews.get)
    row("skew within a gated region (gate, leaves, OCV)", BUDGET_REGION_SKEW, skews[widest], widest)
    across = max(abs(corner["worst"][f"clk {check}"][0]) for check in ("setup", "hold"))
    row("skew of any clk pair (every term)", arguments.max_skew, across, "all clk pairs")
    return lines


def summarize(arguments, layout, corners, results):
    misses = []
    lines = []
    first = results[corners[0]]
    gates = sorted(first["taps"])
    lines.append(f"Layout {layout}; parasitics: " + "; ".join(f"{name} {results[name]['parasitics']}" for name in corners))
    unannotated = [f"{name} {results[name]['unannotated']}" for name in corners if results[name]["unannotated"]]
    if unannotated:
        lines.append("Drivers without parasitics, none of them on a clock (constants and unloaded nets): "
                     + "; ".join(unannotated))
    lines.append("Times in ps with the sign-off derates. Skew is that of register and SRAM pairs joined by a path, "
                 "from their common point, without uncertainty: setup is late launch against early capture, hold "
                 "early launch against late capture.")
    for name in corners:
        corner = results[name]
        worst = corner["worst"]
        lines.append("")
        lines.append(f"{name} corner" + ("" if name in SKEW_CORNERS else " (slew only)"))
        lines.append(f"{'region':<10} {'registers':>9} {'SRAM pins':>9} {'gate pin':>9} {'earliest':>9} {'latest':>8} "
                     f"{'setup skew':>10} {'hold skew':>10} {'slew':>7}")
        for region in gates + ["ungated", "hclk"]:
            figures = corner["regions"][region]
            tap = corner["taps"].get(region)
            setup = worst.get(f"{region} setup")
            hold = worst.get(f"{region} hold")
            lines.append(f"{region:<10} {figures['registers']:>9} {figures['srams']:>9} "
                         f"{'-' if tap is None else format(tap['late'], '.1f'):>9} {figures['early']:>9.1f} "
                         f"{figures['late']:>8.1f} {'-' if setup is None else format(setup[0], '.1f'):>10} "
                         f"{'-' if hold is None else format(hold[0], '.1f'):>10} {figures['slew']:>7.1f}")
            if region == "hclk":
                continue
            if name in SKEW_CORNERS:
                if figures["late"] > arguments.max_insertion:
                    misses.append(f"{name}: insertion in {region} reaches {figures['late']:.1f} ps, over {arguments.max_insertion:.0f}")
                if tap is not None and tap["late"] > arguments.max_tap:
                    misses.append(f"{name}: the clock pin of u_gate_{region} is {tap['late']:.1f} ps from clk, over {arguments.max_tap:.0f}")
                if setup is not None and setup[0] > arguments.max_skew:
                    misses.append(f"{name}: setup skew within {region} is {setup[0]:.1f} ps, over {arguments.max_skew:.0f}")
                if hold is not None and -hold[0] > arguments.max_skew:
                    misses.append(f"{name}: hold skew within {region} is {hold[0]:.1f} ps, beyond -{arguments.max_skew:.0f}")
            elif figures["slew"] > arguments.max_slew:
                misses.append(f"{name}: clock slew in {region} reaches {figures['slew']:.1f} ps, over {arguments.max_slew:.0f}")
        if name in SKEW_CORNERS:
            for scope, label in (("between", "between regions"), ("clk", "all clk pairs")):
                for check in ("setup", "hold"):
                    if f"{scope} {check}" not in worst:
                        continue
                    skew, source, target, crpr = worst[f"{scope} {check}"]
                    lines.append(f"{label}, {check} skew {skew:.1f}: {source} to {target}, CRPR {crpr:.1f}")
            setup = worst["clk setup"][0]
            hold = worst["clk hold"][0]
            if setup > arguments.max_skew:
                misses.append(f"{name}: setup skew on clk is {setup:.1f} ps, over {arguments.max_skew:.0f}")
            if -hold > arguments.max_skew:
                misses.append(f"{name}: hold skew on clk is {hold:.1f} ps, beyond -{arguments.max_skew:.0f}")
            lines.append(f"{corner['pairs']} register pairs traced; the timer's own setup skew is {corner['opensta_setup']:.1f}")
            lines.extend(summarize_classes(arguments, name, corner, misses))
    if "slow" in corners:
        lines.extend(summarize_budget(arguments, results["slow"], gates))
    share = 100.0 * first["gated"] / first["counted"]
    lines.append("")
    lines.append(f"clk registers behind a regional gate: {first['gated']} of {first['counted']}, {share:.1f}%")
    lines.append(f"fine clock gates below the regional and ungated taps: {first.get('fine_gates', 0)}")
    if share < arguments.min_gated:
        misses.append(f"only {share:.1f}% of clk registers are behind a regional gate, under {arguments.min_gated:.0f}%")
    lines.append("")
    if misses:
        lines.extend(f"MISSED {miss}" for miss in misses)
        lines.append(f"clock_report: {len(misses)} targets missed")
    else:
        lines.append("clock_report: every target met")
    text = "\n".join(lines)
    print(text)
    if not arguments.judge:
        with open(os.path.join(arguments.out, "clock_report.txt"), "w") as handle:
            handle.write(text + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"clock_report: FAILED: {error}", file=sys.stderr)
        sys.exit(2)
