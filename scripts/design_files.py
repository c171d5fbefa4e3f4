#!/usr/bin/env python3
# ============================================================================
# design_files.py    File lists of a level from its design JSON
# ============================================================================
import argparse
import glob
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("output")
parser.add_argument("--bench", action="store_true", help="RTL, models and bench, in compile order")
parser.add_argument("--models", nargs="*", default=[], help="macro models for the bench")
arguments = parser.parse_args()

design = json.load(open(arguments.design))


def expand(patterns):
    found = []
    for pattern in patterns or []:
        hits = sorted(glob.glob(pattern))
        if not hits:
            sys.exit(f"design_files.py: {arguments.design} names {pattern}, which matches no file")
        found += [hit for hit in hits if hit not in found]
    return found


files = expand(design["files"])
if arguments.bench:
    bench = design["bench"]
    model = [design["model"]] if str(design.get("model") or "").endswith(".sv") else []
    folders = list(dict.fromkeys((design.get("inc") or []) + (bench.get("inc") or [])))
    ordered = expand(model) + expand(arguments.models) + files + expand(bench["files"])
    files = [f"+incdir+{folder}" for folder in folders] + list(dict.fromkeys(ordered))

# Rewritten only when the list changes, so that make sees content, not dates
text = "".join(f"{name}\n" for name in files)
if not os.path.exists(arguments.output) or open(arguments.output).read() != text:
    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as stream:
        stream.write(text)
