.. ============================================================================
.. r02_placement.rst    First placement round of every level
.. ============================================================================

======================================
Run P1: first placement of every level
======================================

1 Result
========

Every level was placed on its designed floorplan at 1204.7 ps, with scan flops,
5% derates and 36 ps of setup uncertainty, from the netlists of make synth.
Table 1 gives the final run (G). The partitions met with margin. The top missed
the 60 ps goal on one path class.

.. table:: Table 1. Placement, run G

   ============ ================ ===== ====== ====== ====== ===========
   Level        Die (um)         Util  Cells  WNS    TNS    Hold (SS)
   ============ ================ ===== ====== ====== ====== ===========
   link_slice   80.6 x 219.8     52.0% 17,174 +93.4  0      +19.4
   counter_bank 58.7 x 187.9     54.0% 28,360 +84.7  0      +6.8
   ifi_top      441.2 x 240.0    n/a   15,016 -89.1  -155.8 -6.0
   ============ ================ ===== ====== ====== ====== ===========

::

    link_slice   Design area 9214 um^2 52% utilization.  worst slack max 93.4   tns max 0.0
    counter_bank Design area 5952 um^2 54% utilization.  worst slack max 84.7   tns max 0.0
    ifi_top      Design area 85119 um^2 80% utilization. worst slack max -89.1  tns max -155.8

2 Runs and causes
=================

Run B to C. The bank's counter-read and AHB control pins faced east, so the
placer pulled the AHB registers to the bank's south-east, about 200 um from
their ports. With those pins on the bank's west edge the top went from -67.1 to
-32.3 ps.

Run E. Repair buffers had taken the bank to 55.0%. The floorplan now sizes each
core for the scan cell area plus 2% (slice) or 3% (bank), and both land on their
targets.

Run G. The AHB ports and resets moved to the south half of the west edge, next to
the registers they serve, and scan to the north half. The top's TNS went from
-285.7 to -155.8 ps.

Trials T1 (a soft pin-access strip beside the SRAM pins) and T2 (a lower slice
placement density) gave no gain at global route and were reverted.

3 Worst paths and what followed
===============================

The top's misses were one class: the rst_n port through one shared gate to the
AND on every handshake output, a port-to-port path of up to 550 um against the
1204.7 ps bound less the output delay (ahb_hreadyout -89.1, tm3_cell_ready
-35.9 ps). The RTL now cuts each output with the rst_n port itself and opens it
from a flag register per port group, so no shared gate sits at the centre.

AHB read data left through a read mux spread over the top (ahb_hrdata[0]
-19.6 ps). Reads now take one wait state and ahb_hrdata leaves from a register.

The slice met at placement (+93.4 ps) but missed by 233.5 ps in a global-route
probe: its CRC XOR trees were mapped to chains of five or six FAx1 cells used as
XOR3, which repair cannot size up. Trial T3, with FAx1 barred in synthesis, gave
+109.0 ps placed and +94.4 ps at global route for 7% more cells, and FAx1 is now
on the synthesis dont-use list.

4 Not run
=========

No clock tree, FF corner, routing, IR drop or DRC. Hold is SS with ideal clocks
only. The shift and bypass modes were not used by the flow. The top's figures
rest on the partitions' placed abstracts and the typical-only SRAM views, so they
are estimates.
