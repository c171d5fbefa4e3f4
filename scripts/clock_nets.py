#!/usr/bin/env python3
# ============================================================================
# clock_nets.py    Clock net capacitance and coupling from DEF and SPEF
# ============================================================================
import argparse
import sys
from collections import Counter

TOP_ROWS = 20
UNIT_TO_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}

parser = argparse.ArgumentParser(description="capacitance of the clock nets of a routed level")
modes = parser.add_subparsers(dest="mode", required=True)
summary_mode = modes.add_parser("summary", help="capacitance and coupling of every clock net")
summary_mode.add_argument("--def", dest="def_path", required=True, help="routed DEF")
summary_mode.add_argument("--spef", required=True, help="its extracted parasitics")
summary_mode.add_argument("--out", help="also write the table of every clock net here")
compare_mode = modes.add_parser("compare", help="clock net load of a start against a later layout")
compare_mode.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start")
compare_mode.add_argument("--spef", required=True, help="parasitics of the start")
compare_mode.add_argument("--def2", required=True, help="routed DEF of the later layout")
compare_mode.add_argument("--spef2", required=True, help="parasitics of the later layout")
compare_mode.add_argument("--tolerance", type=float, default=0.02, help="relative change allowed")
compare_mode.add_argument("--out", help="also write the table of every clock net here")
arguments = parser.parse_args()


def stop(text):
    print(f"clock_nets: FAIL {text}")
    sys.exit(1)


def open_text(path):
    try:
        return open(path, errors="replace", buffering=1 << 20)
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# ---------------------------------------------------------------------------
# Clock nets of a DEF
# ---------------------------------------------------------------------------
# Backslashes are dropped from names, because the DEF and the SPEF escape
# different characters ($ only in the SPEF).
def read_def(path):
    clock_rules = {}
    other_ruled = 0
    declared = None
    statements = 0
    name = None
    with open_text(path) as text:
        for line in text:
            if declared is None:
                if line.startswith("NETS "):
                    declared = int(line.split()[1])
                continue
            words = None
            if name is None:
                words = line.split()
                if not words:
                    continue
                if words[:2] == ["END", "NETS"]:
                    break
                if len(words) < 2 or words[0] != "-":
                    stop(f"{path}: unparsed line in NETS: {line.strip()[:80]}")
                name = words[1].replace("\\", "")
                use = None
                rule = None

            # Long connection lists are wrapped, so USE and NONDEFAULTRULE
            # can stand on any line of the statement
            if "+" in line:
                words = words or line.split()
                for index in range(len(words) - 2):
                    if words[index] == "+" and words[index + 1] == "USE":
                        use = words[index + 2]
                    elif words[index] == "+" and words[index + 1] == "NONDEFAULTRULE":
                        rule = words[index + 2]
            if line.rstrip().endswith(";"):
                statements += 1
                if use == "CLOCK":
                    clock_rules[name] = rule
                elif rule:
                    other_ruled += 1
                name = None
        else:
            stop(f"{path}: no NETS section" if declared is None else f"{path}: NETS is not closed (truncated?)")
    if statements != declared:
        stop(f"{path}: NETS declares {declared} nets, {statements} found")
    if not clock_rules:
        stop(f"{path}: no net with + USE CLOCK")
    return clock_rules, other_ruled


# ---------------------------------------------------------------------------
# Clock nets of a SPEF
# ---------------------------------------------------------------------------
# Only the name map entries and the *D_NET blocks of the wanted nets are
# kept, so that a large SPEF streams in little memory.
def read_spef(path, wanted, required=None):
    scale = None
    mapped = {}
    nets = {}
    net_count = 0
    record = None
    section = None
    with open_text(path) as text:
        for line in text:
            if record is None:
                if line.startswith("*D_NET"):
                    net_count += 1
                    words = line.split()
                    if len(words) != 3:
                        stop(f"{path}: unparsed line: {line.strip()[:80]}")
                    name = mapped.get(words[1], words[1]).replace("\\", "")
                    if name in wanted:
                        if name in nets:
                            stop(f"{path}: net {name} has two *D_NET entries")
                        if scale is None:
                            stop(f"{path}: no *C_UNIT before the first *D_NET")
                        record = {"total": float(words[2]) * scale, "ground": 0.0, "coupling": 0.0,
                                  "coupling_entries": 0, "sinks": 0, "drivers": 0}
                        nets[name] = record
                        section = None
                elif net_count == 0:
                    if line.startswith("*C_UNIT"):
                        words = line.split()
                        if len(words) != 3 or words[2].upper() not in UNIT_TO_FF:
                            stop(f"{path}: unparsed line: {line.strip()}")
                        scale = float(words[1]) * UNIT_TO_FF[words[2].upper()]
                    elif line[:1] == "*" and line[1:2].isdigit():
                        key, value = line.split(None, 1)
                        value = value.strip().replace("\\", "")
                        if value in wanted:
                            mapped[key] = value
                continue

            words = line.split()
            if not words:
                continue
            if words[0][0] == "*" and not words[0][1:2].isdigit():
                if words[0] == "*END":
                    record = None
                elif words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = words[0]
                elif words[0] == "*D_NET":
                    stop(f"{path}: *D_NET before the *END of the previous net")
                elif section == "*CONN" and words[0] in ("*I", "*P") and len(words) >= 3:
                    # A top port of direction O is a load of the net
                    is_sink = (words[2] == "I") == (words[0] == "*I")
                    record["sinks" if is_sink else "drivers"] += 1
                elif section != "*RES" and not (section == "*CONN" and words[0] == "*N"):
                    stop(f"{path}: unparsed line: {line.strip()[:80]}")
            elif section == "*CAP":
                try:
                    value = float(words[-1]) * scale
                except ValueError:
                    stop(f"{path}: unparsed capacitance: {line.strip()[:80]}")
                if len(words) == 3:
                    record["ground"] += value
                elif len(words) == 4:
                    record["coupling"] += value
                    record["coupling_entries"] += 1
                else:
                    stop(f"{path}: unparsed capacitance: {line.strip()[:80]}")

    if net_count == 0:
        stop(f"{path}: no *D_NET")
    with open(path, "rb") as binary:
        binary.seek(0, 2)
        binary.seek(max(0, binary.tell() - 4096))
        last = binary.read().split()
    if record is not None or not last or last[-1] != b"*END":
        stop(f"{path}: ends inside a net (truncated?)")
    missing = sorted(set(wanted if required is None else required) - set(nets))
    if missing:
        stop(f"{path}: {len(missing)} clock nets of the DEF are not in the SPEF: {', '.join(missing[:5])}")
    return nets, net_count


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------
full_table = []


def say(text=""):
    print(text)


def finish(passed, text):
    result = f"clock_nets: {'PASS' if passed else 'FAIL'} {text}"
    say(result)
    if arguments.out:
        try:
            with open(arguments.out, "w") as out:
                out.write("\n".join(full_table + ["", result]) + "\n")
        except OSError as error:
            print(f"clock_nets: FAIL cannot write {arguments.out}: {error}")
            sys.exit(1)
    sys.exit(0 if passed else 1)


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# ---------------------------------------------------------------------------
# Summary of one level
# ---------------------------------------------------------------------------
def summary():
    clock_rules, other_ruled = read_def(arguments.def_path)
    nets, net_count = read_spef(arguments.spef, clock_rules)

    heading = (f"{'net':<36} {'rule':<12} {'sinks':>6} {'total fF':>10} {'ground fF':>10} "
               f"{'coupling fF':>11} {'coupling %':>10}")
    rows = []
    for name in sorted(nets, key=lambda name: (-nets[name]["coupling"], name)):
        net = nets[name]
        rows.append(f"{name:<36} {clock_rules[name] or '-':<12} {net['sinks']:>6} {net['total']:>10.2f} "
                    f"{net['ground']:>10.2f} {net['coupling']:>11.2f} {percent(net['coupling'], net['total']):>10.1f}")
    full_table.extend([f"clock nets of {arguments.def_path} on {arguments.spef}", heading] + rows)

    say(f"clock nets of {arguments.def_path} on {arguments.spef} ({net_count} nets in the SPEF)")
    say(heading)
    for row in rows[:TOP_ROWS]:
        say(row)
    if len(rows) > TOP_ROWS:
        say(f"... {len(rows) - TOP_ROWS} more")

    # Totals by rule
    say()
    say(f"{'rule':<14} {'nets':>6} {'sinks':>7} {'total fF':>11} {'ground fF':>11} {'coupling fF':>11} {'coupling %':>10}")
    groups = {rule: [] for rule in sorted(set(clock_rules.values()) - {None})}
    groups["none"] = []
    for name, net in nets.items():
        groups[clock_rules[name] or "none"].append(net)
    groups["all"] = list(nets.values())
    for rule, members in groups.items():
        total = sum(net["total"] for net in members)
        coupling = sum(net["coupling"] for net in members)
        say(f"{rule:<14} {len(members):>6} {sum(net['sinks'] for net in members):>7} {total:>11.2f} "
            f"{sum(net['ground'] for net in members):>11.2f} {coupling:>11.2f} {percent(coupling, total):>10.1f}")

    # Rules and consistency
    say()
    ruled = Counter(rule for rule in clock_rules.values() if rule)
    names = ", ".join(f"{rule} x{number}" for rule, number in sorted(ruled.items())) or "none"
    say(f"clock nets with a non-default rule: {sum(ruled.values())} of {len(clock_rules)} ({names})")
    say(f"other nets with a non-default rule: {other_ruled}")
    worst = max(abs(net["total"] - net["ground"] - net["coupling"]) for net in nets.values())
    say(f"largest difference between *D_NET total and the sum of *CAP: {worst:.3f} fF")
    entries = sum(net["coupling_entries"] for net in nets.values())
    say(f"coupling entries on clock nets: {entries}")

    total = sum(net["total"] for net in nets.values())
    coupling = sum(net["coupling"] for net in nets.values())
    if entries == 0:
        finish(False, f"{arguments.spef} holds no coupling entry on any clock net, so coupling is not measured")
    if total <= 0:
        finish(False, f"clock nets carry no capacitance in {arguments.spef}")
    finish(True, f"{len(nets)} clock nets, {sum(ruled.values())} with a rule, total {total:.1f} fF, "
                 f"coupling {coupling:.1f} fF ({percent(coupling, total):.1f}%)")


# ---------------------------------------------------------------------------
# Start against later layout
# ---------------------------------------------------------------------------
def compare():
    if arguments.tolerance < 0:
        stop(f"negative tolerance {arguments.tolerance}")
    start_rules, _ = read_def(arguments.def_path)
    later_rules, _ = read_def(arguments.def2)
    start_nets, _ = read_spef(arguments.spef, start_rules)

    # A net of the start that the later DEF no longer has may be absent from
    # the later SPEF, and is then listed as missing
    later_nets, _ = read_spef(arguments.spef2, set(start_rules) | set(later_rules), set(later_rules))
    heading = (f"{'net':<36} {'start sinks':>11} {'later sinks':>11} {'start fF':>10} {'later fF':>10} "
               f"{'change fF':>10} {'ratio':>8}  status")

    def row(name, before, after, status):
        sinks = [f"{nets[name]['sinks']}" if name in nets else "-" for nets in (start_nets, later_nets)]
        values = [f"{value:.2f}" if value is not None else "-" for value in (before, after)]
        change = (after or 0.0) - (before or 0.0)
        ratio = f"{after / before:.4f}" if before and after is not None else "-"
        return abs(change), (f"{name:<36} {sinks[0]:>11} {sinks[1]:>11} {values[0]:>10} {values[1]:>10} "
                             f"{change:>10.2f} {ratio:>8}  {status}")

    rows, listed = [], []
    missing = changed = 0
    for name in sorted(start_nets):
        before = start_nets[name]["total"]
        after = later_nets[name]["total"] if name in later_nets else None
        if after is None:
            missing += 1
            status = "missing"
        elif abs(after - before) > arguments.tolerance * before:
            changed += 1
            status = "changed"
        else:
            status = "ok"
        if after is not None and name not in later_rules:
            status += ", not a clock net now"
        rows.append(row(name, before, after, status))
        if status != "ok":
            listed.append(rows[-1])
    new = sorted(set(later_rules) - set(start_rules))
    for name in new:
        rows.append(row(name, None, later_nets[name]["total"], "new"))
        listed.append(rows[-1])
    listed.sort(key=lambda entry: -entry[0])
    rows = [text for _, text in rows]
    listed = [text for _, text in listed]
    full_table.extend([f"clock nets of {arguments.def_path} against {arguments.def2}", heading] + rows)

    say(f"clock nets of {arguments.def_path} ({arguments.spef})")
    say(f"against {arguments.def2} ({arguments.spef2}), tolerance {100 * arguments.tolerance:g}%")
    say(heading)
    for text in listed:
        say(text)
    if not listed:
        say("(no net missing, changed or new)")
    say()
    ratios = sorted((later_nets[name]["total"] / start_nets[name]["total"], name)
                    for name in start_nets if name in later_nets and start_nets[name]["total"] > 0)
    say(f"clock nets: {len(start_nets)} at the start, {len(later_rules)} later, "
        f"{missing} missing, {changed} changed, {len(new)} new")
    if ratios:
        say(f"ratio range: {ratios[0][0]:.4f} ({ratios[0][1]}) to {ratios[-1][0]:.4f} ({ratios[-1][1]})")
    start_total = sum(net["total"] for net in start_nets.values())
    later_total = sum(later_nets[name]["total"] for name in later_rules)
    say(f"total clock capacitance: {start_total:.1f} fF at the start, {later_total:.1f} fF later")

    if missing or changed:
        finish(False, f"{changed} clock nets changed by more than {100 * arguments.tolerance:g}%, {missing} missing")
    finish(True, f"{len(start_nets)} clock nets within {100 * arguments.tolerance:g}% of the start, {len(new)} new")


if arguments.mode == "summary":
    summary()
else:
    compare()
