#!/usr/bin/env python3
# ============================================================================
# vt_share.py    Cells by threshold flavour, per level and chip
# ============================================================================
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

parser = argparse.ArgumentParser(description="SLVT share of the cells of a top and its partitions")
parser.add_argument("netlists", nargs="+", help="the top's netlist and each partition's, in any order")
arguments = parser.parse_args()


def stop(text):
    print(f"vt_share: FAIL {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Instances by module
# ---------------------------------------------------------------------------
# Each statement that starts with two names and an opening parenthesis is an
# instance. Anything else between module and endmodule must be a declaration.
modules = {}
for path in arguments.netlists:
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    found = re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S)
    if not found:
        stop(f"no module in {path}")
    for name, body in found:
        if name in modules:
            stop(f"module {name} is defined twice")
        masters = Counter()
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                continue
            match = re.match(r"\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", statement)
            if not match:
                stop(f"{path}: module {name}: unparsed statement: {' '.join(words)[:80]}")
            masters[match.group(1)] += 1
        modules[name] = masters

instantiated = {master for masters in modules.values() for master in masters if master in modules}
tops = [name for name in modules if name not in instantiated]
if len(tops) != 1:
    stop(f"expected one top module, found {tops}")
top = tops[0]


# ---------------------------------------------------------------------------
# Counts
# ---------------------------------------------------------------------------
def own_counts(name):
    counts, physical, macros = Counter(), 0, Counter()
    for master, number in modules[name].items():
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", master)
        if master in modules:
            continue
        if not match:
            macros[master] += number
        elif PHYSICAL.match(match.group(1)):
            physical += number
        else:
            counts[FLAVOURS[match.group(2)]] += number
    return counts, physical, macros


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SLVT"] / total if total else float("nan")


def row(label, counts, physical):
    total = sum(counts.values())
    print(f"{label:<28} {counts['RVT']:>9} {counts['LVT']:>9} {counts['SLVT']:>9} {total:>9} "
          f"{share(counts):>7.2f} {physical:>9}")


print(f"{'level':<28} {'RVT':>9} {'LVT':>9} {'SLVT':>9} {'cells':>9} {'SLVT %':>7} {'physical':>9}")
chip = Counter()
chip_physical = 0
for name in sorted(modules, key=lambda name: name != top):
    counts, physical, macros = own_counts(name)
    if not counts:
        stop(f"module {name} holds no kit cell")
    copies = 1 if name == top else modules[top][name]
    if copies == 0:
        stop(f"partition {name} is not instantiated in {top}")
    row(f"{name} x{copies}", counts, physical)
    for flavour, number in counts.items():
        chip[flavour] += copies * number
    chip_physical += copies * physical
    if macros:
        print(f"{'':<28} not counted: " + ", ".join(f"{master} x{number}" for master, number in sorted(macros.items())))
row("all levels", chip, chip_physical)

# Taps, fill and decaps are left out of the share, since counting them would
# lower it
result = share(chip)
if result > SLVT_LIMIT_PCT:
    stop(f"SLVT is {result:.2f}% of all cells, above {SLVT_LIMIT_PCT:g}%")
print(f"vt_share: PASS SLVT is {result:.2f}% of all cells (limit {SLVT_LIMIT_PCT:g}%)")
