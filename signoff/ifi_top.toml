# ============================================================================
# ifi_top.toml    Sign-off configuration of the top level
# ============================================================================
include  = "signoff/ifi_top.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/ifi_top/synth.v"
def   = "build/ifi_top/final.def"
gds   = "build/ifi_top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ifi_top_func.sdc"]

[[mode]]
name = "bypass"
sdc  = ["constraints/ifi_top_bypass.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ifi_top_shift.sdc"]

# The PLL runs in every mode and clocks the PLL side of the clock switch,
# so fclk is created in bypass and shift too, at its functional period.
[[timing.clock]]
name      = "fclk"
modes     = ["bypass", "shift"]
period_ns = 1.2047

# Ports that the specification's entries leave out: scan and the resets,
# the functional ports in shift, drivers and the spine's load
[[timing.port]]
name      = "scan_*"
modes     = ["func", "bypass"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "pcs*"
modes     = ["shift"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name      = "tm*"
modes     = ["shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "fclk_out"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Hardened partitions
# ---------------------------------------------------------------------------
[[macro]]
name = "link_slice"
lef  = "build/link_slice/link_slice.lef"
gds  = "build/link_slice/final.gds"
lib  = { slow = "build/link_slice/link_slice_ss.lib", typical = "build/link_slice/link_slice_tt.lib", fast = "build/link_slice/link_slice_ff.lib" }

[[macro]]
name = "counter_bank"
lef  = "build/counter_bank/counter_bank.lef"
gds  = "build/counter_bank/final.gds"
lib  = { slow = "build/counter_bank/counter_bank_ss.lib", typical = "build/counter_bank/counter_bank_tt.lib", fast = "build/counter_bank/counter_bank_ff.lib" }

# ---------------------------------------------------------------------------
# PLL black box
# ---------------------------------------------------------------------------
# Sign-off reads run-time copies of the PLL's views without their 3.5 mW, which
# power.macro_mw already gives (make macro-views)
[[macro]]
name  = "fabric_pll"
lef   = "views/pll/fabric_pll.lef"
lib   = { slow = "build/views/fabric_pll_ss.lib", typical = "build/views/fabric_pll_tt.lib", fast = "build/views/fabric_pll_ff.lib" }
model = ["views/pll/fabric_pll_model.v"]

# ---------------------------------------------------------------------------
# Memories inside the partitions
# ---------------------------------------------------------------------------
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
reason = "the top's own flops are swapped for scan flops and stitched into chains 20 to 23 during layout; the RTL ties those outputs low"

# ---------------------------------------------------------------------------
# Outputs and inputs the function leaves fixed
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["ahb_hresp"]
reason = "the slave answers every transfer with OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "every access is taken as one 32-bit word at a word address, so size, burst, protection, the byte offset and the NONSEQ/SEQ distinction are not decoded"

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 15, and a write to a counter clears it whatever the data"

# ---------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ref_rst_n"]
modes  = ["func", "bypass"]
reason = "each reset input asserts asynchronously and is released through its own two-stage synchronizer, followed in the fclk domain by one plain flop so that the logic resets an edge after the port cut; por joins both through a third synchronizer; in shift both resets are held released by case analysis"

[[crossing]]
scheme = "other"
from   = ["u_pll.lock", "u_reset_control.u_por_reset.stage2_q*"]
to     = ["u_clock_switch.u_pll_gate", "u_clock_switch.u_pll_report", "u_clock_switch.u_select_stage*", "u_clock_switch.u_ref_on_stage*"]
reason = "por and an unlocked PLL clear the switch's PLL-side flops; the PLL output is held low while unlocked, so the clear cannot cut a pulse, and por releases before software may select the PLL"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.lock"]
reason = "lock is asynchronous to both clocks and has a two-stage synchronizer in each domain that reads it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll_controller.select_q*", "u_clock_switch.u_ref_report", "u_clock_switch.u_pll_report"]
reason = "the switch's select and each leg's closed state cross into the other clock through two stages, so one leg is shut on its own low phase before the other opens"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll_interface.toggle_q*", "u_pll_controller.seen_q*", "u_pll_controller.ready_q*", "u_clock_switch.u_pll_on_stage2"]
reason = "the register handshake toggles and the controller's ready and switch state cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_pll_interface.transfer_q*"]
reason = "the transfer word is held from its toggle until the acknowledge returns, and the controller loads it only on a synchronized toggle change"

[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_enable"]
reason = "test inputs, held by case analysis in every mode and changed only while the core clock is stopped"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
# A bump every 50 um per rail, VSS offset by 25 um in x from VDD, each taken
# as one source point on the M9 strap under it (VDD straps at x = 52.928 +
# 50k um, VSS at 27.928 + 50k um). The VSS bump at (227.928, 25) lies over
# the PLL and meets the PLL grid's own VSS strap. The VDDA_PLL bump lies south
# of the PLL, over both VDDA_PLL straps where they run to the die edge, so
# each strap gets a point there.
[power]
mode = "func"

[power.sources]
VDD = [
    ["M9", 52.928,  25.0], ["M9", 102.928,  25.0], ["M9", 152.928,  25.0], ["M9", 202.928,  25.0],
    ["M9", 252.928,  25.0], ["M9", 302.928,  25.0], ["M9", 352.928,  25.0], ["M9", 402.928,  25.0],
    ["M9", 452.928,  25.0], ["M9", 52.928,  75.0], ["M9", 102.928,  75.0], ["M9", 152.928,  75.0],
    ["M9", 202.928,  75.0], ["M9", 252.928,  75.0], ["M9", 302.928,  75.0], ["M9", 352.928,  75.0],
    ["M9", 402.928,  75.0], ["M9", 452.928,  75.0], ["M9", 52.928, 125.0], ["M9", 102.928, 125.0],
    ["M9", 152.928, 125.0], ["M9", 202.928, 125.0], ["M9", 252.928, 125.0], ["M9", 302.928, 125.0],
    ["M9", 352.928, 125.0], ["M9", 402.928, 125.0], ["M9", 452.928, 125.0], ["M9", 52.928, 175.0],
    ["M9", 102.928, 175.0], ["M9", 152.928, 175.0], ["M9", 202.928, 175.0], ["M9", 252.928, 175.0],
    ["M9", 302.928, 175.0], ["M9", 352.928, 175.0], ["M9", 402.928, 175.0], ["M9", 452.928, 175.0],
    ["M9", 52.928, 225.0], ["M9", 102.928, 225.0], ["M9", 152.928, 225.0], ["M9", 202.928, 225.0],
    ["M9", 252.928, 225.0], ["M9", 302.928, 225.0], ["M9", 352.928, 225.0], ["M9", 402.928, 225.0],
    ["M9", 452.928, 225.0],
]
VSS = [
    ["M9",  27.928,  25.0], ["M9",  77.928,  25.0], ["M9", 127.928,  25.0], ["M9", 177.928,  25.0],
    ["M9", 227.928,  25.0], ["M9", 277.928,  25.0], ["M9", 327.928,  25.0], ["M9", 377.928,  25.0],
    ["M9", 427.928,  25.0], ["M9",  27.928,  75.0], ["M9",  77.928,  75.0], ["M9", 127.928,  75.0],
    ["M9", 177.928,  75.0], ["M9", 227.928,  75.0], ["M9", 277.928,  75.0], ["M9", 327.928,  75.0],
    ["M9", 377.928,  75.0], ["M9", 427.928,  75.0], ["M9",  27.928, 125.0], ["M9",  77.928, 125.0],
    ["M9", 127.928, 125.0], ["M9", 177.928, 125.0], ["M9", 227.928, 125.0], ["M9", 277.928, 125.0],
    ["M9", 327.928, 125.0], ["M9", 377.928, 125.0], ["M9", 427.928, 125.0], ["M9",  27.928, 175.0],
    ["M9",  77.928, 175.0], ["M9", 127.928, 175.0], ["M9", 177.928, 175.0], ["M9", 227.928, 175.0],
    ["M9", 277.928, 175.0], ["M9", 327.928, 175.0], ["M9", 377.928, 175.0], ["M9", 427.928, 175.0],
    ["M9",  27.928, 225.0], ["M9",  77.928, 225.0], ["M9", 127.928, 225.0], ["M9", 177.928, 225.0],
    ["M9", 227.928, 225.0], ["M9", 277.928, 225.0], ["M9", 327.928, 225.0], ["M9", 377.928, 225.0],
    ["M9", 427.928, 225.0],
]
VDDA_PLL = [["M9", 219.728, 2.4], ["M9", 236.128, 2.4]]
