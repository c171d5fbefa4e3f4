#!/usr/bin/env python3
# ============================================================================
# frozen.py    Exceptions of the ECO's frozen start
# ============================================================================
"""Compare the ECO's final DEF with its start and write the [frozen] exceptions.

The exceptions are the cells that the changed cones replace, the new
registers (new sinks of the clock tree) and every start cell that the ECO
moved. The list replaces the lines between 'except = [' and ']' in the
sign-off configuration, and a summary goes to standard output. With
--check the configuration is only compared, and a difference fails.
"""

import argparse
import json
import re
import sys
from pathlib import Path

NUMBER_WORDS = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten",
                "eleven", "twelve")


def reason(registers):
    parts = ["replace the logic of the changed registers' cones (eco/cones.py)"]
    if registers:
        count = NUMBER_WORDS[registers] if registers < len(NUMBER_WORDS) else f"{registers:,}"
        flops = "flop (a new sink" if registers == 1 else "flops (new sinks"
        parts.append(f"are the {count} new scan {flops} of the clock tree)")
    parts.append("are start cells that the ECO's placement moved")
    return "the cells listed " + ", ".join(parts[:-1]) + ", or " + parts[-1]


def stop(text):
    print(f"frozen: FAIL {text}")
    sys.exit(1)


def components(path):
    text = Path(path).read_text()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        stop(f"no COMPONENTS section in {path}")
    cells = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^;]*?)?);", text[start:end]):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name.replace("\\", "")] = (master, place.groups() if place else None)
    if not cells:
        stop(f"no component read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--final", required=True, help="DEF of the ECO's final database")
    parser.add_argument("--cones", required=True, help="cones.json written by eco/cones.py")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] table")
    parser.add_argument("--check", action="store_true", help="compare only, and fail on a difference")
    arguments = parser.parse_args()
    for path in (arguments.start, arguments.final, arguments.cones, arguments.config):
        if not Path(path).is_file():
            stop(f"no file {path}")

    start = components(arguments.start)
    final = components(arguments.final)
    cones = json.loads(Path(arguments.cones).read_text())
    replaced = {name.replace("\\", "") for name in cones["removed_cells"]}
    registers = {name.replace("\\", "") for name in cones["added_registers"]}

    groups = {"replaced": [], "registers": [], "moved": [], "fill": [], "other": []}
    for name, (master, place) in sorted(start.items()):
        if name not in final:
            if name in replaced:
                groups["replaced"].append(name)
            elif master.startswith("FILLER"):
                groups["fill"].append(name)
            else:
                groups["other"].append(name)
        elif final[name][1] != place or final[name][0] != master and master.startswith("FILLER"):
            if master.startswith("FILLER"):
                groups["fill"].append(name)
            else:
                groups["moved"].append(name)
    missing = sorted(replaced - set(groups["replaced"]))
    if missing:
        stop(f"{len(missing)} cells that the cones replace are still in the final DEF, first {missing[0]}")
    for name in sorted(registers):
        if name not in final:
            stop(f"new register {name} is not in the final DEF")
        groups["registers"].append(name)
    if groups["other"]:
        stop(f"{len(groups['other'])} start cells are gone that no cone replaced, first {groups['other'][0]}")

    added = sorted(set(final) - set(start))
    added_logic = [n for n in added if not final[n][0].startswith("FILLER")]
    print(f"frozen: {len(groups['replaced'])} cells replaced by the cones, {len(groups['registers'])} new registers, "
          f"{len(groups['moved'])} start cells moved, {len(groups['fill'])} fill cells moved or taken out; "
          f"{len(added_logic)} cells added besides fill")

    lines = []
    titles = {
        "replaced": "Cells that the changed cones replace",
        "registers": "New registers, new sinks of the clock tree",
        "moved": "Start cells that the ECO's placement moved",
    }
    # Fill is not a frozen cell: sign-off counts no change of it
    for group in ("replaced", "registers", "moved"):
        if not groups[group]:
            continue
        lines.append(f"    # {titles[group]} ({len(groups[group])})")
        for name in groups[group]:
            lines.append(f"    {json.dumps(name)},")
    block = "\n".join(lines)

    config = Path(arguments.config).read_text()
    pattern = re.compile(r"(\[frozen\].*?\nreason = )\"[^\"]*\"(\nexcept = \[\n).*?(\n\])", re.S)
    if not pattern.search(config):
        stop(f"no [frozen] table with reason and except in {arguments.config}")
    written = pattern.sub(lambda m: m.group(1) + json.dumps(reason(len(groups["registers"]))) + m.group(2)
                          + "# Written by eco/frozen.py\n" + block + m.group(3), config, count=1)
    if arguments.check:
        if written != config:
            stop(f"the [frozen] exceptions in {arguments.config} differ from this layout's")
        print("frozen: the configuration's exceptions match this layout")
        return
    Path(arguments.config).write_text(written)


if __name__ == "__main__":
    main()
