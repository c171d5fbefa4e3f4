# ============================================================================
# ifi_top_eco.toml    Sign-off configuration of the release 1.2 top
# ============================================================================
# The top of release 1.2 is release 1.1's routed top with the PLANE_EN ECO.
# The limits are the top's, unchanged. The RTL, bench and reference model
# are release 1.1's with the patches in eco/, applied by make to the copy
# under build/eco/src, and the netlist is that RTL synthesized again.
include  = "signoff/ifi_top.limits.toml"
design   = "eco/design.json"
patience = 3

[files]
synth = "build/eco/build/ifi_top/synth.v"
def   = "build/eco/layout/ifi_top/final.def"
gds   = "build/eco/layout/ifi_top/final.gds"

# ---------------------------------------------------------------------------
# Frozen start
# ---------------------------------------------------------------------------
# The start is release 1.1's final top as make rebuilds it. The ECO keeps
# its ports, pins, pin order, outline, placement and clock tree; the
# exceptions are listed below the marker line, written by eco/frozen.py.
[frozen]
start  = "build/ifi_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the cells listed replace the logic of the changed registers' cones (eco/cones.py), are the five new scan flops (new sinks of the clock tree), or are start cells that the ECO's placement moved"
except = [
# Written by eco/frozen.py
    # Cells that the changed cones replace (284)
    "_15974_",
    "_15975_",
    "_15977_",
    "_15979_",
    "_15980_",
    "_15981_",
    "_15982_",
    "_15983_",
    "_15984_",
    "_15985_",
    "_15986_",
    "_15987_",
    "_15988_",
    "_15989_",
    "_15990_",
    "_15991_",
    "_15992_",
    "_15993_",
    "_15994_",
    "_15995_",
    "_15996_",
    "_15998_",
    "_15999_",
    "_16002_",
    "_16003_",
    "_16004_",
    "_16005_",
    "_16006_",
    "_16007_",
    "_16008_",
    "_16009_",
    "_16010_",
    "_16011_",
    "_16012_",
    "_16013_",
    "_16014_",
    "_16015_",
    "_16016_",
    "_16017_",
    "_16049_",
    "_16058_",
    "_16059_",
    "_16068_",
    "_16077_",
    "_16078_",
    "_16087_",
    "_16096_",
    "_16105_",
    "_16114_",
    "_16115_",
    "_16116_",
    "_16125_",
    "_16134_",
    "_16135_",
    "_16144_",
    "_16153_",
    "_16154_",
    "_16163_",
    "_16172_",
    "_16181_",
    "_16190_",
    "_16199_",
    "_16208_",
    "_16209_",
    "_16218_",
    "_16227_",
    "_16228_",
    "_16237_",
    "_16246_",
    "_16255_",
    "_16264_",
    "_16265_",
    "_16266_",
    "_16275_",
    "_16284_",
    "_16285_",
    "_16294_",
    "_16303_",
    "_16304_",
    "_16305_",
    "_16319_",
    "_16320_",
    "_16321_",
    "_16323_",
    "_16324_",
    "_16325_",
    "_16326_",
    "_16327_",
    "_16328_",
    "_16329_",
    "_16330_",
    "_16331_",
    "_16332_",
    "_16333_",
    "_16334_",
    "_16335_",
    "_16336_",
    "_16337_",
    "_16338_",
    "_16339_",
    "_16340_",
    "_16341_",
    "_16342_",
    "_16343_",
    "_16344_",
    "_16345_",
    "_16346_",
    "_16347_",
    "_16348_",
    "_16349_",
    "_16350_",
    "_16351_",
    "_16352_",
    "_16353_",
    "_16354_",
    "_16355_",
    "_16356_",
    "_16357_",
    "_16358_",
    "_16359_",
    "_16360_",
    "_16361_",
    "_16362_",
    "_16363_",
    "_16364_",
    "_16365_",
    "_16366_",
    "_16367_",
    "_16368_",
    "_16369_",
    "_16370_",
    "_16371_",
    "_16372_",
    "_16373_",
    "_16374_",
    "_16375_",
    "_16376_",
    "_16377_",
    "_16378_",
    "_16379_",
    "_16380_",
    "_16381_",
    "_16382_",
    "_16383_",
    "_16384_",
    "_16385_",
    "_16386_",
    "_16387_",
    "_16388_",
    "_16389_",
    "_16390_",
    "_16391_",
    "_16392_",
    "_16393_",
    "_16394_",
    "_16396_",
    "_16397_",
    "_16398_",
    "_16403_",
    "_16405_",
    "_16406_",
    "_16407_",
    "_16408_",
    "_16409_",
    "_16410_",
    "_16411_",
    "_16412_",
    "_17048_",
    "_17049_",
    "_17050_",
    "_17051_",
    "_17052_",
    "_17053_",
    "_17054_",
    "_17055_",
    "_17208_",
    "_17209_",
    "_17210_",
    "_17211_",
    "_17212_",
    "_17213_",
    "_17214_",
    "_17215_",
    "_17216_",
    "_17217_",
    "_17222_",
    "_17223_",
    "_17224_",
    "_17225_",
    "_17226_",
    "_17227_",
    "_17228_",
    "_17229_",
    "_17231_",
    "_17232_",
    "_17233_",
    "_17234_",
    "_17235_",
    "_17236_",
    "_17237_",
    "_17243_",
    "_17244_",
    "_17245_",
    "_17246_",
    "_17247_",
    "_17248_",
    "_17249_",
    "_17250_",
    "_17251_",
    "_17252_",
    "_17253_",
    "_17255_",
    "_17256_",
    "_17257_",
    "_19467_",
    "_19469_",
    "_19470_",
    "_19471_",
    "_19475_",
    "_19476_",
    "_19477_",
    "_19480_",
    "_19481_",
    "_19482_",
    "_19483_",
    "_19485_",
    "_19486_",
    "_19487_",
    "_19491_",
    "_19492_",
    "_19493_",
    "_19496_",
    "_19497_",
    "_19498_",
    "_19499_",
    "_19501_",
    "_19502_",
    "_19503_",
    "_19507_",
    "_19508_",
    "_19509_",
    "_19512_",
    "_19513_",
    "_19514_",
    "_19515_",
    "_19517_",
    "_19518_",
    "_19519_",
    "_19523_",
    "_19524_",
    "_19525_",
    "_19528_",
    "_19529_",
    "_19530_",
    "_19537_",
    "_19538_",
    "_19539_",
    "_19540_",
    "_19541_",
    "_19542_",
    "_19586_",
    "_19587_",
    "_19588_",
    "_19589_",
    "_19590_",
    "_19591_",
    "_19592_",
    "_19593_",
    "_19598_",
    "_19599_",
    "_19600_",
    "_19601_",
    "_19602_",
    "_19603_",
    "_19605_",
    "_19606_",
    "_19653_",
    "_19654_",
    "_19655_",
    "_19675_",
    "_19682_",
    "_19685_",
    "_19688_",
    "remap5463",
    # New registers, new sinks of the clock tree (5)
    "u_registers.plane_enable_q[0]$_SDFFE_PP1P_",
    "u_registers.plane_enable_q[1]$_SDFFE_PP1P_",
    "u_registers.plane_enable_q[2]$_SDFFE_PP1P_",
    "u_registers.plane_enable_q[3]$_SDFFE_PP1P_",
    "u_registers.read_select_q[7]$_DFFE_PP_",
]

# Goals of the ECO (specification, Table 13): the cones' 403 cells and 150 for
# repair and hold buffers; the 284 cells that the cones replace; start cells
# that the legalizer shifts beside the new cells
[[goal]]
figure = "cells_added"
max    = 553

[[goal]]
figure = "cells_removed"
max    = 284

[[goal]]
figure = "cells_moved"
max    = 20

# Each enabled slice keeps line rate with one plane out (specification 2.3)
[[goal]]
figure = "bench_three_plane_cycles_per_cell"
max    = 4.0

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
reason = "the top's own flops are swapped for scan flops and stitched into chains 20 to 23 during layout, and the ECO's five new flops join chain 20; the RTL ties those outputs low"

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
reason = "the raw inputs cut the ports at once; the logic behind them resets synchronously, each input through its own two-stage synchronizer and, in the fclk domain, one more flop; power-on reset reaches the synchronous logic through two stages after u_por_reset; in shift both resets are held released by case analysis"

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
