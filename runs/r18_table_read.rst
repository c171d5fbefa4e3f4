.. ============================================================================
.. r18_table_read.rst    Release 1.6: table entry only from a read
.. ============================================================================

==============================================================
Runs B2, T44, T45 and L27: the timeslot table read, release 1.6
==============================================================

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
     - see section 4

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
