#!/usr/bin/env python3
"""Core utilization of a DEF"""

import argparse
import glob
import os
import re
import sys


def say(message):
    print("utilization: " + message, flush=True)


def stop(message):
    say("FAIL " + message)
    sys.exit(1)


def read_lefs(paths):
    # Take each macro's class and size, and each site's size
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as lef:
                text = lef.read()
        except OSError as error:
            stop("cannot read %s: %s" % (path, error))
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)\s*$(.*?)^END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                continue
            if kind == "SITE":
                sites[name] = (float(size.group(1)), float(size.group(2)))
            else:
                cls = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
                masters[name] = {"class": cls.group(1).split() if cls else [],
                                 "area": float(size.group(1)) * float(size.group(2))}
    return masters, sites


def main():
    parser = argparse.ArgumentParser(description="Core utilization of a DEF: cells, taps and macros over the core")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--max", type=float, help="highest utilization in percent")
    parser.add_argument("--min", type=float, help="lowest utilization in percent")
    parser.add_argument("--spares", metavar="DEF",
                        help="a later DEF of the same design, whose spare cells (spare_*) count as cells")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    parser.add_argument("--lef", nargs="*",
                        default=sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
                        + sorted(glob.glob(os.path.join(platform, "fake*.lef"))))
    args = parser.parse_args()
    if args.max is None and args.min is None:
        stop("give a bound with --max or --min")
    if not args.lef:
        stop("no LEF files")

    masters, sites = read_lefs(args.lef)
    say("%d masters from %d LEF files" % (len(masters), len(args.lef)))
    try:
        with open(args.def_file) as def_file:
            text = def_file.read()
    except OSError as error:
        stop("cannot read %s: %s" % (args.def_file, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        stop("%s has no UNITS line" % args.def_file)
    scale = float(units.group(1))

    # core: the box around every row
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        stop("%s has no rows" % args.def_file)
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, _, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            stop("row site %s is in no LEF" % site)
        width, height = sites[site]
        x0 = int(x) / scale
        y0 = int(y) / scale
        x1 = x0 + (int(count_x) - 1) * int(step_x) / scale + width
        y1 = y0 + (int(count_y) - 1) * int(step_y) / scale + height
        left, bottom, right, top = min(left, x0), min(bottom, y0), max(right, x1), max(top, y1)
    core_area = (right - left) * (top - bottom)
    say("core %.3f x %.3f um from %d rows, %.0f um2" % (right - left, top - bottom, len(rows), core_area))

    # cell, tap and macro area; fill and decap are left out, as they only take up space that is left
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop("%s has no COMPONENTS section" % args.def_file)
    components = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        stop("COMPONENTS announces %s components, %d read" % (section.group(1), len(components)))
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill and decap": 0.0}
    counts = dict.fromkeys(areas, 0)
    for master in components:
        if master not in masters:
            stop("master %s is in no LEF" % master)
        cls = masters[master]["class"]
        if cls[:1] == ["BLOCK"]:
            group = "macros"
        elif "WELLTAP" in cls:
            group = "taps"
        elif "SPACER" in cls:
            group = "fill and decap"
        elif cls[:1] == ["CORE"]:
            group = "cells"
        else:
            stop("master %s has class %s" % (master, " ".join(cls)))
        areas[group] += masters[master]["area"]
        counts[group] += 1
    # Add the spare cells, which the layout places after the floorplan
    if args.spares:
        try:
            with open(args.spares) as def_file:
                later = def_file.read()
        except OSError as error:
            stop("cannot read %s: %s" % (args.spares, error))
        later = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", later, re.M | re.S)
        if not later:
            stop("%s has no COMPONENTS section" % args.spares)
        spares = re.findall(r"^\s*-\s+(spare_\S+)\s+(\S+)", later.group(1), re.M)
        if not spares:
            stop("%s holds no spare cells" % args.spares)
        for name, master in spares:
            if master not in masters:
                stop("master %s is in no LEF" % master)
        areas["spares"] = sum(masters[master]["area"] for name, master in spares)
        counts["spares"] = len(spares)
    for group in areas:
        say("  %-15s %7d  %10.1f um2" % (group, counts[group], areas[group]))

    utilization = 100.0 * (areas["cells"] + areas["taps"] + areas["macros"] + areas.get("spares", 0.0)) / core_area
    bounds = []
    if args.max is not None:
        bounds.append("at most %.1f %%" % args.max)
    if args.min is not None:
        bounds.append("at least %.1f %%" % args.min)
    if args.max is not None and utilization > args.max:
        stop("utilization %.2f %% is above %.1f %%" % (utilization, args.max))
    if args.min is not None and utilization < args.min:
        stop("utilization %.2f %% is below %.1f %%" % (utilization, args.min))
    say("PASS utilization %.2f %%, %s" % (utilization, " and ".join(bounds)))


if __name__ == "__main__":
    main()
