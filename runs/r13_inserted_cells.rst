.. ============================================================================
.. r13_inserted_cells.rst    Hold and repair cells of release 1.0, and release 1.1
.. ============================================================================

==========================================================================
Runs T20 to T23, L13, L14 and R4: the cells that the layout inserts, 1.1
==========================================================================

Release 1.0 (commit cfbe165, layouts T19, run R3) places 152,388 cells, of
which 12,904 are hold buffers and 12,296 repair buffers. At the top the
inserted cells outnumbered the logic: 7,948 hold buffers and 6,718 repair
buffers against 11,685 logic cells and registers. This record reads their
causes on T19, gives the fixes, the layouts T20 to T23 that judged them, the
whole sign-off of each level on T23 with --record (L14), and the clean make
signoff of the release commit (R4).

1 Causes on layouts T19
=======================

1.1 Hold by path group
----------------------

scripts/hold_groups.tcl times one level in one mode at SS and FF, and sorts
the hold ends into the groups that carry the padding. To read the slack before
repair, it takes every hold buffer of T19's final database out of the netlist
and times the placement on estimated wires (STRIP_HOLD=1). Table 1 gives the
worst slack by group and mode before repair, and after it on T19's extracted
wires. The margin is 0 in this table.

.. table:: Table 1. Hold slack on T19 before repair (estimate, hold buffers out) and after it (extracted), worst ps

   ============ =============================== ====== ========= ======== ======== ======== ======== ======== ======== ============
   Level        Group                           Ends   Corner    func     func     bypass   bypass   shift    shift    Hold buffers
                                                                 before   after    before   after    before   after
   ============ =============================== ====== ========= ======== ======== ======== ======== ======== ======== ============
   ifi_top      TM cell data                    2,048  SS        -60.9    +71.5    -65.3    +65.2    -71.3    +63.5    7,015
   ifi_top      TM cell data                    2,048  FF        -46.9    +19.4    -51.2    +14.8    -55.8    +12.1
   ifi_top      TM cell tag                     24     FF        -45.1    +39.1    -49.5    +34.4    -54.1    +31.7    94
   ifi_top      PCS RX control into the slices  228    FF        +35.7    +34.6    +31.4    +30.0    +26.8    +27.3    53
   ifi_top      Slices to the PCS TX ports      2,316  FF        +17.0    +58.1    +17.6    +59.5    +17.6    +58.6    578
   link_slice   Cell data register (TM port)    1,024  FF        -12.8    +14.2                                        690
   link_slice   SRAM inputs                     1,080  FF        +7.4     +16.3                                        314
   counter_bank Register file inputs            640    FF        -2.4     +19.8                                        461
   ============ =============================== ====== ========= ======== ======== ======== ======== ======== ======== ============

The TM cell data and tag inputs bind in shift mode, where the tree is longest.
Their slack is lower at SS, but FF decides the cells, since a delay cell is
about half as slow there (HB4xp67: 67 to 83 ps at SS, 34 to 41 ps at FF). The
need at FF in shift was 56 ps, or 68 ps with 1.0's margin of 12 ps. The T19
layouts gave 7,015 hold buffers for it, 3.4 a bit, and left a median slack of
35 ps at FF in shift and 114 ps at SS, so that about half of them were beyond
the need. The PCS RX control into the slices and the slices' outputs to the
PCS TX ports met hold before repair in every mode, yet carried 53 and 578 hold
buffers. In each slice, the cell data register behind the TM port needed
12.8 ps at worst for 166 of its 1,024 ends and took 690 buffers, and the SRAM
inputs met hold by 7.4 ps and took 314.

The stage databases date the top's hold buffers (scripts/cell_groups.py
--stages). The TM cell data took 3,955 after the tree, 965 in the shift-mode
stage before routing, 382 at global route, 536 in the func round after
routing, 969 in the shift round and 208 in the bypass round. Each round padded
to 10 or 12 ps on its own estimate of the wires, so every change of estimate
padded again. The rounds after routing padded far beyond the ends under the
margin, as the repair's own lines show:

::

    7_eco.log:   Found 1 endpoints with hold violations.   ... Inserted 861 hold buffers.
    6_groute.log: Found 2 endpoints with hold violations.  ... Inserted 758 hold buffers.
    link_slice 7_eco.log: 89 endpoints meet hold too narrowly for coupling and variation.
                          They are padded ...

The router pads ends that meet the margin too, for crosstalk on the early
edge, which no limit of the specification reads. In the slice, 546 of the 1,108
hold buffers came at global route for 97 ends under the margin.

1.2 Repair buffers at the top
-----------------------------

scripts/repair_nets.tcl follows each chain of repair buffers on a routed
database from its driver to its loads, and sorts the chains by interface and
by the channel that they cross. It dates each buffer by the first stage
database that holds it, and reads the slew at the loads with the chain taken
out (estimated wires). Table 2 gives T19's chains by interface, with the
slews at SS.

.. table:: Table 2. Repair buffers of ifi_top on T19 by interface

   =============================== ======= ============ ===== ========== ======== ============ ========== =======
   Interface                       Buffers From global  Nets  Channel    Driver   Median wire  Slew       Nets over
                                           route                                  um           without,   the limit
                                                                                               ps         without
   =============================== ======= ============ ===== ========== ======== ============ ========== =======
   Slice output to PCS TX port     2,327   2,327        2,327 south      HB1xp67  1.8          110        0
   AHB registers                   670     627          582   south      SDFHx1   9.1          480        1
   scan_enable and scan_mode       583     296          2     over bank  port     2,972        445        1
   Request and grant routers       508     444          372   south      SDFHx1   7.6          397        1
   TM station to slice cell data   398     398          398   north      INVx1    3.4          192        0
   Slice to router                 376     207          95    between    slice    140          328        1
   Top to bank                     353     211          94    between    various  97           411        1
   Router to slice                 313     182          69    between    INVx1    136          247        0
   Bank to top                     292     172          90    between    bank     92           249        0
   Scan chains                     268     144          48    over slice various  356          588        5
   AHB ports                       260     160          64    west       BUFx3    262          750        10
   Others                          370     304          266   various    various  n/a          n/a        0
   Total                           6,718   5,472        4,408                                             20
   =============================== ======= ============ ===== ========== ======== ============ ========== =======

5,472 of the 6,718 buffers came at global route, where the repair's log reads
"Found 1 slew violations" and "Found 5832 net(s) into or over blocks that need
sharper edges" and inserted 5,693 buffers in 5,574 nets. With those buffers
taken out, 20 nets break a slew limit. The rest buffer against crosstalk on
nets into and over the partitions, which no limit asks for. The largest group
is the PCS TX outputs: 2,327 buffers, one a bit, each behind the top's output
port buffer on a 1.8 um wire to the port. Repair after the tree had
turned those port buffers into HB1xp67 delay cells, and the router then
asked a sharper edge of them. On the slice's side the same
happened to the slice's own output port buffers (593 of them HB1xp67). The 4_place
and 5_cts buffers (1,246) hold real limits: with them out, 322 nets break one,
most of them the long wires between the partitions and the scan_enable tree.

2 Fixes
=======

**Hold once, on extracted wires.** No hold repair runs after the tree, in the
top's shift stage or at global route. Each level repairs hold once after
routing, on extracted wires, to 12 ps beyond the 8 ps uncertainty, and only
the ends under that margin (the router's own setting, tools/tools.mk). At the
top the shift round runs first, since shift binds the TM inputs: with func
first, T20 padded each TM bit twice. Specification section 2.6 derives the
margin.

**Delay cells at the TM port.** The TM cell data and tag inputs take HB4xp67
as their port buffer, fixed through every repair. It carries about 34 ps of
the padding at FF, so that one hold buffer a bit remains.

**Port buffers keep their cell.** Output port buffers at every level are BUFx2
and fixed, so no repair turns them into delay cells. The slices' outputs now
cross the south channel from a BUFx2.

**No crosstalk cures.** The router's cures of nets into and over the partitions
are off (tools/layout_hooks.tcl). Crosstalk is not analysed at any stage, which
the integration notes state.

**Port budgets in the other modes.** The hold rounds in bypass and shift run
every clock at fclk's period, so that they spend no setup slack that func
needs. The port budgets now shrink with the period. At 2,000 ps in shift the
scan_in paths had no setup slack left at 1,204.7 ps, and T21 kept 4.3 ps of
hold at scan_in[23] into u_station1.word_q[291]/SI, the one end that the
repair could not pad.

**Constraints read on extracted wires.** Port budgets count from the register
whose clock arrival lies nearest the mean, which is picked as the constraints
are read. The rounds after routing read them before the extracted wires, so
that the pick went by estimates. On T22 the slice's sign-off (run L13, below)
took u_tx_output.tx_data[340] as the reference and read +9.6 ps of hold at
cell_data[280], where the flow had read +12.2 ps. The rounds now extract first
and read the constraints after (layout T23).

None of these changes the clock structure or the floorplan.

3 Layouts
=========

Table 3 gives the layouts that judged the fixes, each built with 4 threads and
counted by scripts/cell_groups.py on the final netlists. The flow's figures are
the top's final report (func, SS setup and FF hold).

.. table:: Table 3. Layouts T20 to T26

   ====== ============================================================= ======= ======== ======== ======== ===================================
   Layout Change                                                        Cells   Top hold Top      All hold Flow's top setup, hold ps
                                                                                buffers  repair   buffers
   ====== ============================================================= ======= ======== ======== ======== ===================================
   T19    release 1.0                                                   152,388 7,948    6,718    12,904   +18.7, +14.8
   T20    hold once after routing (func first), missed ends only,       140,042 5,541    590      6,966    +37.7, +13.0
          output port buffers fixed, no crosstalk cures
   T21    T20 with the shift round first and HB4xp67 at the TM inputs   136,599 2,170    575      3,595    +43.0, +12.9 (shift: +4.3 at one end)
   T22    T21 with port budgets scaled in the other modes, partitions   137,083 2,406    606      4,010    +32.9, +13.4
          padded to 12 ps
   T23    T22 with the constraints read on extracted wires              137,100 2,384    583      4,031    +40.7, +12.2
   T24    T23 with the top padded to 13 ps                              137,071 2,355    583      4,002    +40.7, +13.1
   T25    T24 with each corner reading the SPEF                         137,071 2,355    583      4,002    +40.7, +13.1
   T26    T25 with the partitions padded to 14 ps and the top to 15 ps  137,299 2,287    591      4,221    +19.0, +15.1
   ====== ============================================================= ======= ======== ======== ======== ===================================

On T20 the func round padded the TM bits to 12 ps in func (4,304 buffers on
2,194 ends), and the shift round then padded 1,187 of them again (1,224
buffers). On T21 the shift round came first: 2,153 buffers on 2,103 ends, and
the func round found 21 ends (5 buffers). No level had a routing violation
after any round, on any of these layouts.

T22 scaled the port budgets, which cured the scan_in end. On T22 the slice's sign-off
read 2.6 ps less hold than the flow (L13, section 4), which T23 traced to the
constraints' reference register. T23 still left the top's shift round at
+10.9 ps once its new wires were routed, below the 12 ps it aimed at, hence
the top's extra 1 ps from T24. T25 changed only how the rounds read the
SPEF, and gave the same cell counts and flow figures as T24. A quick sign-off of T23's slice (slack only)
still read +10.4 ps where the flow read +12.2 ps, with the same reference
register and 2.3 ps more clock latency at the capturing flop than the flow's
timer gives on the same layout; the cause of that was not found. T26 pads the
partitions to 14 ps and the top to 15 ps for it. Its top was built again from
the floorplan on the new partition views, and its worst setup path is the
power-on clear into the clock switch, as on T19 (+19.0 ps in the flow against
+18.7 ps on T19).

On T26, with the delay cell at the port, the TM cell data have -17.8 ps of
hold slack at FF in shift before repair (median -6.6 ps), so each bit needs
about 22 to 33 ps to reach the margin of 15 ps. The shift round gives them
2,181 buffers, 1.06 a bit. Table 4 gives the hold by group on T26 before repair
(the routed database before the first round, extracted) and after it, from
scripts/hold_groups.tcl with the constraints read on the extracted wires.

.. table:: Table 4. Hold slack on T26 before and after repair, extracted, worst ps at FF

   ============ =============================== ====== ======== ======== ======== ======== ======== ======== ============
   Level        Group                           Ends   func     func     bypass   bypass   shift    shift    Hold buffers
                                                       before   after    before   after    before   after
   ============ =============================== ====== ======== ======== ======== ======== ======== ======== ============
   ifi_top      TM cell data                    2,048  -10.6    +21.1    -14.0    +17.7    -17.8    +14.0    2,187
   ifi_top      TM cell tag                     24     -8.6     +26.3    -12.0    +22.9    -15.7    +19.2    25
   ifi_top      PCS RX control into the slices  228    +12.8    +22.4    +9.4     +19.0    +5.7     +15.2    37
   ifi_top      Slices to the PCS TX ports      2,316  +34.6    +34.5    +34.6    +34.5    +34.6    +34.5    0
   link_slice   Cell data register (TM port)    1,024  -13.3    +13.6                                        334
   link_slice   SRAM inputs                     1,080  +11.2    +14.2                                        25
   counter_bank Register file inputs            640    -6.0     +14.1                                        168
   ============ =============================== ====== ======== ======== ======== ======== ======== ======== ============

At the top, 591 repair buffers remain, nearly all from placement and the tree
(scripts/repair_nets.tcl on T26): 110 on the scan_enable and scan_mode trees,
108 on the scan chains over slice 0, 101 on the AHB ports from the west edge,
and 230 on the wires between the top and the partitions. Without them about
230 nets break a slew limit, as on T22 (232).

Both scripts were seen to stop with FAIL on bad inputs: hold_groups.tcl on a
missing SPEF, on a level's groups that match nothing and on a database without
hold cells, and repair_nets.tcl on a missing database, on one without repair
buffers, and once on T22, where it could not join a chain past the fixed port
buffers until it took their fixed mark off in its own session.

4 Sign-off runs
===============

**L13.** The whole sign-off of T22 with --record was stopped after the slice,
which gave SIGNOFF PASS with hold +9.6 ps at cell_data[280] (section 3). Its
figures were not committed.

**L14.** The whole sign-off of each level on T26 with --record, one level at a
time on 12 cores (slice 16 min, bank 16 min, top 45 min): SIGNOFF PASS at every
level (slice and bank 28 checks, top 29, record not applicable). Its figures
are committed in runs/signoff.csv (commit b3a5b75).

**R4.** make signoff from a clean clone of commit b3a5b75 with an empty build
folder and the release bars. Section 6 gives its verdicts and figures.

5 Release 1.0 against 1.1
=========================

Table 5 gives the targets of this release, and Table 6 the margins of 1.0 with
their figures on 1.1. The 1.1 figures are those of run R4 (layouts T26); the
1.0 figures those of run R3 (layouts T19).

.. table:: Table 5. Cells by level and group, per copy (scripts/cell_groups.py)

   ============ ============== ========== ========== ============ ============ ========== ==========
   Level        Group          1.0 (T19)  1.1 (T26)  Level        Group        1.0 (T19)  1.1 (T26)
   ============ ============== ========== ========== ============ ============ ========== ==========
   ifi_top      Hold buffers   7,948      2,287      link_slice   Hold buffers 1,108      420
   ifi_top      Repair buffers 6,718      591        link_slice   Repair       1,151      1,081
   ifi_top      Port buffers   4,802      4,803      link_slice   Placed       22,153     21,423
   ifi_top      Placed         31,343     19,557     counter_bank Hold buffers 524        254
   All levels   Hold buffers   12,904     4,221      counter_bank Repair       974        888
   All levels   Placed         152,388    137,299    counter_bank Placed       32,433     32,050
   ============ ============== ========== ========== ============ ============ ========== ==========

Every target of the release is met: 137,299 cells as placed (at most 144,000),
2,287 hold buffers at the top (at most 4,000) and 4,221 over every level (at
most 8,000), 591 repair buffers at the top (at most 4,000), and 140.60 mW of
total power on the sustained workload at TT against 142.01 mW. The power by
level is 27.60 mW a slice (27.62), 17.71 mW in the bank (17.75) and 8.98 mW in
the top's own cells (10.27), with 3.5 mW in the PLL in both.

.. table:: Table 6. Margins of release 1.0 and their figures on 1.1

   ======================================= ===================== ===================== ==========
   Figure                                  1.0 (R3)              1.1 (R4)              Moved
   ======================================= ===================== ===================== ==========
   Flat worst setup, every mode and corner +14.9 ps              +17.6 ps              no
   Flat worst hold, every mode and corner  +2.9 ps               +8.7 ps               no
   Insertion delay at SS, func             489.4 ps              480.4 ps              no
   Insertion delay at SS, bypass           548.8 ps              537.1 ps              no
   Insertion delay at SS, shift            574.7 ps              566.3 ps              no
   Skew, worst                             65.6 ps               59.5 ps               no
   IR drop summed over the levels, VDD     1.56%                 1.53%                 no
   IR drop summed over the levels, VSS     1.40%                 1.69%                 +0.29
   IR drop, VDDA_PLL                       0.98%                 0.98%                 no
   Setup at SS, bank                       +40.7 ps              +34.6 ps              -6.1 ps
   Setup at SS, slice                      +31.6 ps              +84.2 ps              no
   Setup at SS, top                        +15.1 ps              +16.3 ps              no
   Hold, bank                              +10.7 ps              +12.0 ps              no
   Hold, slice                             +12.2 ps              +11.3 ps              -0.9 ps
   Hold, top                               +11.1 ps              +12.0 ps              no
   ======================================= ===================== ===================== ==========

Three figures moved, and each keeps its limit:

- The bank's setup. Its worst path is now a register file read into the
  read-modify-write stage, u_bank7.u_macro to slice[7].u_rmw.modify_room_q[0],
  at +34.6 ps. The logic is unchanged;
  the layout is not, since repair no longer sizes cells for hold before routing.
  The path runs through a register file with typical-only timing, so its slack
  is an estimate either way. 34.6 ps is 2.9% of the period, and the flat worst
  setup of the subsystem, the power-on clear, gained 2.7 ps.
- The slice's hold, +11.3 ps at cell_data[417] into cell_data_q[417] against
  its budget (the TM port's input delay of 0 ps from the reference register).
  Sign-off reads it 2.3 ps below the flow's timer, where the margin allowed 2 ps.
  The bar is 0 ps after 8 ps of hold uncertainty, and flat timing, where the
  station's register launches that bit, reads no hold path below +8.7 ps.
- The summed VSS drop, 1.69% against 2%. The top's VSS drop rose from 1.10% to
  1.36% (9.51 mV at u_registers.u_enq_drops.count_q[10], among the AHB
  registers beside the bank's south-west corner, where 1.0's worst was at a
  trunk buffer beside the PLL), and the slice's from 0.29% to 0.34%, while
  each level's power fell. The cause of the move was not traced. The sum keeps
  0.31 points of the limit.

6 Release run R4
================

make signoff from a clean clone of commit b3a5b75 (empty build folder, 4 layout
threads, sign-off on 12 cores, --release) rebuilt every level to the same final
DEF as T26 (checksums equal), ran the whole sign-off of each level and then the
own checks, in 82 minutes. Table 7 gives the verdict lines
(runs/excerpts/LEVEL_signoff_R4.txt hold them in full, and
flat_timing_R4.txt and clock_tree_R4.txt the own checks). make model passed
beside it, and make handoff built every view on its build.

.. table:: Table 7. Verdicts of run R4

   ============ ===== ======== ==========================================================
   Level        Run   Commit   Verdict line
   ============ ===== ======== ==========================================================
   link_slice   R4    b3a5b75  SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   counter_bank R4    b3a5b75  SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ifi_top      R4    b3a5b75  SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ============ ===== ======== ==========================================================

Under make -j the own checks run two at a time and their lines interleave in
the log. scripts/run_excerpts.py now gives an indented line to flat timing when
it holds a slack in ps and to the clock tree otherwise; clock_tree_R3.txt was
cut again from R3's log with it, since it had lost the lines of the trees that
ran beside flat timing (flat_timing_R3.txt came out the same).

Not checked: the cause of the 2.3 ps between sign-off's and the flow's reading
of a partition's FF hold, and the cause of the top's VSS drop rising; the
crosstalk that the router no longer cures.
