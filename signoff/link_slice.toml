# ============================================================================
# link_slice.toml    Sign-off configuration of the link slice partition
# ============================================================================
include = "signoff/link_slice.limits.toml"
design  = "designs/link_slice.json"

[files]
synth = "build/link_slice/synth.v"
def   = "build/link_slice/final.def"
gds   = "build/link_slice/final.gds"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------
# The start is release 1.2's final layout of the link slice as an interface
# (die area, rows, tracks, pins and its fixed SRAMs) written by
# scripts/interface_def.py. The new layout keeps its ports, pins, pin order
# and outline. The SRAMs stand in the start because the check reads it as
# a netlist and stops on one without cells.
[frozen]
start  = "signoff/start/link_slice.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 lays the partition out again for spare cells and the clock nets' rule, and the top still places it by release 1.2's outline and pins"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/link_slice_func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/link_slice_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/link_slice_shift.sdc"]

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

# PCS ports: the top's 480 ps PCS budget plus 60 ps of south-channel wire
[[timing.port]]
name      = "rx_ctrl*"
input_ns  = [0.0, 0.54]

[[timing.port]]
name      = "tx_*"
output_ns = [0.0, 0.54]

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
name  = "fakeram7_64x256"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib   = "build/views/fakeram7_64x256.lib"
model = ["views/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_64x28"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x28.lef"
lib   = "build/views/fakeram7_64x28.lib"
model = ["views/macros/fakeram7_64x28.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Inputs the function leaves unread
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["rx_ctrl[56]", "rx_ctrl[57]", "rx_ctrl[58]", "rx_ctrl[59]", "rx_ctrl[60]", "rx_ctrl[61]", "rx_ctrl[62]", "rx_ctrl[63]"]
reason = "bits 63 to 56 of the grant word are reserved and sent as zero"
