#!/usr/bin/env python3
# ============================================================================
# ir_sum.py    Static IR drop summed over the top and a partition
# ============================================================================
import argparse
import json
import re
import sys

SUM_LIMIT_PCT = 2.0
TOP = "ifi_top"
PARTITIONS = ["counter_bank", "link_slice"]

parser = argparse.ArgumentParser(description="worst drop of each rail at the top plus the worst partition's")
parser.add_argument("--root", default="build/signoff", help="folder holding NAME/report.json of each level")
arguments = parser.parse_args()


def stop(text):
    print(f"ir_sum: FAIL {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Drops by level and rail
# ---------------------------------------------------------------------------
# The sign-off report gives one item per supply net, named drop/NET, whose
# text starts with the drop in percent of the supply
def drops(level):
    path = f"{arguments.root}/{level}/report.json"
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if report.get("top") != level:
        stop(f"{path} is the report of {report.get('top')!r}, not {level}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        stop(f"{path} has no IR result (status {check and check.get('status')!r})")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"([-+0-9.eE]+) % \(at most", item.get("text", ""))
        if not match:
            stop(f"{path}: {item.get('name')}: unparsed text {item.get('text')!r}")
        found[item["name"][len("drop/"):]] = float(match.group(1))
    if not found:
        stop(f"{path} gives no drop for any supply net")
    return found


top = drops(TOP)
partitions = {level: drops(level) for level in PARTITIONS}

partition_rails = set().union(*(set(found) for found in partitions.values()))
for level, found in partitions.items():
    if set(found) != partition_rails:
        stop(f"{level} reports {sorted(found)}, the partitions together {sorted(partition_rails)}")
if not partition_rails <= set(top):
    stop(f"the partitions' rails {sorted(partition_rails - set(top))} have no drop at the top")

# ---------------------------------------------------------------------------
# Sums
# ---------------------------------------------------------------------------
# A rail that only the top carries (the PLL's) is summed alone
print(f"{'rail':<12} {'top %':>8} {'partition %':>12} {'worst partition':<16} {'sum %':>8}")
misses = 0
for rail in sorted(top):
    worst_level, worst = "", 0.0
    for level, found in partitions.items():
        if rail in found and found[rail] >= worst:
            worst_level, worst = level, found[rail]
    total = top[rail] + worst
    verdict = "ok" if total <= SUM_LIMIT_PCT else "MISS"
    misses += verdict == "MISS"
    print(f"{rail:<12} {top[rail]:>8.3f} {worst:>12.3f} {worst_level or '-':<16} {total:>8.3f}  {verdict}")

if misses:
    stop(f"{misses} rails drop more than {SUM_LIMIT_PCT:g}% across the levels")
print(f"ir_sum: PASS every rail within {SUM_LIMIT_PCT:g}% across the levels")
