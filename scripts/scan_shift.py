#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VT_FLAVOURS = ["RVT", "LVT", "SLVT"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE = re.compile(r"^ICG")
PEEKS = 20
SETTLE_SHIFTS = 4


def say(message):
    print("scan_shift: " + message, flush=True)


def stop(message):
    say("FAIL " + message)
    sys.exit(1)


def run(command, log_path, timeout, what):
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop("%s did not finish within %d s, see %s" % (what, timeout, log_path))
    except OSError as error:
        stop("cannot start %s: %s" % (what, error))
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        for line in tail:
            print("    " + line)
        stop("%s exited with %d, see %s" % (what, result.returncode, log_path))
    say("%s took %.0f s" % (what, time.time() - start))


def read_chains(path):
    # Read the stitch stage's listing: a header line a chain, then its flops from scan_in to scan_out
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            header = re.match(r"^chain (\d+) (\S+) (\d+)$", line.strip())
            if header:
                chains.append({"index": int(header.group(1)), "clock": header.group(2),
                               "length": int(header.group(3)), "flops": []})
            elif line.startswith(" ") and chains:
                chains[-1]["flops"].append(line.strip())
            else:
                stop("%s line %d cannot be read: %s" % (path, number, line.rstrip()))
    return chains


def read_netlist(path):
    # Take each instance's master and pin connections from a flat netlist that write_verilog wrote
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^module kasese_tsc\b", text, re.M):
        stop("%s holds no module kasese_tsc" % path)
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        instances[name.lstrip("\\")] = (master, pins)
    return instances


def check_listing(chains, domains, instances):
    # Compare the listing with the chain count, the domains and the netlist's flops
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        stop("chains are not numbered 0 to %d in order" % (len(chains) - 1))
    wanted = sum(domains.values())
    if len(chains) != wanted:
        stop("%d chains listed, %d expected" % (len(chains), wanted))
    for clock, count in domains.items():
        found = sum(1 for chain in chains if chain["clock"] == clock)
        if found != count:
            stop("%d chains on %s, %d expected" % (found, clock, count))
    seen = {}
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            stop("chain %d is listed with length %d but holds %d flops"
                 % (chain["index"], chain["length"], len(chain["flops"])))
        chain["inverts"] = []
        for flop in chain["flops"]:
            if flop in seen:
                stop("%s is listed in chains %d and %d" % (flop, seen[flop], chain["index"]))
            seen[flop] = chain["index"]
            if flop not in instances:
                stop("listed flop %s is not in the netlist" % flop)
            master, pins = instances[flop]
            if "SI" not in pins:
                stop("listed flop %s is a %s, which has no SI pin" % (flop, master))
            if "QN" in pins and "Q" not in pins:
                chain["inverts"].append(1)
            elif "Q" in pins and "QN" not in pins:
                chain["inverts"].append(0)
            else:
                stop("listed flop %s (%s) drives neither Q alone nor QN alone" % (flop, master))
    return len(seen)


def write_cell_models(build, lib_dir, masters):
    # Build models from the typical Liberty of every Vt, and add what read_liberty leaves out
    libs = []
    for group in LIBRARY_GROUPS:
        for vt in VT_FLAVOURS:
            found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, vt))))
            found = [path for path in found if "250407" not in path]
            if not found:
                stop("no typical %s %s Liberty in %s" % (group, vt, lib_dir))
            libs.append(found[0])
    lib_copies = os.path.join(build, "liberty")
    os.makedirs(lib_copies, exist_ok=True)
    script = ""
    for path in libs:
        copy = os.path.join(lib_copies, os.path.basename(path).replace(".gz", ""))
        if not os.path.exists(copy):
            reader = ["zcat", path] if path.endswith(".gz") else ["cat", path]
            with open(copy, "w") as out:
                subprocess.run(reader, stdout=out, check=True)
        script += "read_liberty -ignore_miss_func %s; " % copy
    cells = os.path.join(build, "cells.v")
    script += "write_verilog -noattr %s" % cells
    run(["yosys", "-q", "-p", script], os.path.join(build, "cells.log"), 300, "cell models")

    with open(cells) as models:
        modelled = set(re.findall(r"^module (\S+?)\s*\(", models.read(), re.M))
    extra = []
    for master in sorted(masters):
        if master in modelled:
            continue
        if CLOCK_GATE.match(master):
            extra += ["module %s (input CLK, input ENA, input SE, output GCLK);" % master,
                      "  reg open;",
                      "  always @* if (!CLK) open = ENA | SE;",
                      "  assign GCLK = CLK & open;",
                      "endmodule", ""]
        elif PHYSICAL_ONLY.match(master):
            extra += ["module %s;" % master, "endmodule", ""]
    extra_path = os.path.join(build, "extra_cells.v")
    with open(extra_path, "w") as out:
        out.write("\n".join(extra))
    return [cells, extra_path], modelled


def write_peek(build, chains):
    # Read every chain's flops in listed order, first flop leftmost
    lines = ["task automatic peek_chains(input int shift);"]
    for chain in chains:
        names = ", ".join("dut.\\%s .%s" % (flop, "QN" if chain["inverts"][position] else "Q")
                          for position, flop in enumerate(chain["flops"]))
        lines.append('  $display("PEEK %%0d %d %%b", shift, {%s});' % (chain["index"], names))
    lines.append("endtask")
    with open(os.path.join(build, "scan_peek.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")


def find_delay(inputs, outputs, parity, shifts):
    # Find the shift count after which scan_out repeats scan_in, with the given inversion
    for delay in range(1, shifts - 2 * PEEKS):
        if all(outputs[n] == inputs[n - delay + 1] ^ parity for n in range(delay - 1, shifts)):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("netlist", help="flat netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain listing of the stitch stage")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("rtl/macros/fake*.sv")),
                        help="SRAM models")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--domains", default="clk=31,hclk=1", help="chains on each clock")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.bench] + args.macros:
        if not os.path.isfile(path):
            stop("missing file %s" % path)
    domains = {}
    for item in args.domains.split(","):
        clock, count = item.split("=")
        domains[clock] = int(count)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # read the listing and the netlist
    say("reading %s and %s" % (args.chains, args.netlist))
    chains = read_chains(args.chains)
    instances = read_netlist(args.netlist)
    flops = check_listing(chains, domains, instances)
    lengths = [chain["length"] for chain in chains]
    say("%d instances, %d chains of %d to %d flops, %d flops in all"
        % (len(instances), len(chains), min(lengths), max(lengths), flops))

    # models of every master in the netlist
    masters = {master for master, pins in instances.values()}
    models, modelled = write_cell_models(build, args.lib_dir, masters)
    for path in args.macros:
        with open(path) as model:
            modelled |= set(re.findall(r"^module (\w+)", model.read(), re.M))
    missing = sorted(master for master in masters
                     if master not in modelled and not CLOCK_GATE.match(master) and not PHYSICAL_ONLY.match(master))
    if missing:
        stop("no model for %s" % ", ".join(missing))
    write_peek(build, chains)

    # build and run
    obj = os.path.join(build, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
               "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
               "--top-module", "scan_shift_tb", "-Mdir", obj, "-j", str(args.threads), "-I" + build,
               os.path.abspath(args.bench), os.path.abspath(args.netlist)] + models + \
              [os.path.abspath(path) for path in args.macros]
    say("building the simulation in %s" % obj)
    run(command, os.path.join(build, "build.log"), args.timeout, "build")

    shifts = max(lengths) + PEEKS + SETTLE_SHIFTS + 40
    peek_from = shifts - PEEKS
    log_path = os.path.join(build, "run.log")
    say("shifting %d times, reading the flops on the last %d" % (shifts, PEEKS))
    run([os.path.join(obj, "Vscan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed,
         "+shifts=%d" % shifts, "+peek_from=%d" % peek_from], log_path, args.timeout, "run")

    # gather scan_in and scan_out of each shift, and the flops of the last shifts
    inputs = [[] for _ in chains]
    outputs = [[] for _ in chains]
    peeks = {}
    done = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if fields[:1] == ["SHIFT"]:
                if int(fields[1]) != len(inputs[0]) or len(fields) != 4:
                    stop("run.log: shift line out of order: %s" % line.strip())
                if "x" in fields[3].lower() or "z" in fields[3].lower():
                    stop("run.log: scan_out unknown at shift %s" % fields[1])
                scan_in = int(fields[2], 16)
                scan_out = int(fields[3], 16)
                for chain in range(len(chains)):
                    inputs[chain].append((scan_in >> chain) & 1)
                    outputs[chain].append((scan_out >> chain) & 1)
            elif fields[:1] == ["PEEK"]:
                peeks[(int(fields[1]), int(fields[2]))] = fields[3]
            elif line.startswith("scan_shift_tb: done"):
                done = True
    if not done or len(inputs[0]) != shifts:
        stop("run.log: the run ended after %d of %d shifts" % (len(inputs[0]), shifts))
    if len(peeks) != PEEKS * len(chains):
        stop("run.log: %d flop readings, %d expected" % (len(peeks), PEEKS * len(chains)))

    # each chain must repeat its pattern after exactly its length, and hold it in listed order
    failed = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        parity = sum(chain["inverts"]) % 2
        delay = find_delay(inputs[index], outputs[index], parity, shifts)
        problems = []
        if delay is None:
            other = find_delay(inputs[index], outputs[index], 1 - parity, shifts)
            if other is not None:
                problems.append("pattern comes out after %d shifts with the wrong polarity" % other)
            elif len(set(outputs[index][length:])) == 1:
                problems.append("scan_out stays at %d" % outputs[index][-1])
            else:
                problems.append("pattern never comes out")
        elif delay != length:
            problems.append("pattern comes out after %d shifts, not %d" % (delay, length))

        wrong = []
        cumulative = []
        total = 0
        for invert in chain["inverts"]:
            total ^= invert
            cumulative.append(total)
        for shift in range(peek_from, shifts):
            bits = peeks[(shift, index)]
            if len(bits) != length or set(bits) - {"0", "1"}:
                problems.append("flops read as %s at shift %d" % (bits[:16], shift))
                break
            for position in range(length):
                expected = inputs[index][shift - position] ^ cumulative[position]
                if int(bits[position]) != expected and position not in wrong:
                    wrong.append(position)
        if wrong:
            wrong.sort()
            named = ", ".join("%d (%s)" % (position, chain["flops"][position]) for position in wrong[:4])
            problems.append("%d flops hold another position's bit, first at %s" % (len(wrong), named))

        if problems:
            failed += 1
            say("FAIL chain %d (%s, %d flops): %s" % (index, chain["clock"], length, "; ".join(problems)))
        else:
            say("ok   chain %d (%s, %d flops, %s): pattern out after %d shifts, flops in listed order"
                % (index, chain["clock"], length, "inverted" if parity else "not inverted", delay))

    if failed:
        stop("%d of %d chains broken or out of order" % (failed, len(chains)))
    say("PASS %d chains, %d flops, each pattern out after exactly its length" % (len(chains), flops))


if __name__ == "__main__":
    main()
