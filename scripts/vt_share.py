#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LEFT_OUT_NAMES = {"TAPCELL": "taps", "FILLER": "fill cells", "DECAP": "decap cells"}


def say(message):
    print("vt_share: " + message, flush=True)


def stop(message):
    say("FAIL " + message)
    sys.exit(1)


def masters_of_def(text):
    # Take the master of each component
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        stop("COMPONENTS announces %s components, %d read" % (section.group(1), len(masters)))
    return masters


def masters_of_netlist(text):
    # Take the master of each instance in the top module
    masters = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in keywords:
            masters.append(match.group(1))
    if not masters:
        stop("no instances found")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT among the standard cells of a DEF or netlist")
    parser.add_argument("design", help="DEF or Verilog netlist")
    parser.add_argument("--max", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--macros", default="fakeram_256x64,fakeregfile_128x64,fakeregfile_64x64")
    args = parser.parse_args()

    try:
        with open(args.design) as design:
            text = design.read()
    except OSError as error:
        stop("cannot read %s: %s" % (args.design, error))
    if re.search(r"^COMPONENTS\s", text, re.M):
        say("reading the components of DEF %s" % args.design)
        masters = masters_of_def(text)
    else:
        say("reading the instances of netlist %s" % args.design)
        masters = masters_of_netlist(text)

    # sort every master into a Vt flavour, the cells left out, or a macro
    macros = set(args.macros.split(","))
    by_vt = collections.Counter()
    left_out = collections.Counter()
    macro_count = 0
    for master in masters:
        suffix = VT_SUFFIX.search(master)
        if LEFT_OUT.match(master):
            left_out[LEFT_OUT.match(master).group(1)] += 1
        elif suffix:
            by_vt[VT_NAMES[suffix.group(1)]] += 1
        elif master in macros:
            macro_count += 1
        else:
            stop("master %s is neither a kit cell nor a listed macro" % master)

    counted = sum(by_vt.values())
    if counted == 0:
        stop("no standard cells counted")
    say("%d instances: %d standard cells counted, %d macros and %s left out"
        % (len(masters), counted, macro_count,
           ", ".join("%d %s" % (n, LEFT_OUT_NAMES[kind]) for kind, n in sorted(left_out.items()))
           or "no taps, fill or decap cells"))
    for vt in ["RVT", "LVT", "SLVT"]:
        say("  %-4s %7d  %5.1f %%" % (vt, by_vt[vt], 100.0 * by_vt[vt] / counted))
    share = 100.0 * by_vt["SLVT"] / counted
    if share > args.max:
        stop("SLVT share %.1f %% is above %.1f %%" % (share, args.max))
    say("PASS SLVT share %.1f %%, at most %.1f %%" % (share, args.max))


if __name__ == "__main__":
    main()
