.. ============================================================================
.. release_notes.rst    Releases of the ingress fabric interface
.. ============================================================================

=============================
Kaersutite-IFI release notes
=============================

1 Release 1.1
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
with the release bars and then the own checks, as run R4. Table 1 gives the
verdicts. The figures in runs/signoff.csv, which the release bars compare, were
written by the whole sign-off of each level on the same layouts with --record
(run L14).

.. table:: Table 1. Release verdicts, run R4

   ============ ===== ======== ======================================================
   Level        Run   Commit   Verdict
   ============ ===== ======== ======================================================
   link_slice   R4    b3a5b75  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank R4    b3a5b75  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top      R4    b3a5b75  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ============ ===== ======== ======================================================

Table 2 gives the figures of 1.1 that differ from 1.0. The power, IR drop and
clock figures of the views are in the integration notes (Tables 4 to 8).

.. table:: Table 2. Figures of release 1.1 against 1.0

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
built the views of section 4 from R4's build.

2 Release 1.0
=============

Release 1.0 is commit cfbe165. From a clean clone of that commit with an empty
build folder, make signoff rebuilt every level to GDS (layouts T19), ran the
whole sign-off of each level with the release bars (signoff run --release) and
then the own checks, as run R3. Table 3 gives the verdicts
(runs/r12_release_closure.rst). The figures in runs/signoff.csv, which the
release bars compare, were written by the whole sign-off of each level on the
same layouts with --record (runs L12).

.. table:: Table 3. Release verdicts, run R3

   ============ ===== ======== ======================================================
   Level        Run   Commit   Verdict
   ============ ===== ======== ======================================================
   link_slice   R3    cfbe165  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank R3    cfbe165  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top      R3    cfbe165  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ============ ===== ======== ======================================================

make model ran the Murphi models on commit cfbe165 beside R3 (Table 12 of the
specification), and make handoff built the views of section 4 from R3's build.
Release 1.0 stays buildable from its commit.

3 What is signed off and what stays listed
==========================================

Signed off in release 1.1: every level with the release bars (Table 1),
signoff/pending holding no row. The own checks of the release build pass:
insertion delay and skew flat in every mode at SS and FF (func 480.4 ps,
bypass 537.1 ps, shift 566.3 ps at SS, skew at most 59.5 ps), flat timing in
every mode at SS, TT and FF (worst setup +17.6 ps, worst hold +8.7 ps), scan
shift through every chain, the four-state reset run on the RTL and on the
final netlists, the SLVT share (0%), the floorplan checks of every level and
the IR drop summed over the levels.

Listed, each with its figure and cause in runs/r13_inserted_cells.rst or the
earlier records named:

- The thinnest margins: the power-on clear's release into the clock switch
  (+17.6 ps flat at SS), hold at the PCS RX control inputs of slice 0 in shift
  at FF (+8.7 ps flat), the insertion delay in shift (566.3 of 590 ps) and the
  scan clock's path to the root (85.9 of 92 ps).
- The three figures lower than in 1.0 (section 1), and the 2.3 ps by which
  sign-off reads a partition's FF hold below the flow's timer on the same
  layout, whose cause was not found.
- Crosstalk is not analysed, and the layout puts no buffers against it.
- Eight mutants survive the benches, with the reasons given in
  runs/r11_closure_release.rst.
- The cost of review case S4's fix on a line-rate VOQ and on fixed_banks
  (3.878 updates per cycle), as specification 2.1 states it.
- The top's scan chains end on flops that the reset clears; only the
  four-state run on the final netlists shows that they stay known after it.

4 Deliverables
==============

Table 4 lists what integration receives. The sources are committed; the views
are built by make handoff from them and are not committed.

.. table:: Table 4. Deliverables

   ================================== ==================================================
   Path                               Content
   ================================== ==================================================
   rtl/                               RTL of every level (top, link slice, counter bank)
   tb/, tests/                        Testbenches of every level and their vectors
   model/                             Reference model and the Murphi models
   constraints/                       SDC of every level in func, bypass and shift
   flow/                              Layout scripts and settings by level and stage
   tools/                             Tool layer: make include, synthesis script, hooks
   scripts/                           Own checks: flat timing, clock tree, IR sum and others
   signoff/                           Sign-off configurations and the specification's limits
   views/                             PLL views and SRAM models given to the flow
   doc/                               Specification, interface, integration notes, review
   runs/                              Run table, run records and report excerpts
   build/handoff/LEVEL/               GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode
   build/handoff/pll/                 PLL LEF, Liberty by corner and behavioral model
   doc/images/                        Layout pictures of every level, from this build
   ================================== ==================================================
