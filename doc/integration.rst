.. ============================================================================
.. integration.rst    Notes for the chip team integrating ifi_top
.. ============================================================================

================================
Kaersutite-IFI integration notes
================================

1 Hand-off views
================

The block is delivered as one hard macro, ifi_top, with its partitions merged
into its GDS. ``make handoff`` builds every view from a clean checkout and
copies it to build/handoff, one folder per level and one for the PLL. The
Liberty of every level is written from the extracted routed database, one
corner a session, with the mode's SDC less its set_driving_cell lines. The
kit's extraction rules have a single corner, so the three SPEF files of a
level differ only in the last digits of a few values. Table 1 lists the views, with their paths
under build/.

.. table:: Table 1. Hand-off views

   ============ ================== ================= ==================== =================================================
   Level        View               Corner or mode    Make target          Path under build/
   ============ ================== ================= ==================== =================================================
   ifi_top      GDS                                  handoff-ifi_top      handoff/ifi_top/ifi_top.gds
   ifi_top      GDS read-back                        handoff-ifi_top      handoff/ifi_top/gds_check.log
   ifi_top      LEF abstract                         handoff-ifi_top      handoff/ifi_top/ifi_top.lef
   ifi_top      Liberty            SS, TT, FF        handoff-ifi_top      handoff/ifi_top/ifi_top_{ss,tt,ff}.lib
   ifi_top      Netlist                              handoff-ifi_top      handoff/ifi_top/ifi_top.v
   ifi_top      SPEF               SS, TT, FF        handoff-ifi_top      handoff/ifi_top/ifi_top_{ss,tt,ff}.spef
   ifi_top      SDC                func, bypass,     handoff-ifi_top      handoff/ifi_top/ifi_top_{func,bypass,shift}.sdc
                                   shift
   link_slice   GDS                                  handoff-link_slice   handoff/link_slice/link_slice.gds
   link_slice   GDS read-back                        handoff-link_slice   handoff/link_slice/gds_check.log
   link_slice   LEF abstract                         handoff-link_slice   handoff/link_slice/link_slice.lef
   link_slice   Liberty            SS, TT, FF        handoff-link_slice   handoff/link_slice/link_slice_{ss,tt,ff}.lib
   link_slice   Netlist                              handoff-link_slice   handoff/link_slice/link_slice.v
   link_slice   SPEF               SS, TT, FF        handoff-link_slice   handoff/link_slice/link_slice_{ss,tt,ff}.spef
   link_slice   SDC                func, bypass,     handoff-link_slice   handoff/link_slice/link_slice_{func,bypass,shift}.sdc
                                   shift
   counter_bank GDS                                  handoff-counter_bank handoff/counter_bank/counter_bank.gds
   counter_bank GDS read-back                        handoff-counter_bank handoff/counter_bank/gds_check.log
   counter_bank LEF abstract                         handoff-counter_bank handoff/counter_bank/counter_bank.lef
   counter_bank Liberty            SS, TT, FF        handoff-counter_bank handoff/counter_bank/counter_bank_{ss,tt,ff}.lib
   counter_bank Netlist                              handoff-counter_bank handoff/counter_bank/counter_bank.v
   counter_bank SPEF               SS, TT, FF        handoff-counter_bank handoff/counter_bank/counter_bank_{ss,tt,ff}.spef
   counter_bank SDC                func, bypass,     handoff-counter_bank handoff/counter_bank/counter_bank_{func,bypass,shift}.sdc
                                   shift
   fabric_pll   LEF abstract                         handoff-pll          handoff/pll/fabric_pll.lef
   fabric_pll   Liberty            SS, TT, FF        handoff-pll          handoff/pll/fabric_pll_{ss,tt,ff}.lib
   fabric_pll   Behavioral model                     handoff-pll          handoff/pll/fabric_pll_model.v
   ============ ================== ================= ==================== =================================================

The GDS read-back opens each GDS again and fails when a partition cell is
missing, empty or never placed, or when any cell other than an SRAM or the PLL
has no layout. The top's abstract carries the PLL keep-out (the PLL and its
4 um halo, from x = 213.728 to 243.728 um and y = 0.54 to 30.86 um) as
obstructions on M1 to M7, beside the whole-layer obstructions of every
occupied layer. Each folder holds files.txt, the list of its files with their
sizes.

Note that the core clock starts at the PLL's output inside the block, and no
port carries it in. The top's Liberty therefore times only refclk (its clock
tree, pulse width and period, and the setup of ref_rst_n). The ports on the
core clock are timed against fclk_out by the SDC of each mode.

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
