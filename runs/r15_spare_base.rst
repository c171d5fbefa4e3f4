.. ============================================================================
.. r15_spare_base.rst    Release 1.3: spare cells and the clock rule
.. ============================================================================

===================================================================================
Runs T27 to T36, C1 to C9, N1, L18 to L20 and R6 to R9: the spare base, release 1.3
===================================================================================

Release 1.3 lays every level out again from release 1.2's RTL, with spare cell
groups, the clock rule CLOCK_2S on every clock net, release 1.2's outlines and
pins, and the top's tree built to the spine's clock arrival (specification 9).
This record gives the trial layouts and what each decided, the spare groups as
measured, the rule's before-and-after table, the clock arrival, the [frozen]
figures against release 1.2 and every target figure against release 1.2.

1 Trial layouts
===============

Each trial rebuilt the levels that its change touched, about six minutes for
all three on four threads. Table 1 gives them. The flow's own figures are at
SS on its own extraction; "flat" figures come from scripts/clock_tree.tcl,
either on the flow's extraction ("flow") or on sign-off's ("sign-off").

.. list-table:: Table 1. Trial layouts of release 1.3
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - What it decided
   * - T27
     - groups planned on the scan stage's placement, inserted after global placement
     - spare check: link_slice failed, 97 registers beyond 30 um (41.5 um at worst), since the scan stage's placement has no timing and differs; the sites are planned on a first timing-driven placement since
   * - T28
     - sites from a first global placement, placement made again round the reserved boxes
     - spare check passed on all levels (21.0 to 21.9 um); the slice's insertion rose by 15 ps (201.0 against 185.7 ps at the tree stage)
   * - C1 to C9
     - the slice's tree stage alone on T28's placement: spare flops off and on, fixed or placed, cluster sizes 40 to 64
     - with the spare flops the builder made 136 leaf buffers and a tree of 193 to 197 ps, without them 88 and 168 to 178 ps; placement status changed nothing; 50 sinks a cluster gave 112 leaf buffers and 179 to 184 ps, within 4 ps of release 1.2's tree
   * - T29
     - slice clusters of 50; groups beside the PLL controller on refclk
     - flat (flow): fclk's mean 21 ps early against the spine's target (428.5 ps) and fclk_out 9 ps early: the top's tree had come out faster, and the clock target stage followed
   * - T30
     - delay cells at the core root and ahead of fclk_out's port buffer after the tree (the clock target's first form)
     - the first port cell went ahead of every load of the port buffer's leaf net, which moved 30 registers by 150 ps (skew 225 ps); the cell goes ahead of the port buffer alone since
   * - T31
     - T30 corrected
     - sign-off: mean +2.1 ps, fclk_out +10.2 ps at SS and -0.8 ps at FF; the port cell's estimate before routing was 23 ps short of sign-off's reading
   * - L18
     - whole sign-off of the partitions of T29 (--record; named S1 in the message of commit 0983a2d)
     - SIGNOFF PASS link_slice (29) and counter_bank (29); the partitions' final DEFs stayed the same through every later trial
   * - T32
     - port buffer moved to a nearer leaf after routing
     - no leaf within 60 um helped: the top's leaves reach FF about 10 ps earlier than the partitions' registers do, so fclk_out's offsets at SS and FF can't both be met by one more LVT cell; SLVT cells, whose delay moves less between corners, can
   * - T33
     - the top's pins from release 1.2's interface DEF; port buffer and port cell chosen among LVT and SLVT after routing
     - flat (sign-off): mean +1.8 and +0.8 ps, fclk_out -2.1 and -0.4 ps at SS and FF, all within 5 ps; the frozen check passed at the top (1,473 pins had moved with the pin rules); the spare check failed at the top: one register of station 0 lay 91 um from any group
   * - T34
     - a group added where the second placement leaves a register more than 25 um from every group
     - spare check passed (29 groups, 21.98 um); the tree came out 8 ps later than the target, which delay cells can't take back
   * - T35
     - the root gates in SLVT when the tree is late
     - flat (sign-off): mean +8.4 ps at SS; routing had moved the tree stage's estimate by +6.7 ps here, and by -2.4 ps on T33
   * - T36
     - the root cells' flavours chosen again after routing, on the extracted wires
     - flat (sign-off): mean +3.0 and +1.1 ps, fclk_out -1.7 and -4.1 ps at SS and FF; the layout that the release run rebuilt
   * - L19
     - whole sign-off of the top of T36 (--record; named S3 in the message of commit 0983a2d)
     - 29 checks passed; levels failed, since the partitions' GDS had been written again after L18 (same DEFs, new dates in the GDS), which also left the partitions out of the top's power and drop; every own check passed on T36 and L18's partitions
   * - R6
     - clean make signoff of 0983a2d with --release and --record
     - the command refuses --record with the release bars (a release compares with the record, which a run of its own writes); its layouts equal L18's partitions and T36, and make model passed beside it
   * - L20
     - whole sign-off of each level of R6's build with --record
     - SIGNOFF PASS at every level, the top judging its partitions' levels (power 140.74 mW with them); runs/signoff.csv of commit 13283fa
   * - N1
     - the release's flow without CLOCK_2S (the tree builder's rule alone), every level
     - the rule's before-and-after table (section 3)
   * - R7
     - clean make signoff of 13283fa with --release, on the former build machine
     - the command ended with status 0; the machine was replaced before the run's logs were kept, so no figure is taken from it
   * - R8
     - the same on this build machine, from a clone with no locked set beside it
     - SIGNOFF PASS at every level with lock not applicable; every own check, make handoff and make model passed; its final DEFs and sign-off figures equal R9's but for the simulators' run times
   * - R9
     - the same from a clone beside the locked set: the release run
     - SIGNOFF PASS at every level, lock judged (section 7)

The specification's plan (section 9) was written after T27's insertion script
had run once from the working tree, whose counts set Table 15's estimates, and
before every later run. The settings that the trials decided (slice clusters,
the top-up radius, the clock target's biases and cell lists) are derived from
these runs, as flow/settings/ifi_top.tcl and flow/settings/link_slice.tcl say.
2 Spare groups as built
=======================

Each level's groups were planned and inserted by flow/spares.tcl in its
placement stage (specification 9.1) and checked on the final layout by make
spare-check-LEVEL. Table 2 gives the result of run R9.

.. table:: Table 2. Spare groups by level (run R9, make spare-check-LEVEL)

   ============ ====== ============= ====== ========== ========== =========== ============= ==============
   Level        Groups Cover, closer Spare  Placed     Share of   Spare area  Share of core Farthest
                       and added     cells  cells      cells                  area          register
   ============ ====== ============= ====== ========== ========== =========== ============= ==============
   link_slice   28     21, 7, 0      392    21,802     1.80%      41.64 um2   0.227%        21.01 um
   counter_bank 26     18, 8, 0      364    32,321     1.13%      38.67 um2   0.329%        21.71 um
   ifi_top      29     23, 5, 1      406    20,686     1.96%      43.13 um2   0.039% (a)    21.98 um
   ============ ====== ============= ====== ========== ========== =========== ============= ==============

(a) Of the top's core, which holds the partitions; the top's own rows are a
small part of it.

Every group is whole: each of its 14 cells has the master, place,
orientation and pin nets that the list written at insertion gives. Every
register of every level lies within 22 um of a whole group, against the
plan's 30 um; the histograms (registers within 10, 20 and 30 um) are 2,544,
1,430 and 14 in the slice, 2,099, 1,504 and 29 in the bank, and 2,229, 1,537
and 41 at the top. The plan's minimum of groups (24, 24, 20) and its share of
1 to 2% of cells hold on every level. The top's share is close to the upper
bar because its cover needs 23 groups over a long, narrow area.

The spare flops: the slice's 28 and the bank's 26 are on clk; at the top 27
are on the core clock (the net behind the core scan mux) and two, beside the
PLL controller, on the reference clock behind its scan mux. Each is a sink of
its tree (section 4).

Cost: the 2,338 spare cells of the chip (four slices, the bank and the top)
take 0.2% of the partitions' core areas and their leakage is about 125 nW at
TT (0.75 nW a group, 167 groups), below the power report's resolution. Their
clock pins draw switching and internal power on every edge; section 6 gives
the power against release 1.2.

3 The clock rule
================

CLOCK_2S doubles each layer's spacing at the layer's own width. It was
assigned to every clock net of each level: 129 in the slice, 97 in the bank
and 316 at the top, where the timer's clock network also takes in the nets of
the clock switch, the scan clock chain and the scan muxes that the tree
builder had not typed as clock. Layouts N1 are the same flow with no rule of
its own, so that only the tree builder's CTS_NDR_0 (double spacing on its
upper levels) stands, release 1.2's state; their partitions were laid out at
commit 902bf09's flow and are byte for byte those that the release's flow
gives without the rule. Table 3 compares them on the sign-off extraction at
SS (scripts/clock_nets.py summary).

.. table:: Table 3. Clock nets with and without CLOCK_2S (R9's layouts and N1)

   ================================ =========== =========== ============ ============ =========== ===========
   Figure                           link_slice  link_slice  counter_bank counter_bank ifi_top     ifi_top
                                    with        without     with         without      with        without
   ================================ =========== =========== ============ ============ =========== ===========
   Clock nets                       129         129         97           97           316         217
   Nets with CLOCK_2S               129         0           97           0            316         0
   Nets with CTS_NDR_0              0           5           0            2            0           88
   Clock nets' capacitance (fF)     695.1       751.2       644.5        655.7        879.4       854.3
   Coupling (fF)                    189.2       213.5       170.9        193.9        190.0       211.2
   Coupling share                   27.2%       28.4%       26.5%        29.6%        21.6%       24.7%
   Overflow, first global route     164         111         0            2            8           0
   Overflow after repair            156         141         0            2            6           0
   Router violations                0           0           0            0            0           0
   ================================ =========== =========== ============ ============ =========== ===========

The rule takes 11 to 13% of the coupling off the clock nets. Global routing
carries it on every net: the slice's overflow, 156 tracks after repair,
lies at the SRAM column's pin edge as it did without the rule (141), and the
detailed router ends with no violation on any level, so no net went without
the rule. The top's clock nets of the rule's layout hold 99 more nets, so its
capacitance is not comparable net for net; its coupling is 21 fF lower on
more nets.

Table 4 gives the flat clock tree of both, in every mode at SS and FF (make
clock-tree, sign-off's extraction).

.. table:: Table 4. Flat insertion delay and skew with and without CLOCK_2S (R9 and N1)

   ====== ====== ========= ========= ========= ========= ========================= =========================
   Mode   Corner Latest    Latest    Skew      Skew      Mean and fclk_out offset  Mean and fclk_out offset
                 with      without   with      without   with                      without
   ====== ====== ========= ========= ========= ========= ========================= =========================
   func   SS     486.3 ps  485.5 ps  55.6 ps   65.1 ps   452.5, 20.1 ps            452.7, 15.8 ps
   func   FF     296.1 ps  294.4 ps  43.8 ps   48.6 ps   268.9, 4.7 ps             268.1, 6.2 ps
   bypass SS     558.0 ps  538.8 ps  71.3 ps   65.1 ps
   bypass FF     321.4 ps  318.1 ps  43.8 ps   48.6 ps
   shift  SS     578.1 ps  570.0 ps  58.1 ps   65.1 ps
   shift  FF     356.0 ps  351.5 ps  55.4 ps   48.6 ps
   ====== ====== ========= ========= ========= ========= ========================= =========================

With the rule the latest sink in bypass at SS is the refclk domain's own tree
(the PLL controller, the reference reset synchronizer and the two spare flops
beside them, all within 1 ps of 558.0 ps): its nets, on the rule's spacing,
run 19 ps later than without it. In func the clock target holds the mean in
either case; without the rule fclk_out's offset at SS (15.8 ps) misses the
spine's window by 1 ps. The partitions' own trees move by 2 ps or less
(slice 202.1 against 204.0 ps, bank 178.7 against 176.7 ps at SS).

4 Clock arrival at the spine
============================

The chip's spine is built to the mean arrival of fclk at the registers and to
fclk_out's offset from it. The top's tree is built to release 1.2's figures
(flow/clock_target.tcl, specification 9.4). On R9's top the tree came out at
458.7 ps by the tree stage's estimate; the core scan mux took its SLVT cell
(451.2 ps); after routing the root gates and first buffer were chosen again
on the extracted wires (the scan mux and the clock switch's combine gate in
SLVT, the first buffer in LVT: 461.9 ps on the stage's estimate, which reads
9.3 ps over sign-off), and fclk_out's port buffer took BUFx8 LVT with no cell
ahead of it. Table 5 gives the result (make clock-tree).

.. table:: Table 5. Clock arrival against the spine's target (run R9, sign-off extraction)

   ====== ================ ================ ================== ================== =========
   Corner Mean, 1.2 (R5)   Mean, 1.3 (R9)   fclk_out offset,   fclk_out offset,   Verdict
                                            1.2 (R5)           1.3 (R9)
   ====== ================ ================ ================== ================== =========
   SS     449.5 ps         452.5 ps (+3.0)  21.8 ps            20.1 ps (-1.7)     within 5
   FF     267.8 ps         268.9 ps (+1.1)  8.8 ps             4.7 ps (-4.1)      within 5
   ====== ================ ================ ================== ================== =========

fclk_out's offset at FF has 0.9 ps left of the 5 ps window. The choice after
routing predicted 6.7 ps there; sign-off read 2.0 ps less. The port buffer's
choice weighs both corners equally, and none of the cells offered brings the
two offsets nearer together: the top's leaves reach FF relatively earlier
than the partitions' registers, so fclk_out, a top leaf, is early at FF when
it is on time at SS.

The check was seen to fail on trial layouts T29 (mean -21 ps), T31 (offset
+10.2 ps at SS), T35 (mean +8.4 ps) and N1 (offset -6.0 ps at SS).

5 The frozen interface
======================

Each level's [frozen] start is an interface DEF of release 1.2's final layout
in signoff/start/ (scripts/interface_def.py): die area, rows, tracks, pins and
the fixed macros, since the check reads the start as a netlist and stops on a
start without cells. Table 6 gives what the check read on R9.

.. table:: Table 6. Frozen figures against release 1.2 (run R9)

   ============ ===================================== ============ ============= ===============
   Level        Start                                 Ports, pins, Cells added   Nets rerouted
                                                      order,       (all new but
                                                      outline      the macros)
   ============ ===================================== ============ ============= ===============
   link_slice   T26, release 1.2 (signoff/start)      unchanged    21,802        23,086
   counter_bank T26, release 1.2 (signoff/start)      unchanged    32,321        32,563
   ifi_top      E4, release 1.2 (signoff/start)       unchanged    20,686        25,267
   ============ ===================================== ============ ============= ===============

No pin moved. The top's pins were placed again by its pin rules on the first
trial layouts and 1,473 of 4,839 moved with release 1.2's netlist, so the top
now takes every signal pin from the interface DEF (T33). The partitions' LEF
abstracts are byte for byte release 1.2's; their Liberty views change with the
new trees (integration notes 10.1).

6 Release 1.3 against release 1.2
=================================

Table 7 gives every target figure of release 1.3 (run R9) beside release
1.2's (run R5). R9's sign-off figures equal those that run L20 recorded on
the layouts of T36 and L18's partitions (section 7); the flat figures come
from the own checks.

.. table:: Table 7. Target figures, release 1.2 (R5) and release 1.3 (R9)

   ================================================ ========================= =========================
   Figure                                           1.2 (R5)                  1.3 (R9)
   ================================================ ========================= =========================
   Setup at SS, bank / slice / top (sign-off)       +34.6 / +84.2 / +12.6 ps  +41.6 / +68.5 / +25.8 ps
   Hold, bank / slice / top (sign-off)              +12.0 / +11.3 / +11.9 ps  +10.9 / +9.7 / +11.6 ps
   Flat worst setup / hold                          +14.0 / +9.2 ps           +20.1 / +8.5 ps
   Insertion delay at SS, func / bypass / shift     480.9 / 539.8 / 568.8 ps  486.3 / 558.0 / 578.1 ps
   Skew, worst over modes and corners               59.7 ps                   71.3 ps (bypass SS)
   fclk mean arrival, SS / FF                       449.5 / 267.8 ps          452.5 / 268.9 ps
   fclk_out offset, SS / FF                         21.8 / 8.8 ps             20.1 / 4.7 ps
   IR drop summed, VDD / VSS / VDDA_PLL             1.57 / 1.74 / 0.98%       1.62 / 1.41 / 0.98%
   Power, sustained workload, TT                    140.98 mW                 140.74 mW
   Cells as placed, top / bank / slice              19,680 / 32,050 / 21,423  20,686 / 32,321 / 21,802
   Spare cells, top / bank / slice                  none                      406 / 364 / 392
   Hold buffers, top / all levels                   2,288 / 4,222             2,341 / 4,279
   Repair buffers, top / all levels                 594 / 5,806               657 / 5,767
   Clock tree cells, all levels                     837                       911
   Utilization, slice / bank (floorplan check)      52.5 / 53.8%              52.7 / 54.1% (52.5 / 53.8%
                                                                              without spares)
   SLVT cells                                       0                         2 (the root's scan mux and
                                                                              combine gate at the top)
   Three-plane rate, top bench                      4.000                     4.000
   ================================================ ========================= =========================

Why each moved figure is sound:

- Slice setup (-15.7 ps): the worst path is the same kind as release 1.2's, a
  TM data input (cell_data[497]) into its register, timed from the port budget
  at the register nearest the mean arrival. Its port wire to the input's delay
  cell is 16 ps slower, as the cell stands farther from its pin in the new
  placement round the spare boxes; the slice keeps +68.5 ps, and the flat
  check, which times the top's wire to it, reads the chip's worst setup
  better than release 1.2 (+20.1 ps).
- Hold (-1.1 to -1.6 ps in the partitions, -0.3 ps at the top, -0.7 ps
  flat): hold repair pads to the same margins as before on the new layouts
  (specification 2.6); the worst flat hold is a TM data input of station 3 in
  shift at FF, against a PCS input of slice 0 in release 1.2.
- Insertion delay and skew: func moves by +5.4 ps, as the tree is built to
  the spine's mean (+3.0 ps at SS). Bypass grows by 18.2 ps and its skew by
  11.6 ps because the refclk domain's own tree is the latest in bypass on the
  rule's spacing (section 3); shift by 9.3 ps. Every figure stays within its
  limit (590 ps, 100 ps), shift with 11.9 ps left.
- fclk_out at FF: 4.7 ps against 8.8 ps, within the 5 ps window (section 4).
- Cells: the spares (406 at the top, 364 in the bank, 392 a slice), 74 more
  clock tree cells (the spare flops and smaller slice clusters) and the
  clock target's cells; every level stays under its ceiling.

7 Release run
=============

Run R9 is a clean clone of commit 13283fa with an empty build folder, beside
the locked set, on this build machine: make signoff with
SIGNOFF_FLAGS=--release, 4 layout threads and 12 sign-off cores, then make
handoff and make model on the same build. It ran from 14:10:24 to
14:52:19 UTC (35 minutes to the end of the own checks):

- SIGNOFF PASS link_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
- SIGNOFF PASS counter_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
- SIGNOFF PASS ifi_top: 31 passed; not applicable: antenna, rebuilt, faults

The own checks of make signoff all passed: the four-state reset run on the
RTL and on the final netlists (826 samples each), scan shift through 4, 4 and
24 chains, the clock tree in every mode at SS and FF, flat timing in every
mode at SS, TT and FF, the SLVT share, the IR drop summed over the levels, the
floorplan checks and the spare check of every level. make handoff built every
view on R9's build and make model passed. ``runs/excerpts/*_R9.txt`` hold the
excerpts of its log (scripts/run_excerpts.py).

Each figure that R9's record check compared with runs/signoff.csv (run L20)
was read equal to the recorded one. make pictures on R9's build drew files
that differ from those committed from R6's build; the images were not compared
further, and the committed ones stay R6's. The
partitions' LEF abstracts of R9 are byte for byte those of release 1.2,
rebuilt for the comparison from commit b61bdd8 on the same machine; the clk
pin capacitance of that rebuild's SS Liberty views (2.12 and 11.49 fF) and of
R9's (4.30 and 11.43 fF) are those of Table 19 of the integration notes, whose
other rows were not read again.

Run R8, the same commands from a clone with no locked set beside it, gave the
same figures with the lock check not applicable (29, 29 and 30 checks
passed). Run R7, on the former build machine, ended with status 0, but its
logs were lost when that machine was replaced, so this record takes nothing
from it. CI passed at 13283fa in 10 minutes 11 seconds on this machine (.ci/run, a clean
clone, an empty HOME).
