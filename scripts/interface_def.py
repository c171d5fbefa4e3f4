#!/usr/bin/env python3
# ============================================================================
# interface_def.py    Die area, rows, tracks and pins of a DEF
# ============================================================================
import argparse
import sys

KEPT = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS"}
DROPPED = {"GCELLGRID", "HISTORY", "TECHNOLOGY", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}
DROPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS",
                    "COMPONENTS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
                    "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
REQUIRED = ["VERSION", "DESIGN", "UNITS", "DIEAREA", "ROW"]
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
SHAPES = {"LAYER", "POLYGON", "VIA"}


class DefError(Exception):
    pass


def ends_statement(line):
    tokens = line.split()
    return bool(tokens) and tokens[-1] == ";"


# Pin checks
def check_pin(lines, number):
    joined = " ".join(" ".join(lines).split())
    tokens = joined.split()
    name = tokens[1] if len(tokens) > 1 else f"number {number}"
    for key in ("NET", "DIRECTION", "USE"):
        if "+ " + key + " " not in joined:
            raise DefError(f"pin {name} has no {key}")

    # Each port needs its own shape and place
    parts = joined.split("+ PORT")
    ports = parts[1:] if len(parts) > 1 else parts
    for port in ports:
        words = set(port.split())
        if not words & SHAPES:
            raise DefError(f"pin {name} has a port without a layer shape")
        if not words & PLACEMENTS:
            raise DefError(f"pin {name} has a port without placement status and location")
    return name


def read_def(path, macros=()):
    try:
        handle = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")

    output = []
    seen = {}
    pins_declared = None
    pins = []
    finished = False
    kept_components = []
    component = []
    with handle:
        statement = []
        section = None
        pin = []
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            stripped = text.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()

            # Macros
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                component.append(text)
                if ends_statement(stripped):
                    first = component[0].split()
                    if len(first) < 3 or first[0] != "-":
                        raise DefError(f"line {number}: unreadable component: {component[0].strip()[:60]}")
                    if first[2] in macros:
                        kept_components.append(component)
                    component = []
                continue

            # Skipped sections
            if section is not None and section != "PINS":
                if words[:2] == ["END", section]:
                    section = None
                continue

            # Pins
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    if pin:
                        raise DefError(f"line {number}: pin statement not closed before END PINS")
                    output.append(text)
                    section = None
                    continue
                if not pin and words[0] != "-":
                    raise DefError(f"line {number}: unexpected text in PINS: {stripped[:60]}")
                pin.append(text)
                if ends_statement(stripped):
                    pins.append(check_pin(pin, len(pins) + 1))
                    output.extend(pin)
                    pin = []
                continue

            # Top-level statements
            statement.append(text)
            if not ends_statement(stripped) and words[:2] != ["END", "DESIGN"]:
                continue
            keyword = statement[0].split()[0]
            lines = statement
            statement = []
            if keyword == "END":
                finished = True
                break
            if keyword in KEPT:
                seen[keyword] = seen.get(keyword, 0) + 1
                output.extend(lines)
            elif keyword == "COMPONENTS" and macros:
                section = "COMPONENTS"
            elif keyword == "PINS":
                if kept_components:
                    output.append(f"COMPONENTS {len(kept_components)} ;")
                    for entry in kept_components:
                        output.extend(entry)
                    output.append("END COMPONENTS")
                if pins_declared is not None:
                    raise DefError(f"line {number}: a second PINS section")
                try:
                    pins_declared = int(lines[0].split()[1])
                except (IndexError, ValueError):
                    raise DefError(f"line {number}: unreadable PINS count")
                output.extend(lines)
                section = "PINS"
            elif keyword in DROPPED_SECTIONS:
                section = keyword
            elif keyword not in DROPPED:
                raise DefError(f"line {number}: unknown statement {keyword}")

    # Completeness
    if not finished:
        raise DefError("no END DESIGN: the file is cut off")
    for keyword in REQUIRED:
        if keyword not in seen:
            raise DefError(f"no {keyword}")
    if seen["DIEAREA"] != 1:
        raise DefError(f"{seen['DIEAREA']} DIEAREA statements")
    if pins_declared is None or not pins:
        raise DefError("no pins")
    if len(pins) != pins_declared:
        raise DefError(f"PINS declares {pins_declared} pins, the section holds {len(pins)}")
    if len(set(pins)) != len(pins):
        raise DefError("a pin name appears twice")
    missing = set(macros) - {entry[0].split()[2] for entry in kept_components}
    if missing:
        raise DefError(f"no component of {', '.join(sorted(missing))} before PINS")
    output.append("END DESIGN")
    return output, seen, len(pins), len(kept_components)


def main():
    parser = argparse.ArgumentParser(description="Write the interface of a DEF: die area, rows, tracks and pins.")
    parser.add_argument("source", help="full DEF of a layout")
    parser.add_argument("output", help="interface DEF to write")
    parser.add_argument("--source-name", required=True,
                        help="layout that the source DEF holds, written into the header")
    parser.add_argument("--macros", nargs="*", default=[],
                        help="masters of the fixed macros or partitions kept in place")
    arguments = parser.parse_args()

    try:
        lines, seen, pin_count, macro_count = read_def(arguments.source, set(arguments.macros))
    except UnicodeDecodeError as error:
        print(f"interface_def: FAIL {arguments.source}: not ASCII text ({error.reason})", file=sys.stderr)
        return 1
    except DefError as error:
        print(f"interface_def: FAIL {arguments.source}: {error}", file=sys.stderr)
        return 1

    header = [
        f"# Written by scripts/interface_def.py from {arguments.source_name}",
        "# Interface only: die area, rows, tracks and pins, with no cells or wires",
    ]
    if macro_count:
        header[1] = ("# Interface: die area, rows, tracks, pins and the fixed macros, with no standard "
                     "cells or wires")
    with open(arguments.output, "w", encoding="ascii") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"interface_def: {arguments.output}: {seen['ROW']} rows, {seen.get('TRACKS', 0)} tracks, "
          f"{pin_count} pins, {macro_count} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
