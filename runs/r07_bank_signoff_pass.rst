.. ============================================================================
.. r07_bank_signoff_pass.rst    Whole sign-off of the counter bank
.. ============================================================================

==========================================
Run L3: whole sign-off of the counter bank
==========================================

The counter bank at RTL freeze, on the partition grid redesigned for the IR share
(M6 pins every 5.4 um, 0.216 um M5 straps, a strap pair beside each register-file
column, power vias of three and four cuts), was routed to GDS and went through the
whole sign-off command in all three modes (signoff run signoff/counter_bank.toml
-j 4 --record). The verdict was SIGNOFF PASS, with 28 checks passed.
runs/excerpts/counter_bank_signoff.txt holds the verdict lines, and runs/signoff.csv
the recorded figures.

::

    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS counter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Table 1 gives the figures against the first routed sign-off (run L1).

.. table:: Table 1. Counter bank, runs L1 and L3

   ============================ =============== ===============
   Figure                       L1              L3
   ============================ =============== ===============
   Setup slack, worst mode      +25.9 ps        +36.1 ps
   Hold slack, worst mode       +7.7 ps         +10.6 ps
   Clock latency, skew          177.6, 13.3 ps  181.2, 10.3 ps
   Power                        54.4 mW         17.7 mW
   IR drop, VDD                 0.87%           0.16%
   Placed cells                 31,358          32,240
   Utilization                  54.7%           54.6%
   Lines, branches covered      not run         99.5%, 98.5%
   Mutants caught               not run         96.7%, 85.0%
   ============================ =============== ===============

The drop fell for two reasons: the SRAM views now carry only the specification's
1.5 mW per register file, and the grid's resistance from the M6 pins to the rows
halved. DRC ran on the deck's sample of 36 of the die's 133 windows. SRAM timing
and power rest on typical-only views and are estimates.
