.. ============================================================================
.. r09_top_layout_and_signoff.rst    The routed top and its whole sign-off
.. ============================================================================

==========================================
Runs T6 to T8 and L5: the routed top level
==========================================

1 Layout
========

The top was routed on the partitions' routed abstracts and timing views (run T6),
then rebuilt on the redesigned partition grid (T7, T8). T8 was also rebuilt by
make from a clean checkout of commit 10b710e, with the same figures (setup
+20.6 ps at SS, hold +38.4 and +14.8 ps at SS and FF). Table 1 follows the runs.

.. table:: Table 1. Top layout runs

   ================================ ============== ============== ==============
   Figure                           T6             T7             T8
   ================================ ============== ============== ==============
   Setup WNS, SS, extracted         +75.5 ps       +73.5 ps       +20.6 ps
   Hold WNS, SS / FF                +31.9 / +12.4  +40.6 / +15.1  +38.4 / +14.8
   Router markers                   1              0              0
   Trunk to partition clock pins    241 to 259 ps  302 to 315 ps  212 to 254 ps
   Top registers, fclk              421 to 431 ps  454 to 483 ps  400 to 412 ps
   Own placed cells                 29,807         32,806         32,519
   ================================ ============== ============== ==============

T6 failed hold in the shift mode at FF (-45.3 ps on 1,951 ends), bypass hold
(-3.4 ps) and recovery in the shift mode (-2.23 ns, ref_rst_n into the clock
switch). The shift SDC now holds both resets released by case analysis, the
scan_clk wire has its own buffers down the channels and is kept out of repair,
and the post-route repair runs in func, shift and bypass mode on extracted
parasitics. In T7 the placer put the clock switch and scan muxes 38 um east of
the PLL, which moved the whole tree 60 ps later; T8 fixes them above the PLL's
centre. The last router marker, an M5 track from a PLL pin into a rail via
stack, went with the vias over the PLL's pins just above its halo.

The placed top holds 32,519 cells against about 11,000 planned: 8,163 logic,
3,804 registers, 4,790 port buffers, 8,593 hold buffers (mostly on the 2,076 TM
data inputs, whose minimum input delay is 0 ps against a 400 ps tree with 5%
derates) and 7,002 repair buffers. The synthesized top (11,957 cells) is within
the specification's size limit.

2 Whole sign-off
================

The whole sign-off command ran on T8 (signoff run signoff/ifi_top.toml -j 6).
runs/excerpts/ifi_top_signoff.txt holds its verdict lines as far as the run had
gone when this record was written. Slack passed in every mode and corner:

::

    PASS  slack        63 of 63 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  ir           0 of 3 items passed
          fail drop/VDD: 7.561 % (at most 1.6), 52.9 mV at clkbuf_leaf_3__04010_ (42.282, 236.79)
          fail drop/VDDA_PLL: 1.959 % (at most 1.6), 13.7 mV at u_pll (228.728, 13.86)
          fail drop/VSS: 15.525 % (at most 1.6), 109 mV at u_pll (228.728, 17.86)
    FAIL  lvs          6 of 7 items passed
          fail shorts: 1 shorts: VSS to _03810_ to net2405

The structure check failed on 19 AHB inputs that no register decodes (the byte
offset, htrans[0] and hwdata[31:16]); the configuration now lists them. The
crossings check failed on the lock pin's name (pll_lock for u_pll.lock, renamed
since) and on the reset scheme: the rst_n port's cut at the handshake outputs
also gates the internal handshakes, so the raw reset reaches the data paths of
about 660 flops, and ref_rst_n reaches the PLL controller's counters. Both are
open, with the IR drop and the LVS short, in signoff/pending.

The worst VSS drop sits at the PLL, whose VSS joins the core grid through one
short M8 piece, and the VDD drop at the north-west corner, far from every bump's
single source point on a 1.6 um M9 strap. The next grid round widens the PLL's
ground joint and feeds each bump over the straps under its pad.

3 Own checks
============

The SLVT share on the final netlists of every level, counted per instance, is 0%
of 152,303 cells (scripts/vt_share.py, PASS). Table 2 gives the insertion delay
and skew from u_pll/clk_out (scan_clk in the shift mode) to every flop and SRAM
clock pin, flat across both levels on the signed-off layouts and their extracted
parasitics (scripts/clock_tree.tcl, 23,356 clock pins on fclk).

.. table:: Table 2. Flat insertion delay and skew

   ====== ====== ============== ========== ======
   Mode   Corner Latency (ps)   Skew (ps)  Result
   ====== ====== ============== ========== ======
   func   SS     442.8          70.7       PASS
   func   FF     266.5          55.2       PASS
   bypass SS     522.5          70.7       PASS
   bypass FF     305.8          55.2       PASS
   shift  SS     695.1          276.1      FAIL
   shift  FF     429.3          181.8      FAIL
   ====== ====== ============== ========== ======

Every partition keeps its own tree within 280 ps and 40 ps (177 to 186 ps, 26 ps
of skew). The shift mode's scan_clk enters on the west edge and reaches the root
through its channel buffers, which the func and bypass trees do not share.

The first flat timing run read the port budgets as ideal, because the script did
not mark the trees as built before reading the SDC, and showed PCS inputs into
the slices missing hold by up to 268 ps. With that mended, func FF passes and func
SS misses setup by 98.2 ps on paths from the rst_n port into the slices' boundary
registers (u_slice0/cell_data_q), which the top's own sign-off, timing the
partitions by their views, does not see. Bypass and shift were not rerun after
the mend. Both misses are listed in signoff/pending.

The scan shift simulation through every chain passed on the final netlists of
every level (scripts/scan_shift.sh: 4 chains of 997 flops in the slice, 4 of 902
in the bank, 24 chains at the top with the partitions in place), and the
four-state simulation from all-X found no unknown control output after reset on
the final netlists (scripts/xcheck.sh, 826 samples, PASS). The IR drop summed
over the levels (scripts/ir_sum.py) was not run, since the top's own drop fails
by itself.

