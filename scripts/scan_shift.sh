#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Shift simulation through every scan chain
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

usage="usage: scan_shift.sh -l LEVEL -c CHAINS[@OFFSET]... NETLIST..."

level=
lists=()
while getopts "l:c:" option; do
    case $option in
        l) level=$OPTARG ;;
        c) lists+=("$OPTARG") ;;
        *) fail "$usage" ;;
    esac
done
shift $((OPTIND - 1))
[ -n "$level" ] && [ ${#lists[@]} -gt 0 ] && [ $# -gt 0 ] || fail "$usage"

# The Makefile gives the simulator command, which takes a file list last
[ -n "${SCAN_SIM:-}" ] || fail "no simulator command (SCAN_SIM)"
for netlist in "$@"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
done

work=${SCAN_WORK:-build/scan/$level}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${SCAN_TIMEOUT:-1800}
rm -rf "$work"
mkdir -p "$work/cells"

# ---------------------------------------------------------------------------
# Chain setup and shift-mode wrapper
# ---------------------------------------------------------------------------
# A chain list holds one line a chain: its scan_in index, its flops, and 1
# where scan_out carries the complement of what entered. An offset moves a
# partition's list onto the top's ports. Every scan input of the level must
# be listed once, and every other input is tied off: mode pins and resets
# high, the rest low.
python3 - "$level" "$work/scan_setup.sv" "${lists[@]}" -- "$@" <<'EOF' || fail "no chain setup"
import re
import sys


def stop(text):
    print(f"scan_shift: {text}")
    sys.exit(1)


level, output = sys.argv[1], sys.argv[2]
split = sys.argv.index("--")
lists, netlists = sys.argv[3:split], sys.argv[split + 1:]

chains = {}
for entry in lists:
    path, _, offset = entry.partition("@")
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0].split()
        if not text:
            continue
        if len(text) != 3 or not all(field.isdigit() for field in text) or text[2] not in ("0", "1"):
            stop(f"{path}:{number}: unparsed line: {line.strip()}")
        port = int(text[0]) + int(offset or 0)
        if port in chains:
            stop(f"{path}:{number}: scan_in[{port}] is listed twice")
        chains[port] = (int(text[1]), int(text[2]))

body = None
for netlist in netlists:
    found = re.search(rf"^\s*module\s+{level}\b(.*?)^\s*endmodule", open(netlist).read(), re.M | re.S)
    if found:
        body = found.group(1)
if body is None:
    stop(f"no module {level} in the netlists")
inputs = dict((name, width) for width, name in
              re.findall(r"^\s*input\s+(?:wire\s+)?(\[\d+:0\]\s*)?(\w+)\s*;", body, re.M))
if "scan_in" not in inputs or "scan_out" not in body:
    stop(f"{level} has no scan_in or scan_out port")
width = int(re.search(r"\d+", inputs["scan_in"]).group()) + 1
if sorted(chains) != list(range(width)):
    stop(f"the lists give chains {sorted(chains)}, the level has scan_in[{width - 1}:0]")
if min(length for length, _ in chains.values()) < 1:
    stop("a chain is listed with no flops")
clock = "scan_clk" if "scan_clk" in inputs else "clk"

ties = {clock: "shift_clock", "scan_in": "chain_in"}
for name in inputs:
    if name not in ties:
        ties[name] = "1'b1" if name in ("scan_mode", "scan_enable", "rst_n", "ref_rst_n") else "'0"
ties["scan_out"] = "chain_out"
pad = max(map(len, ties))
lengths = ", ".join(str(chains[port][0]) for port in range(width))
inverts = ", ".join(str(chains[port][1]) for port in range(width))
connections = ",\n".join(f"    .{name.ljust(pad)} ({value})" for name, value in ties.items())
with open(output, "w") as stream:
    stream.write(f"""`timescale 1ns / 1ps
// Written by scripts/scan_shift.sh for {level}
package scan_setup;
  localparam int CHAINS  = {width};
  localparam int LONGEST = {max(length for length, _ in chains.values())};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
endpackage

module scan_dut (
  input               shift_clock,
  input  [{width - 1}:0] chain_in,
  output [{width - 1}:0] chain_out
);
  {level} u_level (
{connections}
  );
endmodule
""")
EOF

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit models RVT cells only. LVT and SLVT cells behave the same, so run
# copies are made with their suffixes. Taps, fill and decaps are empty.
models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "no cell models in $cells"
    name=$(basename "$model" .v)
    cp "$model" "$work/cells/$name.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'  "$model" > "$work/cells/${name}_L.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/${name}_SL.v"
done

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
{
    echo "$work/scan_setup.sv"
    echo tb/scan/scan_shift_tb.sv
    echo views/pll/fabric_pll_model.v
    ls views/macros/*.v
    readlink -f "$@"
    ls "$work"/cells/*.v
} > "$work/files.f"

status=0
timeout "$time_limit" $SCAN_SIM "$work/files.f" > "$work/scan_shift.log" 2>&1 || status=$?
grep -E '^SCAN ' "$work/scan_shift.log" || true

[ $status -ne 124 ] || fail "the simulation ran past $time_limit s ($work/scan_shift.log)"
[ $status -eq 0 ] || fail "the simulation ended with status $status ($work/scan_shift.log)"
[ "$(grep -c '^SCAN PASS' "$work/scan_shift.log")" -eq 1 ] || fail "no pass line in $work/scan_shift.log"
echo "scan_shift: PASS ($level)"
