.. ============================================================================
.. r05_rtl_freeze.rst    RTL freeze and its synthesis
.. ============================================================================

==================
Run S2: RTL freeze
==================

The RTL is frozen at commit bc4bceb. The changes since the first synthesis came
from the benches, the Murphi models and the review of the changes: the second
enqueue issue with an eight-entry buffer (throughput, run B1), owed re-requests
per late cell (model case M2), the accept hold-off after rst_n (M3), deferrals
while every slot is late (M10), the station's duplicated beat after a reset, the
reset cut at the ports with the logic's reset one edge later, and AHB address
phases taken during reset (review findings F1 and F3). From here an RTL change
needs a reason from a report, a review or a failing test, written in its commit
and in this folder.

Table 1 gives the cells at freeze (make synth, SS, RVT and LVT, 4 threads) against
the first synthesis.

.. table:: Table 1. Cells at the first synthesis and at freeze

   ============ ========= ======== ========= ================
   Level        Instances S1       S2        S2 registers
   ============ ========= ======== ========= ================
   ifi_top      1         11,602   11,957    3,800
   counter_bank 1         27,437   29,815    3,608
   link_slice   4         15,988   18,568    3,988
   Total                  102,991  116,044
   ============ ========= ======== ========= ================

::

    Note: [FLOW-040] 29815 cells, 3608 of them registers, area 5777.3; the clock of 1205 ps
    is met with 22 ps to spare, by an estimate of the layout

The routed partitions hold 22,035 cells (slice) and 31,358 (bank, before freeze)
after clock tree, hold repair and port buffers, so the placed total is about
134,000, about 22% over the plan's estimate of 110,000. VOQ_COUNT stays at 1024:
the plan sets it once after the first synthesis, where 1024 came nearest (run S1),
and 512 would still leave about 127,000. No logic was added to reach a size.
