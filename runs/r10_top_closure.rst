.. ============================================================================
.. r10_top_closure.rst    Closing the top: resets, grid, clocks, LVS
.. ============================================================================

===================================================
Runs T9 to T12 and L6 to L10: closing the top level
===================================================

Run L5 left the top with five open items: IR drop, one LVS short, the reset
crossings, the shift mode's insertion delay and skew, and flat timing at SS. Its
gate-level runs had also failed; its excerpt shows the failure, but its record
and the pending list left it out. This record covers the fixes, the layouts
T9 to T12 (make route-ifi_top, 4 threads) and the whole sign-off runs L6 to L10
on one build.

1 Causes and fixes
==================

**Gate-level runs.** All 24 runs of L5 failed at 10 ns, from random starts and
from all ones, on a rule in the slice's grant decoder. At the top the slice's
reset comes from the top's reset flop, which holds a random value until the
first edge, so the slice's RTL rules judged random state. Every module with
rules now arms them only once a reset has acted (commit 282d114). The first run
after the change failed on a rule that the change had missed, in
slice_tx_control. With every module covered, the gate-level check passed 24 of
24 on the T8 netlists.

::

    FAIL  gatesim      0 of 24 items passed, 216 s
            fail synth/test=workload: fails from seed2, ones: %Error: slice_tx_control.v:84: ...
    PASS  gatesim      24 of 24 items passed, 222 s

**Reset crossings.** The crossings check traces a reset's assertion through a
synchronizer's asynchronous clear. Both synchronizers fed the logic's
synchronous resets, so the raw rst_n reached about 700 flops and ref_rst_n the
PLL controller. Removing the scan_mode bypass (commit 744527e) changed nothing
in T9, so the core and refclk resets now pass plain two-stage synchronizers, and
only power-on reset clears the clock switch asynchronously (commit 8470151). The
ports keep their cut by the raw inputs and open on the same edge as before. The
top's bench passed all 12 runs, and the four-state run passed on RTL and on the
final netlists.

**IR drop.** Three faults added up. Sign-off counted the PLL's 3.5 mW twice, from
its Liberty and from power.macro_mw, so the PLL's views given to sign-off are now
run-time copies without power. The PLL's ground had no source point, though a VSS
bump lies over the PLL grid's own VSS strap. The bump points sat on the M9
straps between M8 straps, and the solver fed each through up to 30 um of M9,
about 35 mV of drop everywhere. The bumps now stand on the crossings of their
rail's straps, M8 carries each rail every 25 um, and a VSS strap runs along the
north and south edges.

**LVS short.** The bank's top rail lies on its edge, and its via stacks reach a
few nanometres past it. The abstract leaves them out, so a top M4 wire along
the bank's north edge touched one (VSS to _03810_ to net2405). The top now
closes a 0.1 um band outside each partition edge to its lower layers.

**Shift insertion and skew.** The refclk domain's 30 flops took scan_clk 260 ps
ahead of the core, and the scan_clk wire ran 378 um through eight buffers from
the middle of the west edge. scan_clk now enters at the south-west corner and
runs on the clock layers through three buffers (270 um), and the shift stage adds
13 buffers ahead of the refclk domain's scan mux.

**Clock switch.** With scan_clk fixed, flat timing in shift missed by 0.9 ps at
SS: the tree builder had balanced the switch's flops with the core's registers,
13 levels behind the PLL, while the switch's combine gate takes each clock at
the root. After the tree is built the switch's clock pins go back to the nets at
the combine inputs (10 pins, 21 buffers removed).

2 Results
=========

Table 1 gives the figures before and after. Drop is the ir check's worst static
drop. Flat figures come from scripts/clock_tree.tcl and scripts/flat_timing.tcl
on the sign-off runs' netlists and parasitics (build/signoff); their worst paths
and per-partition figures are in runs/excerpts/flat_timing_T12.txt and
runs/excerpts/clock_tree_T12.txt.

.. table:: Table 1. The top before and after

   ================================== ================ ==================
   Figure                             L5 (T8)          T12
   ================================== ================ ==================
   Drop VDD / VSS / VDDA_PLL          7.56 / 15.53 /   1.34 / 1.04 /
                                      1.96%            0.98% (T11)
   LVS                                1 short          clean (T11)
   Crossings                          reset failed     11 of 11 pass
   Gate-level runs                    0 of 24          24 of 24 (T8)
   Insertion / skew, shift, SS        695.1 / 276.1 ps 580.9 / 72.2 ps
   Insertion / skew, func, SS         442.8 / 70.7 ps  490.6 / 72.2 ps
   Insertion / skew, bypass, SS       522.5 / 70.7 ps  570.3 / 72.2 ps
   Flat timing, worst setup, func SS  -98.2 ps         +9.2 ps
   Flat timing, worst hold            passed           +10.6 ps (FF)
   Flow setup WNS SS / hold WNS FF    +20.6 / +14.8 ps +10.2 / +16.0 ps
   ================================== ================ ==================

The IR figures of T10 (doubled M8 without the edge straps) were VDD 1.33%, VSS
1.53% and VDDA_PLL 0.98%; the edge straps took VSS to 1.04%. The flat timing's
worst setup path at SS is u_registers.read_data_q[28] to ahb_hrdata[28], 9.2 ps
to spare against the AHB port's 600 ps budget.

Run L6 (link slice) gave SIGNOFF PASS with 29 checks, and run L7 (counter bank)
SIGNOFF PASS with 29. Both ran on the partitions that the top merges. L6 started
before three slice modules had their rules armed (the same commit, 282d114), so
its RTL checks read those three files without the change. Run L10 repeated it
on the committed sources and gave SIGNOFF PASS with 29 checks and the same
figures and surviving mutants.

Run L8, the top's whole run on T12, passed 29 checks and failed only its record
check, since runs/signoff.csv held no row for the top yet. Run L9 repeated it
with --record on the same layout and gave SIGNOFF PASS with 29 checks, its figures
equal to L8's; runs/signoff.csv holds the figures that it wrote. Table 2 gives
the top's figures.

.. table:: Table 2. The top's sign-off figures, runs L8 and L9

   ================================== ==========================================
   Figure                             Value
   ================================== ==========================================
   Setup slack at SS                  func +32.3, bypass +38.0, shift +393.7 ps
   Hold slack, worst (shift, FF)      +14.2 ps
   Drop VDD / VSS / VDDA_PLL          1.33 / 1.19 / 0.98%
   Drop summed over the levels        VDD 1.57%, VSS 1.43%, VDDA_PLL 0.98%
   Lines / branches covered           99.5 / 99.3%
   Mutants killed, all / control      28 of 30 / 18 of 20
   DRC violations, LVS                0, clean
   Placed cells                       32,239
   ================================== ==========================================

The summed drop comes from scripts/ir_sum.py on the runs L6, L7 and L8, and
again on L7, L9 and L10 with the same result.

The own checks on the same netlists and parasitics also passed: scan shift
through all 24 chains and through each partition's four, the four-state reset
run on RTL and on the final netlists (826 samples), the floorplan checks of
every level (channels 9.96 to 11.57 um, every scan flop chained) and the SLVT
share (0% of 152,023 cells). A clean checkout of commit 4bb3230 rebuilt every
level to GDS with make in 12 minutes 8 seconds (4 threads, partitions side by
side), to the same final DEF of every level, and make handoff then wrote the
top's abstract and its three timing views as well.

3 Not run, unchecked or open
============================

- Mutants that survived the benches are listed in Table 3. Each level's mutants
  check passes its bar, but none of these has a test of its own yet.

.. table:: Table 3. Surviving mutants

   ============ ===== ======= =========================================================================
   Level        Run   Mutant  Change
   ============ ===== ======= =========================================================================
   link_slice   L10   14      address bit 0 of the owed-request memory's write inverted (all)
   link_slice   L10   93      bind condition stuck at 0 in the voided flag's next state (control)
   counter_bank L7    27      bit 0 of update_value - 1 stuck at 0 in slice 0's eligibility (all)
   counter_bank L7    92      headroom != 0 stuck at 1 in slice 1's pipeline (control)
   counter_bank L7    97      headroom bit 2 stuck at 0 in slice 5's picker (control)
   counter_bank L7    109     pick_taken stuck at 1 in slice 6's eligibility hit (control)
   ifi_top      L9    24      bit 6 inverted in a late-cell counter's saturation compare (all)
   ifi_top      L9    31      core scan mux select stuck at 1 at its scan input's gate (all)
   ifi_top      L9    90      as slice mutant 93, in u_slice2 (control)
   ifi_top      L9    106     read_entry inverted as the condition that frees a timeslot, u_slice2 (control)
   ============ ===== ======= =========================================================================

Mutant 14 changes which entry of the owed-request queue one step of the reset
loop clears. Every entry is written before it is read, so no run can tell the
mutant apart. Mutant 24 acts only within 64 counts of a 32-bit counter's
saturation, which no run reaches, and mutant 31 only while scan_clk toggles
in the functional mode, which no run does. The others were not analysed.

- The ir checks of T11 and T12 share T11's grid; T12 changed clocks and the
  scan_clk wire, not the grid. The whole run L8 reads T12.
- T10's IR run read a layout whose top edge strap pdngen had left out at 1.6 um
  from the last VDD strap; the strap stands 2.4 um clear from T11 on.
- The closure changes were not reviewed apart from the plan (doc/design_review.rst,
  Table 4).
- Flat func SS setup keeps 9.2 ps and sign-off's own slack may differ from it by
  some picoseconds.
