#!/usr/bin/env python3
# ============================================================================
# mark_picture.py    ECO cells marked on a routed layout's picture
# ============================================================================
"""Draw a ring round each cell of the ECO on the picture of the routed layout.

The picture is the flow's (flow/picture.tcl on the ECO's final DEF), which
draws the die with an equal margin on every side. Each cell whose name
starts with the ECO's prefix and each new register of the cones gets a ring
at its place in the DEF, scaled onto that area.
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path


def stop(text):
    print(f"mark_picture: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--picture", required=True, help="picture of the ECO's final database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--cones", required=True, help="cones.json written by eco/cones.py")
    parser.add_argument("--prefix", required=True, help="name prefix of the carried cells")
    parser.add_argument("--out", required=True, help="marked picture")
    arguments = parser.parse_args()
    if not arguments.prefix:
        stop("the prefix is empty")
    for path in (arguments.picture, arguments.def_file, arguments.cones):
        if not Path(path).is_file():
            stop(f"no file {path}")

    text = Path(arguments.def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        stop(f"no units or die area in {arguments.def_file}")
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    registers = {name.replace("\\", "") for name in json.loads(Path(arguments.cones).read_text())["added_registers"]}
    places = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:SOURCE \S+ \+\s+)?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        name = match.group(1).replace("\\", "")
        if name.startswith(arguments.prefix) or name in registers:
            places.append((int(match.group(3)), int(match.group(4))))
    if not places:
        stop(f"no cell of the ECO in {arguments.def_file}")

    # The picture holds the die with the same margin on every side, so its
    # scale follows from the difference of its width and height
    size = subprocess.run(["identify", "-format", "%w %h", arguments.picture], capture_output=True, text=True)
    fields = size.stdout.split()
    if size.returncode != 0 or len(fields) != 2:
        stop(f"the picture {arguments.picture} could not be measured: {size.stderr.strip()}")
    image_width, image_height = int(fields[0]), int(fields[1])
    die_width, die_height = x1 - x0, y1 - y0
    if die_width == die_height:
        stop("a square die gives no scale by this rule")
    scale = (image_width - image_height) / (die_width - die_height)
    margin = (image_width - scale * die_width) / 2
    if not 0 <= margin < image_width / 10:
        stop(f"the picture's margin of {margin:.1f} pixels does not fit a die of {die_width} by {die_height}")

    rings = []
    for x, y in places:
        px = margin + (x - x0) * scale
        py = margin + (y1 - y) * scale
        rings.append(f"circle {px:.1f},{py:.1f} {px + 2.5:.1f},{py:.1f}")
    command = ["convert", arguments.picture, "-fill", "none", "-stroke", "#ff00ff", "-strokewidth", "1",
               "-draw", " ".join(rings), arguments.out]
    if subprocess.run(command).returncode != 0:
        stop("convert could not draw the rings")
    print(f"mark_picture: {len(places)} cells of the ECO marked on {arguments.out}")


if __name__ == "__main__":
    main()
