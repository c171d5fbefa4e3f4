.. ============================================================================
.. r08_slice_signoff.rst    Whole sign-off of the link slice
.. ============================================================================

========================================
Run L4: whole sign-off of the link slice
========================================

The link slice at RTL freeze was built by make from a clean checkout of commit
50bea0f (synthesis to GDS and views in 2 min 49 s on four threads) on the
redesigned partition grid, and went through the whole sign-off command in all
three modes (signoff run signoff/link_slice.toml -j 5 --record). Of its checks
27 passed and one failed:

::

    FAIL  structure    5 of 6 items passed
          fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input":
          rx_ctrl[56], rx_ctrl[57], rx_ctrl[58], rx_ctrl[59], rx_ctrl[60] and 3 more
    SIGNOFF FAIL link_slice (not signed off): 27 passed; failed: structure

Bits 63 to 56 of the grant word are reserved and zero, so the slice never reads
them. The configuration now lists them under [[allow]] with that reason, and a
run of the structure check alone on the same netlist passes (7 of 7 items,
runs/excerpts/link_slice_structure.txt). The whole run was not repeated in this
session, so the slice is not signed off yet. Table 1 gives its figures against
the first routed sign-off (run L2).

.. table:: Table 1. Link slice, runs L2 and L4

   ============================ =============== ===============
   Figure                       L2              L4
   ============================ =============== ===============
   Setup slack, worst mode      +94.9 ps        +39.5 ps
   Hold slack, worst mode       +2.3 ps         +11.5 ps
   Clock latency, skew          175.4, 24.6 ps  174.9, 26.1 ps
   Power                        27.6 mW         27.6 mW
   IR drop, VDD                 0.63%           0.24%
   Placed cells                 22,035          21,886
   Utilization                  53.1%           52.9%
   Lines, branches covered      not run         100%, 100%
   Mutants caught               not run         96.7%, 95.0%
   Bench cycles per cell        4.000           4.000
   ============================ =============== ===============

Setup slack fell from +94.9 to +39.5 ps, because hold repair may now use the HB
delay cells and puts them on the port inputs (cell_data, rst_n), which lengthens
the paths behind them. It still passes at every corner and mode. DRC ran on the
deck's sample of 40 of 198 windows.
