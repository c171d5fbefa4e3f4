.. ============================================================================
.. r18_table_read.rst    Release 1.6: table entry only from a read
.. ============================================================================

=====================================================================
Runs B2, T44 to T46, L27, L28 and R12: the table read, release 1.6
=====================================================================

Release 1.5's slice could take its timeslot table's read data in a cell time
in which no read was made, and a four-state simulation of ifi_top then showed
pcs2_tx_valid and pcs2_tx_sop unknown after reset. Release 1.6 takes the entry
only from a read, makes the four-state reset run meet the case, and lays out
the link slice and the top again. This record gives the cause, the test, the
runs and what was left unchecked. Run B2 measures how often tm_enq_ready
falls at line rate, for the figure in specification 2.1.

1 Cause and mend
================

slice_timeslot_table.v read the current entry in phase 0 only while running
(clear done and timeslot known), but loaded the entry register in every
phase 1 while running. The slice leaves reset at core clock edge 4, clears its
table over 64 cycles and takes its phase from the first grant word. Where that
word came three cycles after the slice left reset (edge 7), the clear ended in
phase 0, so the first phase 1 while running took the macro's read port with
no read behind it: after power-on the model's unknown output, after rst_n
alone whatever the port last read. The stage reader then indexed the slot
state with that entry, and in the simulator the send decision and the TX
outputs went unknown.

The decision on such an entry is false in any case, because no staging slot is
allocated before the 49-word hold-off ends and the clear ends long before
that, so no wrong cell could go out. What the fault broke was the requirements'
four-state check. The mend adds one flop, set in the cycle after a read, and
only that cycle loads the entry register (commit 0f9c0fc). With no read behind
it the entry keeps its reset value, an empty entry.

2 Test
======

The four-state reset run (tb/xcheck/ifi_xcheck_tb.sv, the own check xcheck)
drove no grant word and sampled from 138 cycles after the release, so it could
meet neither the words nor the cycle. It now drives a grant word with no valid
grant on every plane from the release, its current timeslot counting up and
its granted timeslot 16 ahead, plane p's words sampled by edges p + 1, p + 5
and so on, and samples every control output from edge 4, where the port flags
rise (commit d136c10). Table 1 gives its results.

.. list-table:: Table 1. The four-state reset run before and after the mend
   :header-rows: 1
   :widths: 30 35 35

   * - Design
     - Release 1.5 (commit 4441653)
     - Mended (commit 0f9c0fc)
   * - RTL
     - fails: pcs2_tx_valid and pcs2_tx_sop unknown after edge 74
     - passes, 826 samples
   * - Final netlists
     - passes, 826 samples (R11's layouts)
     - passes, 826 samples (layouts T44 and T46, run L28)

On the final netlists of release 1.5 the run passes before the mend as well.
The gates select the slot state by the unknown entry through mux cells that
give 0 when every slot bit is 0, as it is until the hold-off ends, so the
unknown stays inside the slice there. The RTL's indexed read gives an unknown
for any unknown index, so only the RTL run sees the fault.

The slice bench (10 tests) and the top bench (12 tests) pass on the mended RTL
in sign-off's bench check.

3 Line-rate enqueue ready, run B2
=================================

Specification 2.1 said that tm_enq_ready stays high at line rate. Run B2 ran
the top bench's workload test on release 1.5's RTL at seeds 1 to 200 (make sim
LEVEL=ifi_top RUN="+test=workload +seed=N"), with the TM enqueueing a random
VOQ in every cycle of the 4,000-cycle window and a backlog on every VOQ. Its
note line counts the window's cycles in which tm_enq_ready held an enqueue
back:

::

   194 runs   held back 0 enqueues
     4 runs   held back 1 enqueues
     1 run    held back 2 enqueues
     1 run    held back 3 enqueues

That is 9 cycles in 800,000, about one in 89,000. A copy of the bench that
printed each such cycle, not committed, showed seven falls over the six runs,
five of one cycle and two of two cycles in a row. Ready keeps the rule that
the specification states, and every slice kept one cell per cell time in every
run, so the sentence was mended to the measured figure and the design was left
as it is.

4 Layouts and sign-off
======================

Table 2 gives the runs in order. Layout T44 placed and routed the mended slice
with release 1.5's flow, outline, pins and spare flow; synthesis rebuilt the
counter bank byte for byte, so its final DEF stayed release 1.5's. T45 laid
out the top on T44's views with release 1.5's settings.

.. list-table:: Table 2. Runs of release 1.6
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - What
     - Result
   * - T44
     - link_slice from the mended RTL
     - flow setup +65.3 ps at SS, hold +14.1 ps at FF
   * - T45
     - ifi_top on T44's views
     - flow setup +30.9 ps at SS in the func round
   * - L27
     - whole sign-off of T44, the bank and T45 with --record, then the own checks
     - SIGNOFF PASS link_slice and counter_bank (29 passed each); ifi_top failed gatesim only; own checks failed the clock tree at FF only
   * - T46
     - ifi_top with the clock target measured on T45
     - flow setup +43.3 ps at SS, hold +19.5 ps at FF; on sign-off's extraction the clock tree passed in every mode
   * - L28
     - the top's whole sign-off of T46 with --record and L27's partitions, then every own check
     - SIGNOFF PASS ifi_top (30 passed); every own check passed

L27's top failed gatesim on one of the gate-level runs:

::

   FAIL  gatesim      23 of 24 items passed, 1634 s
           fail final/test=late_all: fails from seed1: BENCH FAIL cycle 3043 (4657.4 ns):
           all slots late: no late cell was bound ahead of its own re-request

The late_all test asks that the run has bound at least one late cell while
its own re-request still waited in the slice. That needs a grant of the VOQ
inside a wait of a few cycles, and whether a pass meets it depends on the
power-up state and the seed. The gate-level runs start from random power-up
states, under which the run takes a different number of cycles to its
traffic; the same run on the RTL bound one late cell that way. In the
simulator the
first pass bound none at 9 of seeds 1 to 40 of the RTL bench. The bench now
repeats the pass from its drained state until the case is seen, at most four
times, with every check after it unchanged (commit b5e0d15); at seeds 1 to 40
every run passes, 38 by the second pass and 2 in the third. L28's gatesim
passed all 24 runs.

L27's own clock-tree check read fclk's mean at FF 7.0 ps below release 1.2's
(limit 5 ps):

::

   target   mean 449.5 (-4.0), offset 21.8 (-5.0), within 5 ps      (func SS)
   target   mean 267.8 (-7.0), offset 8.8 (+1.3), within 5 ps       (func FF)
   clock_tree: FAIL func ff: mean arrival 260.8 ps, -7.0 ps from the spine's target

The new slice's tree changed what sign-off's extraction reads against the
top's estimates. The tree step's estimate had read 448.4 ps and the routed
step's 454.2 ps with every root cell already in LVT, the slowest choice, so
sign-off read 2.9 and 8.7 ps under them; fclk_out's estimate was 4.5 ps late
at SS and 0.9 ps at FF. The top's settings now take these figures, and the SS
target is raised by the 3.0 ps that the FF mean fell further than the SS mean
(commit 016384a). T46 then read, in L28:

::

   target   mean 449.5 (+2.6), offset 21.8 (-0.8), within 5 ps      (func SS)
   target   mean 267.8 (-2.6), offset 8.8 (+1.8), within 5 ps       (func FF)

5 Release 1.6 against release 1.5
=================================

Release notes Table 2 gives every figure that moved. Why each moved:

- The slice's setup (+73.3 to +81.2 ps), hold (+11.3 to +10.5 ps), spare
  groups (25 to 28), clock nets (95 to 126) and cells (21,838 to 21,988) come
  from a new placement of the slice with the entry flop; its power (27.27 to
  27.20 mW) and IR drop (0.26 to 0.24% on VDD) follow.
- The top's setup figure (+6.0 to +34.9 ps) is the same path, the power-on
  release's recovery into the clock switch, on a new top layout with a later
  tree (the SS mean 3.2 ps later). Its hold figure (+4.5 to +17.2 ps) moved to
  the ref_rst_n catch flop's synchronizer in bypass at FF.
- Flat timing (+9.3 to +20.1 ps setup, +4.5 to +12.3 ps hold) now has its
  worst paths inside the bank; the top's own worst paths moved with its new
  layout.
- The insertion delays, skew, fclk's mean and fclk_out's offsets follow the
  clock target of T46; the top's clock nets (181 to 198), hold buffers (2,479
  to 2,639) and IR drop follow its new tree and repair.

6 Release run
=============

Run R12 cloned commit 3092a30 beside the locked set into an empty build
folder and ran make signoff with the release bars (SIGNOFF_FLAGS=--release, 4
layout threads, 12 sign-off cores), from 18:26 to 19:20 UTC. Synthesis and
layout rebuilt every level to final DEFs equal byte for byte to those of T44,
release 1.5's bank and T46. The verdicts, from runs/excerpts/:

::

   SIGNOFF PASS link_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS counter_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ifi_top: 31 passed; not applicable: antenna, rebuilt, faults

Each record check read every figure equal to runs/signoff.csv. The own checks
all passed, the four-state reset run on the RTL and the final netlists among
them (826 samples each). make handoff and make model passed on its build. CI
(.ci/run, a clean clone of 3092a30 and an empty HOME) passed in 38 minutes 39 seconds,
from 18:26 to 19:05 UTC, beside R12.

7 What was not checked
======================

- The old final netlists pass the four-state reset run, so the run fails
  before the mend on the RTL alone (section 2).
- The late_all pass can still miss its case in all four passes; the rate of
  that was not measured beyond seeds 1 to 40 of the RTL bench.
- The clock target's correction and biases move with each new slice and their
  cause was not found.
- No ECO or metal change was tried or needed; the layouts are new.
