#!/usr/bin/env python3
"""Spare clusters marked on a layout picture"""

import argparse
import re
import subprocess
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_r\d+c\d+)_\w+\s+\S+\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REVISION = re.compile(r"^\s*-\s+u_csr\.g_revision\S*\s+\S+\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--image", required=True, help="picture of the whole die, from scripts/layout_image.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    # Read the die, and the box of each cluster and of the tie pairs
    units = None
    die = None
    clusters = {}
    ties = []
    with open(arguments.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            match = COMPONENT.match(line)
            if match:
                clusters.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3))))
            match = REVISION.match(line)
            if match:
                ties.append((int(match.group(1)), int(match.group(2))))
    if units is None or die is None or len(die) < 4:
        raise ValueError(f"{arguments.def_file} has no UNITS or DIEAREA line")
    if not clusters:
        raise ValueError(f"{arguments.def_file} holds no spare cells")
    print(f"spare_picture: {len(clusters)} clusters and {len(ties)} tie cells in {arguments.def_file}")

    # Map the die onto the picture
    size = subprocess.run(["identify", "-format", "%w %h", arguments.image], capture_output=True, text=True, check=True)
    width, height = (int(value) for value in size.stdout.split())
    x0, y0, x1, y1 = die[0], die[1], die[2], die[3]

    def pixel(x, y):
        return (x - x0) * width / (x1 - x0), (y1 - y) * height / (y1 - y0)

    # Draw a box round each cluster and the tie pairs
    draws = []
    for points in clusters.values():
        left, top = pixel(min(x for x, y in points) - 2 * units, max(y for x, y in points) + 3 * units)
        right, bottom = pixel(max(x for x, y in points) + 3 * units, min(y for x, y in points) - 2 * units)
        draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    command = ["convert", arguments.image, "-fill", "none", "-stroke", "magenta", "-strokewidth", "3"] + draws
    if ties:
        left, top = pixel(min(x for x, y in ties) - 2 * units, max(y for x, y in ties) + 3 * units)
        right, bottom = pixel(max(x for x, y in ties) + 3 * units, min(y for x, y in ties) - 2 * units)
        command += ["-stroke", "yellow", "-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    command += ["-resize", f"{arguments.width}x", "-colors", "64", arguments.png]
    subprocess.run(command, check=True)
    print(f"spare_picture: wrote {arguments.png}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"spare_picture: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
