.. ============================================================================
.. integration.rst    Notes for the chip team integrating ifi_top
.. ============================================================================

================================
Kaersutite-IFI integration notes
================================

1 Hand-off views
================

The block is delivered as one hard macro, ifi_top, with its partitions merged
into its GDS. Table 1 lists the views that make builds for chip integration.

.. table:: Table 1. Hand-off views

   ===================== =================================================== ==================================
   View                  File                                                Made by
   ===================== =================================================== ==================================
   GDS                   build/ifi_top/final.gds (partitions merged)         make handoff
   Abstract              build/ifi_top/ifi_top.lef                           make handoff
   Timing                build/ifi_top/ifi_top_{ss,tt,ff}.lib                make handoff
   Netlist               build/<level>/final.v, each level                   make handoff
   Parasitics            build/<level>/final.spef, each level                make handoff
   Constraints           constraints/ifi_top_{func,bypass,shift}.sdc         committed
   Partition budgets     constraints/<partition>_<mode>.sdc                  committed
   PLL views             views/pll/fabric_pll.lef, fabric_pll_{ss,tt,ff}.lib committed
   ===================== =================================================== ==================================

The PLL's LEF, Liberty and model are abstract views written for this block. They
stand for the analog team's black box until its own views are delivered.

2 Clocking
==========

refclk (156.25 MHz) enters on the south edge next to the PLL. The core clock
leaves on fclk_out, also on the south edge, to the chip spine that clocks the PCS
and the TM. The spine must reach the PCS and TM registers at the same insertion
delay as the block's own registers, because every port budget counts from the
mean clock arrival at the block's registers. The insertion delay from u_pll/clk_out
to every flop and SRAM clock pin is at most 590 ps, with at most 100 ps of skew.

3 Start-up
==========

At power-on both resets are asserted together, which also clears the epoch and
the clock switch. The core clock then runs on refclk. Software brings the PLL up
as follows.

1. Release ref_rst_n, then rst_n.
2. Wait for PLL_STATUS.LOCK (about 50 refclk cycles after ref_rst_n is released).
3. Write PLL_CTRL = 1 and wait for PLL_STATUS.SWITCH_ON_PLL.
4. Set OUTSTANDING_LIMIT if the default of 64 does not suit, then write CTRL = 1.

PLL_DIV can be changed only while PLL_CTRL = 0 and the switch is on refclk. Every
accepted write restarts the PLL, which must lock again before it is selected.

4 Power
=======

The block has three supplies: VDD and VSS at 0.7 V on the M8 and M9 straps, and
VDDA_PLL at 0.7 V, 5 mA, from a dedicated bump south of the PLL. Bumps are
expected on a 50 um grid per rail, where the rail's M8 and M9 straps cross: VDD
at x = 52.928 + 50i um and y = 34.36 + 50j um from the block's origin, VSS 25 um
west and 12.5 um south of each VDD bump, one VSS bump over the PLL. The static IR
drop is held to 2% per rail in all, of which the block's top level takes 1.6%
and each partition 0.4%. A bump map with other positions moves the drop.

5 Test
======

scan_mode = 1 and scan_enable = 1 put every flop but the clock switch's on
scan_clk. The 24 chains run from scan_in[n] to scan_out[n]: chains 0 to 3 are in
the counter bank, 4 to 19 in the four slices (four each, in slice order) and 20
to 23 in the top. The chains invert where they hold an odd number of scan flops,
since ASAP7's scan flop has only an inverting output. Both reset inputs must be
held high in the shift mode, as its SDC states by case analysis.

6 Limits of the views
=====================

The SRAM macros have typical-only timing views, so every timing figure through an
SRAM is an estimate, derated by 10%. The PLL's views are abstracts. The partition
views are written from the routed partitions, one corner per session.
