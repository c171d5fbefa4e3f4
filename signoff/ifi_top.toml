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
# Frozen start
# ---------------------------------------------------------------------------
# The start is release 1.2's final layout of the top as an interface
# (die area, rows, tracks, pins and its fixed partitions and PLL) written by
# scripts/interface_def.py. The new layout keeps its ports, pins, pin order
# and outline. The partitions and PLL stand in the start because the check
# reads it as a netlist and stops on one without cells.
[frozen]
start  = "signoff/start/ifi_top.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 lays the top out again for spare cells and the clock nets' rule, and chip integration still takes release 1.2's outline and pins"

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
reason = "the raw inputs reach no port: the ports close from flags on the core clock fed by u_core_reset; rst_n reaches the fclk logic through that two-stage synchronizer and one more flop; ref_rst_n clears u_ref_catch asynchronously, so a pulse between refclk edges is kept, and reaches the controller through two more stages; both low at once clear u_por_reset, which reaches the synchronous logic through two more stages; in shift both resets are held released by case analysis"

[[crossing]]
scheme = "other"
from   = ["u_pll.lock", "u_reset_control.u_por_reset.stage2_q*"]
to     = ["u_clock_switch.u_pll_gate", "u_clock_switch.u_pll_report", "u_clock_switch.u_select_stage*", "u_clock_switch.u_ref_on_stage*"]
reason = "por and an unlocked PLL clear the switch's PLL-side flops; an unlocked PLL holds its output low, so the clear cannot cut a pulse; por can be asserted while a locked PLL is selected, and then the gate is not cleared but closes on the PLL's own low phase through the cleared select stages; por releases only on core clock edges, which return once the controller, reset through u_ref_catch, has moved the switch to refclk, so the stages leave reset with select low"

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
scheme = "synchroniser"
from   = ["u_reset_control.u_ref_catch.stage2_q*"]
reason = "the caught ref_rst_n enters the core clock through its own two stages, and the PLL registers' copies clear once, on the first low sample"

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
# A bump every 50 um per rail, where the rail's M8 and M9 straps cross: VDD
# at x = 52.928 + 50i um and y = 34.36 + 50j um, VSS 25 um west and 12.5 um
# south of it. Each bump is taken as three source points on the M9 strap
# under its 16 um pad, at its centre and 5 um to either side. The VSS bump
# at (227.928, 21.86) lies over the PLL and meets the PLL grid's own VSS
# strap, which ends 5 um above it. The VDDA_PLL bump lies south of the PLL,
# over both VDDA_PLL straps where they run to the die edge, so each strap
# gets a point there.
[power]
mode = "func"

[power.sources]
VDD = [
    ["M9",  52.928,  29.36], ["M9",  52.928,  34.36], ["M9",  52.928,  39.36], ["M9", 102.928,  29.36],
    ["M9", 102.928,  34.36], ["M9", 102.928,  39.36], ["M9", 152.928,  29.36], ["M9", 152.928,  34.36],
    ["M9", 152.928,  39.36], ["M9", 202.928,  29.36], ["M9", 202.928,  34.36], ["M9", 202.928,  39.36],
    ["M9", 252.928,  29.36], ["M9", 252.928,  34.36], ["M9", 252.928,  39.36], ["M9", 302.928,  29.36],
    ["M9", 302.928,  34.36], ["M9", 302.928,  39.36], ["M9", 352.928,  29.36], ["M9", 352.928,  34.36],
    ["M9", 352.928,  39.36], ["M9", 402.928,  29.36], ["M9", 402.928,  34.36], ["M9", 402.928,  39.36],
    ["M9", 452.928,  29.36], ["M9", 452.928,  34.36], ["M9", 452.928,  39.36], ["M9",  52.928,  79.36],
    ["M9",  52.928,  84.36], ["M9",  52.928,  89.36], ["M9", 102.928,  79.36], ["M9", 102.928,  84.36],
    ["M9", 102.928,  89.36], ["M9", 152.928,  79.36], ["M9", 152.928,  84.36], ["M9", 152.928,  89.36],
    ["M9", 202.928,  79.36], ["M9", 202.928,  84.36], ["M9", 202.928,  89.36], ["M9", 252.928,  79.36],
    ["M9", 252.928,  84.36], ["M9", 252.928,  89.36], ["M9", 302.928,  79.36], ["M9", 302.928,  84.36],
    ["M9", 302.928,  89.36], ["M9", 352.928,  79.36], ["M9", 352.928,  84.36], ["M9", 352.928,  89.36],
    ["M9", 402.928,  79.36], ["M9", 402.928,  84.36], ["M9", 402.928,  89.36], ["M9", 452.928,  79.36],
    ["M9", 452.928,  84.36], ["M9", 452.928,  89.36], ["M9",  52.928, 129.36], ["M9",  52.928, 134.36],
    ["M9",  52.928, 139.36], ["M9", 102.928, 129.36], ["M9", 102.928, 134.36], ["M9", 102.928, 139.36],
    ["M9", 152.928, 129.36], ["M9", 152.928, 134.36], ["M9", 152.928, 139.36], ["M9", 202.928, 129.36],
    ["M9", 202.928, 134.36], ["M9", 202.928, 139.36], ["M9", 252.928, 129.36], ["M9", 252.928, 134.36],
    ["M9", 252.928, 139.36], ["M9", 302.928, 129.36], ["M9", 302.928, 134.36], ["M9", 302.928, 139.36],
    ["M9", 352.928, 129.36], ["M9", 352.928, 134.36], ["M9", 352.928, 139.36], ["M9", 402.928, 129.36],
    ["M9", 402.928, 134.36], ["M9", 402.928, 139.36], ["M9", 452.928, 129.36], ["M9", 452.928, 134.36],
    ["M9", 452.928, 139.36], ["M9",  52.928, 179.36], ["M9",  52.928, 184.36], ["M9",  52.928, 189.36],
    ["M9", 102.928, 179.36], ["M9", 102.928, 184.36], ["M9", 102.928, 189.36], ["M9", 152.928, 179.36],
    ["M9", 152.928, 184.36], ["M9", 152.928, 189.36], ["M9", 202.928, 179.36], ["M9", 202.928, 184.36],
    ["M9", 202.928, 189.36], ["M9", 252.928, 179.36], ["M9", 252.928, 184.36], ["M9", 252.928, 189.36],
    ["M9", 302.928, 179.36], ["M9", 302.928, 184.36], ["M9", 302.928, 189.36], ["M9", 352.928, 179.36],
    ["M9", 352.928, 184.36], ["M9", 352.928, 189.36], ["M9", 402.928, 179.36], ["M9", 402.928, 184.36],
    ["M9", 402.928, 189.36], ["M9", 452.928, 179.36], ["M9", 452.928, 184.36], ["M9", 452.928, 189.36],
    ["M9",  52.928, 229.36], ["M9",  52.928, 234.36], ["M9",  52.928, 239.36], ["M9", 102.928, 229.36],
    ["M9", 102.928, 234.36], ["M9", 102.928, 239.36], ["M9", 152.928, 229.36], ["M9", 152.928, 234.36],
    ["M9", 152.928, 239.36], ["M9", 202.928, 229.36], ["M9", 202.928, 234.36], ["M9", 202.928, 239.36],
    ["M9", 252.928, 229.36], ["M9", 252.928, 234.36], ["M9", 252.928, 239.36], ["M9", 302.928, 229.36],
    ["M9", 302.928, 234.36], ["M9", 302.928, 239.36], ["M9", 352.928, 229.36], ["M9", 352.928, 234.36],
    ["M9", 352.928, 239.36], ["M9", 402.928, 229.36], ["M9", 402.928, 234.36], ["M9", 402.928, 239.36],
    ["M9", 452.928, 229.36], ["M9", 452.928, 234.36], ["M9", 452.928, 239.36],
]
VSS = [
    ["M9",  27.928,  16.86], ["M9",  27.928,  21.86], ["M9",  27.928,  26.86], ["M9",  77.928,  16.86],
    ["M9",  77.928,  21.86], ["M9",  77.928,  26.86], ["M9", 127.928,  16.86], ["M9", 127.928,  21.86],
    ["M9", 127.928,  26.86], ["M9", 177.928,  16.86], ["M9", 177.928,  21.86], ["M9", 177.928,  26.86],
    ["M9", 227.928,  16.86], ["M9", 227.928,  21.86], ["M9", 227.928,  25.00], ["M9", 277.928,  16.86],
    ["M9", 277.928,  21.86], ["M9", 277.928,  26.86], ["M9", 327.928,  16.86], ["M9", 327.928,  21.86],
    ["M9", 327.928,  26.86], ["M9", 377.928,  16.86], ["M9", 377.928,  21.86], ["M9", 377.928,  26.86],
    ["M9", 427.928,  16.86], ["M9", 427.928,  21.86], ["M9", 427.928,  26.86], ["M9",  27.928,  66.86],
    ["M9",  27.928,  71.86], ["M9",  27.928,  76.86], ["M9",  77.928,  66.86], ["M9",  77.928,  71.86],
    ["M9",  77.928,  76.86], ["M9", 127.928,  66.86], ["M9", 127.928,  71.86], ["M9", 127.928,  76.86],
    ["M9", 177.928,  66.86], ["M9", 177.928,  71.86], ["M9", 177.928,  76.86], ["M9", 227.928,  66.86],
    ["M9", 227.928,  71.86], ["M9", 227.928,  76.86], ["M9", 277.928,  66.86], ["M9", 277.928,  71.86],
    ["M9", 277.928,  76.86], ["M9", 327.928,  66.86], ["M9", 327.928,  71.86], ["M9", 327.928,  76.86],
    ["M9", 377.928,  66.86], ["M9", 377.928,  71.86], ["M9", 377.928,  76.86], ["M9", 427.928,  66.86],
    ["M9", 427.928,  71.86], ["M9", 427.928,  76.86], ["M9",  27.928, 116.86], ["M9",  27.928, 121.86],
    ["M9",  27.928, 126.86], ["M9",  77.928, 116.86], ["M9",  77.928, 121.86], ["M9",  77.928, 126.86],
    ["M9", 127.928, 116.86], ["M9", 127.928, 121.86], ["M9", 127.928, 126.86], ["M9", 177.928, 116.86],
    ["M9", 177.928, 121.86], ["M9", 177.928, 126.86], ["M9", 227.928, 116.86], ["M9", 227.928, 121.86],
    ["M9", 227.928, 126.86], ["M9", 277.928, 116.86], ["M9", 277.928, 121.86], ["M9", 277.928, 126.86],
    ["M9", 327.928, 116.86], ["M9", 327.928, 121.86], ["M9", 327.928, 126.86], ["M9", 377.928, 116.86],
    ["M9", 377.928, 121.86], ["M9", 377.928, 126.86], ["M9", 427.928, 116.86], ["M9", 427.928, 121.86],
    ["M9", 427.928, 126.86], ["M9",  27.928, 166.86], ["M9",  27.928, 171.86], ["M9",  27.928, 176.86],
    ["M9",  77.928, 166.86], ["M9",  77.928, 171.86], ["M9",  77.928, 176.86], ["M9", 127.928, 166.86],
    ["M9", 127.928, 171.86], ["M9", 127.928, 176.86], ["M9", 177.928, 166.86], ["M9", 177.928, 171.86],
    ["M9", 177.928, 176.86], ["M9", 227.928, 166.86], ["M9", 227.928, 171.86], ["M9", 227.928, 176.86],
    ["M9", 277.928, 166.86], ["M9", 277.928, 171.86], ["M9", 277.928, 176.86], ["M9", 327.928, 166.86],
    ["M9", 327.928, 171.86], ["M9", 327.928, 176.86], ["M9", 377.928, 166.86], ["M9", 377.928, 171.86],
    ["M9", 377.928, 176.86], ["M9", 427.928, 166.86], ["M9", 427.928, 171.86], ["M9", 427.928, 176.86],
    ["M9",  27.928, 216.86], ["M9",  27.928, 221.86], ["M9",  27.928, 226.86], ["M9",  77.928, 216.86],
    ["M9",  77.928, 221.86], ["M9",  77.928, 226.86], ["M9", 127.928, 216.86], ["M9", 127.928, 221.86],
    ["M9", 127.928, 226.86], ["M9", 177.928, 216.86], ["M9", 177.928, 221.86], ["M9", 177.928, 226.86],
    ["M9", 227.928, 216.86], ["M9", 227.928, 221.86], ["M9", 227.928, 226.86], ["M9", 277.928, 216.86],
    ["M9", 277.928, 221.86], ["M9", 277.928, 226.86], ["M9", 327.928, 216.86], ["M9", 327.928, 221.86],
    ["M9", 327.928, 226.86], ["M9", 377.928, 216.86], ["M9", 377.928, 221.86], ["M9", 377.928, 226.86],
    ["M9", 427.928, 216.86], ["M9", 427.928, 221.86], ["M9", 427.928, 226.86],
]
VDDA_PLL = [["M9", 219.728, 2.4], ["M9", 236.128, 2.4]]
