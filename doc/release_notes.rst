.. ============================================================================
.. release_notes.rst    Releases of the ingress fabric interface
.. ============================================================================

=============================
Kaersutite-IFI release notes
=============================

1 Release 1.6
=============

Release 1.6 is commit 3092a30. It changes the link slice's timeslot table and
lays out the link slice and the top again (runs/r18_table_read.rst):

- The slice loads its table entry register only in the cycle after a read of
  the table, so every control output is known from the first open cycle in
  four-state simulation, whatever the cycle of the first grant word after a
  release.
- The four-state reset run drives grant words on every plane from the release,
  one plane at each phase of the cell time, and samples every control output
  from the first open cycle, on the RTL and on the final netlists.
- The top bench's late_all test repeats its all-slots-late pass until a late
  cell is bound ahead of its re-request.
- Specification 2.1 gives how often tm_enq_ready falls at line rate.

From a clean clone of that commit with an empty build folder, make signoff
rebuilt every level to GDS, ran the whole sign-off of each level with the
release bars, and then the own checks, as run R12. Table 1 gives the
verdicts. The figures that R12 compared with were written by runs L27 (the
partitions, layout T44 and the bank of release 1.5) and L28 (the top, layout
T46) with --record.

.. table:: Table 1. Verdicts of run R12 (release 1.6)

   ============ ============================================================
   Level        Verdict
   ============ ============================================================
   link_slice   SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   counter_bank SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   ifi_top      SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt,
                faults
   own checks   all passing, flat timing included
   ============ ============================================================

Table 2 gives the figures of release 1.6 that differ from release 1.5;
runs/r18_table_read.rst section 5 gives why each moved.

.. table:: Table 2. Figures of release 1.6 against 1.5

   ======================================== ================ ================
   Figure                                   1.5 (run R11)    1.6 (run R12)
   ======================================== ================ ================
   Setup at SS, slice, top                  +73.3, +6.0 ps   +81.2, +34.9 ps
   Hold, slice, top                         +11.3, +4.5 ps   +10.5, +17.2 ps
   Flat worst setup and hold                +9.3, +4.5 ps    +20.1, +12.3 ps
   Insertion delay at SS, func, bypass,     490.5, 543.7,    488.5, 543.6,
   shift                                    578.0 ps         571.1 ps
   Skew, worst                              83.9 ps          75.5 ps
   fclk mean at SS and FF                   448.9, 265.8 ps  452.1, 265.2 ps
   fclk_out after the mean, SS and FF       24.5, 5.7 ps     21.0, 10.6 ps
   IR drop at the top, VDD, VSS             1.26, 1.20%      1.20, 1.19%
   IR drop summed, VDD, VSS                 1.52, 1.44%      1.44, 1.43%
   Power, sustained workload, TT            139.62 mW        139.38 mW
   Cells as placed, all levels              139,892          140,690
   Hold buffers, top and all levels         2,479, 4,965     2,639, 5,389
   Spare cells, all levels                  2,156            2,324
   Slice spare groups                       25               28
   Clock nets, slice and top                95, 181          126, 198
   Four-state reset run samples             825              826
   ======================================== ================ ================

What changed for chip integration: nothing at the ports. No pin, port or
outline moved, and fclk's mean arrival and fclk_out's offset stay within 5 ps
of release 1.2's.

2 Release 1.5
=============

Release 1.5 is commit d046447. It changes interface 4 on when the fabric can
give an unaccepted grant a new timeslot, removes the slice's guard on moved
reissues, which the rule makes unnecessary, and lays out the link slice and
the top again (runs/r17_round_trip_rule.rst):

- The fabric gives a grant a new timeslot only in a word sent at least one
  round trip after the last word that carried it. Every accept of the grant
  has then reached the fabric, so the slice refuses each reissue of an
  accepted grant by its taken timeslot and gives each grant at most one
  accept, whatever the length of the round trip (interface 4, specification
  2.2).
- A grant of a VOQ in the word after its accept is judged as a new grant, so
  a VOQ that the fabric grants 16 ahead in every word keeps one cell per cell
  time on each slice.
- The top's shift and bypass repair rounds keep each port's func budget, and
  the shift round repairs hold to 20 ps, so flat timing passes in every mode
  and corner.

From a clean clone of commit d046447 with an empty build folder, make signoff
rebuilt every level to GDS, ran the whole sign-off of each level with the
release bars, and then the own checks, as run R11. Table 3 gives the
verdicts. The figures that R11 compared with were written by runs L25 (the
partitions) and L26 (the top) with --record, and R11's final DEFs are byte
for byte those of their layouts T42 and T43.

.. table:: Table 3. Verdicts of run R11 (release 1.5)

   ============ ============================================================
   Level        Verdict
   ============ ============================================================
   link_slice   SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   counter_bank SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   ifi_top      SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt,
                faults
   own checks   all passing, flat timing included
   ============ ============================================================

Table 4 gives the figures of release 1.5 that differ from release 1.4;
runs/r17_round_trip_rule.rst section 5 gives why each moved. Release 1.4's
rate for one VOQ granted 16 ahead was measured in the simulator on its slice
RTL with the reworked top bench.

.. table:: Table 4. Figures of release 1.5 against 1.4

   ======================================== ================ ================
   Figure                                   1.4 (run R10)    1.5 (run R11)
   ======================================== ================ ================
   Setup at SS, slice, top                  +78.4, +2.4 ps   +73.3, +6.0 ps
   Hold, slice, top                         +10.2, +9.7 ps   +11.3, +4.5 ps
   Flat worst setup and hold                +4.8, -1.1 ps    +9.3, +4.5 ps
   Insertion delay at SS, func, bypass,     479.9, 535.5,    490.5, 543.7,
   shift                                    563.1 ps         578.0 ps
   Skew, worst                              50.1 ps          83.9 ps
   fclk mean at SS and FF                   450.8, 266.2 ps  448.9, 265.8 ps
   fclk_out after the mean, SS and FF       21.1, 5.2 ps     24.5, 5.7 ps
   IR drop summed, VDD, VSS, VDDA_PLL       1.58, 1.41,      1.52, 1.44,
                                            0.98%            0.98%
   Power, sustained workload, TT            139.98 mW        139.62 mW
   Cells as placed, all levels              139,763          139,892
   Hold buffers, top and all levels         2,260, 4,294     2,479, 4,965
   Spare cells, all levels                  2,268            2,156
   Slice spare groups                       27               25
   Clock nets, slice and top                129, 219         95, 181
   Cycles per cell, one VOQ granted 16      8.000            4.000
   ahead in every word
   ======================================== ================ ================

What changed for chip integration: the fabric gives an unaccepted grant a new
timeslot only one round trip after the last word that carried it, a rule that
it keeps by knowing its own round trip (interface 4). No pin, port or outline
moved, and fclk's mean arrival and fclk_out's offset stay within 5 ps of
release 1.2's.

3 Release 1.4
=============

Release 1.4 is commit 3051e94. It mends five functional faults seen at the
ports of ifi_top and lays out every level again from the mended RTL, with
release 1.3's flow, outlines, pins and spare groups (runs/r16_functional_mends.rst):

- Moved reissues: a rule of the slice that release 1.5 replaces by the rule of
  interface 4 on moved grants (section 1).
- PLL_CTRL and PLL_DIV writes from the third core clock edge after ref_rst_n
  falls are kept, and reach the controller once it has restarted.
- A beat is counted toward a cell only when its slot waits for one, so a cell
  cut by a power-on reset no longer misframes its plane.
- The PLL keeps its dividers until the switch is on refclk.
- ref_rst_n is caught before its synchronizer, so a power-on window of any
  length restarts the core clock on refclk.

From a clean clone of commit 3051e94 with an empty build folder, make signoff
rebuilt every level to GDS, ran the whole sign-off of each level with the
release bars, and then the own checks, as run R10. Table 5 gives the
verdicts. The figures that R10 compared with were written by runs L22 (the
partitions) and L23 (the top) with --record.

.. table:: Table 5. Verdicts of run R10 (release 1.4)

   ============ ============================================================
   Level        Verdict
   ============ ============================================================
   link_slice   SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   counter_bank SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   ifi_top      SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt,
                faults
   own checks   all passing but flat timing, whose hold in shift at FF
                reads -1.1 ps at TM data inputs of station 3
   ============ ============================================================

Table 6 gives the figures of release 1.4 that differ from release 1.3;
runs/r16_functional_mends.rst section 4 gives why each moved.

.. table:: Table 6. Figures of release 1.4 against 1.3

   ======================================== ================ ================
   Figure                                   1.3 (run R9)     1.4 (run R10)
   ======================================== ================ ================
   Setup at SS, slice, top                  +68.5, +25.8 ps  +78.4, +2.4 ps
   Hold, slice, top                         +9.7, +11.6 ps   +10.2, +9.7 ps
   Flat worst setup and hold                +20.1, +8.5 ps   +4.8, -1.1 ps
   Insertion delay at SS, func, bypass,     486.3, 558.0,    479.9, 535.5,
   shift                                    578.1 ps         563.1 ps
   Skew, worst                              71.3 ps          50.1 ps
   fclk mean at SS and FF                   452.5, 268.9 ps  450.8, 266.2 ps
   fclk_out after the mean, SS and FF       20.1, 4.7 ps     21.1, 5.2 ps
   IR drop summed, VDD, VSS, VDDA_PLL       1.62, 1.41,      1.58, 1.41,
                                            0.98%            0.98%
   Power, sustained workload, TT            140.74 mW        139.98 mW
   Cells as placed, all levels              140,215          139,763
   Spare cells, all levels                  2,338            2,268
   ======================================== ================ ================

What changed for chip integration: ref_rst_n now resets with a pulse of any
length, and both reset inputs have the minimum low times of integration
notes 6.2; after a power-on reset the TM delivers or drops the cells dequeued
before it ahead of the first dequeue after it (integration notes Table 13);
PLL_DIV takes only the values of interface 6. No pin, port or outline moved, and fclk's mean arrival
and fclk_out's offset stay within 5 ps of release 1.2's.

4 Release 1.3
=============

Release 1.3 is commit 13283fa. It is a new layout of every level from release
1.2's RTL and function (rtl/ and tb/ now hold the PLANE_EN change, which
release 1.2 applied as patches), with release 1.2's outlines and pins. Every
level holds spare cell groups for later metal-only changes (14 cells a group:
inverters, NAND2, NOR2, AOI22, OAI22, XOR2, a buffer, a hold delay cell, a scan
flop and its own tie cells), every clock net is routed at twice each layer's
spacing (the rule CLOCK_2S), and the top's clock tree is built to the clock
arrival that the chip's spine is built to (specification 9,
runs/r15_spare_base.rst).

From a clean clone of commit 13283fa with an empty build folder, make signoff
rebuilt every level to GDS, ran the whole sign-off of each level with the
release bars, and then the own checks, as run R9. Table 7 gives the
verdicts. The figures that R9 compared with were written by run L20, the
whole sign-off of each level with --record on a clean build of commit
0983a2d; R9's record check read each of its figures equal to the recorded
one. A first release run there
(R6) asked for --record with the release bars, which the sign-off command
refuses, since a release compares its figures with the record.

.. table:: Table 7. Verdicts of run R9 (release 1.3)

   ============ ============================================================
   Level        Verdict
   ============ ============================================================
   link_slice   SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   counter_bank SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt,
                levels, faults
   ifi_top      SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt,
                faults
   own checks   all passing: four-state reset runs, scan shift, clock tree,
                flat timing, SLVT share, IR summed, floorplan and spare
                checks
   ============ ============================================================

R9 took 35 minutes to the end of the own checks; make handoff and make model
passed on its build.

Table 8 gives the figures of release 1.3 that differ from release 1.2;
runs/r15_spare_base.rst section 6 gives why each moved.

.. table:: Table 8. Figures of release 1.3 against 1.2

   ======================================== ================ ================
   Figure                                   1.2 (run R5)     1.3 (run R9)
   ======================================== ================ ================
   Setup at SS, bank, slice, top            +34.6, +84.2,    +41.6, +68.5,
                                            +12.6 ps         +25.8 ps
   Hold, bank, slice, top                   +12.0, +11.3,    +10.9, +9.7,
                                            +11.9 ps         +11.6 ps
   Flat worst setup and hold                +14.0, +9.2 ps   +20.1, +8.5 ps
   Insertion delay at SS, func, bypass,     480.9, 539.8,    486.3, 558.0,
   shift                                    568.8 ps         578.1 ps
   Skew, worst                              59.7 ps          71.3 ps
   fclk mean at SS and FF                   449.5, 267.8 ps  452.5, 268.9 ps
   fclk_out after the mean, SS and FF       21.8, 8.8 ps     20.1, 4.7 ps
   IR drop summed, VDD, VSS, VDDA_PLL       1.57, 1.74,      1.62, 1.41,
                                            0.98%            0.98%
   Power, sustained workload, TT            140.98 mW        140.74 mW
   Cells as placed, all levels              137,422          140,215
   Spare cells, all levels                  none             2,338
   ======================================== ================ ================

What changed for chip integration (doc/integration.rst 10): the views are
rebuilt from the new layouts and their netlists hold the spares
(spare_gNN_KIND); no pin, port or outline moved (sign-off's frozen check
against release 1.2's interface DEFs in signoff/start/); fclk's mean arrival
and fclk_out's offset stay within 5 ps of release 1.2's at SS and FF.

The release 1.2 ECO machinery (the patched copy of the sources and the ECO's
own configuration) leaves make signoff and CI. eco/eco.mk is an optional
include for the next change, with the cone search and proof, the frozen
exceptions and the worst paths through new cells, made general. Releases 1.2
(b61bdd8), 1.1 (b3a5b75) and 1.0 (cfbe165) stay buildable from their own
commits.

5 Release 1.2
=============

Release 1.2 is commit b61bdd8. It adds the register PLANE_EN (0x01C, reset
0xF by rst_n), with which a line card takes a fabric plane out of the request
router's choice while traffic runs (specification 2.3). It is made as an ECO
on release 1.1's signed-off top (specification 8, runs/r14_plane_enable_eco.rst):
release 1.1's sources stay as they are, eco/rtl.patch and eco/bench.patch
are applied by make to a copy under build/eco/src, the patched top is
synthesized there with the same script and settings, and eco/cones.py and
eco/eco_patch.tcl carry the 88 changed register inputs' cones (403 cells, five
of them new scan flops) into release 1.1's routed top, removing the 284 cells
that they replace. The partitions are release 1.1's.

From a clean clone of commit b61bdd8 with an empty build folder, make signoff
rebuilt every level to GDS (layouts T26) and the ECO's top (layouts E4), ran
the whole sign-off of each configuration with the release bars and then the
own checks on the delivered design, as run R5. Table 9 gives the verdicts.
The figures in runs/signoff.csv were written with --record by run L14 (the
partitions and the frozen top) and run L17 (the ECO's top).

.. table:: Table 9. Release verdicts, run R5

   ============== ===== ======== ======================================================
   Configuration  Run   Commit   Verdict
   ============== ===== ======== ======================================================
   link_slice     R5    b61bdd8  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank   R5    b61bdd8  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top        R5    b61bdd8  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ifi_top_eco    R5    b61bdd8  SIGNOFF PASS ifi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   ============== ===== ======== ======================================================

The ECO's goals (specification Table 15) are met: 407 cells added (at most
553), 284 removed (284), no start cell moved (20); no start cell was resized
and 1,265 nets were rerouted. With three planes enabled, each enabled slice
keeps line rate (4.000 cycles per cell). Table 10 gives the figures of 1.2
that differ from 1.1; runs/r14_plane_enable_eco.rst section 6 gives why each
moved, each within its limit.

.. table:: Table 10. Figures of release 1.2 against 1.1

   ======================================== ================ ================
   Figure                                   1.1 (run R4)     1.2 (run R5)
   ======================================== ================ ================
   Cells as placed, top                     19,557           19,680
   Setup at SS, top (sign-off)              +16.3 ps         +12.6 ps
   Hold, top (sign-off)                     +12.0 ps         +11.9 ps
   Flat worst setup and hold                +17.6, +8.7 ps   +14.0, +9.2 ps
   Insertion delay at SS, func, bypass,     480.4, 537.1,    480.9, 539.8,
   shift                                    566.3 ps         568.8 ps
   Skew, worst                              59.5 ps          59.7 ps
   IR drop summed, VDD, VSS, VDDA_PLL       1.53, 1.69,      1.57, 1.74,
                                            0.98%            0.98%
   Power, sustained workload, TT            140.60 mW        140.98 mW
   ======================================== ================ ================

For the chip, the top's LEF, ports, pins and SDC are unchanged; its GDS,
netlist, SPEF and Liberty are rewritten, and software sees the new register
(doc/integration.rst 9). The equivalence checker gives no verdict on the ECO's
top (tools/README.rst); an own proof against the patched netlist and
sign-off's equiv and rtl checks stand in, and the item stays listed.

make model ran the Murphi models on commit b61bdd8 beside R5, and make handoff
built the views of section 5, the top's from the ECO, from R5's build.

6 Release 1.1
=============

Release 1.1 is commit b3a5b75. It changes no RTL and no testbench. It removes
most of the cells that the layout inserted in release 1.0: 137,299 cells are
placed where 1.0 placed 152,388, of which 4,221 are hold buffers (12,904) and
5,803 repair buffers (12,296). Hold is repaired once, on the extracted wires of
the routed layout and only where it misses the margin, the top's TM inputs
take a delay cell as their port buffer, output port buffers keep a BUFx2, and
the router puts no buffers against crosstalk on the wires into and over the
partitions. runs/r13_inserted_cells.rst gives the causes, the fixes and the
runs, and specification 2.6 the margin.

From a clean clone of commit b3a5b75 with an empty build folder, make signoff
rebuilt every level to GDS (layouts T26), ran the whole sign-off of each level
with the release bars and then the own checks, as run R4. Table 11 gives the
verdicts. The figures in runs/signoff.csv, which the release bars compare, were
written by the whole sign-off of each level on the same layouts with --record
(run L14).

.. table:: Table 11. Release verdicts, run R4

   ============ ===== ======== ======================================================
   Level        Run   Commit   Verdict
   ============ ===== ======== ======================================================
   link_slice   R4    b3a5b75  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank R4    b3a5b75  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top      R4    b3a5b75  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ============ ===== ======== ======================================================

Table 12 gives the figures of 1.1 that differ from 1.0. The power, IR drop and
clock figures of the views are in the integration notes (Tables 4 to 8).

.. table:: Table 12. Figures of release 1.1 against 1.0

   ======================================== ================ ================
   Figure                                   1.0 (run R3)     1.1 (run R4)
   ======================================== ================ ================
   Cells as placed                          152,388          137,299
   Hold buffers, top and all levels         7,948 and 12,904 2,287 and 4,221
   Repair buffers, top                      6,718            591
   Power, sustained workload, TT            142.01 mW        140.60 mW
   Setup at SS, bank, slice, top            +40.7, +31.6,    +34.6, +84.2,
                                            +15.1 ps         +16.3 ps
   Hold, bank, slice, top                   +10.7, +12.2,    +12.0, +11.3,
                                            +11.1 ps         +12.0 ps
   Flat worst setup and hold                +14.9, +2.9 ps   +17.6, +8.7 ps
   Insertion delay at SS, func, bypass,     489.4, 548.8,    480.4, 537.1,
   shift                                    574.7 ps         566.3 ps
   Skew, worst                              65.6 ps          59.5 ps
   IR drop summed, VDD, VSS, VDDA_PLL       1.56, 1.40,      1.53, 1.69,
                                            0.98%            0.98%
   ======================================== ================ ================

Three figures are lower than in 1.0, each within its limit and explained in
the record: the bank's setup (a register file read into the read-modify-write
stage), the slice's hold at the TM port (sign-off reads it 2.3 ps below the
flow's timer), and the summed VSS drop (the top's worst VSS point, among the
AHB registers beside the bank, rose to 1.36%).

make model ran the Murphi models on commit b3a5b75 beside R4, and make handoff
built the views of section 5 from R4's build.

7 Release 1.0
=============

Release 1.0 is commit cfbe165. From a clean clone of that commit with an empty
build folder, make signoff rebuilt every level to GDS (layouts T19), ran the
whole sign-off of each level with the release bars (signoff run --release) and
then the own checks, as run R3. Table 13 gives the verdicts
(runs/r12_release_closure.rst). The figures in runs/signoff.csv, which the
release bars compare, were written by the whole sign-off of each level on the
same layouts with --record (runs L12).

.. table:: Table 13. Release verdicts, run R3

   ============ ===== ======== ======================================================
   Level        Run   Commit   Verdict
   ============ ===== ======== ======================================================
   link_slice   R3    cfbe165  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank R3    cfbe165  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top      R3    cfbe165  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ============ ===== ======== ======================================================

make model ran the Murphi models on commit cfbe165 beside R3 (Table 14 of the
specification), and make handoff built the views of section 5 from R3's build.
Release 1.0 stays buildable from its commit.

8 What is signed off and what stays listed
==========================================

Signed off in release 1.6: every level with the release bars (Table 1),
signoff/pending holding no row, and every own check of the release build:
insertion delay and skew flat in every mode at SS and FF (func 488.5 ps,
bypass 543.6 ps, shift 571.1 ps at SS, skew at most 75.5 ps), fclk's mean
arrival and fclk_out's offset within 5 ps of release 1.2's at SS and FF, flat
timing in every mode and corner, scan shift through every chain, the
four-state reset run on the RTL and the final netlists, the SLVT share, the
floorplan checks, the IR drop summed over the levels and the spare check of
every level.

Listed, each with its figure and cause in runs/r18_table_read.rst or the
earlier records named:

- The cases that the benches run only on request, outside interface 4 and
  integration notes Table 13 (+early_moves, +held_old_cell), and the other
  weaknesses of runs/r17_round_trip_rule.rst section 4 and
  runs/r16_functional_mends.rst section 3.
- The clock target rests on a correction and biases measured again on layout
  T45, with the SS mean aimed 2.9 ps above release 1.2's so that the FF mean
  stays within its tolerance.
- No metal-only change has been made on the spares; the procedure of
  integration notes 10.4 is untried.
- The frozen check's start holds each level's fixed macros besides the
  interface, since the check stops on a start without cells.
- The equivalence checker was not run on the top of release 1.6; sign-off's
  equiv and rtl checks prove every level.
- The 2.3 ps by which sign-off reads a partition's FF hold below the flow's
  timer on the same layout, whose cause was not found.
- Crosstalk is not analysed, and the layout puts no buffers against it.
- Mutants survive at every level (top 25, 90, 104, 106 and 109, slice 14 and
  93, bank 92 and 97); 104 and 106 have no better test yet, and the others'
  reasons are in runs/r11_closure_release.rst.
- The cost of review case S4's fix on a line-rate VOQ (4.18246 cycles per
  cell on the worst slice in the top bench's single_voq window) and on
  fixed_banks (3.878 updates per cycle), as specification 2.1 states it.
- A disabled plane's held requests and late cells wait for its grants or for
  rst_n.

9 Deliverables
==============

Table 14 lists what integration receives. The sources are committed; the views
are built by make handoff from them and are not committed.

.. table:: Table 14. Deliverables

   ================================== ==================================================
   Path                               Content
   ================================== ==================================================
   rtl/                               RTL of every level (top, link slice, counter bank)
   eco/                               Scripts of a later ECO: cone search and proof, frozen
                                      exceptions, worst paths; an optional make include
   tb/, tests/                        Testbenches of every level and their vectors
   model/                             Reference model and the Murphi models
   constraints/                       SDC of every level in func, bypass and shift
   flow/                              Layout scripts and settings by level and stage
   tools/                             Tool layer: make include, synthesis script, hooks
   scripts/                           Own checks: flat timing, clock tree, IR sum and others
   signoff/                           Sign-off configurations, the specification's limits,
                                      and release 1.2's interface DEFs (signoff/start/)
   views/                             PLL views and SRAM models given to the flow
   doc/                               Specification, interface, integration notes, review
   runs/                              Run table, run records and report excerpts
   build/handoff/LEVEL/               GDS, LEF, Liberty by corner, netlist, SPEF, SDC by
                                      mode
   build/handoff/pll/                 PLL LEF, Liberty by corner and behavioral model
   doc/images/                        Layout pictures of every level with its spare groups,
                                      and a close view of one group, from the release build
   ================================== ==================================================
