.. ============================================================================
.. release_notes.rst    Release 1.0 of the ingress fabric interface
.. ============================================================================

=============================
Kaersutite-IFI release notes
=============================

1 Release 1.0
=============

Release 1.0 is commit cfbe165. From a clean clone of that commit with an empty
build folder, make signoff rebuilt every level to GDS (layouts T19), ran the
whole sign-off of each level with the release bars (signoff run --release) and
then the own checks, as run R3. Table 1 gives the verdicts
(runs/r12_release_closure.rst). The figures in runs/signoff.csv, which the
release bars compare, were written by the whole sign-off of each level on the
same layouts with --record (runs L12).

.. table:: Table 1. Release verdicts, run R3

   ============ ===== ======== ======================================================
   Level        Run   Commit   Verdict
   ============ ===== ======== ======================================================
   link_slice   R3    cfbe165  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank R3    cfbe165  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top      R3    cfbe165  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ============ ===== ======== ======================================================

make model ran the Murphi models on commit cfbe165 beside R3 (Table 12 of the
specification), and make handoff built the views of section 3 from R3's build.

2 What is signed off and what stays listed
==========================================

Signed off: every level with the release bars (Table 1), signoff/pending holding
no row. The own checks of the release build pass: insertion delay and skew flat
in every mode at SS and FF (func 489.4 ps, bypass 548.8 ps, shift 574.7 ps at
SS, skew at most 65.6 ps), flat timing in every mode at SS, TT and FF (worst
setup +14.9 ps, worst hold +2.9 ps), scan shift through every chain, the
four-state reset run on the RTL and on the final netlists, the SLVT share (0%),
the floorplan checks of every level and the IR drop summed over the levels.

Listed, each with its figure and cause in runs/r12_release_closure.rst:

- The thinnest margins: the power-on clear's release into the clock switch
  (+14.9 ps flat at SS), hold at the TM cell inputs in shift at FF (+2.9 ps
  flat), the slice's clock tree against its share (212.8 of 215 ps) and the
  insertion delay in shift (574.7 of 590 ps).
- Eight mutants survive the benches, with the reasons given in
  runs/r11_closure_release.rst.
- The cost of review case S4's fix on a line-rate VOQ and on fixed_banks
  (3.878 updates per cycle), as specification 2.1 states it.
- The top's scan chains end on flops that the reset clears; only the
  four-state run on the final netlists shows that they stay known after it.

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
