.. ============================================================================
.. r06_slice_routed_signoff.rst    First sign-off of the routed link slice
.. ============================================================================

===============================================
Run L2: first sign-off of the routed link slice
===============================================

The link slice with the owed re-request FIFO, the accept hold-off and deferrals
was routed to GDS with port buffers, memory clock buffers and an ECO stage on the
extracted parasitics, and the sign-off command ran its timing, layout and deck
groups on it. Every check passed but the IR drop.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.62529 % (at most 0.4), 4.38 mV at hold2697 (35.505, 202.23)
          fail drop/VSS: 0.62157 % (at most 0.4), 4.35 mV at clkbuf_memory_0 (35.802, 218.7)

Table 1 gives the main figures.

.. table:: Table 1. Routed link slice, run L2

   ===================== ================
   Figure                Value
   ===================== ================
   Setup slack, SS func  +94.9 ps
   Hold slack, FF func   +2.3 ps
   Clock latency         175.4 ps
   Clock skew            24.6 ps
   Router violations     0
   Die                   83.6 x 219.8 um
   Utilization           53.1%
   Placed cells          22,035
   Power (workload)      27.6 mW, 13.4 in SRAMs
   IR drop, VDD          0.63%
   ===================== ================

With the SRAMs at the specification's power the drop is set by the grid. It
builds at the north end of the SRAM column, where the logic beside the memories
is fed through the M1 rails from straps that the column interrupts. The partition
grid is being redesigned for it. The FF hold slack is 10 ps below the flow's own
figure, so the ECO's hold margin rises on the next build.
