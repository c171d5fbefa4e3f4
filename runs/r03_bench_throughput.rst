.. ============================================================================
.. r03_bench_throughput.rst    Sustained throughput at the top
.. ============================================================================

=============================================
Run B1: sustained throughput in the top bench
=============================================

The top testbench's sustained run (ifi_tb +test=workload, Verilator, seed 1) gave
4.415 cycles per cell against the 4.0 limit, and the single-class run 4.167. The
single-VOQ and single-destination runs reached 4.000.

::

    FIGURE cycles_per_cell 4.415
    BENCH FAIL

In the 4,000-cycle window tm_enq_ready held back 446 enqueues (219 of 2,000 in the
single-class run). At line rate the subsystem sends one cell per cycle in all, so
the TM must enqueue one cell in every cycle. The bank takes one grant in every
cycle, never stalled, and a random enqueue falls in the grant's memory bank about
one cycle in eight. The losing enqueue waits in the two-entry buffer, but only one
enqueue can issue per cycle, so the buffer never drains and tm_enq_ready falls
about one cycle in eight. The plan's statement that the buffer keeps
tm_enq_ready high at line rate holds only while enqueues never meet the grant's
memory bank.

The fix gives the bank catch-up capacity: a second enqueue may issue in the same
cycle when the two lie in different memory banks that no grant holds, and the
pick selector skips that bank too. The result of the rerun is recorded in the run
table.
