.. ============================================================================
.. r04_bank_routed_signoff.rst    First sign-off of the routed counter bank
.. ============================================================================

=================================================
Run L1: first sign-off of the routed counter bank
=================================================

1 Result
========

The counter bank of commit e62d231 (two-entry enqueue buffer, one enqueue issue
per cycle) was taken through clock tree, routing, fill and GDS, and the sign-off
command ran its timing, layout and deck groups on it (signoff run
signoff/counter_bank.toml --only timing,layout,decks). Every check passed but two.

::

    PASS  slack        54 of 54 items passed
    PASS  clocks       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 55 ports meet logic with no buffer or pad between
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 0.87457 % (at most 0.4), 6.12 mV at u_bank4.u_macro
          fail drop/VSS: 0.853 % (at most 0.4), 5.97 mV at u_bank5.u_macro

Table 1 gives the main figures.

.. table:: Table 1. Routed counter bank, run L1

   ===================== ============
   Figure                Value
   ===================== ============
   Setup slack, SS func  +25.9 ps
   Hold slack, FF func   +7.7 ps
   Clock latency         177.6 ps
   Clock skew            13.3 ps
   Router violations     0
   Die                   61.0 x 187.9 um
   Utilization           54.7%
   Power (workload)      54.4 mW
   IR drop, VDD          0.87%
   ===================== ============

2 Causes and fixes
==================

Of the bank's 54.4 mW, 48.8 mW were counted in the eight register files. The
kit's fake SRAM views carry a generic 1.345 pJ on each clock edge of each clock
pin (about 4.5 mW per register file at 830 MHz), and sign-off adds the
specification's power.macro_mw of 1.5 mW on top. The SRAM timing views given to
sign-off are now run-time copies without those power groups (make macro-views),
so each macro draws exactly the specification's figure, and the bank's power
falls to about 17.6 mW. The drop scales with it to about 0.28% on the same grid,
which leaves little margin against 0.4%, so the partition grid is strengthened
over the register files as well.

The 55 ports without a buffer are the partition's inputs and outputs that reach
their boundary registers directly. The flow now buffers every partition port.

3 Not run
=========

The function and logic groups were not run, because the bank's RTL was being
changed at the same time. The DRC deck ran on 36 of the die's 133 windows, as the
command samples them. SRAM timing and power are estimates from typical-only views.
