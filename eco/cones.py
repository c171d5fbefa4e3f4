#!/usr/bin/env python3
# ============================================================================
# cones.py    Changed register cones between two netlists
# ============================================================================
"""Find the logic that a functional ECO must carry into a routed database.

Both designs are simulated on the same random words: every register, macro
and partition output and every input port takes a word drawn from its name,
so a net computes the same function in both when its words agree. A sink
(a register, macro or partition input, or an output port) whose net differs
has changed. Its cone is taken from the new netlist down to nets that the
routed database already computes (or their complement, behind one inverter),
and the cells of the database that then drive nothing are removed.

The random words only propose the cut points. The equivalence check of the
finished netlist against the changed RTL is the proof.
"""

import argparse
import functools
import gzip
import hashlib
import json
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Words of 1,024 bits in 16 lanes. Each lane draws its bits with its own
# probability of a one, so that rare minterms, such as one address of a
# decoder, come up in some lane.
LANE_BITS = 64
LANE_ONES = (0.5, 0.5, 0.5, 0.5, 0.1, 0.9, 0.03, 0.97, 0.25, 0.75, 0.01, 0.99, 0.5, 0.2, 0.8, 0.05)
WIDTH = LANE_BITS * len(LANE_ONES)
MASK = (1 << WIDTH) - 1

# Cells that the layout inserts only to carry a signal
CARRIER_PREFIXES = ("BUF", "HB")


def stop(text):
    print(f"cones: FAIL {text}")
    sys.exit(1)


def canonical(name):
    return name.replace("\\", "")


@functools.lru_cache(maxsize=None)
def word(key):
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    value = 0
    for lane, ones in enumerate(LANE_ONES):
        bits = 0
        for bit in range(LANE_BITS):
            if generator.random() < ones:
                bits |= 1 << bit
        value |= bits << (lane * LANE_BITS)
    return value


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def read_liberty(paths, wanted):
    """Pin directions and output functions of the cells named in wanted."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth, index = 1, match.end()
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[match.end():index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                depth, position = 1, pin.end()
                while depth and position < len(body):
                    if body[position] == "{":
                        depth += 1
                    elif body[position] == "}":
                        depth -= 1
                    position += 1
                pin_body = body[pin.end():position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():])
                pins[bus.group(1)] = {"direction": direction.group(1) if direction else "input",
                                      "function": None, "clock": False}
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text, inputs):
    """A liberty function as a Python expression over words."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda m: f"v['{m.group(1)}']", expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
    code = compile(f"({expression}) & MASK", "<liberty>", "eval")
    for name in re.findall(r"v\['([^']+)'\]", expression):
        if name not in inputs:
            stop(f"function {text} reads {name}, which is no input")
    return code


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.cells = {}       # name -> (master, {pin: net})
        self.ports = {}       # bit name -> direction
        self.port_net = {}    # bit name -> net
        self.location = {}


def is_output(library, master, pin):
    cell = library.get(master)
    if cell is None:
        return pin.startswith("out:")
    info = cell["pins"].get(pin.split("[")[0])
    return info is not None and info["direction"] == "output"


def read_dump(path):
    netlist = Netlist()
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                current = fields[1]
                netlist.cells[current] = (fields[2], {})
                netlist.location[current] = (int(fields[3]), int(fields[4]))
            elif fields[0] == "P":
                netlist.cells[current][1][fields[1]] = fields[2]
            elif fields[0] == "B":
                direction = fields[2].lower()
                netlist.ports[fields[1]] = direction
                netlist.port_net[fields[1]] = fields[3]
            else:
                stop(f"unread line in {path}: {line.strip()}")
    if not netlist.cells:
        stop(f"no instance in {path}")
    return netlist


def read_verilog(path, top, pin_widths):
    """A flat structural netlist as written by synthesis."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        stop(f"no module {top} in {path}")
    body = text[start.end(): text.index("endmodule", start.end())]
    body = body[body.index(";") + 1:]
    tokens = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+|[\[\]\(\)\{\},;:.=]", body)
    netlist = Netlist()
    widths = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        """A list of bit names or constants, most significant bit first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    stop(f"unexpected {token} in a concatenation in {path}")
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(size)))]
        name = canonical(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            high = int(take())
            token = take()
            if token == ":":
                low = int(take())
                take()
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{high}]"]
        if name in widths and widths[name] is not None:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token in ("input", "output", "wire", "inout"):
            span = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                span = (high, low)
            while True:
                name = canonical(take())
                widths[name] = span
                if token in ("input", "output"):
                    if span is None:
                        netlist.ports[name] = token
                        netlist.port_net[name] = name
                    else:
                        step = -1 if span[0] >= span[1] else 1
                        for bit in range(span[0], span[1] + step, step):
                            netlist.ports[f"{name}[{bit}]"] = token
                            netlist.port_net[f"{name}[{bit}]"] = f"{name}[{bit}]"
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            if len(left) != len(right):
                stop(f"assign of unequal widths in {path}")
            for target, source in zip(left, right):
                netlist.cells[f"<assign>{target}"] = ("<assign>", {"A": source, "Y": target})
        else:
            master = token
            if tokens[position] == "#":
                stop(f"parameterised instance in {path}")
            name = canonical(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    stop(f"unexpected {token} in the pins of {name} in {path}")
                pin = take()
                take()
                if tokens[position] == ")":
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1 and pin_widths.get((master, pin)) is None:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
            take()
            netlist.cells[name] = (master, pins)
    return netlist


# ---------------------------------------------------------------------------
# Proof of equal nets
# ---------------------------------------------------------------------------
def smt_function(text, arguments):
    """A liberty function as an SMT-LIB term over the pins' terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            if take() != ")":
                stop(f"unbalanced function {text}")
        elif token in ("0", "1"):
            term = "true" if token == "1" else "false"
        elif token in arguments:
            term = arguments[token]
        else:
            stop(f"function {text} reads {token}")
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    term = disjunction()
    if position != len(tokens):
        stop(f"unread rest of function {text}")
    return term


class Prover:
    """Equality of nets of the two netlists, proved by an SMT solver."""

    def __init__(self, library, output_pin, sequential):
        self.library = library
        self.output_pin = output_pin
        self.sequential = sequential
        self.names = {}
        self.free = set()
        self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.send("(set-option :print-success false)")
        self.proved = 0
        self.refuted = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def free_term(self, key):
        name = "f" + hashlib.sha1(key.encode()).hexdigest()[:16]
        if name not in self.free:
            self.free.add(name)
            self.send(f"(declare-const {name} Bool)")
        return name

    def term(self, netlist, side, start):
        """Defines start and its cone, and returns its name."""
        stack = [start]
        while stack:
            net = stack[-1]
            key = (side, net)
            if key in self.names:
                stack.pop()
                continue
            if net.startswith("<const"):
                self.names[key] = "true" if net == "<const1>" else "false"
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                self.names[key] = self.free_term(f"undriven:{side}:{net}")
                stack.pop()
                continue
            cell, pin = driver
            if cell == "<port>":
                self.names[key] = self.free_term(f"port:{pin}")
                stack.pop()
                continue
            master, pins = netlist.cells[cell]
            if master != "<assign>" and self.sequential(master):
                self.names[key] = self.free_term(f"state:{canonical(cell)}/{pin}")
                stack.pop()
                continue
            inputs = {"A": pins["A"]} if master == "<assign>" else \
                {p: n for p, n in pins.items() if n is not None and not self.output_pin(master, p)}
            missing = [n for n in inputs.values() if (side, n) not in self.names]
            if missing:
                stack.extend(missing)
                continue
            arguments = {p: self.names[(side, n)] for p, n in inputs.items()}
            if master == "<assign>":
                body = arguments["A"]
            else:
                body = smt_function(self.library[master]["pins"][pin]["function"], arguments)
            name = f"{side}{len(self.names)}"
            self.send(f"(define-fun {name} () Bool {body})")
            self.names[key] = name
            stack.pop()
        return self.names[(side, start)]

    def equal(self, old, old_net, new, new_net, complement=False):
        a = self.term(old, "o", old_net)
        b = self.term(new, "n", new_net)
        if complement:
            b = f"(not {b})"
        self.send(f"(push 1)(assert (distinct {a} {b}))(check-sat)(pop 1)")
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == "unsat":
            self.proved += 1
            return True
        if answer == "sat":
            self.refuted += 1
            return False
        stop(f"the solver answered '{answer}' for {old_net} and {new_net}")


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def simulate(netlist, library, box_outputs, output_pin):
    """A word on every net."""
    values = {}
    compiled = {}
    for net, (cell, pin) in netlist.driver.items():
        if cell == "<port>":
            values[net] = word(f"port:{pin}")
    for name, (master, pins) in netlist.cells.items():
        if master == "<assign>":
            continue
        info = library.get(master)
        if info is None or info["sequential"] or master in box_outputs:
            for pin, net in pins.items():
                if net is not None and output_pin(master, pin):
                    values[net] = word(f"state:{canonical(name)}/{pin}")
    for net in list(netlist.loads):
        if net.startswith("<const"):
            values[net] = MASK if net == "<const1>" else 0

    def evaluate(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            driver = netlist.driver.get(net)
            if driver is None:
                values[net] = word(f"undriven:{id(netlist)}:{net}")
                stack.pop()
                continue
            cell, pin = driver
            master, pins = netlist.cells[cell]
            inputs = {p: n for p, n in pins.items() if not output_pin(master, p)} \
                if master != "<assign>" else {"A": pins["A"]}
            missing = [n for n in inputs.values() if n is not None and n not in values]
            if missing:
                if len(stack) > 200000:
                    stop(f"a combinational loop through {cell}")
                stack.extend(missing)
                continue
            if master == "<assign>":
                values[net] = values[pins["A"]]
            else:
                key = (master, pin)
                if key not in compiled:
                    function = library[master]["pins"][pin]["function"]
                    if function is None:
                        stop(f"{master}/{pin} has no function")
                    compiled[key] = compile_function(function, library[master]["pins"])
                v = {p: values[n] if n is not None else 0 for p, n in inputs.items()}
                values[net] = eval(compiled[key], {"MASK": MASK}, {"v": v})
            stack.pop()

    for net in list(netlist.driver) + list(netlist.loads):
        evaluate(net)
    return values


def to_tcl(value):
    """A Tcl dict or list literal."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{to_tcl(str(k))} {to_tcl(v)}" for k, v in sorted(value.items())) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(to_tcl(v) for v in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if any(c in text for c in "{}") or text.endswith("\\"):
        stop(f"name {text} can't be written for Tcl")
    return "{" + text + "}"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="connectivity of the routed database (dump_db.tcl)")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--liberty-dir", required=True, help="folder of the cell libraries")
    parser.add_argument("--boxes", required=True, help="masters timed as boxes (partitions, macros), by commas")
    parser.add_argument("--box-liberty", nargs="*", default=[], help="Liberty views of the boxes")
    parser.add_argument("--prefix", required=True, help="name prefix of the carried cells and new nets")
    parser.add_argument("--inserted-ports", default="scan_out",
                        help="outputs that layout rewires (scan chains), left out of the comparison")
    parser.add_argument("--out", required=True,
                        help="cones.json, with its Tcl copy beside it, or the proof's pass file")
    parser.add_argument("--verify", action="store_true",
                        help="pass only if every register input and output port of --old is proved equal to --new's")
    arguments = parser.parse_args()
    if not arguments.prefix:
        stop("the prefix is empty")
    for path in [arguments.old, arguments.new] + arguments.box_liberty:
        if not Path(path).is_file():
            stop(f"no file {path}")

    old = read_dump(arguments.old)
    boxes = {box for box in arguments.boxes.split(",") if box}

    # Pin directions of the boxes come from their Liberty views
    masters = {m for m, _ in old.cells.values()}
    liberty_files = sorted(str(p) for p in Path(arguments.liberty_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    liberty_files += arguments.box_liberty
    library = read_liberty(liberty_files, masters | boxes | {"SDFHx1_ASAP7_75t_R", "INVx1_ASAP7_75t_R"})
    pin_widths = {}
    for box in boxes:
        if box not in library:
            stop(f"no Liberty view of {box}")
    new = read_verilog(arguments.new, arguments.top, pin_widths)
    masters_new = {m for m, _ in new.cells.values() if m != "<assign>"}
    library.update(read_liberty(liberty_files, masters_new - set(library)))
    for master in masters | masters_new:
        if master not in library and master != "<assign>":
            stop(f"no Liberty cell {master}")

    # Bus pins of boxes are bits in both netlists: name them alike
    for netlist in (old, new):
        for name, (master, pins) in netlist.cells.items():
            if master in boxes:
                for pin in list(pins):
                    base = pin.split("[")[0]
                    if base not in library[master]["pins"] and not pin.startswith(base + "["):
                        stop(f"{master} has no pin {pin}")

    def box_pin_output(master, pin):
        base = pin.split("[")[0]
        info = library[master]["pins"].get(base)
        return info is not None and info["direction"] == "output"

    for netlist in (old, new):
        netlist.driver = {}
        netlist.loads = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if master == "<assign>":
                    output = pin == "Y"
                elif master in boxes:
                    output = box_pin_output(master, pin)
                else:
                    output = is_output(library, master, pin)
                if output:
                    if net in netlist.driver:
                        stop(f"net {net} has two drivers")
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))
        for port, direction in netlist.ports.items():
            net = netlist.port_net[port]
            if direction == "input":
                netlist.driver[net] = ("<port>", port)
            else:
                netlist.loads[net].append(("<port>", port))

    def output_pin(master, pin):
        if master == "<assign>":
            return pin == "Y"
        if master in boxes:
            return box_pin_output(master, pin)
        return is_output(library, master, pin)

    old_values = simulate(old, library, boxes, output_pin)
    new_values = simulate(new, library, boxes, output_pin)

    # Canonical names pair cells and ports across the two netlists
    old_by_name = {canonical(n): n for n in old.cells}
    sequential = lambda master: master in boxes or library[master]["sequential"]  # noqa: E731

    # ---------------------------------------------------------------------
    # Changed sinks
    # ---------------------------------------------------------------------
    # Words that differ show a change. Where they agree, the solver proves
    # the two functions equal, or the sink counts as changed.
    prover = Prover(library, output_pin, sequential)
    changed = []
    added_registers = []
    for name, (master, pins) in sorted(new.cells.items()):
        if master == "<assign>" or not sequential(master):
            continue
        if name not in old_by_name:
            added_registers.append(name)
            continue
        old_master, old_pins = old.cells[old_by_name[name]]
        for pin, net in sorted(pins.items()):
            if output_pin(master, pin) or net is None:
                continue
            base = pin.split("[")[0]
            if library[master]["pins"].get(base, {}).get("clock"):
                continue
            if pin not in old_pins:
                stop(f"{name}/{pin} is not in the routed database")
            if new_values[net] != old_values[old_pins[pin]] or \
                    not prover.equal(old, old_pins[pin], new, net):
                changed.append((name, pin, net))
    for port, direction in sorted(new.ports.items()):
        if direction != "output" or port.split("[")[0] in arguments.inserted_ports.split(","):
            continue
        if port not in old.ports:
            stop(f"output port {port} is new; ports are frozen")
        if new_values[new.port_net[port]] != old_values[old.port_net[port]] or \
                not prover.equal(old, old.port_net[port], new, new.port_net[port]):
            changed.append(("<port>", port, new.port_net[port]))
    removed_registers = sorted(canonical(n) for n, (m, _) in old.cells.items()
                               if sequential(m) and canonical(n) not in new.cells)
    for port in old.ports:
        if port not in new.ports and not port.startswith("scan_"):
            stop(f"port {port} is gone from the new netlist")

    # ---------------------------------------------------------------------
    # Cut points: nets of the database by function
    # ---------------------------------------------------------------------
    def carrier_depth(net):
        depth = 0
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return depth
            master = old.cells[driver[0]][0]
            if master in boxes or not master.startswith(CARRIER_PREFIXES):
                return depth
            net = old.cells[driver[0]][1]["A"]
            depth += 1

    by_value = defaultdict(list)
    for net, value in old_values.items():
        if net.startswith("<const") or net not in old.driver:
            continue
        by_value[value].append(net)

    # Where each net of the new cones is read: the mean place of the changed
    # registers that it reaches, and of new registers by what they feed
    reached = defaultdict(list)

    def spread(net, place):
        stack, seen = [net], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            reached[net].append(place)
            value = new_values.get(net)
            if value in by_value or (value is not None and (~value & MASK) in by_value):
                continue
            driver = new.driver.get(net)
            if driver is None or driver[0] == "<port>":
                continue
            master, pins = new.cells[driver[0]]
            if master == "<assign>":
                stack.append(pins["A"])
            elif not sequential(master):
                stack.extend(n for p, n in pins.items() if n is not None and not output_pin(master, p))

    for cell, pin, net in changed:
        if cell != "<port>":
            spread(net, old.location[old_by_name[cell]])
    for name in added_registers:
        master, pins = new.cells[name]
        places = [p for q, n in pins.items() if output_pin(master, q) for p in reached.get(n, [])]
        if places:
            place = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            for q, n in pins.items():
                if n is not None and not output_pin(master, q):
                    spread(n, place)

    def anchor(net):
        places = reached.get(net)
        if not places:
            return None
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    # Of the database's nets with the function, the one whose driver stands
    # nearest to where the new logic reads it, so that a buffer tree is
    # tapped at a leaf and not at its root. A port's own net runs only to
    # its port buffer, so the buffer's output is taken instead.
    # Each candidate is proved equal before it is taken.
    def choose(value, near, net, complement=False):
        def rank(candidate):
            cell = old.driver[candidate][0]
            if cell == "<port>":
                return (1, 0, 0)
            if near is None:
                return (0, 0, carrier_depth(candidate))
            x, y = old.location[cell]
            return (0, abs(x - near[0]) + abs(y - near[1]), carrier_depth(candidate))
        for candidate in sorted(by_value.get(value, []), key=rank):
            if prover.equal(old, candidate, new, net, complement):
                return candidate
        return None

    # ---------------------------------------------------------------------
    # Cones, from the new netlist down to the cut points
    # ---------------------------------------------------------------------
    cells = {}
    new_nets = {}
    inverters = {}
    references = {}
    cut_nets = set()

    def new_net_name(net):
        if net not in new_nets:
            new_nets[net] = f"{arguments.prefix}n{len(new_nets)}"
        return new_nets[net]

    def reference(net):
        """The database net, or the new net, that carries net of the new netlist."""
        if net in references:
            return references[net]
        value = new_values[net]
        if net.startswith("<const"):
            stop(f"a changed cone reads the constant {net}; no tie cell is carried")
        same = choose(value, anchor(net), net)
        complement = None if same is not None else choose(~value & MASK, anchor(net), net, True)
        if same is not None:
            result = {"old": same}
            cut_nets.add(same)
        elif complement is not None:
            source = complement
            cut_nets.add(source)
            if source not in inverters:
                name = f"{arguments.prefix}inv{len(inverters)}"
                inverters[source] = name
                cells[name] = {"master": "INVx1_ASAP7_75t_R", "pins": {"A": {"old": source},
                                                                        "Y": {"new": f"{name}_y"}},
                               "source": "complement of a database net"}
            result = {"new": f"{inverters[source]}_y"}
        else:
            driver = new.driver.get(net)
            if driver is None or driver[0] == "<port>":
                stop(f"net {net} of the new netlist has no counterpart and no cell to carry")
            cell, _ = driver
            master, pins = new.cells[cell]
            if master == "<assign>":
                result = reference(pins["A"])
            elif sequential(master):
                if canonical(cell) in old_by_name:
                    stop(f"register output {cell} differs from the database's: its name was reused")
                result = {"new": new_net_name(net)}
                carry_register(cell)
            else:
                result = {"new": new_net_name(net)}
                carry(cell)
        references[net] = result
        return result

    def carry(cell):
        name = arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", cell).strip("_")
        if name in cells:
            return
        master, pins = new.cells[cell]
        cells[name] = {"master": master, "pins": {}, "source": cell}
        for pin, net in sorted(pins.items()):
            if output_pin(master, pin):
                cells[name]["pins"][pin] = {"new": new_net_name(net)}
                references[net] = {"new": new_net_name(net)}
        for pin, net in sorted(pins.items()):
            if not output_pin(master, pin):
                cells[name]["pins"][pin] = reference(net)

    def database_name(cell):
        return cell.replace("[", "\\[").replace("]", "\\]")

    def carry_register(cell):
        if database_name(cell) in cells:
            return
        master, pins = new.cells[cell]
        if not master.startswith("DFFHQN"):
            stop(f"new register {cell} is a {master}; only DFFHQN flops have a scan twin here")
        entry = {"master": master.replace("DFFHQN", "SDFH").replace("_ASAP7_75t_L", "_ASAP7_75t_R"),
                 "pins": {}, "source": cell, "register": True}
        # Named as the database names its registers, brackets escaped
        cells[database_name(cell)] = entry
        for pin, net in sorted(pins.items()):
            if output_pin(master, pin):
                entry["pins"][pin] = {"new": new_net_name(net)}
                references[net] = {"new": new_net_name(net)}
        for pin, net in sorted(pins.items()):
            base = pin.split("[")[0]
            if output_pin(master, pin):
                continue
            if library[master]["pins"][base]["clock"]:
                # The clock of a register that the database already has
                twin = next((c for c, (m, p) in new.cells.items()
                             if c != cell and m != "<assign>" and sequential(m) and m not in boxes
                             and canonical(c) in old_by_name and p.get(pin) == net
                             and c.split(".")[0] == cell.split(".")[0]), None)
                if twin is None:
                    stop(f"no register of the database shares the clock of {cell}")
                entry["clock_like"] = old_by_name[canonical(twin)]
            else:
                entry["pins"][pin] = reference(net)

    # Verification of a finished ECO: nothing may differ and nothing be missing
    if arguments.verify:
        print(f"cones: {prover.proved} equalities proved, {prover.refuted} candidates refuted by the solver")
        for cell, pin, _ in changed:
            print(f"cones:   differs {cell}/{pin}")
        for name in added_registers:
            print(f"cones:   missing register {name}")
        for name in removed_registers:
            print(f"cones:   extra register {name}")
        if changed or added_registers or removed_registers:
            stop(f"{len(changed)} inputs differ, {len(added_registers)} registers missing, "
                 f"{len(removed_registers)} extra")
        compared = sum(1 for name, (master, pins) in new.cells.items()
                       if master != "<assign>" and sequential(master))
        print(f"cones: PASS the inputs of {compared} registers and boxes and every output port are proved equal")
        Path(arguments.out).write_text("pass\n")
        return

    for name in added_registers:
        carry_register(name)
    sinks = []
    for cell, pin, net in changed:
        target = reference(net)
        if cell == "<port>":
            sinks.append({"port": pin, "net": target})
        else:
            sinks.append({"inst": old_by_name[cell], "pin": pin, "net": target})

    # ---------------------------------------------------------------------
    # Cells of the database left without a load
    # ---------------------------------------------------------------------
    loads = {net: list(users) for net, users in old.loads.items()}
    for sink in sinks:
        if "inst" in sink:
            net = old.cells[sink["inst"]][1][sink["pin"]]
            loads[net] = [(c, p) for c, p in loads[net] if not (c == sink["inst"] and p == sink["pin"])]
    used = set()
    for entry in cells.values():
        for target in entry["pins"].values():
            if "old" in target:
                used.add(target["old"])
    removed = set()
    changed_any = True
    while changed_any:
        changed_any = False
        for name, (master, pins) in old.cells.items():
            if name in removed or sequential(master) or master.startswith(("TAPCELL", "FILLER", "TIE")):
                continue
            outputs = [n for p, n in pins.items() if output_pin(master, p)]
            if not outputs:
                continue
            if all(not loads.get(n) and n not in used for n in outputs):
                removed.add(name)
                changed_any = True
                for pin, net in pins.items():
                    if not output_pin(master, pin):
                        loads[net] = [(c, p) for c, p in loads.get(net, []) if c != name]

    result = {
        "changed_sinks": sinks,
        "added_registers": [c for c in cells if cells[c].get("register")],
        "removed_registers": removed_registers,
        "cells": cells,
        "removed_cells": sorted(removed),
        "removed_by_group": {},
        "cut_nets": sorted(cut_nets),
    }
    groups = defaultdict(int)
    for name in removed:
        master = old.cells[name][0]
        if name.startswith("hold"):
            groups["hold buffers"] += 1
        elif re.match(r"(load_slew|max_length|max_cap|fanout|rebuffer|split|wire|sizeup)\d", name):
            groups["repair buffers"] += 1
        else:
            groups["logic"] += 1
    result["removed_by_group"] = dict(groups)
    Path(arguments.out).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    tcl = Path(arguments.out).with_suffix(".tcl")
    tcl.write_text("# Written by eco/cones.py from " + Path(arguments.out).name + "\nset cones " + to_tcl(result) + "\n")

    print(f"cones: {prover.proved} equalities proved, {prover.refuted} candidates refuted by the solver")
    print(f"cones: {len(changed)} changed sinks:")
    for cell, pin, _ in changed:
        print(f"cones:   {cell}/{pin}")
    print(f"cones: new registers: {', '.join(result['added_registers']) or 'none'}")
    if removed_registers:
        stop(f"registers gone from the new netlist: {', '.join(removed_registers)}")
    print(f"cones: {len(cells)} cells carried ({len(inverters)} inverters on complements), "
          f"{len(removed)} cells of the database removed {dict(groups)}")
    if not changed and not cells:
        stop("the two netlists compute the same functions: nothing to carry")


if __name__ == "__main__":
    main()
