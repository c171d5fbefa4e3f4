#!/usr/bin/env python3
# ============================================================================
# drop_output.py    Turns output ports of a netlist's top into wires
# ============================================================================
import re
import sys

netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()

start = re.search(rf"^\s*module\s+\\?{re.escape(top)}\b", text, re.M)
if not start:
    sys.exit(f"drop_output.py: no module {top} in {netlist}")
end = text.index("endmodule", start.end())
head_end = text.index(";", start.end())
head, body = text[start.start():head_end], text[head_end:end]

for port in ports:
    names = re.compile(rf"(?<![\w\\]){re.escape(port)}(?![\w\[])")
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
    if not names.search(head) or not declaration.search(body):
        sys.exit(f"drop_output.py: {top} has no output {port}")
    head = names.sub("", head, count=1)
    body = declaration.sub(rf"\1wire\2{port};", body, count=1)

# Tidy the port list after the removal
head = re.sub(r",(\s*,)+", ",", head)
head = re.sub(r"\(\s*,", "(", head)
head = re.sub(r",\s*\)", ")", head)

sys.stdout.write(text[:start.start()] + head + body + text[end:])
