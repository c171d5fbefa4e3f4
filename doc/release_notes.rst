.. ============================================================================
.. release_notes.rst    Release 1.0 of the ingress fabric interface
.. ============================================================================

=============================
Kaersutite-IFI release notes
=============================

1 Release 1.0
=============

Release 1.0 is commit 0342c4e. From a clean clone of commit 5fa92e4 with an
empty build folder, make signoff rebuilt every level to GDS and ran the whole
sign-off of each level with the release bars (signoff run --release) and the own
checks, as run R1. The top's bench judged the ports before reset had acted, so
its gate-level check failed; commit 0342c4e changes that bench alone, and run R2
repeated the top's whole sign-off on R1's build. The partitions' sources are the
same in both commits. Table 1 gives the verdicts (runs/r11_closure_release.rst).

.. table:: Table 1. Release verdicts, run R1

   ============ ===== ======== ======================================================
   Level        Run   Commit   Verdict
   ============ ===== ======== ======================================================
   link_slice   R1    5fa92e4  SIGNOFF PASS, 29 checks
   counter_bank R1    5fa92e4  SIGNOFF PASS, 29 checks
   ifi_top      R1    5fa92e4  gatesim failed (bench), stopped during drc
   ifi_top      R2    0342c4e  SIGNOFF PASS, 30 checks, --release
   ============ ===== ======== ======================================================

make model ran the Murphi models on commit 5fa92e4 beside R1 (Table 12 of the
specification), and make handoff built the views of section 3 from R1's build.

2 What is signed off and what stays listed
==========================================

Signed off: every level with the release bars (Table 1), signoff/pending holding
no row. The own checks of the release build pass for flat timing in every mode
at SS, TT and FF (worst setup +1.2 ps, worst hold +10.7 ps), scan shift through
every chain, the four-state reset run on the RTL, the SLVT share (0%), the
floorplan checks of every level and the IR drop summed over the levels.

Listed, each with its figure and cause in runs/r11_closure_release.rst:

- The insertion delay exceeds 590 ps at SS in bypass (601.0 ps) and shift
  (614.8 ps), since the top's trunk reaches the partitions in 311 to 333 ps on
  these layouts. Func keeps 521.2 ps and the skew stays within 63.2 ps.
- The four-state reset run on the final netlists reads scan_out[1:0] as
  unknown after reset in func mode.
- The power-on clear's release into the clock switch keeps +1.2 ps at SS.
- Eight mutants survive the benches, with the reasons given in the record.
- The cost of review case S4's fix on a line-rate VOQ and on fixed_banks
  (3.878 updates per cycle), as specification 2.1 states it.

3 Deliverables
==============

Table 2 lists what integration receives. The sources are committed; the views
are built by make handoff from them and are not committed.

.. table:: Table 2. Deliverables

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
