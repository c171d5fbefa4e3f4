#!/usr/bin/env python3
# ============================================================================
# spare_check.py    Spare cells of a level against their list
# ============================================================================
import argparse
import os
import sys
import time
from collections import Counter, defaultdict
from types import SimpleNamespace

COLUMNS = ["group", "instance", "master", "x", "y", "orient", "pins"]
KIT_SUFFIXES = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
REGISTERS = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")
PLACEMENT = ("PLACED", "FIXED", "COVER")
ROTATED = {"E", "W", "FE", "FW"}
SHOWN_DIFFERENCES = 20
BINS = [(10.0, "0-10"), (20.0, "10-20"), (30.0, "20-30"), (float("inf"), "over 30")]

# One group: lo and hi stand for the group's own tie nets
GROUP_CELLS = [
    ("inv0",  "INVx1_ASAP7_75t_R",   "A=lo Y=-"),
    ("inv1",  "INVx1_ASAP7_75t_R",   "A=lo Y=-"),
    ("nand0", "NAND2x1_ASAP7_75t_R", "A=lo B=lo Y=-"),
    ("nand1", "NAND2x1_ASAP7_75t_R", "A=lo B=lo Y=-"),
    ("nor0",  "NOR2x1_ASAP7_75t_R",  "A=lo B=lo Y=-"),
    ("nor1",  "NOR2x1_ASAP7_75t_R",  "A=lo B=lo Y=-"),
    ("aoi22", "AOI22x1_ASAP7_75t_R", "A1=lo A2=lo B1=lo B2=lo Y=-"),
    ("oai22", "OAI22x1_ASAP7_75t_R", "A1=lo A2=lo B1=lo B2=lo Y=-"),
    ("xor2",  "XOR2x1_ASAP7_75t_R",  "A=lo B=lo Y=-"),
    ("buf",   "BUFx2_ASAP7_75t_R",   "A=lo Y=-"),
    ("delay", "HB1xp67_ASAP7_75t_R", "A=lo Y=-"),
    ("flop",  "SDFHx1_ASAP7_75t_R",  "CLK=@clock D=lo SE=lo SI=lo QN=-"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", "H=hi"),
    ("tielo", "TIELOx1_ASAP7_75t_R", "L=lo"),
]

parser = argparse.ArgumentParser(description="spare cells of a final DEF against the list written at insertion")
parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
parser.add_argument("--list", required=True, help="spares.tsv written when the spares were inserted")
parser.add_argument("--radius", type=float, required=True,
                    help="largest distance in um from a register to a whole group")
parser.add_argument("--min-share", type=float, required=True, help="fewest spares in percent of standard cells")
parser.add_argument("--max-share", type=float, required=True, help="most spares in percent of standard cells")
parser.add_argument("--min-groups", type=int, required=True, help="fewest whole groups")
parser.add_argument("--out", required=True, help="report file")
parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                    help="ASAP7 platform folder holding lef/")
arguments = parser.parse_args()

report = []
level = os.path.basename(os.path.dirname(os.path.abspath(arguments.def_path)))


def say(text=""):
    print(text)
    report.append(text)


def finish(reasons, summary=""):
    if reasons:
        say(f"spare_check: FAIL {level} " + "; ".join(reasons))
    else:
        say(f"spare_check: PASS {level} {summary}")
    try:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as stream:
            stream.write("\n".join(report) + "\n")
    except OSError as error:
        print(f"spare_check: FAIL {level} cannot write {arguments.out}: {error}")
        sys.exit(1)
    sys.exit(1 if reasons else 0)


def stop(text):
    finish([text])


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(f"{value!s:<{width}}" if column == 0 else f"{value!s:>{width}}"
                         for column, (value, width) in enumerate(zip(row, widths)))

    say(f"  {line(header)}".rstrip())
    say("  " + "  ".join("-" * width for width in widths))
    for row in rows:
        say(f"  {line(row)}".rstrip())


# ---------------------------------------------------------------------------
# Spare list
# ---------------------------------------------------------------------------
# The flow writes the group column as gNN; a bare NN is taken as well
def read_list(path):
    rows, header = {}, None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\r\n")
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in text.split("\t")]
        if header is None:
            header = fields
            if header != COLUMNS:
                raise ValueError(f"list header is {' '.join(fields)!r}, not {' '.join(COLUMNS)!r}")
            continue
        if len(fields) != len(COLUMNS):
            raise ValueError(f"list line {number} has {len(fields)} fields, not {len(COLUMNS)}")
        group, instance, master, x, y, orient, pin_text = fields
        digits = group[1:] if group.startswith("g") else group
        if not (len(digits) >= 2 and digits.isdigit()) or not x.lstrip("-").isdigit() \
                or not y.lstrip("-").isdigit() or not instance or not master or not orient:
            raise ValueError(f"list line {number} is unparsed: {text[:80]!r}")
        pins = {}
        for item in pin_text.split():
            pin, separator, net = item.partition("=")
            if not separator or not pin or not net or pin in pins:
                raise ValueError(f"list line {number}: unparsed pin {item!r}")
            pins[pin] = net
        if instance in rows:
            raise ValueError(f"list line {number}: {instance} is listed twice")
        rows[instance] = {"group": digits, "master": master, "x": int(x), "y": int(y), "orient": orient,
                          "pins": pins, "line": number}
    return rows


listed, list_reasons = {}, []
if not os.path.isfile(arguments.list):
    list_reasons.append(f"no spares list {arguments.list}")
else:
    try:
        listed = read_list(arguments.list)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        stop(f"cannot read {arguments.list}: {error}")
    if not listed:
        list_reasons.append(f"spares list {arguments.list} is empty")


# ---------------------------------------------------------------------------
# Kit cell sizes
# ---------------------------------------------------------------------------
sizes = {}
for flavour in ("R", "L", "SL"):
    path = f"{arguments.platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef"
    macro, found = None, 0
    try:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and macro and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
                found += 1
                macro = None
    except (OSError, ValueError) as error:
        stop(f"cannot read {path}: {error}")
    if not found:
        stop(f"no MACRO SIZE in {path}")


# ---------------------------------------------------------------------------
# Final DEF
# ---------------------------------------------------------------------------
# Only what the check needs is kept: spares, registers and the nets on
# spare pins, so that a top of half a million cells stays small
if not os.path.isfile(arguments.def_path):
    finish(list_reasons + [f"no DEF {arguments.def_path}"])

spare_names = set(listed)
spare_nets = {net for row in listed.values() for net in row["pins"].values() if net not in ("-", "@clock")}


def place_of(words, text):
    # Placement usually ends the line and is looked for there first
    index = len(words) - 7
    if index < 3 or words[index] not in PLACEMENT:
        index = next((index for index in range(3, len(words) - 5) if words[index] in PLACEMENT), None)
        if index is None:
            return None
    if words[index - 1] != "+" or words[index + 1] != "(" or words[index + 4] != ")":
        stop(f"unparsed component: {text[:80]!r}")
    return int(words[index + 2]), int(words[index + 3]), words[index + 5]


def read_def(path):
    layout = SimpleNamespace(design=None, units=None, die=None, declared={}, statements=Counter(), spares={},
                             registers=[], standard_cells=0, unplaced=[], unplaced_registers=[],
                             spare_pins=defaultdict(dict), net_members=defaultdict(set), clock_nets=set(),
                             repeated_pins=[])
    spares, registers, unplaced = layout.spares, layout.registers, layout.unplaced
    spare_pins, net_members, clock_nets = layout.spare_pins, layout.net_members, layout.clock_nets
    standard_cells = components = nets = 0

    def component(text):
        nonlocal standard_cells, components
        words = text.split()
        if len(words) < 4 or words[0] != "-" or words[-1] != ";":
            stop(f"unparsed component: {text[:80]!r}")
        components += 1
        name, master = words[1], words[2]
        spare = name in spare_names or name.startswith("spare_")
        if not spare and (master.startswith(PHYSICAL) or name.startswith(PHYSICAL)):
            return
        place = place_of(words, text)
        if spare:
            spares[name] = (master, place)
        if place is None:
            unplaced.append(name)
            if master.startswith(REGISTERS) and not spare:
                layout.unplaced_registers.append(name)
            return
        if master.endswith(KIT_SUFFIXES):
            standard_cells += 1
        if master.startswith(REGISTERS) and not spare:
            registers.append((name, master) + place)

    def connections(words, start, net):
        # True while the net's pin list goes on to the next line
        index, count = start, len(words)
        while index < count:
            word = words[index]
            if word == "(":
                try:
                    end = words.index(")", index)
                except ValueError:
                    end = index
                if end < index + 3:
                    stop(f"unparsed connection on net {net}: {' '.join(words[index:index + 4])}")
                instance, pin = words[index + 1], words[index + 2]
                if instance in spare_names or instance.startswith("spare_"):
                    if pin in spare_pins[instance]:
                        layout.repeated_pins.append((instance, pin))
                    spare_pins[instance][pin] = net
                if net in spare_nets:
                    net_members[net].add((instance, pin))
                index = end + 1
            elif word == "+" or word == ";":
                return False
            else:
                stop(f"unparsed token {word!r} on net {net}")
        return True

    def use_clock(words, net):
        for index in range(len(words) - 1):
            if words[index] == "USE" and words[index + 1] == "CLOCK":
                clock_nets.add(net)

    section, pending, net, in_pins = None, "", None, False
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    nets += 1
                    in_pins = connections(words, 2, net)
                    if "USE" in stripped:
                        use_clock(words, net)
                elif in_pins:
                    words = stripped.split()
                    in_pins = connections(words, 0, net)
                    if "USE" in stripped:
                        use_clock(words, net)
                elif "USE" in stripped:
                    use_clock(stripped.split(), net)
                elif stripped.startswith("END NETS"):
                    section = None
            elif section == "COMPONENTS":
                if not pending and stripped.startswith("- ") and stripped.endswith(";"):
                    component(stripped)
                elif stripped.startswith("END COMPONENTS"):
                    if pending:
                        stop(f"unterminated component: {pending[:80]!r}")
                    section = None
                elif stripped:
                    pending = f"{pending} {stripped}" if pending else stripped
                    if not pending.startswith("- "):
                        stop(f"unparsed line in COMPONENTS: {stripped[:80]!r}")
                    if pending.endswith(";"):
                        component(pending)
                        pending = ""
            elif stripped.startswith(("COMPONENTS ", "NETS ")):
                words = stripped.split()
                section = words[0]
                layout.declared[section] = int(words[1])
            elif stripped.startswith("DESIGN "):
                layout.design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                words = stripped.split()
                layout.die = [(int(words[index + 1]), int(words[index + 2]))
                              for index in range(len(words)) if words[index] == "("]
    layout.standard_cells = standard_cells
    layout.statements.update(COMPONENTS=components, NETS=nets)
    return layout


started = time.monotonic()
try:
    layout = read_def(arguments.def_path)
except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
    finish(list_reasons + [f"cannot read {arguments.def_path}: {error}"])
parse_seconds = time.monotonic() - started
design, units, die = layout.design, layout.units, layout.die
declared, statements = layout.declared, layout.statements
spares_found, registers, unplaced = layout.spares, layout.registers, layout.unplaced
standard_cells, unplaced_registers = layout.standard_cells, layout.unplaced_registers
spare_pins, net_members, clock_nets = layout.spare_pins, layout.net_members, layout.clock_nets
level = design or level

if design is None:
    stop(f"no DESIGN in {arguments.def_path}")
if units is None or die is None or len(die) < 2:
    stop(f"no UNITS or DIEAREA in {arguments.def_path}")
for section in ("COMPONENTS", "NETS"):
    if section not in declared:
        stop(f"no {section} section in {arguments.def_path}")
    if statements[section] != declared[section]:
        stop(f"{section} declares {declared[section]} entries, {statements[section]} read")
if standard_cells == 0:
    stop(f"no placed standard cell in {arguments.def_path}")

if len(die) == 2:
    die_area = abs(die[1][0] - die[0][0]) * abs(die[1][1] - die[0][1])
else:
    die_area = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))) / 2
die_area /= units * units

say("=" * 76)
say(f"Spare cells of {design}")
say("=" * 76)
say(f"DEF   {arguments.def_path}")
say(f"list  {arguments.list}")
say(f"DEF read in {parse_seconds:.1f} s: {statements['COMPONENTS']} components, {statements['NETS']} nets")
if unplaced:
    say(f"{len(unplaced)} components are not placed, for example {unplaced[0]}")


# ---------------------------------------------------------------------------
# Spares against the list and the group plan
# ---------------------------------------------------------------------------
differences = []
failed = set()


def differ(instance, text):
    differences.append(f"{instance}: {text}")
    failed.add(instance)


def size_of(master, orient):
    width, height = sizes[master]
    return (height, width) if orient in ROTATED else (width, height)


groups = defaultdict(list)
for instance, row in listed.items():
    groups[row["group"]].append(instance)

plan = {}
for group, members in sorted(groups.items()):
    expected = {}
    for role, master, pin_text in GROUP_CELLS:
        nets = {"lo": f"spare_g{group}_lo", "hi": f"spare_g{group}_hi"}
        pins = dict(item.split("=") for item in pin_text.split())
        expected[f"spare_g{group}_{role}"] = (master, {pin: nets.get(net, net) for pin, net in pins.items()})
    plan[group] = expected
    for instance in sorted(set(expected) - set(members)):
        differ(instance, f"not listed in group {group}")
    for instance in sorted(set(members) - set(expected)):
        differ(instance, f"listed in group {group}, whose cells are spare_g{group}_inv0 to spare_g{group}_tielo")

for instance, row in sorted(listed.items(), key=lambda item: item[1]["line"]):
    expected = plan[row["group"]].get(instance)
    if expected:
        if row["master"] != expected[0]:
            differ(instance, f"listed as {row['master']}, the group has {expected[0]}")
        if row["pins"] != expected[1]:
            wanted = " ".join(f"{pin}={net}" for pin, net in sorted(expected[1].items()))
            differ(instance, f"listed pins {' '.join(f'{pin}={net}' for pin, net in sorted(row['pins'].items()))}, "
                             f"the group has {wanted}")
    if instance not in spares_found:
        differ(instance, "not in the DEF")
        continue
    master, place = spares_found[instance]
    if master != row["master"]:
        differ(instance, f"master {master} in the DEF, {row['master']} listed")
    if place is None:
        differ(instance, "not placed in the DEF")
    elif place != (row["x"], row["y"], row["orient"]):
        differ(instance, f"at ( {place[0]} {place[1]} ) {place[2]} in the DEF, "
                         f"( {row['x']} {row['y']} ) {row['orient']} listed")
    connected = spare_pins.get(instance, {})
    for pin, net in sorted(row["pins"].items()):
        actual = connected.get(pin)
        if net == "-" and actual is not None:
            differ(instance, f"pin {pin} on net {actual}, listed without a net")
        elif net == "@clock" and actual not in clock_nets:
            differ(instance, f"pin {pin} on {'net ' + actual if actual else 'no net'}, listed on a clock net")
        elif net not in ("-", "@clock") and actual != net:
            differ(instance, f"pin {pin} on {'net ' + actual if actual else 'no net'}, listed on {net}")
    for pin in sorted(set(connected) - set(row["pins"])):
        differ(instance, f"pin {pin} on net {connected[pin]}, not listed")

for instance, pin in layout.repeated_pins:
    differ(instance, f"pin {pin} is on more than one net")
for instance in sorted(set(spares_found) - spare_names):
    differ(instance, "in the DEF but not listed")

# A spare net reaching any pin that the list does not put on it is charged
# to the cell that drives it
listed_members = defaultdict(set)
drivers = {}
for instance, row in listed.items():
    for pin, net in row["pins"].items():
        if net in spare_nets:
            listed_members[net].add((instance, pin))
            if pin in ("H", "L"):
                drivers[net] = instance
for net in sorted(spare_nets):
    extra = sorted(net_members.get(net, set()) - listed_members[net])
    if extra:
        owner = drivers.get(net) or min(instance for instance, _ in listed_members[net])
        shown = ", ".join(f"{instance}/{pin}" for instance, pin in extra[:3])
        differ(owner, f"net {net} also reaches {len(extra)} pin{'s' if len(extra) > 1 else ''} "
                      f"not listed on it ({shown})")

whole = [group for group, expected in sorted(plan.items())
         if set(groups[group]) == set(expected) and not failed & set(expected)]

say()
say(f"Differences: {len(differences)} on {len(failed)} spare{'' if len(failed) == 1 else 's'}")
for text in differences[:SHOWN_DIFFERENCES]:
    say(f"  {text}")
if len(differences) > SHOWN_DIFFERENCES:
    say(f"  and {len(differences) - SHOWN_DIFFERENCES} more")


# ---------------------------------------------------------------------------
# Counts and shares
# ---------------------------------------------------------------------------
whole_cells = {instance for group in whole for instance in plan[group]}
masters_listed = Counter(row["master"] for row in listed.values())
masters_found = Counter(spares_found[name][0] for name in listed if name in spares_found)
masters_whole = Counter(spares_found[name][0] for name in whole_cells)
missing_sizes = sorted(master for master in masters_found if master not in sizes)
if missing_sizes:
    stop(f"no LEF size for {', '.join(missing_sizes)}")

spare_cells = sum(masters_found.values())
spare_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in masters_found.items())
cell_share = 100.0 * spare_cells / standard_cells
area_share = 100.0 * spare_area / die_area

say()
say("Spares by master")
rows = [[master, masters_listed[master], masters_found[master], masters_whole[master]]
        for master in sorted(set(masters_listed) | set(masters_found))]
rows.append(["all", sum(masters_listed.values()), spare_cells, sum(masters_whole.values())])
table(["master", "listed", "in DEF", "in whole groups"], rows)

say()
say("Groups and shares (the die is the core at this level)")
table(["item", "value", "bar"], [
    ["groups listed", len(groups), ""],
    ["whole groups", len(whole), f">= {arguments.min_groups}"],
    ["spare cells in the DEF", spare_cells, ""],
    ["placed standard cells", standard_cells, ""],
    ["spare share of cells %", f"{cell_share:.2f}", f"{arguments.min_share:g} to {arguments.max_share:g}"],
    ["spare area um2", f"{spare_area:.2f}", ""],
    ["die area um2", f"{die_area:.2f}", ""],
    ["spare share of area %", f"{area_share:.3f}", ""],
])


# ---------------------------------------------------------------------------
# Registers to the nearest whole group
# ---------------------------------------------------------------------------
missing_sizes = sorted({register[1] for register in registers if register[1] not in sizes})
if missing_sizes:
    stop(f"no LEF size for registers of {', '.join(missing_sizes)}")

centres = []
for group in whole:
    boxes = []
    for instance in plan[group]:
        master, (x, y, orient) = spares_found[instance]
        width, height = size_of(master, orient)
        boxes.append((x / units, y / units, x / units + width, y / units + height))
    centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                    (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2, group))

histogram = Counter()
farthest = (-1.0, None, None)
if centres:
    for name, master, x, y, orient in registers:
        width, height = size_of(master, orient)
        rx, ry = x / units + width / 2, y / units + height / 2
        distance, group = min((abs(rx - cx) + abs(ry - cy), group) for cx, cy, group in centres)
        histogram[next(label for limit, label in BINS if distance <= limit)] += 1
        if distance > farthest[0]:
            farthest = (distance, name, group)

say()
say(f"Registers by distance to the nearest whole group ({len(registers)} registers, not spares)")
table(["distance um", "registers"], [[label, histogram[label]] for _, label in BINS])
if farthest[1]:
    say(f"Farthest: {farthest[1]} at {farthest[0]:.2f} um from group {farthest[2]}")


# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
reasons = list(list_reasons)
if differences:
    reasons.append(f"{len(failed)} spare{' differs' if len(failed) == 1 else 's differ'} from the list")
if len(whole) < arguments.min_groups:
    reasons.append(f"{len(whole)} whole groups, fewer than {arguments.min_groups}")
if cell_share < arguments.min_share:
    reasons.append(f"spares are {cell_share:.2f}% of cells, below {arguments.min_share:g}%")
if cell_share > arguments.max_share:
    reasons.append(f"spares are {cell_share:.2f}% of cells, above {arguments.max_share:g}%")
if not registers:
    reasons.append("no register found")
elif not centres:
    reasons.append("no whole group to measure registers against")
elif farthest[0] > arguments.radius:
    reasons.append(f"register {farthest[1]} is {farthest[0]:.2f} um from a whole group, "
                   f"beyond {arguments.radius:g} um")
if unplaced_registers:
    reasons.append(f"{len(unplaced_registers)} registers are not placed")
finish(reasons, f"{len(whole)} whole groups, {cell_share:.2f}% of cells, {area_share:.3f}% of the die, "
                f"farthest register {farthest[0]:.2f} um")
