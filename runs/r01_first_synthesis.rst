.. ============================================================================
.. r01_first_synthesis.rst    First synthesis of every level
.. ============================================================================

===================================
Run S1: first synthesis, all levels
===================================

Every level was synthesized at full size from its first RTL, at SS with the RVT
and LVT libraries, the func SDC of each level, register policy keep and same
polarity (make synth, 4 threads). No SLVT cell was used. Table 1 gives the counts.

.. table:: Table 1. Cells at the first synthesis

   ============ ========= ========== ========= ========== =======
   Level        VOQ_COUNT Cells      Registers Area (um2) Plan
   ============ ========= ========== ========= ========== =======
   ifi_top      1024      11,602     3,798     2,238.6    11,000
   counter_bank 1024      27,437     3,545     5,548.7    23,000
   counter_bank 512       22,453     3,033     4,959.4    23,000
   link_slice   n/a       15,988     3,691     8,594.0    19,000
   ============ ========= ========== ========= ========== =======

Top, bank and four slices give 102,991 cells at VOQ_COUNT 1024 and 98,007 at 512.
The slice grew by a factor of 1.074 from synthesis to placement with scan flops
and taps, which puts 1024 at about 110,600 placed and 512 at about 105,300. So
VOQ_COUNT stays at 1024, the value nearest the planned 110,000. The counts moved
with the RTL during the day (the bank's first RTL gave 43,042 cells), so they are
taken again at RTL freeze.

About 2,700 of the top's cells are inverters behind DFFHQN flops, which synthesis
adds to keep every register's polarity for the equivalence and RTL checks.

The worst paths before repair, with ideal clocks, were the dequeue queue's
pointer from port tm_deq_ready in the top (-97.6 ps), the picker search and the
modify stage in the bank (-23.9 ps) and the grant decoder in the slice (-38.2 ps).
Synthesis's own estimate of the layout met the clock at every level within a
few ps.
