#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import sys

import gate_sim

PEEKS = 20
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SPARE_FLOP = re.compile(r"^(spare_r\d+c\d+)_flop(?:_[a-z])?$")
SPARE_TIED = ("CLK", "D", "SE", "SI")


def say(message):
    print("scan_shift: " + message, flush=True)


def stop(message):
    gate_sim.fail_and_exit("scan_shift", message)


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


def read_plain(path):
    # Read the swap stage's listing of the flops it left plain, a name a line
    with open(path) as listing:
        return [line.strip() for line in listing if line.strip()]


def unscanned_flops(chains, instances, plain):
    # Sort every register off the chains into spares, flops the swap left plain, and misses
    chain_of = {flop: chain["index"] for chain in chains for flop in chain["flops"]}
    misses = ["flop %s, listed as left plain, is not in the netlist" % name for name in plain if name not in instances]
    plain = set(plain)
    spares = []
    left_plain = []
    for name, (master, pins) in sorted(instances.items()):
        if not REGISTER.match(master):
            continue
        spare = SPARE_FLOP.match(name)
        if name in chain_of:
            if spare:
                misses.append("spare flop %s is on chain %d" % (name, chain_of[name]))
        elif spare:
            low = spare.group(1) + "_low"
            loose = [pin for pin in SPARE_TIED if pins.get(pin) != low]
            if loose:
                misses.append("spare flop %s has %s off its tie-low net %s" % (name, " and ".join(loose), low))
            else:
                spares.append(name)
        elif name in plain:
            left_plain.append(name)
        else:
            misses.append("flop %s (%s) is on no chain" % (name, master))
    return spares, left_plain, misses


def write_peek(build, chains):
    # Read every chain's flops in listed order, first flop leftmost
    lines = ["task automatic peek_chains(input int shift);"]
    for chain in chains:
        names = ", ".join("dut.\\%s .%s" % (flop, "QN" if chain["inverts"][position] else "Q")
                          for position, flop in enumerate(chain["flops"]))
        lines.append('  $display("PEEK %%0d %d %%b", shift, {%s});' % (chain["index"], names))
    lines.append("endtask")
    path = os.path.join(build, "scan_peek.svh")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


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
    parser.add_argument("--plain", help="listing of the flops that the scan swap left plain (2_scan_plain.txt)")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--macros", nargs="*", default=sorted(glob.glob("rtl/macros/fake*.sv")),
                        help="SRAM models")
    parser.add_argument("--lib-dir", default=gate_sim.default_lib_dir())
    parser.add_argument("--domains", default="clk=31,hclk=1", help="chains on each clock")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of build and run")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.bench] + args.macros + ([args.plain] if args.plain else []):
        if not os.path.isfile(path):
            stop("missing file %s" % path)
    domains = {}
    for item in args.domains.split(","):
        clock, count = item.split("=")
        domains[clock] = int(count)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    build_lock = gate_sim.lock(build, say)

    # read the listing and the netlist
    say("reading %s and %s" % (args.chains, args.netlist))
    chains = read_chains(args.chains)
    instances = gate_sim.read_netlist(args.netlist)
    flops = check_listing(chains, domains, instances)
    lengths = [chain["length"] for chain in chains]
    say("%d instances, %d chains of %d to %d flops, %d flops in all"
        % (len(instances), len(chains), min(lengths), max(lengths), flops))

    # list the flops off the chains
    spares, left_plain, off_chain = unscanned_flops(chains, instances, read_plain(args.plain) if args.plain else [])
    for name in spares:
        say("unscanned %s: spare flop, clock, data and scan inputs tied low" % name)
    if left_plain:
        say("unscanned %d flops that the scan swap left plain, with their asynchronous reset (%s)"
            % (len(left_plain), args.plain))
    for message in off_chain:
        say("FAIL " + message)

    # models of every master in the netlist, and the flop readings in listed order
    masters = {master for master, pins in instances.values()}
    models = gate_sim.write_cell_models(build, args.lib_dir, masters, args.macros, say)
    peek = write_peek(build, chains)

    # build and run
    sources = [os.path.abspath(args.bench), os.path.abspath(args.netlist)] + models
    binary = gate_sim.verilate(build, "scan_shift_tb", sources, ["-Wno-PINMISSING", "-I" + build],
                               args.threads, args.timeout, say, inputs=[peek])
    shifts = max(lengths) + 3 * PEEKS
    peek_from = shifts - PEEKS
    log_path = os.path.join(build, "run.log")
    say("shifting %d times, reading the flops on the last %d" % (shifts, PEEKS))
    gate_sim.run([binary, "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed,
                  "+shifts=%d" % shifts, "+peek_from=%d" % peek_from], log_path, args.timeout, "run", say)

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

    reasons = []
    if failed:
        reasons.append("%d of %d chains broken or out of order" % (failed, len(chains)))
    if off_chain:
        reasons.append("%d findings on the flops off the chains" % len(off_chain))
    if reasons:
        stop("; ".join(reasons))
    say("PASS %d chains, %d flops, each pattern out after exactly its length; off the chains %d spare flops and %d "
        "flops left plain" % (len(chains), flops, len(spares), len(left_plain)))


if __name__ == "__main__":
    try:
        main()
    except gate_sim.Failure as error:
        stop(str(error))
