.. ============================================================================
.. integration.rst    Notes for the chip team integrating ifi_top
.. ============================================================================

================================
Kaersutite-IFI integration notes
================================

1 Hand-off views
================

The block is delivered as one hard macro, ifi_top, with its partitions merged
into its GDS. ``make handoff`` builds every view from a clean checkout and
copies it to build/handoff, one folder per level and one for the PLL. The
Liberty of every level is written from the extracted routed database, one
corner a session, with the mode's SDC less its set_driving_cell lines. The
kit's extraction rules have a single corner, so the three SPEF files of a
level differ only in the last digits of a few values. Table 1 lists the views, with their paths
under build/.

.. table:: Table 1. Hand-off views

   ============ ================== ================= ==================== =================================================
   Level        View               Corner or mode    Make target          Path under build/
   ============ ================== ================= ==================== =================================================
   ifi_top      GDS                                  handoff-ifi_top      handoff/ifi_top/ifi_top.gds
   ifi_top      GDS read-back                        handoff-ifi_top      handoff/ifi_top/gds_check.log
   ifi_top      LEF abstract                         handoff-ifi_top      handoff/ifi_top/ifi_top.lef
   ifi_top      Liberty            SS, TT, FF        handoff-ifi_top      handoff/ifi_top/ifi_top_{ss,tt,ff}.lib
   ifi_top      Netlist                              handoff-ifi_top      handoff/ifi_top/ifi_top.v
   ifi_top      SPEF               SS, TT, FF        handoff-ifi_top      handoff/ifi_top/ifi_top_{ss,tt,ff}.spef
   ifi_top      SDC                func, bypass,     handoff-ifi_top      handoff/ifi_top/ifi_top_{func,bypass,shift}.sdc
                                   shift
   link_slice   GDS                                  handoff-link_slice   handoff/link_slice/link_slice.gds
   link_slice   GDS read-back                        handoff-link_slice   handoff/link_slice/gds_check.log
   link_slice   LEF abstract                         handoff-link_slice   handoff/link_slice/link_slice.lef
   link_slice   Liberty            SS, TT, FF        handoff-link_slice   handoff/link_slice/link_slice_{ss,tt,ff}.lib
   link_slice   Netlist                              handoff-link_slice   handoff/link_slice/link_slice.v
   link_slice   SPEF               SS, TT, FF        handoff-link_slice   handoff/link_slice/link_slice_{ss,tt,ff}.spef
   link_slice   SDC                func, bypass,     handoff-link_slice   handoff/link_slice/link_slice_{func,bypass,shift}.sdc
                                   shift
   counter_bank GDS                                  handoff-counter_bank handoff/counter_bank/counter_bank.gds
   counter_bank GDS read-back                        handoff-counter_bank handoff/counter_bank/gds_check.log
   counter_bank LEF abstract                         handoff-counter_bank handoff/counter_bank/counter_bank.lef
   counter_bank Liberty            SS, TT, FF        handoff-counter_bank handoff/counter_bank/counter_bank_{ss,tt,ff}.lib
   counter_bank Netlist                              handoff-counter_bank handoff/counter_bank/counter_bank.v
   counter_bank SPEF               SS, TT, FF        handoff-counter_bank handoff/counter_bank/counter_bank_{ss,tt,ff}.spef
   counter_bank SDC                func, bypass,     handoff-counter_bank handoff/counter_bank/counter_bank_{func,bypass,shift}.sdc
                                   shift
   fabric_pll   LEF abstract                         handoff-pll          handoff/pll/fabric_pll.lef
   fabric_pll   Liberty            SS, TT, FF        handoff-pll          handoff/pll/fabric_pll_{ss,tt,ff}.lib
   fabric_pll   Behavioral model                     handoff-pll          handoff/pll/fabric_pll_model.v
   ============ ================== ================= ==================== =================================================

The GDS read-back opens each GDS again and fails when a partition cell is
missing, empty or never placed, or when any cell other than an SRAM or the PLL
has no layout. The top's abstract carries the PLL keep-out (the PLL and its
4 um halo, from x = 213.728 to 243.728 um and y = 0.54 to 30.86 um) as
obstructions on M1 to M7, beside the whole-layer obstructions of every
occupied layer. Each folder holds files.txt, the list of its files with their
sizes.

Note that the core clock starts at the PLL's output inside the block, and no
port carries it in. The top's Liberty therefore times only refclk (its clock
tree, pulse width and period, and the setup of ref_rst_n). The ports on the
core clock are timed against fclk_out by the SDC of each mode.

The PLL's LEF, Liberty and model are abstract views written for this block. They
stand for the analog team's black box until its own views are delivered.

2 Port timing
=============

Every port of ifi_top and of its partitions is registered inside its level,
behind one port buffer, so each budget is the time that the outside may take
of one cycle between two registers. All input and output delays count from the
mode's clock at the level's register nearest the mean clock arrival (the
at_mean_arrival reference of the SDC), and every minimum delay is 0 ps. The same
values hold in func (fclk, 1204.7 ps), bypass (refclk, 6400 ps) and shift
(scan_clk, 10000 ps), except at the scan ports. The limits of each level are the
port tables of its sign-off configuration.

2.1 Top ports
-------------

Table 2 gives the budgets at the ports of ifi_top. The internal time is what the
block keeps of the period less 36 ps of setup uncertainty, at fclk's 1204.7 ps
except in the shift row.

.. table:: Table 2. Port budgets of ifi_top

   ================= ================================================= ========== ======== ===========
   Group             Ports                                             Max delay  Modes    Internal
   ================= ================================================= ========== ======== ===========
   PCS               pcs*_rx_ctrl*, pcs*_tx_*                          480 ps     all      688.7 ps
   TM cells          tm*_cell_data, tm*_cell_tag, tm*_cell_valid,      600 ps     all      568.7 ps
                     tm*_cell_ready
   TM queues         tm_enq_*, tm_deq_*                                600 ps     all      568.7 ps
   AHB-Lite          ahb_*                                             600 ps     all      568.7 ps
   Scan              scan_in*, scan_out*                               400 ps     func,    768.7 ps
                                                                                  bypass
   Scan              scan_in*, scan_out*                               2000 ps    shift    7964 ps
   Resets            rst_n, ref_rst_n                                  1204.7 ps  func,    (max delay)
                                                                                  bypass
   ================= ================================================= ========== ======== ===========

The resets are asynchronous. Each is bounded by a maximum delay of one fclk
period to its synchronizer, without a hold check, and both are held high by case
analysis in shift. Every input is driven by BUFx2_ASAP7_75t_R. The loads are
4 fF on the PCS TX and scan outputs and 10 fF on the TM, AHB and fclk_out
outputs.

2.2 Partition ports
-------------------

Table 3 gives the budgets at the partitions' ports, against the mean clock
arrival at the partition's own registers. A partition keeps 318.7 ps of the
1168.7 ps left after uncertainty for its boundary register and port buffer, and
the top keeps 531.3 ps for the wire between two boundary registers, so the
outside of a partition takes 531.3 + 318.7 = 850 ps. At the slice's PCS ports
the outside is the top's 480 ps PCS budget plus 60 ps for the south channel
between the slice's pin and the top's port.

.. table:: Table 3. Port budgets of the partitions

   ============ ====================================================== ========= =========
   Partition    Ports                                                  Max delay Modes
   ============ ====================================================== ========= =========
   link_slice   rx_ctrl*, tx_ctrl*, tx_data*, tx_valid, tx_sop         540 ps    all
   link_slice   cell_data*, cell_tag*, cell_valid, cell_ready          850 ps    all
   link_slice   req_*, accept_enable, void_*, epoch, acc_*, ev_*       850 ps    all
   counter_bank enq_*, clear_busy, grant_*, req_ready, req_valid*,     850 ps    all
                req0_*, req1_*, sched_enable, outstanding_limit*,
                cnt_rd_*
   both         rst_n (synchronous at the partition, input only)       500 ps    all
   both         scan_in*, scan_enable, scan_out*                       850 ps    func,
                                                                                 bypass
   both         scan_in*, scan_enable, scan_out*                       3000 ps   shift
   ============ ====================================================== ========= =========

In shift the scan ports' 3000 ps are the tester's 2000 ps plus 1000 ps of top
wire to the west edge. rst_n leaves 669 ps inside the partition for its fan-out
tree. Each partition's clk is driven by BUFx4_ASAP7_75t_R in its own sign-off,
every other input by BUFx2_ASAP7_75t_R, and every output sees 4 fF.

The minimum of 0 ps means that no input may change before the mean clock
arrival, and that the outside's registers may need no hold time after it,
because the block's outputs can change right after it. The hold checks against
that reference cost the top's TM cell inputs an HB4xp67 delay cell as their
port buffer and 2,187 hold buffers, about one a bit (specification 2.6). The
reference is the register whose clock arrival lies nearest the mean: flat
across both levels it is a partition's flop, earlier at FF in shift than the
top's register that the top's own sign-off takes (8.4 ps on release 1.0). Flat
timing (run R4) reads no hold path below +8.7 ps (pcs0_rx_ctrl_valid into
u_slice0 in shift at FF), and +11.9 ps at worst in func at FF, so an input that
changes before the mean arrival by more than that can break hold inside the
block.

3 Clocking
==========

refclk (156.25 MHz) enters on the south edge next to the PLL. The core clock
leaves on fclk_out, also on the south edge, to the chip spine that clocks the
PCS and the TM. The PLL output drives the clock switch, the scan clock mux and
the core clock root, which feeds the top's trunk, the partitions' clk pins and
fclk_out.

3.1 Insertion delay and skew
----------------------------

The insertion delay from u_pll/clk_out to every flop and SRAM clock pin is at
most 590 ps, with at most 100 ps of skew, and the same limit is held from refclk
in bypass and from scan_clk in shift. Table 4 splits it as measured on the
release layouts T26 at SS, with the SDC's derates (late arrivals), flat across
both levels (scripts/clock_tree.tcl in run R4). The bypass and shift clocks
reach the core clock root through the refclk input and the scan clock wire from
the west edge, 56.7 and 85.9 ps later than the PLL's output does.

.. table:: Table 4. Insertion delay split, SS, layouts T26 (run R4)

   ============================================== ====================== ======= ======
   Part                                           Measured               Budget  Margin
   ============================================== ====================== ======= ======
   refclk or scan_clk to the root, beyond the     56.7 (bypass),         92 ps   6.1 ps
   PLL output's path                              85.9 (shift)
   Partition, clk pin to its flops and SRAMs      176.9 (bank) to        215 ps  13.1 ps
                                                  201.9 (slices)
   Top trunk, u_pll/clk_out to the partitions'    242.3 to 287.7         283 ps  17.5 ps
   clk pins, plus what the partition's tree
   leaves of its share
   Trunk and tree of one partition                444.1 (u_slice2) to    498 ps  17.5 ps
                                                  480.5 (u_slice1)
   Total (limit)                                  480.4 (func),          590 ps  109.6 ps func,
                                                  537.1 (bypass),                52.9 ps bypass,
                                                  566.3 (shift)                  23.7 ps shift
   ============================================== ====================== ======= ======

The top's tree balances its trunk to the partitions' trees, so the bank, whose
tree takes 38.1 ps less than the share, is reached 287.7 ps after the PLL
output. The trunk and tree of u_slice1 together take 480.5 ps, the most of any
partition, 17.5 ps within the 498 ps bound. The latest sink is
u_slice1/u_writer.held_data[322] (480.4 ps in func). A partition rebuilt with a
different tree must be measured against the 498 ps.

Table 5 gives the partitions' trees and the trunk's arrival at each partition
(layouts T26, run R4, SS and FF, func).

.. table:: Table 5. Partition trees and trunk arrivals, func

   ========= ====== ============ ============ ============ ============
   Instance  Sinks  Tree SS      Skew SS      Trunk SS     Trunk FF
   ========= ====== ============ ============ ============ ============
   u_slice0  3,993  201.9 ps     23.2 ps      265.3 ps     159.5 ps
   u_slice1  3,993  201.9 ps     23.2 ps      278.6 ps     163.5 ps
   u_slice2  3,993  201.8 ps     23.2 ps      242.3 ps     140.4 ps
   u_slice3  3,993  201.9 ps     23.2 ps      262.4 ps     155.8 ps
   u_bank    3,648  176.9 ps     24.7 ps      287.7 ps     173.7 ps
   ========= ====== ============ ============ ============ ============

The four slices are copies of one layout, so their trees are equal. At FF the
trees take 128.0 ps (slices) and 105.9 ps (bank). Each partition keeps its own
skew within 40 ps (24.7 ps at SS and 24.8 ps at FF measured), which leaves 60 ps
of the 100 ps to the spread of the trunk's arrivals at the partitions and the
top's own registers. The flat skew is 59.5 ps at SS and 47.8 to 48.2 ps at FF
over the three modes, 40.5 ps within the limit.

The clock switch's flops are clocked ahead of the core clock root, from
u_pll/clk_out and from port refclk, and are judged from their own sources
(specification 6.1). On T26 the root's three gates are AO22x2 LVT cells in the
layout, where the RTL instantiates AO22x1 RVT cells that the simulators model;
the netlist is proved equal to the RTL at sign-off.

3.2 fclk_out and the spine
--------------------------

The port budgets assume that the spine clocks the PCS and TM registers at the
mean arrival of fclk at the top's registers. Table 6 gives that mean over every
flop and SRAM clock pin, and the arrival of fclk at the port fclk_out (layouts
T26, run R4, early and late with the SDC's derates, flat across both levels).
The spine must be built to the mean arrival as its target. The check runs at SS
and FF only; TT was not measured on T26.

.. table:: Table 6. fclk at the registers and at fclk_out, func

   ====== ====================== =========================== ===================
   Corner Mean at the registers  fclk_out, early to late     fclk_out, midpoint
   ====== ====================== =========================== ===================
   SS     448.9 ps               438.0 to 501.4 ps           469.7 ps
   FF     267.6 ps               258.4 to 293.1 ps           275.8 ps
   ====== ====================== =========================== ===================

fclk_out leaves 20.8 ps after the mean at SS (8.2 ps at FF), so a spine of any
delay clocks the PCS and TM registers later than the block's budgets assume.
The difference plus the spine's own delay must be taken from the outside's
share: the PCS and TM inputs have that much less than 480 and 600 ps, and their
registers must hold the block's outputs for that much longer after their clock.

4 Power
=======

4.1 Supplies and power
----------------------

The block has three supplies: VDD and VSS at 0.7 V on the M8 and M9 straps, and
VDDA_PLL at 0.7 V for the PLL alone. Table 7 gives the power of the sustained
workload (the top bench's workload at TT in func mode, with each partition at its
own bench's workload), by level and rail.

.. table:: Table 7. Power of the sustained workload, TT (layouts T26)

   ============= ====== ============= ========= ================= ======
   Level         Copies Each          In SRAMs  Rail              Run
   ============= ====== ============= ========= ================= ======
   link_slice    4      27.60 mW      12.8 mW   VDD               R4
   counter_bank  1      17.71 mW      12.0 mW   VDD               R4
   ifi_top cells 1      8.98 mW                 VDD               R4
   fabric_pll    1      3.5 mW                  VDDA_PLL          R4
   All           6      140.60 mW     63.2 mW   VDD 137.10 mW,    R4
                                                VDDA_PLL 3.5 mW
   ============= ====== ============= ========= ================= ======

At 0.7 V VDD carries 196 mA and VDDA_PLL 5 mA, and VSS returns both. The top's
own 8.98 mW are 5.75 mW internal, 3.23 mW switching and 0.003 mW leakage, of
which 1.56 mW is in the clock tree. Release 1.0 drew 142.01 mW, with 10.27 mW
in the top's own cells. The SRAM figures are the specification's
fixed values per macro (3 mW per 64x256, 1.5 mW per 128x64, 0.8 mW per 64x28),
and the PLL's is its 5 mA. The activity comes from runs without cell delays, so
glitch power is left out.

4.2 IR drop
-----------

The static IR drop is held to 2% per rail (14 mV) over the levels, because their
drops add. Table 8 gives each level's share and the drop measured on it.

.. table:: Table 8. Static IR drop by level and rail (layouts T26)

   ============ ========== ============= ============= ============= ======
   Level        Share      VDD           VSS           VDDA_PLL      Run
   ============ ========== ============= ============= ============= ======
   ifi_top      1.6%       1.24% 8.65 mV 1.36% 9.51 mV 0.98% 6.86 mV R4
   link_slice   0.4%       0.29%         0.34%                       R4
   counter_bank 0.4%       0.18%         0.18%                       R4
   Summed       2%         1.53%         1.69%         0.98%         ir_sum
   ============ ========== ============= ============= ============= ======

The worst VDD drop is at the PCS TX port buffers at the south edge under slice
0, the worst VSS drop among the AHB registers beside the bank's south-west
corner and the VDDA_PLL drop at the PLL's pins. Release 1.0 summed 1.56% on VDD
and 1.40% on VSS. The sum adds each rail's worst partition drop to the top's worst
drop (scripts/ir_sum.py), which bounds the drop at every cell of a partition.

4.3 Bumps
---------

Bumps stand on a 50 um grid per rail, where the rail's M8 and M9 straps cross,
and each is modelled as three source points on the M9 strap under its 16 um pad
(its centre and 5 um to either side). Table 9 gives the map in the block's
coordinates. A bump map with other positions moves the drop, and Table 8 holds
only for this one.

.. table:: Table 9. Bump map

   ======== ============================================ ======
   Rail     Position (um)                                Bumps
   ======== ============================================ ======
   VDD      x = 52.928 + 50i (i = 0..8),                 45
            y = 34.36 + 50j (j = 0..4)
   VSS      25 um west and 12.5 um south of each VDD     45
            bump. The one at (227.928, 21.86) lies over
            the PLL, on the PLL grid's own VSS strap.
   VDDA_PLL south of the PLL at the die edge, over both  1
            VDDA_PLL straps (x = 219.728 and 236.128,
            y = 2.4)
   ======== ============================================ ======

5 Floorplan
===========

Table 10 gives the outline and the placement of every partition in ifi_top
(layout T12). The derivation is in the specification's floorplan section.

.. table:: Table 10. Outline and partitions

   ============ ============================ =================== ===========
   Object       Size (um)                    Lower left (um)     Orientation
   ============ ============================ =================== ===========
   ifi_top die  457.542 x 241.110            (0, 0)
   ifi_top core 456.462 x 240.030            (0.54, 0.54)
   u_slice0     83.592 x 219.780             (10.56, 10.56)      R0
   u_slice1     83.592 x 219.780             (104.112, 10.56)    R0
   u_bank       62.046 x 187.920             (197.712, 42.432)   R0
   u_slice2     83.592 x 219.780             (269.76, 10.56)     MY
   u_slice3     83.592 x 219.780             (363.312, 10.56)    MY
   u_pll        22.000 x 22.000              (217.728, 4.86)     R0
   ============ ============================ =================== ===========

The PLL keeps a 4 um halo free of cells, taken to the core edge on its south
side. M1 to M7 are blocked over the PLL and its halo, except M5 in the strip
north of the PLL that carries the wires to its pins. The chip must route no
signal over the block's PLL area below M8. Table 11 gives the pin sides and
layers.

.. table:: Table 11. Pins of ifi_top

   ======================================== ======================================= =========
   Ports                                    Side                                    Layer
   ======================================== ======================================= =========
   pcs0_* to pcs3_*                         south, under u_slice0 to u_slice3       M5
   refclk, fclk_out                         south, under u_bank                     M5
   tm0_* to tm3_*                           north, over u_slice0 to u_slice3        M5
   tm_enq_*, tm_deq_*                       north, over u_bank                      M5
   scan_clk                                 west, southmost 5% of the edge          M4, M6
   ahb_*, rst_n, ref_rst_n                  west, 5% to 50% of the edge from south  M4, M6
   scan_in*, scan_out*, scan_mode,          west, north half                        M4, M6
   scan_enable
   VDD, VSS                                 M9 straps under the bumps               M9
   VDDA_PLL                                 south edge, under the PLL               M9
   ======================================== ======================================= =========

The top routes signals on M2 to M7, and only M7 crosses a partition. The
partitions route on M2 to M6. M8 and M9 carry the top's grid, M9 at a 50 um
pitch per rail under the bump columns and M8 at 25 um.

6 Start-up and resets
=====================

6.1 Start-up
------------

At power-on both resets are asserted together, which also clears the epoch and
the clock switch. The core clock then runs on refclk. Software brings the PLL up
as follows.

1. Release ref_rst_n, then rst_n.
2. Wait for PLL_STATUS.LOCK (about 52 refclk cycles after ref_rst_n is released).
3. Write PLL_CTRL = 1 and wait for PLL_STATUS.SWITCH_ON_PLL.
4. Set OUTSTANDING_LIMIT if the default of 64 does not suit, then write CTRL = 1.

PLL_DIV can be changed only while PLL_CTRL = 0 and the switch is on refclk. Every
accepted write restarts the PLL, which must lock again before it is selected.

6.2 Reset registers
-------------------

Each reset input passes a synchronizer before it reaches any logic. Table 12
gives the registers in order, with the core clock edge, counted from the first
edge that samples the input's new level, at which each changes.

.. table:: Table 12. Reset registers

   =============================================== =========== ======== ======== ==========================================
   Register (u_reset_control unless named)         Clock       Assert   Release  Drives
   =============================================== =========== ======== ======== ==========================================
   u_core_reset, two stages                        core        2        2        the port flags' input and core_delay_q
   core_delay_q                                    core        3        3        core_rst_n, the fclk domain's reset
   pcs_open_q, cell_open_q, queue_open_q,          core        3        4        the ready and valid outputs of each port
   ahb_open_q (ifi_top)                                                          group
   fclk domain logic                               core        4        4        reset state, then operation
   epoch_q, core_running_q                         core                 4        epoch toggles on the first cycle out of
                                                                                 reset
   u_ref_catch, two stages                         refclk dom. async    2        u_ref_reset and u_ref_core
   u_ref_reset, two stages                         refclk dom. 2        4        ref_domain_rst_n, the PLL controller
   u_ref_core, two stages (after u_ref_catch)      core        2        2        clears the PLL register copies once
   u_por_reset                                     core        async    2        clears the clock switch's PLL-side flops
   u_por_core, two stages                          core        2        4        por_n: epoch, AHB address phase, PLL
                                                                                 interface
   =============================================== =========== ======== ======== ==========================================

The power-on reset is taken as both inputs low at once, for any length of time,
and its release as either input rising. u_ref_catch clears at once on ref_rst_n,
so the controller sees a pulse with no refclk edge inside it, and u_ref_core
counts from u_ref_catch's output. The refclk domain counts in edges of its own clock, which is refclk in func and bypass and
scan_clk in shift.

Table 13 states what each reset does alone and what the ports show.

.. table:: Table 13. A reset of one domain alone

   ========== ============================================================ ==========================================
   Reset      Effect                                                       Ports
   ========== ============================================================ ==========================================
   rst_n      The fclk domain resets from edge 4. At release the epoch     Every ready and valid output and
              toggles, the bank clears its counters over 128 cycles, and   ahb_hreadyout are low from edge 3 of the
              each slice clears its timeslot table over 64 cycles and      assertion to edge 4 of the release, and
              learns the current timeslot from the next grant word. Cells  the ports accept from edge 5. A transfer
              dequeued before the reset are discarded on arrival. The      completed at edges 1 to 3 is taken and
              PLL, the switch, the PLL registers and the core clock are    then lost to the reset. Data outputs are
              untouched.                                                   not gated and may change.
   ref_rst_n  The controller moves the switch to refclk by its handshake,  Traffic continues at the reference rate.
              then holds the PLL in reset and returns its dividers to      The core clock and fclk_out never glitch,
              85/16. PLL_SEL reads 0 afterwards. PLL_CTRL and PLL_DIV      and stop only for the switch's low time
              writes from the third core clock edge after the fall are     (specification 3.1).
              kept.
   both       Power-on, however short: the switch's PLL side clears at     Undefined from power-on to the third core
              once and the controller moves the switch to refclk, the      clock edge (refclk, 19.2 ns), then as for
              epoch, the AHB address phase and the PLL interface clear     rst_n. With the PLL selected the core
              two edges after u_por_reset releases, and the rest as for    clock stops for the time given in
              each reset alone. EPOCH reads 1 after the release. The TM    specification 3.1.
              must deliver or drop the cells dequeued before the reset
              before it takes the first dequeue after it.
   ========== ============================================================ ==========================================

Table 14 gives the port groups and their flags.

.. table:: Table 14. Port groups closed during rst_n

   ========= ============ =========================================================
   Group     Flag         Outputs held low
   ========= ============ =========================================================
   PCS       pcs_open_q   pcs*_tx_valid, pcs*_tx_ctrl_valid
   TM cells  cell_open_q  tm*_cell_ready
   TM queues queue_open_q tm_enq_ready, tm_deq_valid
   AHB-Lite  ahb_open_q   ahb_hreadyout
   ========= ============ =========================================================

rst_n must be held low for at least three core clock cycles. ref_rst_n resets
with a pulse of any length, but must be held low for at least three core clock
cycles for a PLL_CTRL or PLL_DIV write in the first cycle after its release to
be kept. The TM and PCS must not act on the block's outputs while their own
resets are asserted.

7 Test
======

scan_mode = 1 and scan_enable = 1 put every flop but the clock switch's on
scan_clk. The 24 chains run from scan_in[n] to scan_out[n]: chains 0 to 3 are in
the counter bank, 4 to 19 in the four slices (four each, in slice order) and 20
to 23 in the top. The chains invert where they hold an odd number of scan flops,
since ASAP7's scan flop has only an inverting output. Both reset inputs must be
held high in the shift mode, as its SDC states by case analysis.

8 Limits of the views
=====================

The SRAM macros have typical-only timing views, so every timing figure through
an SRAM is an estimate, derated by 10% (twice the 5% of the cells). The PLL's
views are abstracts, with its power taken as its 5 mA. The partition views are
written from the routed partitions, one corner per session. Table 15 marks the
figures of this document that rest on these views.

.. table:: Table 15. Figures that rest on estimated views

   ============================================= =================================================
   Figure                                        Rests on
   ============================================= =================================================
   Power of the slice and the bank (Table 7)     SRAM power fixed per macro, not from its view
   Power of the PLL and VDDA_PLL (Tables 7, 8)   the PLL's 5 mA, no view of its own
   IR drop of every rail (Table 8)               the power above
   Partition trees and flat insertion delay      SRAM clock pins with typical-only input
   (Tables 4 and 5)                              capacitance
   Slack through the SRAMs at every level        typical-only SRAM timing, derated by 10%
   ============================================= =================================================

The views leave out glitch power, dynamic IR drop and crosstalk, none of which
was analysed, and electromigration was not judged. Since release 1.1 the layout
also puts no buffers against crosstalk on the wires into and over the
partitions, where release 1.0 had about 5,500 at the top; no limit of the
specification asks for them. The abstracts carry no antenna data,
because the kit has no antenna rules.

9 Release 1.2
=============

Release 1.2 adds the register PLANE_EN (0x01C, interface Table 5; specification
2.3) as an ECO on release 1.1's routed top (specification 8). Table 16 gives
what changes for the chip, view by view, between release 1.1 (run R4) and
release 1.2 (run R5).

.. table:: Table 16. Views of release 1.2 against release 1.1

   ============== ================================================================================
   View           Release 1.2
   ============== ================================================================================
   Partitions     link_slice and counter_bank unchanged: the same final DEF, GDS, abstracts,
                  Liberty and SPEF as release 1.1
   Top ports      unchanged: the same ports, pin shapes, pin order and outline (sign-off's frozen
                  check: ports, pins, pin_order, outline)
   Top LEF        unchanged, byte for byte
   Top GDS        changed inside the core only: 407 cells added and 284 removed beside the AHB
                  registers and the request router; every other cell at its place
   Top Liberty    rewritten from the ECO's database; it still times refclk alone; its times move
                  by at most 4.0 ps at SS, 2.4 at TT and 1.7 at FF, and its area grows by
                  9.9 um2
   Top netlist,   rewritten; the five new flops sit on scan chain 20, which holds 953 flops and now
   SPEF           carries the complement of what it shifts in (scan_chains.txt of the ECO)
   SDC            unchanged
   ============== ================================================================================

Software sees one new register. After rst_n it reads 0xF, and the subsystem
behaves as release 1.1. A cleared bit takes its plane out of the request
router's choice from the second cycle after the write's data phase; the
requests and late cells that the plane's slice already holds are served by that
plane's grants when it returns, or cleared by rst_n, since the counter bank has
no port that withdraws a request. The fabric is therefore asked to keep a
plane's requests across a retraining of its link. With one plane disabled, each
enabled slice keeps line rate (FIGURE three_plane_cycles_per_cell 4.000 in the
top bench), and the subsystem carries 1.275 Tb/s.

Table 17 gives the figures of the integration notes that release 1.2 moves;
every other figure of sections 3 to 5 stands as release 1.1 gave it.

.. table:: Table 17. Figures that release 1.2 moves (layouts E4, run R5, against T26, run R4)

   ============================================== ===================== =====================
   Figure                                         Release 1.1           Release 1.2
   ============================================== ===================== =====================
   Insertion delay at SS, func, bypass, shift     480.4, 537.1,         480.9, 539.8,
                                                  566.3 ps              568.8 ps
   Skew, worst (SS)                               59.5 ps               59.7 ps
   fclk at the registers, mean, SS and FF         448.9, 267.6 ps       449.5, 267.8 ps
   fclk_out, early to late, SS                    438.0 to 501.4 ps     439.5 to 503.0 ps
   fclk_out after the mean, SS and FF             20.8, 8.2 ps          21.8, 8.8 ps
   Power of the top's cells, workload, TT         8.98 mW               9.36 mW
   Power, all levels, workload, TT                140.60 mW             140.98 mW
   IR drop of the top, VDD, VSS, VDDA_PLL         1.24, 1.36, 0.98%     1.28, 1.40, 0.98%
   IR drop summed, VDD, VSS, VDDA_PLL             1.53, 1.69, 0.98%     1.57, 1.74, 0.98%
   ============================================== ===================== =====================

The power and IR figures rise mostly with the top bench's workload run, which
now carries the plane phases after its window: on the ECO's layout with release
1.1's bench, sign-off read 140.63 mW and the top's drop as release 1.1's
(runs/r14_plane_enable_eco.rst 6).

10 Release 1.3
==============

Release 1.3 lays out every level again from release 1.2's RTL, with spare cells
for later metal-only changes and a clock routing rule on every clock net
(specification 9). The function, the register map, the ports and the SDC of
every mode are those of release 1.2. The chip sees the change in its views,
while the clock arrival at fclk_out is held to release 1.2's.

10.1 Views
----------

Every level has a new layout, with spare cells and the rule CLOCK_2S (twice
each layer's spacing) on every clock net. ``make handoff`` rebuilds the GDS,
the LEF abstract, the Liberty and SPEF of each corner and the netlist of every
level from it. The outline, pins, pin order and ports of every level are
release 1.2's. Each level's sign-off compares them in its frozen check with
signoff/start/LEVEL.def, which scripts/interface_def.py wrote from release
1.2's final layouts (T26 for the partitions, E4 for the top). The check fails
on any change, so no pin has moved. Each start holds the die area, rows, tracks
and pins, and also the level's fixed macros or partitions, because the check
stops on a start without cells. Table 18 gives what changes for the chip, view
by view.

.. table:: Table 18. Views of release 1.3 against release 1.2

   ============== ================================================================================
   View           Release 1.3
   ============== ================================================================================
   Outline, pins  Unchanged at every level (die, ports, pin shapes and pin order).
   GDS            New at every level, with spare groups in the rows and every clock net routed
                  at twice the spacing.
   LEF abstracts  Rewritten from the new layouts, with the same outline and pins.
   Liberty        Rewritten for every corner. The pins and the kinds of arcs are release 1.2's,
                  and the values move with the new layouts and clock trees.
   Netlists       Rewritten. They hold the spare cells, named spare_gNN_KIND (10.3).
   SPEF           Rewritten for every corner from the new layouts.
   SDC            Unchanged.
   PLL views      Unchanged.
   ============== ================================================================================

The spare cells have their inputs tied to their group's tie-low net and their
outputs open. No path from or to a port passes through a spare cell, so each
Liberty view holds the same pins and the same arcs in kind (pin, related pin
and timing type) as release 1.2's. The spare flops are sinks of the clock
trees, so the load of each partition's clk pin, its clock tree paths and the
arcs from clk move with the new trees. The record runs/r15_spare_base.rst
gives the figures of the release layouts.

Table 19 compares a few figures of the partitions' SS Liberty views. Release
1.2's come from its hand-off views (handoff/LEVEL/LEVEL_ss.lib, run R5).
Release 1.3's come from build/LEVEL/LEVEL_ss.lib of run R9 (the release
build). The arcs are the late ones, read at a transition of
40 ps on clk and a load of 4 fF, the partitions' output load in sign-off. Each
clock to output figure is the worse of rise and fall, and the table gives the
least and the most over the outputs (606 in the slice, 121 in the bank). The partitions'
LEF abstracts of run R9 are byte for byte release 1.2's.

.. table:: Table 19. Partition Liberty at SS, release 1.2 (run R5) and release 1.3 (run R9)

   ============================= ============ ============ ============ ============
   Figure                        link_slice   link_slice   counter_bank counter_bank
                                 1.2          1.3          1.2          1.3
   ============================= ============ ============ ============ ============
   clk pin capacitance           2.12 fF      4.30 fF      11.49 fF     11.43 fF
   Clock tree path, late, rise   199.0 ps     197.6 ps     179.9 ps     183.4 ps
   clk to output, least          330.2 ps     330.3 ps     317.0 ps     330.1 ps
   clk to output, most           500.4 ps     499.2 ps     413.2 ps     407.6 ps
   ============================= ============ ============ ============ ============

10.2 Clock arrival at fclk_out
------------------------------

The chip's spine stays built to the target of 3.2, with release 1.2's figures
(Table 17, run R5). Release 1.3 holds the mean arrival of fclk at the registers
within 5 ps of 449.5 ps at SS and 267.8 ps at FF, and fclk_out's midpoint within
5 ps of 21.8 ps and 8.8 ps after that mean. A spine built for release 1.2
therefore serves release 1.3 unchanged.

The spare flops and the clock rule change the delay of the new trees, so the
top's tree is built to the target (flow/clock_target.tcl). Once the tree is
built, the mean arrival at SS is estimated over every register and memory
clock pin of both levels, each partition's pins as the arrival at its clk pin
plus the mean insertion that the partition's own layout measured. Delay cells
after the core scan mux, or SLVT cells in place of the root gates and the
tree's first buffer, bring the estimate near the target. After routing, in
the func repair round, the root gates and first buffer take the LVT or SLVT
cell of their kind in the combination that brings the estimate on the
extracted wires nearest the target; such a swap keeps footprint and pins, so
no wire changes. These cells move every sink of the core clock together.
Then fclk_out's port buffer and a delay cell ahead of it are chosen among LVT
and SLVT buffers to bring fclk_out's offsets at SS and FF nearest 21.8 and
8.8 ps. fclk_out stays a leaf of the core tree. On the release layouts the
port buffer is a BUFx8 with no cell ahead of it, and the root's scan mux and
combine gate are SLVT cells, the only two of the block.

``make clock-tree`` measures the arrivals flat across both levels on the
sign-off netlists and extraction (scripts/clock_tree.tcl), in every mode at SS
and FF. It fails when the mean or fclk_out's midpoint in func moves more than
5 ps from release 1.2's, and ``make signoff`` runs it. The record
runs/r15_spare_base.rst gives the arrivals of the release layouts.

10.3 Spare cells
----------------

Every level holds spare groups for later metal-only changes. A group is 14 RVT
cells in two rows, which the layout flow places and fixes in the placement
stage (flow/spares.tcl). Table 20 gives one group.

.. table:: Table 20. One spare group

   ============ =================== ===== ==============================
   Kind         Cell                Count Inputs and output
   ============ =================== ===== ==============================
   inv0, inv1   INVx1_ASAP7_75t_R   2     A to Y
   nand0, nand1 NAND2x1_ASAP7_75t_R 2     A, B to Y
   nor0, nor1   NOR2x1_ASAP7_75t_R  2     A, B to Y
   aoi22        AOI22x1_ASAP7_75t_R 1     A1, A2, B1, B2 to Y
   oai22        OAI22x1_ASAP7_75t_R 1     A1, A2, B1, B2 to Y
   xor2         XOR2x1_ASAP7_75t_R  1     A, B to Y
   buf          BUFx2_ASAP7_75t_R   1     A to Y
   delay        HB1xp67_ASAP7_75t_R 1     A to Y
   flop         SDFHx1_ASAP7_75t_R  1     CLK, D, SE, SI to QN
   tiehi        TIEHIx1_ASAP7_75t_R 1     H
   tielo        TIELOx1_ASAP7_75t_R 1     L
   ============ =================== ===== ==============================

Each cell is named spare_gNN_KIND, where NN is the group's number (two digits
or more, from 00, south to north and then west to east) and KIND is its kind
(spare_g07_nand1, for example); a group added after placement takes the next
number. The group's TIELOx1 drives the net
spare_gNN_lo, which ties every input of the group's gates and the flop's D, SE
and SI. The TIEHIx1 drives spare_gNN_hi, which has no load, for a change that
needs a constant one. The gates' outputs and the flop's QN have no net. The
flop's CLK is on a clock net of the level, and the tree builder balanced it as
a sink like any register. At the top, the groups beside the PLL controller
clock their flop on refclk, and the others on the core clock. The spare flops
are on no scan chain, and the flop's only output is inverting.

build/LEVEL/spares.tsv, written when the spares are inserted, lists every spare
with its group, master, place and orientation (DEF units) and the net of each
pin. ``make spare-check-LEVEL`` compares the final layout with that list and
checks the counts, the spares' share of the cells and the distance from every
register to a whole group. The plan of each level (the radii, the logic most
likely to change and the number of groups) is the specification's, section
9.1. The record runs/r15_spare_base.rst gives the counts of the release
layouts.

10.4 A metal-only change with the spares
----------------------------------------

No metal-only change has been made on release 1.3 yet, so the procedure below
is untried. It keeps every cell at its place and every base layer, so that only
the metal and via masks are new. A team that makes such a change follows these
steps.

1. Write the change as a patch of the RTL in eco/, as for a functional ECO, and
   map it onto spares listed in build/LEVEL/spares.tsv that stand near the nets
   it changes.
2. Read a copy of the level's final DEF in a scratch session. Make every clock
   net special, with its routed shapes as special wires, so that the router
   routes round them and can neither rip them up nor move them. A FIXED wire
   status alone does not stop the router.
3. Disconnect the chosen spares' inputs from their group's tie net, and connect
   their inputs and outputs to the changed nets.
4. Route only the changed nets, and splice their wiring into the final DEF.
5. Extract the start and the changed layout with the sign-off extraction, and
   compare each clock net's load with the start's (scripts/clock_nets.py
   compare --tolerance 0.02). The change's record lists every clock net that
   moved.
6. Sign the change off with its own configuration.

The change may alter the wires and vias from M1 up to the level's top routing
layer, which is M6 in the partitions and M7 at the top. It never changes a
cell, the place of a cell or a base layer. The base layers are the wells,
diffusion, gate, local interconnect and the contacts under M1.

The change's sign-off configuration takes the level's limits and has a
[frozen] table. Its start is the level's final layout of release 1.3, which
make rebuilds from the frozen sources, and it keeps the base layers and the
clock tree as well as the level's interface, as in this example for the slice::

   [frozen]
   start  = "build/link_slice/final.def"
   keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
   reason = "a metal-only change keeps every cell at its place and the clock tree"

base_layers holds the same cells at the same places, fill included, and
clock_tree holds the tree's cells, places and sinks (``signoff help logic``,
section frozen). eco/eco.mk serves the rest of the change as it serves a
functional ECO. It finds the changed cones of the new netlist against the start
and proves the final database equal to the new netlist (eco-cones and
eco-verify), writes the frozen exceptions into the configuration (eco-frozen)
and lists the worst paths through the changed cells (eco-paths). Its own layout
target (eco-layout) places and repairs cells, so it does not serve a metal-only
change, and the spliced layout must take the place of its final database.
