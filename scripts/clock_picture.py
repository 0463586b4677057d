#!/usr/bin/env python3
"""Clock tree picture"""

import argparse
import colorsys
import os
import re
import subprocess
import sys
import tempfile

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the clock trunk, gates and regions of a layout as a PNG.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    return parser.parse_args()


def read_def(path):
    die = None
    units = 1000
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            elif section == "NETS":
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    head = text.split()
                    if len(head) > 1 and head[0] == "-":
                        nets[head[1]] = [(cell.replace("\\", ""), pin) for cell, pin in PIN.findall(text.split("+")[0])]
    if die is None or not cells or not nets:
        raise ValueError(f"{path} has no die, cells or nets")
    return die[0] / units, die[1] / units, cells, nets


def main():
    arguments = parse_arguments()
    width, height, cells, nets = read_def(arguments.def_file)
    print(f"clock_picture: {len(cells)} cells and {len(nets)} nets in {arguments.def_file}", flush=True)

    # Map each pin to its net, and each cell to the nets it drives
    outputs = {}
    for name, pins in nets.items():
        for cell, pin in pins:
            if pin in ("Y", "GCLK") and cell in cells:
                outputs.setdefault(cell, []).append(name)

    def sinks_below(cell):
        found = []
        stack = list(outputs.get(cell, []))
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in nets[net]:
                if load not in cells or pin in ("Y", "GCLK"):
                    continue
                if REPEATER.match(cells[load][0]):
                    stack.extend(outputs.get(load, []))
                else:
                    found.append(load)
        return found

    gates = sorted(name for name, value in cells.items() if name.startswith("u_gate_") and value[0].startswith("ICG"))
    if len(gates) != 17:
        raise ValueError(f"found {len(gates)} regional gates, not 17")
    scale = arguments.width / width
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{arguments.width}" height="{int(height * scale)}">',
           '<rect width="100%" height="100%" fill="white"/>',
           f'<rect x="0" y="0" width="{width * scale:.1f}" height="{height * scale:.1f}" fill="none" stroke="black"/>']

    def point(x, y):
        return x * scale, (height - y) * scale

    # SRAMs, sized from their LEF
    sizes = {}
    for name, (master, x, y) in cells.items():
        if not master.startswith("fake"):
            continue
        if master not in sizes:
            with open(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", f"{master}.lef")) as handle:
                found = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", handle.read())
            if not found:
                raise ValueError(f"no SIZE in the LEF of {master}")
            sizes[master] = (float(found.group(1)), float(found.group(2)))
        size = sizes[master]
        left, top = point(x, y + size[1])
        svg.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{size[0] * scale:.1f}" height="{size[1] * scale:.1f}" '
                   'fill="#dddddd" stroke="#999999"/>')

    # Registers by region, each gate in its region's colour
    for index, gate in enumerate(gates):
        red, green, blue = colorsys.hsv_to_rgb(index / len(gates), 0.8, 0.85)
        colour = f"#{int(red * 255):02x}{int(green * 255):02x}{int(blue * 255):02x}"
        # Draw every third register, which keeps the shape of the region and a small file
        for sink in sinks_below(gate)[::3]:
            x, y = point(*cells[sink][1:])
            svg.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="1.1" fill="{colour}"/>')
        x, y = point(*cells[gate][1:])
        svg.append(f'<rect x="{x - 5:.1f}" y="{y - 5:.1f}" width="10" height="10" fill="{colour}" stroke="black"/>')

    # Trunk and branch nets as stars from their drivers, and the trunk cells
    for name, pins in nets.items():
        if not name.startswith("clk_") or not name.endswith("_net"):
            continue
        driver = name[:-len("_net")]
        if driver not in cells:
            continue
        start = point(*cells[driver][1:])
        for load, pin in pins:
            if load in cells and load != driver:
                end = point(*cells[load][1:])
                svg.append(f'<line x1="{start[0]:.1f}" y1="{start[1]:.1f}" x2="{end[0]:.1f}" y2="{end[1]:.1f}" '
                           'stroke="black" stroke-width="1.5"/>')
    for name, (master, x, y) in cells.items():
        if name.startswith("clk_") or name == "u_scan_mux_clk.u_mux":
            cx, cy = point(x, y)
            svg.append(f'<circle cx="{cx:.1f}" cy="{cy:.1f}" r="3.5" fill="black"/>')
    svg.append("</svg>")
    with tempfile.NamedTemporaryFile("w", suffix=".svg") as handle:
        handle.write("\n".join(svg))
        handle.flush()
        subprocess.run(["convert", handle.name, "-colors", "32", f"png8:{arguments.png}"], check=True)
    print(f"clock_picture: wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"clock_picture: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
