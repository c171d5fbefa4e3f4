#!/usr/bin/env python3
# ============================================================================
# mark_spares.py    Spare groups marked on a level's layout picture
# ============================================================================
"""Mark the spare groups of a level on pictures drawn by flow/picture.tcl.

The whole die gets a ring round every group. The close view shows one group,
the one nearest the die centre unless --group is given, drawn by
flow/picture.tcl over the area that the area command prints.
"""

import argparse
import math
import re
import subprocess
import sys
from pathlib import Path

COLUMNS = ["group", "instance", "master", "x", "y", "orient", "pins"]
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOSE_MARGIN_X = 1.0
CLOSE_MARGIN_Y = 0.81
RING_PAD = 6
FONT = "DejaVu-Sans"
FONT_BOLD = "DejaVu-Sans-Bold"


def stop(text):
    print(f"mark_spares: FAIL {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
def need_file(path):
    if not Path(path).is_file():
        stop(f"no file {path}")


def read_spares(path):
    need_file(path)
    header = None
    cells = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != COLUMNS:
                stop(f"{path}:{number}: header {header} is not {COLUMNS}")
            continue
        if len(fields) != len(COLUMNS):
            stop(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        match = re.fullmatch(r"g?(\d+)", row["group"])
        if not match:
            stop(f"{path}:{number}: group '{row['group']}' is not a group number")
        cells.append((int(match.group(1)), row["instance"], row["master"]))
    if not cells:
        stop(f"no spare cell listed in {path}")
    return cells


def read_def(path):
    need_file(path)
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        stop(f"no units, die area or components in {path}")
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    die_box = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
    places = {}
    pattern = r"-\s+(spare_g\d+_\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(pattern, section.group(1)):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    if not places:
        stop(f"no placed spare cell in {path}")
    return int(units.group(1)), die_box, places


def read_sizes(paths):
    sizes = {}
    for path in paths:
        need_file(path)
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        stop(f"no cell size in {' '.join(paths)}")
    return sizes


def spare_groups(arguments):
    """Group number -> list of cells (name, kind, master, box in um)."""
    listed = read_spares(arguments.spares)
    units, die, places = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    extra = sorted(set(places) - {instance for _, instance, _ in listed})
    if extra:
        stop(f"{len(extra)} spare cells of {arguments.def_file} are not in {arguments.spares} "
             f"({' '.join(extra[:3])} ...), so the two are from different runs")
    groups = {}
    for number, instance, master in listed:
        if instance not in places:
            stop(f"{instance} of {arguments.spares} is not placed in {arguments.def_file}")
        placed_master, x, y, orient = places[instance]
        if placed_master != master:
            stop(f"{instance} is {placed_master} in {arguments.def_file}, {master} in {arguments.spares}")
        if master not in sizes:
            stop(f"no size for {master} in {' '.join(arguments.lef)}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = re.sub(r"^.*spare_g\d+_", "", instance)
        box = (x / units, y / units, x / units + width, y / units + height)
        groups.setdefault(number, []).append((instance, kind, master, box))
    die_um = tuple(value / units for value in die)
    return groups, die_um


def bounds(cells):
    return (min(cell[3][0] for cell in cells), min(cell[3][1] for cell in cells),
            max(cell[3][2] for cell in cells), max(cell[3][3] for cell in cells))


def chosen_group(arguments, groups, die):
    if arguments.group is not None:
        match = re.fullmatch(r"g?(\d+)", arguments.group)
        if not match or int(match.group(1)) not in groups:
            stop(f"no spare group {arguments.group} in {arguments.spares}")
        return int(match.group(1))
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2

    def distance(number):
        x0, y0, x1, y1 = bounds(groups[number])
        return math.hypot((x0 + x1) / 2 - centre_x, (y0 + y1) / 2 - centre_y)

    return min(sorted(groups), key=distance)


def close_area(cells):
    x0, y0, x1, y1 = bounds(cells)
    return (round(x0 - CLOSE_MARGIN_X, 3), round(y0 - CLOSE_MARGIN_Y, 3),
            round(x1 + CLOSE_MARGIN_X, 3), round(y1 + CLOSE_MARGIN_Y, 3))


def picture_size(path):
    need_file(path)
    size = subprocess.run(["identify", "-format", "%w %h", path], capture_output=True, text=True)
    fields = size.stdout.split()
    if size.returncode != 0 or len(fields) != 2:
        stop(f"the picture {path} could not be measured: {size.stderr.strip()}")
    return int(fields[0]), int(fields[1])


def run_convert(command, out):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not Path(out).is_file():
        stop(f"convert could not write {out}: {result.stderr.strip()}")


def label_of(number):
    return f"{number:02d}"


# ---------------------------------------------------------------------------
# Whole die
# ---------------------------------------------------------------------------
def mark_whole(arguments):
    groups, die = spare_groups(arguments)
    width, height = picture_size(arguments.picture)

    # The picture holds the die with the same margin on every side, so its
    # scale follows from the difference of its width and height
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if abs(die_width - die_height) < 1.0:
        stop("a square die gives no scale by the equal margin rule")
    scale = (width - height) / (die_width - die_height)
    margin_x = (width - scale * die_width) / 2
    margin_y = (height - scale * die_height) / 2
    if scale <= 0 or abs(margin_x - margin_y) > 2 or not 0 <= margin_x < max(width, height) / 10:
        stop(f"{width}x{height} pixels do not hold a die of {die_width} by {die_height} um with equal margins")

    font_size = max(12, round(max(width, height) / 120))
    boxes = []
    for number in sorted(groups):
        x0, y0, x1, y1 = bounds(groups[number])
        boxes.append((number,
                      margin_x + (x0 - die[0]) * scale - RING_PAD, margin_y + (die[3] - y1) * scale - RING_PAD,
                      margin_x + (x1 - die[0]) * scale + RING_PAD, margin_y + (die[3] - y0) * scale + RING_PAD))
    rings = [f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}" for _, left, top, right, bottom in boxes]

    # Numbers go beside their ring, on the first side clear of other rings and numbers
    taken = [box[1:] for box in boxes]
    labels = []
    text_height = 1.2 * font_size
    for number, left, top, right, bottom in boxes:
        text_width = 0.7 * font_size * len(label_of(number))
        middle = (top + bottom - text_height) / 2
        places = [(right + 4, middle), (left - 4 - text_width, middle),
                  (right + 4, top - text_height), (right + 4, bottom),
                  (left - 4 - text_width, top - text_height), (left - 4 - text_width, bottom)]
        inside = [(x, y) for x, y in places
                  if 0 <= x and x + text_width <= width and 0 <= y and y + text_height <= height]
        clear = [(x, y) for x, y in inside
                 if not any(x < box[2] and box[0] < x + text_width and y < box[3] and box[1] < y + text_height
                            for box in taken)]
        x, y = (clear or inside or places)[0]
        taken.append((x, y, x + text_width, y + text_height))
        labels += ["-annotate", f"+{max(x, 0):.0f}+{max(y, 0):.0f}", label_of(number)]

    cells = sum(len(cells) for cells in groups.values())
    legend = f"{len(groups)} spare groups of {arguments.level} ({cells} cells), ringed in white and numbered"
    band = font_size * 2
    command = ["convert", arguments.picture,
               "-fill", "none", "-stroke", "black", "-strokewidth", "6", "-draw", " ".join(rings),
               "-stroke", "white", "-strokewidth", "3", "-draw", " ".join(rings),
               "-stroke", "none", "-font", FONT_BOLD, "-pointsize", str(font_size),
               "-gravity", "northwest", "-fill", "white", "-undercolor", "black", *labels,
               "-background", "black", "-gravity", "south", "-splice", f"0x{band}",
               "-font", FONT, "-annotate", f"+0+{font_size // 2}", legend,
               "-colors", str(arguments.colors),
               "-set", "comment", "Drawn by scripts/mark_spares.py on a picture by flow/picture.tcl",
               arguments.out]
    run_convert(command, arguments.out)
    print(f"mark_spares: {len(groups)} groups ringed on {arguments.out}")


# ---------------------------------------------------------------------------
# Close view
# ---------------------------------------------------------------------------
def print_area(arguments):
    groups, die = spare_groups(arguments)
    number = chosen_group(arguments, groups, die)
    print(" ".join(f"{value:.3f}" for value in close_area(groups[number])))


def mark_group(arguments):
    groups, die = spare_groups(arguments)
    number = chosen_group(arguments, groups, die)
    cells = groups[number]
    x0, y0, x1, y1 = close_area(cells)
    width, height = picture_size(arguments.picture)
    scale = width / (x1 - x0)
    if abs(height - scale * (y1 - y0)) > 2:
        stop(f"{width}x{height} pixels do not hold the area {x0} {y0} {x1} {y1} of group {label_of(number)}; "
             f"draw it with the area printed by the area command")

    outlines = []
    kinds = []
    masters = []
    font_size = max(11, round(scale * 0.045))
    for instance, kind, master, box in cells:
        left = (box[0] - x0) * scale
        right = (box[2] - x0) * scale
        top = (y1 - box[3]) * scale
        bottom = (y1 - box[1]) * scale
        outlines.append(f"rectangle {left + 1:.1f},{top + 1:.1f} {right - 1:.1f},{bottom - 1:.1f}")

        # Offsets from the picture centre, for centred text
        centre_x = (left + right) / 2 - width / 2
        centre_y = (top + bottom) / 2 - height / 2
        kinds += ["-annotate", f"{centre_x:+.0f}{centre_y - font_size * 0.6:+.0f}", kind]
        masters += ["-annotate", f"{centre_x:+.0f}{centre_y + font_size * 0.6:+.0f}", KIT_SUFFIX.sub("", master)]

    x_centre = (bounds(cells)[0] + bounds(cells)[2]) / 2
    y_centre = (bounds(cells)[1] + bounds(cells)[3]) / 2
    legend = (f"Spare group {label_of(number)} of {arguments.level} at ({x_centre:.1f}, {y_centre:.1f}) um, "
              f"{len(cells)} cells outlined in white and named by kind")
    band = font_size * 2 + 4
    command = ["convert", arguments.picture,
               "-fill", "none", "-stroke", "black", "-strokewidth", "5", "-draw", " ".join(outlines),
               "-stroke", "white", "-strokewidth", "2", "-draw", " ".join(outlines),
               "-stroke", "none", "-gravity", "center", "-fill", "white", "-undercolor", "#000000c0",
               "-font", FONT_BOLD, "-pointsize", str(font_size), *kinds,
               "-font", FONT, "-pointsize", str(round(font_size * 0.8)), *masters,
               "-pointsize", str(font_size),
               "-background", "black", "-gravity", "south", "-splice", f"0x{band}",
               "-undercolor", "none", "-font", FONT, "-annotate", f"+0+{font_size // 2 + 2}", legend,
               "-colors", str(arguments.colors),
               "-set", "comment", "Drawn by scripts/mark_spares.py on a picture by flow/picture.tcl",
               arguments.out]
    run_convert(command, arguments.out)
    print(f"mark_spares: group {label_of(number)} drawn on {arguments.out}")


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, text in (("whole", "ring every group on the whole die"),
                       ("area", "print the close view's area in um"),
                       ("group", "outline one group's cells on its close view")):
        command = commands.add_parser(name, help=text, description=text)
        command.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
        command.add_argument("--spares", required=True, help="spares.tsv of the level")
        command.add_argument("--lef", action="append", required=True,
                             help="cell LEF for the cell sizes (repeatable)")
        if name != "whole":
            command.add_argument("--group", help="group number (default: the group nearest the die centre)")
        if name != "area":
            command.add_argument("--picture", required=True, help="picture drawn by flow/picture.tcl")
            command.add_argument("--level", required=True, help="level name for the legend")
            command.add_argument("--colors", type=int, default=64, help="colours kept in the PNG (default 64)")
            command.add_argument("--out", required=True, help="marked picture")
    arguments = parser.parse_args()
    {"whole": mark_whole, "area": print_area, "group": mark_group}[arguments.command](arguments)


if __name__ == "__main__":
    main()
