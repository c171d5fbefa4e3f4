#!/usr/bin/env python3
# ============================================================================
# macro_power_views.py    Macro timing views without their own power
# ============================================================================
"""Write a run-time copy of a macro's Liberty file with its power removed.

The specification gives each SRAM's and the PLL's power as a fixed figure
(power.macro_mw in the limits), which sign-off adds to whatever the macro's
Liberty states. The kit's fake SRAM views carry generic clock-pin energies of
their own, and the PLL's views state its 5 mA for chip integration, so either
would count the macro's power twice. This copy keeps every timing arc and
drops the internal_power and leakage_power groups and the cell leakage. The
copy is written under build/ and never committed.
"""

import re
import sys


def strip_groups(text, name):
    out = []
    position = 0
    pattern = re.compile(r"\b%s\s*\(\s*\)\s*\{" % name)
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            return "".join(out)
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit("macro_power_views: unbalanced braces after %s" % name)
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_power_views.py KIT.lib OUT.lib")
    text = open(sys.argv[1]).read()
    groups = 0
    for name in ("internal_power", "leakage_power"):
        groups += len(re.findall(r"\b%s\s*\(\s*\)" % name, text))
        text = strip_groups(text, name)
    if groups == 0:
        raise SystemExit("macro_power_views: no power group in %s" % sys.argv[1])
    text, leakage = re.subn(r"\bcell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0.0 ;", text)
    if leakage != 1:
        raise SystemExit("macro_power_views: expected one cell_leakage_power, found %d" % leakage)
    if text.count("{") != text.count("}"):
        raise SystemExit("macro_power_views: braces do not balance in the output")
    open(sys.argv[2], "w").write(text)
    print("macro_power_views: %s, %d power groups removed" % (sys.argv[2], groups))


main()
