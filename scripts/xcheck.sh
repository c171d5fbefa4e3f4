#!/usr/bin/env bash
# ============================================================================
# xcheck.sh    Four-state reset check of ifi_top outputs
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "xcheck: FAIL $*"
    exit 1
}

if [ $# -eq 0 ]; then
    kind=rtl
    simulate=${XCHECK_SIM:-}
else
    kind=gates
    simulate=${XCHECK_SIM_GATES:-}
fi
# The Makefile gives the simulator command, which takes a file list last
[ -n "$simulate" ] || fail "no simulator command for the $kind run (XCHECK_SIM, XCHECK_SIM_GATES)"

work=${XCHECK_WORK:-build/xcheck/$kind}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
time_limit=${XCHECK_TIMEOUT:-1800}
rm -rf "$work"
mkdir -p "$work/cells"

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit models RVT cells only. LVT and SLVT cells behave the same, so run
# copies are made with their suffixes. Taps, fill and decaps are empty.
models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells"/empty.v)
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "no cell models in $cells"
done
for model in "${models[@]}"; do
    name=$(basename "$model" .v)
    cp "$model" "$work/cells/$name.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'  "$model" > "$work/cells/${name}_L.v"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/${name}_SL.v"
done

# ---------------------------------------------------------------------------
# File list
# ---------------------------------------------------------------------------
# The bench comes first, so that its time scale holds for the PLL model
if [ "$kind" = rtl ]; then
    python3 scripts/design_files.py design.json "$work/design.f" || fail "no RTL file list"
else
    for netlist in "$@"; do
        [ -s "$netlist" ] || fail "no netlist $netlist"
    done
    readlink -f "$@" > "$work/design.f"
fi
{
    echo tb/xcheck/ifi_xcheck_tb.sv
    echo views/pll/fabric_pll_model.v
    ls views/macros/*.v
    cat "$work/design.f"
    ls "$work"/cells/*.v
} > "$work/files.f"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------
status=0
timeout "$time_limit" $simulate "$work/files.f" > "$work/xcheck.log" 2>&1 || status=$?
grep -E '^XCHECK (MISS|FAIL|PASS|checking)' "$work/xcheck.log" || true

[ $status -ne 124 ] || fail "the simulation ran past $time_limit s ($work/xcheck.log)"
[ $status -eq 0 ] || fail "the simulation ended with status $status ($work/xcheck.log)"
[ "$(grep -c '^XCHECK PASS' "$work/xcheck.log")" -eq 1 ] || fail "no pass line in $work/xcheck.log"
! grep -q -E '^XCHECK (MISS|FAIL)' "$work/xcheck.log" || fail "see $work/xcheck.log"
echo "xcheck: PASS ($kind)"
