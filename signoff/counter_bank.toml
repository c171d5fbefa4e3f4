# ============================================================================
# counter_bank.toml    Sign-off configuration of the counter bank partition
# ============================================================================
include = "signoff/counter_bank.limits.toml"
design  = "designs/counter_bank.json"

[files]
synth = "build/counter_bank/synth.v"
def   = "build/counter_bank/final.def"
gds   = "build/counter_bank/final.gds"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------
# The start is release 1.2's final layout of the counter bank as an interface
# (die area, rows, tracks, pins and its fixed register files) written by
# scripts/interface_def.py. The new layout keeps its ports, pins, pin order
# and outline. The register files stand in the start because the check reads it as
# a netlist and stops on one without cells.
[frozen]
start  = "signoff/start/counter_bank.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 lays the partition out again for spare cells and the clock nets' rule, and the top still places it by release 1.2's outline and pins"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/counter_bank_func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/counter_bank_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/counter_bank_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port is registered inside the partition, and the top carries only
# wires of at most one cycle between such registers. The outside takes
# 850 ps of the 1204.7 ps period, which leaves each partition 318.7 ps and
# the top 531.3 ps for wire, repeaters and skew.
[[timing.port]]
name      = "clk"
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------
# The Liberty views are run-time copies of the kit's (make macro-views) without
# their generic clock-pin energies, so that each SRAM's power is the
# specification's power.macro_mw and is not counted twice.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = "build/views/fakeregfile_128x64.lib"
model = ["views/macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"
