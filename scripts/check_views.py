#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import re
import sys

failures = []


def fail(message):
    print(f"check_views: FAIL {message}")
    failures.append(message)


def outline(args):
    width, height = (float(value) for value in args.die.split())
    print(f"check_views: die {width:.3f} x {height:.3f} um")

    # LEF
    lef = open(args.lef).read()
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    if not match:
        fail(f"{args.lef} has no SIZE")
    else:
        size = (float(match.group(1)), float(match.group(2)))
        if abs(size[0] - width) > 0.0005 or abs(size[1] - height) > 0.0005:
            fail(f"LEF outline {size[0]:.3f} x {size[1]:.3f} um is not the die")
        else:
            print(f"check_views: LEF outline {size[0]:.3f} x {size[1]:.3f} um")

    # Pin shapes inside the outline
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", lef, re.M | re.S)
    if not pins:
        fail(f"{args.lef} has no pins")
    rects = 0
    outside = []
    for name, body in pins:
        for numbers in re.findall(r"^\s*RECT\s+(.*?);", body, re.M):
            left, bottom, right, top = (float(value) for value in numbers.split())
            rects += 1
            if left < 0 or bottom < 0 or right > width + 0.0005 or top > height + 0.0005:
                outside.append(f"{name} ({left:.3f} {bottom:.3f} {right:.3f} {top:.3f})")
    if outside:
        fail(f"LEF pin shapes past the outline: {len(outside)} of {rects}, such as {outside[0]}")
    elif pins:
        print(f"check_views: {rects} LEF pin shapes of {len(pins)} pins inside the outline")

    # DEF
    text = open(args.def_file).read(200000)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    box = [float(value) / units for value in match.groups()]
    if box[0] != 0 or box[1] != 0 or abs(box[2] - width) > 0.0005 or abs(box[3] - height) > 0.0005:
        fail(f"DEF die area {box} is not the die")

    # GDS, on the layer that the kit's layer map gives the die area
    import klayout.db as db

    lyt = open(args.lyt).read()
    match = re.search(r"DIEAREA : (\d+)/(\d+)", lyt)
    if not match:
        fail(f"{args.lyt} maps no DIEAREA layer")
        return
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != args.top:
        fail(f"GDS top cells {[cell.name for cell in top]}, not {args.top} alone")
        return
    top = top[0]
    layer = layout.find_layer(int(match.group(1)), int(match.group(2)))
    if layer is None or top.shapes(layer).is_empty():
        fail(f"GDS has no die area shape on {match.group(1)}/{match.group(2)}")
        return
    area = db.Box()
    for shape in top.shapes(layer).each():
        area += shape.bbox()
    area = area.to_dtype(layout.dbu)
    if (abs(area.left) > 0.0005 or abs(area.bottom) > 0.0005 or abs(area.width() - width) > 0.0005
            or abs(area.height() - height) > 0.0005):
        fail(f"GDS die area {area} is not the die")
    else:
        print(f"check_views: GDS die area {area.width():.3f} x {area.height():.3f} um at the origin")

    # Report how far shapes reach past it
    extent = top.dbbox()
    reach = max(-extent.left, -extent.bottom, extent.right - width, extent.top - height, 0.0) + 0.0
    print(f"check_views: GDS shapes reach {reach * 1000:.0f} nm past the die area")
    if reach > args.reach:
        fail(f"GDS shapes reach {reach * 1000:.0f} nm past the die area, more than {args.reach * 1000:.0f}")


def liberty_delays(path):
    """Clock-to-output tables of each output pin, as {(pin, kind, table): values}."""
    delays = {}
    pin = None
    timing = None
    table = None
    collecting = None
    for line in open(path):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing = {"type": None, "early": False}
            continue
        if timing is not None:
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                timing["type"] = match.group(1)
            if re.match(r"\s*sdf_cond\s*:", line):
                timing["early"] = True
            match = re.match(r"\s*(cell_rise|cell_fall)\(", line)
            if match:
                table = match.group(1)
                continue
            if table and "values(" in line:
                collecting = ""
            if collecting is not None:
                collecting += line
                if ");" in line:
                    if timing["type"] in ("rising_edge", "falling_edge"):
                        values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", collecting)]
                        kind = "early" if timing["early"] else "late"
                        delays[(pin, kind, table)] = values
                    collecting = None
                    table = None
    return delays


def read_slacks(path):
    # A port without a timing path on one side reads "none" there
    slacks = {}
    for line in open(path):
        port, direction, side, slack = line.split()
        slacks[(port, direction, side)] = None if slack == "none" else float(slack)
    return slacks


def models(args):
    # Each model against flat timing at its corner
    for corner, flat_file, model_file in (("slow", args.flat_slow, args.model_slow),
                                          ("fast", args.flat_fast, args.model_fast)):
        flat = read_slacks(flat_file)
        model = read_slacks(model_file)
        if set(flat) != set(model) or not flat:
            fail(f"{corner}: the flat and model probes differ")
            continue
        unpaired = [key for key in sorted(flat) if (flat[key] is None) != (model[key] is None)]
        for key in unpaired:
            fail(f"{corner}: {key[0]} {key[2]} has a path in only one of flat timing ({flat[key]}) "
                 f"and the model ({model[key]})")
        timed = [key for key in flat if flat[key] is not None and model[key] is not None]
        if not timed:
            fail(f"{corner}: no probe has a path")
            continue
        worst = max(timed, key=lambda key: abs(model[key] - flat[key]))
        gap = model[worst] - flat[worst]
        untimed = len(flat) - len(timed) - len(unpaired)
        print(f"check_views: {corner} model against flat timing, {len(timed)} probes, largest gap "
              f"{gap:+.2f} ps at {worst[0]} {worst[2]}" + (f", {untimed} without a path in both" if untimed else ""))
        for key in sorted(timed):
            if abs(model[key] - flat[key]) > args.tolerance:
                fail(f"{corner}: {key[0]} {key[2]} slack {model[key]:.2f} ps with the model, "
                     f"{flat[key]:.2f} flat")

    # The fast model's clock-to-output below the slow one's everywhere
    slow = liberty_delays(args.slow_lib)
    fast = liberty_delays(args.fast_lib)
    if not slow or set(slow) != set(fast):
        fail(f"{args.slow_lib} and {args.fast_lib} hold different clock-to-output arcs")
        return
    ratios = []
    for key in sorted(slow):
        ratio = min(fast[key]) / min(slow[key])
        ratios.append(ratio)
        if ratio >= 1.0:
            fail(f"{key[0]} {key[1]} {key[2]}: fast {min(fast[key]):.1f} ps, slow {min(slow[key]):.1f} ps")
    print(f"check_views: {len(slow)} clock-to-output tables, fast over slow from {min(ratios):.3f} "
          f"to {max(ratios):.3f}")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("outline")
command.add_argument("--die", required=True, help="width and height in um")
command.add_argument("--lef", required=True)
command.add_argument("--def", dest="def_file", required=True)
command.add_argument("--gds", required=True)
command.add_argument("--lyt", required=True, help="KLayout technology with the die area layer")
command.add_argument("--top", required=True)
command.add_argument("--reach", type=float, default=0.0, help="um that shapes may reach past the die")
command = commands.add_parser("models")
for name in ("flat-slow", "model-slow", "flat-fast", "model-fast", "slow-lib", "fast-lib"):
    command.add_argument(f"--{name}", required=True)
command.add_argument("--tolerance", type=float, default=1.0, help="ps")
args = parser.parse_args()

{"outline": outline, "models": models}[args.command](args)
if failures:
    print(f"check_views: {args.command} failed, {len(failures)} faults")
    sys.exit(1)
print(f"check_views: {args.command} passed")
