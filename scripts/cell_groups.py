#!/usr/bin/env python3
# ============================================================================
# cell_groups.py    Placed cells by level and group
# ============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict

KIT_CELL = re.compile(r"^([A-Z]+[A-Z0-9]*?)(x\w*)?_ASAP7_75t_(R|L|SL)$")
# Assignments are refused, since the trace of hold paths follows cell pins only
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
SRAM_MASTERS = re.compile(r"^(fakeram7_|fakeregfile_)")
PLL_MASTERS = {"fabric_pll"}
REGISTERS = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
BUFFERS = re.compile(r"^(BUF|HB)")
PHYSICAL = {"TAPCELL", "FILLER", "DECAP"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# The specification's planned cells per copy
PLANNED = {"ifi_top": 11000, "counter_bank": 23000, "link_slice": 19000}

GROUPS = ["logic", "registers", "port buffers", "clock tree", "hold buffers", "repair buffers", "spares",
          "unclassified"]

# Names that the layout steps give the cells they insert. Synthesis names its
# own cells _N_ or after the RTL's registers and hierarchy.
INSERTED = [
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(clkbuf_|clkload\d|clone_\d+_|clkbuf_memory_|scan_clock_buffer_|scan_balance_buffer_|"
                r"clock_target_)"),
     "clock tree"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^spare_g\d+_[a-z0-9]+$"), "spares"),
    (re.compile(r"^(load_slew|max_length|max_cap|fanout|rebuffer|split|wire|gate_clone|sizeup)\d+$"),
     "repair buffers"),
    # Timing repair rebuilds some cones of logic, which keep their function
    (re.compile(r"^remap\d+$"), "logic"),
    # Cells that release 1.2's ECO carries from the patched netlist, and its
    # inverters on complements (eco/cones.py)
    (re.compile(r"^eco12_(\d+|inv\d+|[A-Za-z0-9_]+)$"), "logic"),
]
SYNTHESIS_NAME = re.compile(r"^_\d+_$|[.$\[]")

parser = argparse.ArgumentParser(description="Cells of a top and its partitions by level and group")
parser.add_argument("netlists", nargs="+", help="the top's final netlist and each partition's, in any order")
parser.add_argument("--run", default="", help="run or build named in the tables' captions")
parser.add_argument("--synthesized", nargs="*", default=[], metavar="NETLIST",
                    help="each level's synthesized netlist, for the synthesized column")
parser.add_argument("--number", type=int, help="number of the first table")
parser.add_argument("--stages", nargs="*", default=[], metavar="DEF",
                    help="a level's stage databases as DEF, in flow order, to date its hold buffers")
parser.add_argument("--unclassified-limit", type=int, default=0,
                    help="cells of no known group allowed in any level (default 0)")
arguments = parser.parse_args()


def stop(text):
    print(f"cell_groups: FAIL {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[\w$]+)"
INSTANCE = re.compile(rf"\s*(\w+)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)")


def clean(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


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
        instances, inputs = [], set()
        for statement in body.split(";")[1:]:
            words = statement.split()
            if not words:
                continue
            if words[0] in KEYWORDS:
                if words[0] == "input":
                    inputs.update(word.strip(",") for word in words[1:] if not word.startswith("["))
                continue
            match = INSTANCE.match(statement)
            if not match:
                stop(f"{path}: module {name}: unparsed statement: {' '.join(words)[:80]}")
            pins = {}
            for pin, nets in CONNECTION.findall(match.group(3)):
                bits = [clean(net) for net in nets.strip("{}").split(",") if net.strip()]
                if len(bits) == 1 and not nets.startswith("{"):
                    pins[pin] = bits[0]
                else:
                    pins.update((f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits))
            instances.append((match.group(1), clean(match.group(2)), pins))
        modules[name] = (instances, inputs)

instantiated = {master for instances, _ in modules.values() for master, _, _ in instances if master in modules}
tops = [name for name in modules if name not in instantiated]
if len(tops) != 1:
    stop(f"expected one top module, found {tops}")
top = tops[0]


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
def group_of(instance, function):
    for pattern, group in INSERTED:
        if pattern.match(instance):
            return group
    if not SYNTHESIS_NAME.search(instance):
        return "unclassified"
    return "registers" if REGISTERS.match(function) else "logic"


def port_group(net):
    return re.sub(r"\d+", "*", re.sub(r"\[\d+\]$", "", net))


def hold_sources(instances, inputs):
    # Pins of macros and partitions have no direction here, so such a pin
    # is taken to drive any net that no kit cell drives
    drivers, loads, blocks = {}, defaultdict(list), {}
    for master, instance, pins in instances:
        for pin, net in pins.items():
            if not KIT_CELL.match(master):
                blocks[net] = (master, instance)
                loads[net].append((master, instance))
            elif pin in OUTPUT_PINS:
                drivers[net] = (master, instance)
            else:
                loads[net].append((master, instance))
    for net, block in blocks.items():
        drivers.setdefault(net, block)

    def is_buffer(master):
        match = KIT_CELL.match(master)
        return bool(match and BUFFERS.match(match.group(1)))

    def start(net):
        for _ in range(200):
            if net not in drivers:
                base = re.sub(r"\[\d+\]$", "", net)
                return f"port {port_group(net)}" if base in inputs else "undriven"
            master, instance = drivers[net]
            if not is_buffer(master):
                return describe(master, instance)
            net = pins_of[instance]["A"]
        stop(f"buffer chain from {net} does not end")

    def end(net):
        for _ in range(200):
            sinks = loads.get(net, [])
            if len(sinks) != 1 or not is_buffer(sinks[0][0]):
                if not sinks:
                    return f"port {port_group(net)}"
                return describe(*sinks[0]) + (f" and {len(sinks) - 1} more" if len(sinks) > 1 else "")
            net = pins_of[sinks[0][1]]["Y"]
        stop(f"buffer chain to {net} does not end")

    def describe(master, instance):
        match = KIT_CELL.match(master)
        if not match:
            kind = "partition" if master in modules else "SRAM"
            return f"{kind} {re.sub(r'[0-9]+', '*', instance)}"
        kind = "register" if REGISTERS.match(match.group(1)) else "logic"
        scope = re.split(r"[.\[$]", instance)[0]
        return kind if re.match(r"^_\d+_$", scope) else f"{kind} {re.sub(r'[0-9]+', '*', scope)}"

    # Each hold buffer is traced back through buffers to the port or cell
    # that launches its path, and forward to the cell that captures it
    pins_of = {instance: pins for _, instance, pins in instances}
    paths = {}
    for master, instance, pins in instances:
        if group_of(instance, "") == "hold buffers":
            paths[instance] = (start(pins["A"]), end(pins["Y"]))
    return paths


def shown_paths(holds):
    counts = Counter(holds.values())
    total = sum(counts.values())
    return [path for path, number in counts.most_common() if number * 100 >= total or number >= 50]


levels = {}
for name in sorted(modules, key=lambda name: name != top):
    instances, inputs = modules[name]
    counts, physical, srams, plls = Counter(), Counter(), Counter(), 0
    for master, instance, pins in instances:
        if master in modules:
            continue
        match = KIT_CELL.match(master)
        if match is None:
            if SRAM_MASTERS.match(master):
                srams[master] += 1
            elif master in PLL_MASTERS:
                plls += 1
            else:
                stop(f"module {name}: {instance} is of {master}, which is no kit cell, memory or netlist given")
            continue
        function = match.group(1)
        if function in PHYSICAL:
            physical["taps and endcaps" if function == "TAPCELL" else "fill and decaps"] += 1
            continue
        counts[group_of(instance, function)] += 1
    copies = 1 if name == top else sum(1 for master, _, _ in modules[top][0] if master == name)
    if copies == 0:
        stop(f"partition {name} is not instantiated in {top}")
    if not counts:
        stop(f"module {name} holds no kit cell")
    if counts["unclassified"] > arguments.unclassified_limit:
        names = Counter(re.sub(r"\d+", "N", instance) for master, instance, _ in instances
                        if KIT_CELL.match(master) and KIT_CELL.match(master).group(1) not in PHYSICAL
                        and group_of(instance, KIT_CELL.match(master).group(1)) == "unclassified")
        stop(f"module {name}: {counts['unclassified']} cells of no known group (limit "
             f"{arguments.unclassified_limit}), by name: "
             + ", ".join(f"{pattern} x{number}" for pattern, number in names.most_common(8)))
    levels[name] = dict(counts=counts, physical=physical, srams=srams, plls=plls, copies=copies,
                        holds=hold_sources(instances, inputs))


# ---------------------------------------------------------------------------
# Synthesized netlists
# ---------------------------------------------------------------------------
synthesized = {}
for path in arguments.synthesized:
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", body, re.M)
        if name in levels:
            synthesized[name] = len(cells)
missing = [name for name in levels if arguments.synthesized and name not in synthesized]
if missing:
    stop(f"no synthesized netlist of {', '.join(missing)}")


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------
number = arguments.number


def table(header, rows, caption):
    global number
    if number is not None:
        caption = f"Table {number}. {caption}"
        number += 1
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(str(cell).rjust(width) if re.fullmatch(r"[\d,]+", str(cell)) else str(cell).ljust(width)
                        for cell, width in zip(cells, widths)).rstrip()

    print(f".. table:: {caption}\n")
    for text in [rule, line(header), rule, *map(line, rows), rule]:
        print("   " + text)
    print()


source = f" ({arguments.run})" if arguments.run else ""
shown = [group for group in GROUPS if group != "unclassified" or any(
    level["counts"]["unclassified"] for level in levels.values())]
chip = Counter()
rows = []
planned, synthesis = 0, 0
for name, level in levels.items():
    counts, copies = level["counts"], level["copies"]
    sizes = [f"{PLANNED[name]:,}" if name in PLANNED else "", f"{synthesized[name]:,}" if synthesized else ""]
    rows.append([name, str(copies), *sizes, *(f"{counts[group]:,}" for group in shown),
                 f"{sum(counts.values()):,}"])
    for group in shown:
        chip[group] += copies * counts[group]
    planned += copies * PLANNED.get(name, 0)
    synthesis += copies * synthesized.get(name, 0)
rows.append(["All levels", str(sum(level["copies"] for level in levels.values())),
             f"{planned:,}", f"{synthesis:,}" if synthesized else "",
             *(f"{chip[group]:,}" for group in shown), f"{sum(chip.values()):,}"])
header = ["Level", "Copies", "Planned", "Synthesized", *(group.capitalize() for group in shown), "Placed"]
table(header, rows, f"Levels and placed cells{source}")

rows = []
for name, level in levels.items():
    memories = ", ".join(f"{number} x {master}" for master, number in sorted(level["srams"].items()))
    if level["plls"]:
        memories = ", ".join(filter(None, [memories, f"{level['plls']} x PLL"]))
    rows.append([f"{name} x{level['copies']}", f"{level['physical']['taps and endcaps']:,}",
                 f"{level['physical']['fill and decaps']:,}", memories or "none"])
table(["Level", "Taps and endcaps", "Fill and decaps", "Macros"], rows, f"Cells left out of the count{source}")

rows = []
for name, level in levels.items():
    counts = Counter(level["holds"].values())
    shown = shown_paths(level["holds"])
    for start, end in shown:
        rows.append([name, start, end, f"{counts[(start, end)]:,}"])
    rest = sum(number for path, number in counts.items() if path not in shown)
    if rest:
        rows.append([name, "other starts", "", f"{rest:,}"])
table(["Level", "Launched by", "Captured by", "Hold buffers"], rows, f"Hold buffers by path{source}")


# ---------------------------------------------------------------------------
# Hold buffers by stage
# ---------------------------------------------------------------------------
# A hold buffer dates from the first stage database that holds it
stages = defaultdict(list)
for path in arguments.stages:
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) not in levels:
        stop(f"{path} names no level of the netlists given")
    label = re.sub(r"\.def$", "", path.split("/")[-1])
    stages[design.group(1)].append((label, set(re.findall(r"^\s*-\s+(hold\d+)\s", text, re.M))))

for name, dated in stages.items():
    holds = levels[name]["holds"]
    first = {}
    for label, found in dated:
        for instance in found:
            first.setdefault(instance, label)
    undated = [instance for instance in holds if instance not in first]
    if undated:
        stop(f"{name}: {len(undated)} hold buffers in no stage given, such as {undated[0]}")
    labels = [label for label, _ in dated]
    counts = Counter((holds[instance], first[instance]) for instance in holds)
    shown = shown_paths(holds)
    rows = []
    others = set(holds.values()) - set(shown)
    for keys, title in [([path], " ".join(path[0].split()[1:])) for path in shown] + [(others, "other starts")]:
        numbers = [sum(counts[(key, label)] for key in keys) for label in labels]
        if sum(numbers):
            rows.append([title, *(f"{number:,}" for number in numbers)])
    table(["Launched by", *labels], rows, f"Hold buffers of {name} by stage{source}")

print(f"cell_groups: PASS {sum(chip.values()):,} cells in all levels, "
      f"{sum(level['counts']['unclassified'] for level in levels.values())} of no known group")
