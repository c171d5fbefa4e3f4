.. ============================================================================
.. index.rst    Table of layout and bench runs
.. ============================================================================

===================
Kaersutite-IFI runs
===================

1 Run table
===========

Each row is one run that decided something. Setup figures are at SS (0.63 V,
100 C) with 5% derates and 36 ps setup uncertainty, hold at SS with ideal clocks
until a clock tree exists. Placement figures use placement-estimated parasitics.
SRAM timing rests on typical-only views, so every slack through an SRAM is an
estimate. Table 1 gives the runs in order. The record named in the last column
holds the report lines, the diagnosis and what followed.

.. list-table:: Table 1. Runs
   :header-rows: 1
   :widths: 6 12 12 8 8 8 9 7 12 20

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - all
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,239 / 5,549 / 8,594
     - r01_first_synthesis.rst
   * - P1-A
     - link_slice
     - placement
     - +78.9
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - r02_placement.rst
   * - P1-G
     - link_slice
     - placement
     - +93.4
     - 0
     - +19.4
     - 0 (GR probe)
     - n/a
     - 9,214
     - r02_placement.rst
   * - P1-G
     - counter_bank
     - placement
     - +84.7
     - 0
     - +6.8
     - 0 (GR probe)
     - n/a
     - 5,952
     - r02_placement.rst
   * - P1-G
     - ifi_top
     - placement
     - -89.1
     - -155.8
     - -6.0
     - 0 (GR probe)
     - n/a
     - 85,119
     - r02_placement.rst
   * - P1-T3
     - link_slice
     - global route probe
     - +94.4
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - r02_placement.rst
   * - B1
     - ifi_top
     - RTL bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r03_bench_throughput.rst
   * - L1
     - counter_bank
     - routed, GDS, sign-off timing, layout and decks
     - +25.9
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 11,467 (die)
     - r04_bank_routed_signoff.rst
   * - S2
     - all
     - synthesis at RTL freeze
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,268 / 5,777 / 8,906
     - r05_rtl_freeze.rst
   * - L2
     - link_slice
     - routed, GDS, sign-off timing, layout and decks
     - +94.9
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 18,372 (die)
     - r06_slice_routed_signoff.rst
   * - L3
     - counter_bank
     - whole sign-off, SIGNOFF PASS
     - +36.1
     - 0
     - +10.6
     - 0
     - 0
     - 11,660 (die)
     - r07_bank_signoff_pass.rst
   * - G2
     - link_slice
     - partition grid, sign-off grid, power, ir, routing, drc, slack
     - +39.5
     - 0
     - +11.5
     - 0
     - 0
     - 18,372 (die)
     - r08_slice_signoff.rst
   * - L4
     - link_slice
     - whole sign-off, 27 passed, structure failed (fixed since)
     - +39.5
     - 0
     - +11.5
     - 0
     - 0
     - 18,372 (die)
     - r08_slice_signoff.rst
   * - T6
     - ifi_top
     - routed, GDS
     - +75.5
     - 0
     - +12.4 (FF)
     - 0
     - 1
     - 110,318 (die)
     - r09_top_layout_and_signoff.rst
   * - T8
     - ifi_top
     - routed, GDS, views (make from a clean checkout)
     - +20.6
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 110,318 (die)
     - r09_top_layout_and_signoff.rst
   * - L5
     - ifi_top
     - whole sign-off (slack passes; IR, LVS, crossings open)
     - pass
     - 0
     - pass
     - 0
     - see record
     - 110,318 (die)
     - r09_top_layout_and_signoff.rst
   * - T9
     - ifi_top
     - routed, GDS (reset bypass out, partition edge bands, shift balance)
     - +20.6
     - 0
     - +14.8 (FF)
     - not recorded
     - 0
     - 110,318 (die)
     - r10_top_closure.rst
   * - T10
     - ifi_top
     - routed, GDS (M8 every 25 um per rail)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 110,318 (die)
     - r10_top_closure.rst
   * - T11
     - ifi_top
     - routed, GDS (two-stage reset synchronizers, VSS edge straps)
     - +76.3
     - 0
     - +17.1 (FF)
     - not recorded
     - not recorded
     - 110,318 (die)
     - r10_top_closure.rst
   * - T12
     - ifi_top
     - routed, GDS (switch clocks at the combine, scan_clk in three buffers)
     - +10.2
     - 0
     - +16.0 (FF)
     - 7 edges
     - 0
     - 110,318 (die)
     - r10_top_closure.rst
   * - L6
     - link_slice
     - whole sign-off, SIGNOFF PASS
     - +39.5
     - 0
     - +11.5
     - 0
     - pass
     - 18,372 (die)
     - r10_top_closure.rst
   * - L7
     - counter_bank
     - whole sign-off, SIGNOFF PASS
     - +36.1
     - 0
     - +10.6
     - 0
     - pass
     - 11,660 (die)
     - r10_top_closure.rst
   * - L8
     - ifi_top
     - whole sign-off on T12: 29 checks pass, record had no row
     - +32.3
     - 0
     - +14.2
     - 0
     - 0
     - 110,318 (die)
     - r10_top_closure.rst
   * - L9
     - ifi_top
     - whole sign-off on T12 with --record, SIGNOFF PASS
     - +32.3
     - 0
     - +14.2
     - 0
     - 0
     - 110,318 (die)
     - r10_top_closure.rst
   * - L10
     - link_slice
     - whole sign-off on the committed sources, SIGNOFF PASS
     - +39.5
     - 0
     - +11.5
     - 0
     - pass
     - 18,372 (die)
     - r10_top_closure.rst
   * - T13
     - ifi_top
     - GDS, S5 RTL (flow's report at SS)
     - -63.1
     - -63.1
     - +41.7
     - 0
     - 0
     - 110,318 (die)
     - r11_closure_release.rst
   * - T14
     - ifi_top
     - hold rounds at fclk's period; --only timing
     - +10.0
     - 0
     - +27.8
     - 0
     - 0
     - 110,318 (die)
     - r11_closure_release.rst
   * - T15
     - counter_bank
     - detailed route with the first yield RTL: extraction stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 1,372
     - 11,721 (die)
     - r11_closure_release.rst
   * - L11
     - counter_bank
     - whole sign-off on the widened bank, benches not yet updated
     - +32.1
     - 0
     - +11.5
     - 0
     - 0
     - 11,741 (die)
     - r11_closure_release.rst
   * - T16
     - ifi_top
     - top on a stale func database; extraction found 121 bank nets off their pins
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - 110,422 (die)
     - r11_closure_release.rst
   * - T17
     - ifi_top
     - first top on its own func database (flow's report at SS)
     - -17.4
     - -17.4
     - +47.1
     - 0
     - 0
     - 110,422 (die)
     - r11_closure_release.rst
   * - T18
     - all
     - release layouts, crossing bound in the bypass and shift rounds (flow's report)
     - +7.5
     - 0
     - +14.7
     - 0
     - 0
     - 110,422 (die)
     - r11_closure_release.rst
   * - R0
     - all
     - make signoff, --release with --record: refused at every level
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r11_closure_release.rst
   * - R1
     - all
     - clean make signoff of 5fa92e4, --release: slice and bank SIGNOFF PASS, top gatesim failed (bench)
     - +1.2 (top, flat)
     - 0
     - +10.7 (flat)
     - 0
     - 0
     - 110,422 (top die)
     - r11_closure_release.rst
   * - R2
     - ifi_top
     - whole sign-off of 0342c4e with --release on R1's build
     - +1.2
     - 0
     - +14.4
     - 0
     - 0
     - 110,422 (die)
     - r11_closure_release.rst
   * - T19
     - all
     - release layouts: chain ends known after reset, faster clock root (flow's report at SS)
     - +18.7
     - 0
     - +10.9
     - 0
     - 0
     - 110,422 (top die)
     - r12_release_closure.rst
   * - L12
     - all
     - whole sign-off of each level on T19 with --record: SIGNOFF PASS at every level
     - +15.1 (top)
     - 0
     - +10.7
     - 0
     - 0
     - 110,422 (top die)
     - r12_release_closure.rst
   * - R3
     - all
     - clean make signoff of cfbe165, --release: SIGNOFF PASS at every level (29, 29 and 30 checks), every own check passing, in 101 minutes
     - +14.9 (top, flat)
     - 0
     - +2.9 (flat)
     - 0
     - 0
     - 110,422 (top die)
     - r12_release_closure.rst
   * - T20
     - all
     - hold once after routing, output port buffers fixed, no crosstalk cures: 140,042 cells, top hold buffers 5,541 (flow's report, worst of the levels)
     - +26.1
     - 0
     - +10.1
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - T21
     - all
     - shift round first at the top, delay cells at the TM inputs: 136,599 cells, top hold buffers 2,170; one scan_in end left at +4.3 in shift
     - +26.1
     - 0
     - +10.1
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - T22
     - all
     - port budgets scaled in the bypass and shift rounds, every level padded to 12 ps: 137,083 cells, top hold buffers 2,406, repair 606 (flow's report, worst of the levels)
     - +26.2
     - 0
     - +12.0
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - L13
     - link_slice
     - sign-off of T22 with --record, stopped after the slice: SIGNOFF PASS link_slice, hold +9.6 ps where the flow read +12.2 ps
     - +82.7
     - 0
     - +9.6
     - 0
     - 0
     - 18,372 (slice)
     - r13_inserted_cells.rst
   * - T23
     - all
     - constraints of the rounds after routing read on extracted wires: 137,100 cells (flow's report, worst of the levels); a slack-only sign-off of the slice read hold +10.4 ps
     - +26.2
     - 0
     - +11.8
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - T24
     - ifi_top
     - top padded to 13 ps: 137,071 cells, top hold buffers 2,355
     - +26.2
     - 0
     - +11.8
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - T25
     - all
     - each corner reads the SPEF in the rounds after routing: same counts as T24
     - +26.2
     - 0
     - +11.8
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - T26
     - all
     - partitions padded to 14 ps, top to 15 ps: 137,299 cells, top hold buffers 2,287, repair 591, all hold 4,221 (flow's report, worst of the levels)
     - +19.0
     - 0
     - +12.9
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - L14
     - all
     - whole sign-off of each level on T26 with --record: SIGNOFF PASS at every level (slice and bank 28 checks, top 29, record not applicable)
     - +16.3 (top)
     - 0
     - +11.3 (slice)
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - R4
     - all
     - clean make signoff of b3a5b75, --release: SIGNOFF PASS at every level (29, 29 and 30 checks), every own check passing, in 82 minutes; final DEFs equal to T26
     - +17.6 (top, flat)
     - 0
     - +8.7 (flat)
     - 0
     - 0
     - 110,422 (top die)
     - r13_inserted_cells.rst
   * - E1
     - ifi_top (ECO)
     - release 1.2 ECO to GDS on T26's top: cones by random words alone, 352 cells carried, 247 removed; a port's own net tapped (ahb_hwdata, 452 ps slew)
     - -121.4
     - n/a
     - +15.1
     - 0
     - 0
     - 110,422 (top die)
     - r14_plane_enable_eco.rst
   * - E2
     - ifi_top (ECO)
     - E1 with slew, load and setup repaired on the global route before routing: the reset's root net tapped (u_slice2/rst_n -76.1 ps)
     - -76.1
     - n/a
     - +15.1
     - 0
     - 0
     - 110,422 (top die)
     - r14_plane_enable_eco.rst
   * - E3
     - ifi_top (ECO)
     - taps at the buffer tree's leaf nearest to the new logic, tapped nets open to repair: 352 carried, 245 removed
     - +13.4
     - 0
     - +15.1
     - 0
     - 0
     - 110,422 (top die)
     - r14_plane_enable_eco.rst
   * - L15
     - ifi_top (ECO)
     - sign-off of E3: equiv fails on 9 registers (PLANE_EN, read_select_q[7], read_data_q[3:0]); a word match took a rare decode for another net
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 110,422 (top die)
     - r14_plane_enable_eco.rst
   * - E4
     - ifi_top (ECO)
     - every match proved by the SMT solver, words in 16 biased lanes: 88 changed inputs, 403 cells carried, 284 removed, 407 added in all
     - +14.1
     - 0
     - +15.1
     - 0
     - 0
     - 110,422 (top die)
     - r14_plane_enable_eco.rst
   * - L16
     - ifi_top (ECO)
     - whole sign-off of E4, with release 1.1's bench (no bench patch yet): every check passes but record (no row for the new configuration yet)
     - +12.6
     - 0
     - +11.9
     - 0
     - 0
     - 110,422 (top die)
     - r14_plane_enable_eco.rst
   * - L17
     - ifi_top (ECO)
     - whole sign-off of E4 with the bench patch and --record: SIGNOFF PASS ifi_top_eco, 30 passed; goals met (407 added, 284 removed, 0 moved, three planes 4.000)
     - +12.6
     - 0
     - +11.9
     - 0
     - 0
     - 110,422 (top die)
     - r14_plane_enable_eco.rst
   * - R5
     - all
     - clean make signoff of b61bdd8, --release: SIGNOFF PASS link_slice (29), counter_bank (29), ifi_top (30) and ifi_top_eco (31), every own check passing, in 109 minutes; final DEFs equal to T26 and E4
     - +14.0 (top, flat)
     - 0
     - +9.2 (flat)
     - 0
     - 0
     - 110,422 (top die)
     - r14_plane_enable_eco.rst
   * - T27
     - all
     - spare groups planned on the scan stage's placement; spare check fails in the slice (41.5 um)
     - n/a
     - 0
     - n/a
     - n/a
     - 0
     - 18,372 (slice die)
     - r15_spare_base.rst
   * - T28
     - all
     - sites from a first global placement, placed again round them; slice tree 18 ps slower with the spare flops
     - n/a
     - 0
     - n/a
     - 278 (slice)
     - 0
     - 18,372 (slice die)
     - r15_spare_base.rst
   * - C1 to C9
     - link_slice
     - tree stage alone: spare flops off and on, cluster sizes 40 to 64; 50 sinks a cluster chosen
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,372
     - r15_spare_base.rst
   * - T29
     - all
     - slice clusters of 50; flat mean 21 ps early against the spine's target
     - +51.6 (slice, flow)
     - 0
     - +38.9 (slice, flow)
     - 156 (slice)
     - 0
     - 18,372 (slice die)
     - r15_spare_base.rst
   * - T30, T31
     - ifi_top
     - clock target after the tree; T31's sign-off extraction: fclk_out 10.2 ps late at SS
     - +39.2 (flow)
     - 0
     - +37.0 (flow)
     - n/a
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - L18
     - link_slice, counter_bank
     - whole sign-off of T29's partitions with --record: SIGNOFF PASS (29 each)
     - +68.5 / +41.6
     - 0
     - +9.7 / +10.9
     - n/a
     - 0
     - 18,372 / 11,741
     - r15_spare_base.rst
   * - T32 to T35
     - ifi_top
     - pins from release 1.2's interface DEF; fclk_out set after routing; spare top-up; SLVT root cells; T35's mean 8.4 ps late
     - +23.9 (T35, flow)
     - 0
     - +42.4 (T35, flow)
     - 6
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - T36
     - ifi_top
     - root cells chosen again after routing: mean +3.0 / +1.1 ps, fclk_out -1.7 / -4.1 ps at SS / FF; every own check passes
     - +20.1 (flat)
     - 0
     - +8.5 (flat)
     - 6
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - L19
     - ifi_top
     - whole sign-off of T36 with --record: 29 passed, levels failed on the partitions' rewritten GDS
     - +25.8
     - 0
     - +11.6
     - n/a
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - N1
     - all
     - the release's flow without CLOCK_2S, for the rule's before-and-after table
     - n/a
     - 0
     - n/a
     - 141 (slice)
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - R6
     - all
     - clean make signoff of 0983a2d with --release and --record: layouts equal to L18's partitions and T36; sign-off refused the pair (a release compares with the record, which a run of its own must write); make model passed
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - L20
     - all
     - whole sign-off of each level of R6's build with --record: SIGNOFF PASS link_slice (29), counter_bank (29), ifi_top (30, its partitions' levels judged)
     - +68.5 / +41.6 / +25.8
     - 0
     - +9.7 / +10.9 / +11.6
     - n/a
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - R7
     - all
     - clean make signoff of 13283fa with --release on the former build machine: the command ended with status 0; the machine was replaced before its logs were kept, so no figure is taken from it
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - R8
     - all
     - clean make signoff of 13283fa with --release on this build machine: SIGNOFF PASS link_slice (29), counter_bank (29), ifi_top (30), lock not applicable (no locked set beside that clone); every own check passed; make handoff and make model passed
     - +68.5 / +41.6 / +25.8
     - 0
     - +9.7 / +10.9 / +11.6
     - n/a
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - R9
     - all
     - release 1.3: clean make signoff of 13283fa with --release beside the locked set: SIGNOFF PASS link_slice (30), counter_bank (30), ifi_top (31); every own check passed; make handoff and make model passed
     - +68.5 / +41.6 / +25.8
     - 0
     - +9.7 / +10.9 / +11.6
     - n/a
     - 0
     - 110,422 (top die)
     - r15_spare_base.rst
   * - T37
     - link_slice
     - placement of the mended slice: a spare group did not fit its box (two sites overlapped); the cover now passes over overlapping sites
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r16_functional_mends.rst
   * - T38
     - all
     - every level from the mended RTL, flow's own figures at SS / FF
     - +79.5 / +14.4 / +12.2 (flow)
     - 0
     - +11.4 / +14.1 / +15.8 (flow)
     - n/a
     - 0
     - 18,396 (slice die)
     - r16_functional_mends.rst
   * - L21
     - all
     - whole sign-off with --record on a clean build of 3c1c23d: counter_bank PASS; link_slice failed frozen (outline two sites wider, pins moved); ifi_top failed frozen, design (bench reached inside), gatesim, power, drop and levels
     - +84.9 / +41.6 / n/a
     - 0
     - +8.8 / +10.9 / n/a
     - n/a
     - 0
     - 18,396 (slice die)
     - r16_functional_mends.rst
   * - T39
     - link_slice
     - the slice's outline and pins from its interface DEF: frozen, spare and floorplan checks passed
     - +63.3 (flow)
     - 0
     - +13.2 (flow)
     - n/a
     - 0
     - 18,372 (slice die)
     - r16_functional_mends.rst
   * - L22
     - all
     - whole sign-off with --record on a clean build of 60d26ba: SIGNOFF PASS at every level; own clock-tree check failed (fclk mean +8.7 ps at SS, fclk_out -6.9 ps at FF)
     - +78.4 / +41.6 / +9.6
     - 0
     - +10.2 / +10.9 / +10.2
     - n/a
     - 0
     - 110,422 (top die)
     - r16_functional_mends.rst
   * - T40
     - ifi_top
     - clock target biases measured on L22: flat mean 450.8 / 266.2 ps, fclk_out 21.1 / 5.2 ps after it
     - +10.2 (flow)
     - 0
     - +12.1 (flow)
     - n/a
     - 0
     - 110,422 (top die)
     - r16_functional_mends.rst
   * - L23
     - ifi_top
     - whole sign-off of T40 with --record and L22's partitions: SIGNOFF PASS (30); own checks passed but flat hold in shift at FF (-1.1 ps)
     - +2.4 (top)
     - 0
     - +9.7 (top)
     - n/a
     - 0
     - 110,422 (top die)
     - r16_functional_mends.rst
   * - T41
     - ifi_top
     - the top's shift round repairs hold to 20 ps: flat check passed in every mode and corner (worst hold +3.0 ps); not signed off
     - +10.2 (flow)
     - 0
     - +13.6 (flow)
     - n/a
     - 0
     - 110,422 (top die)
     - r16_functional_mends.rst
   * - R10
     - all
     - release 1.4: clean make signoff of 3051e94 with --release beside the locked set: SIGNOFF PASS link_slice (30), counter_bank (30), ifi_top (31), record check equal to L22 and L23; every own check passed but flat timing (hold -1.1 ps in shift at FF)
     - +78.4 / +41.6 / +2.4
     - 0
     - +10.2 / +10.9 / +9.7
     - n/a
     - 0
     - 110,422 (top die)
     - r16_functional_mends.rst
   * - T42
     - all
     - the slice from the mended RTL (no guard on moved reissues), release 1.4's outline, pins and spare sites; the bank rebuilt byte for byte (L22's DEF); the top with the shift round's 20 ps hold margin
     - +62.3 (slice, flow); -70.7 (top, flow)
     - -157.6 (top)
     - +14.2 (slice, flow)
     - n/a
     - 0
     - 110,422 (top die)
     - r17_round_trip_rule.rst
   * - L24
     - all
     - whole sign-off with --record started on T42 before the benches were reworked: the slice failed bench, coverage, mutants and gatesim (the benches of release 1.4 expect the guard); stopped in the top's run
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 110,422 (top die)
     - r17_round_trip_rule.rst
   * - L25
     - all
     - whole sign-off of T42 with --record and the reworked benches: SIGNOFF PASS link_slice and counter_bank; ifi_top failed slack (func SS -65.8 ps, tm_deq_ready into u_dequeue_queue behind the shift round's hold buffers); own checks failed clock tree (mean -6.1 ps, fclk_out +9.3 ps at SS) and flat timing (func SS setup -36.6 ps)
     - +73.3 / +41.6 / -65.8
     - -151.2 (top)
     - +11.3 / +10.9 / n/a
     - n/a
     - 0
     - 110,422 (top die)
     - r17_round_trip_rule.rst
   * - T43
     - ifi_top
     - ports keep their func budgets in the shift and bypass rounds; the clock target's biases measured on L25 (routed 9.4 ps, fclk_out 16.5 and 4.7 ps): func round setup +16.0 ps; on sign-off's extraction flat timing passed everywhere (+9.3 ps setup, +4.5 ps hold) and the clock tree passed
     - +16.0 (flow)
     - 0
     - +19.5 (flow)
     - n/a
     - 0
     - 110,422 (top die)
     - r17_round_trip_rule.rst
   * - L26
     - ifi_top
     - whole sign-off of T43 with --record and L25's partitions: SIGNOFF PASS (30); every own check passed (flat +9.3 ps setup, +4.5 ps hold; clock tree within 3.1 ps of the target)
     - +6.0 (top)
     - 0
     - +4.5 (top)
     - n/a
     - 0
     - 110,422 (top die)
     - r17_round_trip_rule.rst
   * - R11
     - all
     - release 1.5: clean make signoff of d046447 with --release beside the locked set: SIGNOFF PASS link_slice (30), counter_bank (30), ifi_top (31), record check equal to L25 and L26; every own check passed
     - +73.3 / +41.6 / +6.0
     - 0
     - +11.3 / +10.9 / +4.5
     - n/a
     - 0
     - 110,422 (top die)
     - r17_round_trip_rule.rst
   * - B2
     - ifi_top
     - RTL bench, workload test at seeds 1 to 200 on release 1.5's RTL: tm_enq_ready held back 9 enqueues in 800,000 window cycles (seven falls of one or two cycles), every run at 4.000 cycles per cell
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r18_table_read.rst
   * - T44
     - link_slice
     - the slice from RTL whose entry register takes only a read of the phase before, release 1.5's flow, outline, pins and spare flow; the bank rebuilt byte for byte
     - +65.3 (flow)
     - 0
     - +14.1 (flow)
     - n/a
     - 0
     - 18,372 (slice die)
     - r18_table_read.rst
   * - T45
     - ifi_top
     - the top on T44's views with release 1.5's settings: func round setup +30.9 ps at SS
     - +30.9 (flow)
     - 0
     - +19.6 (flow)
     - n/a
     - 0
     - 110,422 (top die)
     - r18_table_read.rst
   * - L27
     - all
     - whole sign-off of T44 and T45 with --record: SIGNOFF PASS link_slice and counter_bank (29 each); ifi_top failed gatesim only (late_all at power-up seed 1 bound no late cell ahead of its re-request); own checks failed the clock tree only (fclk's mean at FF -7.0 ps)
     - +81.2 / +41.6 / +24.7
     - 0
     - +10.5 / +10.9 / +19.0
     - n/a
     - 0
     - 110,422 (top die)
     - r18_table_read.rst
   * - T46
     - ifi_top
     - the clock target's correction and biases measured on T45 (-2.9, 8.7, fclk_out 12.0 and 3.8 ps), the SS mean aimed 2.9 ps high: on sign-off's extraction the clock tree passed (mean +2.6 ps at SS, -2.6 at FF)
     - +43.3 (flow)
     - 0
     - +19.5 (flow)
     - n/a
     - 0
     - 110,422 (top die)
     - r18_table_read.rst
   * - L28
     - ifi_top
     - whole sign-off of T46 with --record and L27's partitions: SIGNOFF PASS (30); every own check passed (flat +20.1 ps setup, +12.3 ps hold; clock tree within 2.6 ps of the target; four-state reset run 826 samples on the RTL and the final netlists)
     - +34.9 (top)
     - 0
     - +17.2 (top)
     - n/a
     - 0
     - 110,422 (top die)
     - r18_table_read.rst
   * - R12
     - all
     - release 1.6: clean make signoff of 3092a30 with --release beside the locked set: SIGNOFF PASS link_slice (30), counter_bank (30), ifi_top (31), record check equal to L27 and L28; every own check passed
     - +81.2 / +41.6 / +34.9
     - 0
     - +10.5 / +10.9 / +17.2
     - n/a
     - 0
     - 110,422 (top die)
     - r18_table_read.rst
