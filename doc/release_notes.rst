.. ============================================================================
.. release_notes.rst    Releases of the ingress fabric interface
.. ============================================================================

=============================
Kaersutite-IFI release notes
=============================

1 Release 1.2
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
own checks on the delivered design, as run R5. Table 1 gives the verdicts.
The figures in runs/signoff.csv were written with --record by run L14 (the
partitions and the frozen top) and run L17 (the ECO's top).

.. table:: Table 1. Release verdicts, run R5

   ============== ===== ======== ======================================================
   Configuration  Run   Commit   Verdict
   ============== ===== ======== ======================================================
   link_slice     R5    b61bdd8  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank   R5    b61bdd8  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top        R5    b61bdd8  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ifi_top_eco    R5    b61bdd8  SIGNOFF PASS ifi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   ============== ===== ======== ======================================================

The ECO's goals (specification Table 13) are met: 407 cells added (at most
553), 284 removed (284), no start cell moved (20); no start cell was resized
and 1,265 nets were rerouted. With three planes enabled, each enabled slice
keeps line rate (4.000 cycles per cell). Table 2 gives the figures of 1.2
that differ from 1.1; runs/r14_plane_enable_eco.rst section 6 gives why each
moved, each within its limit.

.. table:: Table 2. Figures of release 1.2 against 1.1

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

2 Release 1.1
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
with the release bars and then the own checks, as run R4. Table 3 gives the
verdicts. The figures in runs/signoff.csv, which the release bars compare, were
written by the whole sign-off of each level on the same layouts with --record
(run L14).

.. table:: Table 3. Release verdicts, run R4

   ============ ===== ======== ======================================================
   Level        Run   Commit   Verdict
   ============ ===== ======== ======================================================
   link_slice   R4    b3a5b75  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank R4    b3a5b75  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top      R4    b3a5b75  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ============ ===== ======== ======================================================

Table 4 gives the figures of 1.1 that differ from 1.0. The power, IR drop and
clock figures of the views are in the integration notes (Tables 4 to 8).

.. table:: Table 4. Figures of release 1.1 against 1.0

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

3 Release 1.0
=============

Release 1.0 is commit cfbe165. From a clean clone of that commit with an empty
build folder, make signoff rebuilt every level to GDS (layouts T19), ran the
whole sign-off of each level with the release bars (signoff run --release) and
then the own checks, as run R3. Table 5 gives the verdicts
(runs/r12_release_closure.rst). The figures in runs/signoff.csv, which the
release bars compare, were written by the whole sign-off of each level on the
same layouts with --record (runs L12).

.. table:: Table 5. Release verdicts, run R3

   ============ ===== ======== ======================================================
   Level        Run   Commit   Verdict
   ============ ===== ======== ======================================================
   link_slice   R3    cfbe165  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank R3    cfbe165  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top      R3    cfbe165  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ============ ===== ======== ======================================================

make model ran the Murphi models on commit cfbe165 beside R3 (Table 12 of the
specification), and make handoff built the views of section 5 from R3's build.
Release 1.0 stays buildable from its commit.

4 What is signed off and what stays listed
==========================================

Signed off in release 1.2: the partitions, the frozen top of release 1.1 and
the ECO's top, each with the release bars (Table 1), signoff/pending holding
no row. The own checks of the release build pass on the delivered design
(the partitions of 1.1 and the ECO's top): the ECO's top proved against the
patched netlist (make eco-verify), insertion delay and skew flat in every
mode at SS and FF (func 480.9 ps, bypass 539.8 ps, shift 568.8 ps at SS, skew
at most 59.7 ps), flat timing in every mode at SS, TT and FF (worst setup
+14.0 ps, worst hold +9.2 ps), scan shift through every chain, the four-state
reset run on the patched RTL and on the final netlists, the SLVT share (0%),
the floorplan checks of every level and the IR drop summed over the levels.

Listed, each with its figure and cause in runs/r14_plane_enable_eco.rst,
runs/r13_inserted_cells.rst or the earlier records named:

- The equivalence checker gives no verdict on the ECO's top against the
  patched RTL (exit 2): it takes the power-on reset synchronizer, clocked
  through the clock switch's gate that its output presets, as a loop.
- The figures that the ECO moved (Table 2): the top's setup, on the power-on
  clear's recovery into the clock switch, whose launching clock arrives
  4.1 ps later; insertion delay and skew by up to 2.7 ps; the summed IR drop
  and power, mostly from the workload run's plane phases.
- The top bench's first check of the router's queue with every plane off
  failed on a bound that the specification had not stated; the specification
  now states the router's rule, unchanged since 1.0, and the check holds to it.
- A disabled plane's held requests and late cells wait for its grants or for
  rst_n; the fabric must keep a plane's requests across a retraining.
- The thinnest margins: the power-on clear's recovery (+14.0 ps flat at SS),
  hold at the PCS RX control inputs of slice 0 in shift at FF (+9.2 ps flat),
  and the insertion delay in shift (568.8 of 590 ps).
- The three figures of 1.1 lower than in 1.0 (section 2), and the 2.3 ps by
  which sign-off reads a partition's FF hold below the flow's timer on the
  same layout, whose cause was not found.
- Crosstalk is not analysed, and the layout puts no buffers against it.
- Four mutants survive the top's benches (none in the changed logic) and
  eight over the three levels, with the reasons given in
  runs/r11_closure_release.rst.
- The cost of review case S4's fix on a line-rate VOQ and on fixed_banks
  (3.878 updates per cycle), as specification 2.1 states it.
- The top's scan chains end on flops that the reset clears; only the
  four-state run on the final netlists shows that they stay known after it.

5 Deliverables
==============

Table 6 lists what integration receives. The sources are committed; the views
are built by make handoff from them and are not committed.

.. table:: Table 6. Deliverables

   ================================== ==================================================
   Path                               Content
   ================================== ==================================================
   rtl/                               RTL of every level (top, link slice, counter bank)
   eco/                               Release 1.2: RTL and bench patches, the ECO's scripts
   tb/, tests/                        Testbenches of every level and their vectors
   model/                             Reference model and the Murphi models
   constraints/                       SDC of every level in func, bypass and shift
   flow/                              Layout scripts and settings by level and stage
   tools/                             Tool layer: make include, synthesis script, hooks
   scripts/                           Own checks: flat timing, clock tree, IR sum and others
   signoff/                           Sign-off configurations (ifi_top_eco.toml for the
                                      ECO's top) and the specification's limits
   views/                             PLL views and SRAM models given to the flow
   doc/                               Specification, interface, integration notes, review
   runs/                              Run table, run records and report excerpts
   build/handoff/LEVEL/               GDS, LEF, Liberty by corner, netlist, SPEF, SDC by
                                      mode; the top's from the ECO
   build/handoff/pll/                 PLL LEF, Liberty by corner and behavioral model
   doc/images/                        Layout pictures of every level, from this build
   ================================== ==================================================
