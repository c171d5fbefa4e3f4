.. ============================================================================
.. design_review.rst    Review findings on the plan and their cover
.. ============================================================================

============================
Kaersutite-IFI design review
============================

1 Result
========

The plan was reviewed before any design work by reviews that took only the
requirements and the plan, and worked concrete cases through it. A second review
of the plan added six cases (S1 to S6). Each finding below
was checked against the plan, which now carries its fix. Table 1 gives the
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Bench runs are named by their plusargs. A run marked open has
not passed yet, and signoff/pending or the README lists it.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 5 9 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R1
     - serious
     - Memory bank = class puts all class-0 RMWs (three a cell) in one bank, so cycles_per_cell is 12.
     - Memory bank = destination[2:0] XOR class, entry = destination.
     - ifi_tb test=single_class and test=single_dest print cycles_per_cell 4.0.
   * - R2
     - serious
     - Even/odd pickers ignore the grant's and enqueue's banks, so about 3.5 updates per cycle and an idle odd picker.
     - Eight 128-way pickers and a selector of two banks that skips the grant's and enqueue's banks. Two-entry enqueue  4 buffer.
     - counter_bank_tb test=fixed_banks prints updates_per_cycle .0 and asserts that no pick is lost.
   * - R3
     - serious
     - A picked VOQ stayed masked for four cycles, so a single VOQ got one request per four cycles.
     - Same-cycle operations on one VOQ merge into one RMW, and a headroom count with picks in flight replaces the mask.
     - ifi_tb test=single_voq prints cycles_per_cell 4.0. The Murphi model bank_pipeline checks counts against limits.
   * - R4
     - serious
     - Timeslot table entries were never invalidated, so a 64-timeslot-old entry was read again at 50% load.
     - Valid bit in each entry, cleared when the reader reads it.
     - link_slice_tb test=half_load and ifi_tb test=half_load check no late count and no cell in an ungranted timeslot.
   * - R5
     - serious
     - TM dequeue stalls past the timeslot lead leak or reuse staging slots.
     - A slot is freed only after its own cell is sent. A late cell keeps its slot and is requested again on its plane.
     - ifi_tb test=deq_stall checks every enqueued cell is sent exactly once with a correct CRC.
   * - R6
     - serious
     - ref_rst_n alone stopped the core clock. rst_n alone dropped the spine to the reference with a runt pulse.
     - PLL registers in the refclk domain. rst_n leaves the clock path alone. ref_rst_n moves the switch to refclk before the PLL is reset.
     - ifi_tb test=ref_reset and test=pll_switch, with an assertion on the core clock's high and low times.
   * - R7
     - serious
     - A cell dequeued before rst_n arrives after it and goes out under a new grant for its slot.
     - Tag epoch bit that toggles at each release of rst_n. Wrong-epoch cells are discarded and counted, and a beat whose slot waits for no cell is discarded without counting toward a cell. A power-on reset clears the epoch, so the TM delivers the cells dequeued before it ahead of the first dequeue after it (integration notes, Table 13).
     - ifi_tb test=core_reset checks no cell goes out under another VOQ's grant, after three rst_n pulses and a power-on reset that cuts a cell of plane 0. ifi_tb +held_old_cell, outside the TM's rule, is a listed miss.
   * - R8
     - serious
     - Counters start at random values, and stale grants after rst_n wrap requested.
     - The bank clears all entries after each release of rst_n, decrements saturate, and a grant on requested = 0 gets no dequeue.
     - Four-state simulation from X; ifi_tb test=core_reset with stale grants after the reset.
   * - R9
     - serious
     - A handshake completes at the edge after reset assertion while the logic behind it is reset.
     - Every ready, valid and ahb_hreadyout output is gated by a flag of its port group, which closes one edge before the logic resets (S5).
     - Bench assertion on every port in all ifi_tb runs, and an access in the first cycle after each reset ends.
   * - R10
     - serious
     - A top hub of 80 x 75 um makes a 104 um channel.
     - The bank fills the centre column above the PLL site, and top logic sits in the channels.
     - scripts/check_floorplan measures every channel.
   * - R11
     - serious
     - The top could not hold two-entry skid stations and the port buffers in 11,000 cells.
     - Single forward register stations. Port buffers counted in the top from the start.
     - First synthesis and placement count the top's cells by group; ifi_tb test=workload keeps full rate through them.
   * - R12
     - minor
     - An AHB counter read could hold ahb_hreadyout low for about 1,000 cycles.
     - Indirect counter read with a done flag.
     - ifi_tb test=ahb reads counters under sustained traffic.
   * - R13
     - minor
     - The refclk domain's flops had no scan clock in shift.
     - A scan mux puts them on scan_clk in shift mode.
     - Scan shift simulation through every chain.
   * - R14
     - minor
     - Lowering OUTSTANDING_LIMIT left stale eligibility.
     - The limit is static, written only while requests are stopped. A write while REQ_EN = 1 is refused.
     - ifi_tb test=ahb and counter_bank_tb test=limit change the limit between traffic phases.
   * - R15
     - minor
     - The top took 1.5% of IR drop where its share over the bank reads about 1.7%.
     - Top 1.6%, partitions 0.4%, still 2% per rail.
     - IR drop at every level and their sum per rail.
   * - R16
     - none
     - An 80 x 220 um slice places its cells at about 25% of the area beside the macros.
     - None. Utilization counts cells, taps and macros over the core, as OpenROAD reports it.
     - Utilization check at each level.
   * - S1
     - serious
     - Late cells hold all 32 staging slots, so the slice refuses every grant and sends idle cells until rst_n.
     - A grant whose VOQ has a staged late cell is accepted without a free slot and binds to that cell.
     - link_slice_tb test=all_late and ifi_tb test=deq_stall make every slot late.
   * - S2
     - serious
     - A grant reissued before its accept reaches the fabric is accepted twice, overwriting a table entry or sending a second cell in an unintended timeslot.
     - A reissue keeps its timeslot until the fabric has the accept, and the fabric gives a grant a new timeslot only a round trip after its last word, when any accept of it has arrived (interface 4). The slice keeps a 64-bit map of taken timeslots and refuses a grant for a taken one, and it takes a grant at any other timeslot as a new grant.
     - link_slice_tb test=reissue and ifi_tb test=reissue delay the accept's arrival at the fabric by 30 cycles and at random by 4 to 27, give grants that the slice refused at 16 ahead a new timeslot one round trip after their last word, and check one accept per grant and per request. link_slice_tb also grants a VOQ again 16 ahead in the word after its accept, and ifi_tb grants one VOQ 16 ahead in every word on all four planes, which must keep 4.000 cycles per cell. ifi_tb +early_moves moves grants before the round trip, outside interface 4, and is a listed miss.
   * - S3
     - serious
     - After rst_n alone the slice knows neither the fabric's timeslot nor a clean table, so old entries send new cells in slots they were not granted.
     - The grant word carries the current timeslot, and the slice clears all 64 table entries and the taken map before it accepts.
     - link_slice_tb test=reset and ifi_tb test=core_reset pulse rst_n at a timeslot other than 0.
   * - S4
     - serious
     - Enqueues on one VOQ at line rate hold its memory bank in every cycle. The selector skips a bank that the enqueue holds for a candidate on another VOQ, so once another VOQ is the bank's candidate the bank makes no pick at all. Its other VOQs were first requested 729 cycles after their enqueue, and the line-rate VOQ fell to 10.456 cycles per cell.
     - A candidate on another VOQ that the enqueue has held off for seven cycles in a row is taken next, while the enqueue waits in the buffer (specification 2.2).
     - ifi_tb test=single_voq holds VOQ 291 at line rate through enqueue, request and grant in memory bank 7 and prints cycles_per_cell 4.000, then requires four other VOQs of that bank to be requested within 64 cycles, and VOQ 291's loss to stay within the bound of specification 2.1 (one round trip plus eight cycles for each waiting VOQ). counter_bank_tb test=shared_bank requires every other eligible VOQ of the bank to be picked during 200 line-rate enqueues on one VOQ.
   * - S5
     - serious
     - Every ready, valid and ahb_hreadyout output was cut combinationally by the raw rst_n, so an assertion changed it at any point of the cycle while the TM and PCS kept running on fclk_out, and their flops could sample the change within their setup window.
     - Each port group is closed by a flag on the core clock, fed by the reset's synchronizer, one edge before the logic resets, and opens at the edge at which the logic leaves reset, so the port accepts from the next edge. No port output has a path from a reset input (specification 3.2).
     - ifi_tb test=core_reset asserts rst_n three times mid-traffic at random points within the cycle. Every such output must change only at an fclk_out edge, and no port may transfer while its logic is in reset. It failed on the RTL before the fix (outputs changed 0.827 ns after the edge) and passes after. The four-state reset run on RTL and final netlists.
   * - S6
     - serious
     - The TM holds tm_deq_ready low while the slices keep accepting grants, so dequeues beyond the queue's room would be lost.
     - A 32-entry dequeue queue, with the slices' accepts stopped at 16 entries and resumed as it drains.
     - ifi_tb test=deq_stall holds tm_deq_ready low for 600 cycles twice, while the slices fill the queue to its stop in about 21 cycles. Accepts stay within the queue's 32 and resume within 64 cycles of ready, and every accepted grant reaches the TM exactly once.

2 Review of the changes
=======================

The changes that followed the first simulations and the models were reviewed in
the same way, from the requirements and the specification only: the second
enqueue issue and the eight-entry buffer, the grant rule on requested = 0, the
limit-change sweep, owed re-requests, deferrals, the accept hold-off after rst_n,
the reset cut at the ports and the AHB read wait state. Table 2 gives the faults
that the review showed and what followed.

.. list-table:: Table 2. Findings on the changes
   :header-rows: 1
   :widths: 5 9 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - F1
     - serious
     - On a shared bus an AHB address phase to the block is taken while it is in reset. Its data phase completes with OKAY when the port opens, but the address was never recorded, so a write is lost and a read returns 0.
     - The slave's address-phase state is cleared only by the power-on reset, and a data phase completes, with its write or read, in the first cycle in which ahb_hreadyout is high.
     - ifi_tb test=ahb and test=core_reset take an address phase during reset.
   * - F2
     - serious
     - A deferral that left its timeslot free could be accepted again from a reissue, giving two accepts in one timeslot and a grant error later.
     - A deferral marks its timeslot taken, and only a grant that passes every test but the free slot is deferred (the RTL did so, the specification now says so).
     - link_slice_tb test=all_late and ifi_tb test=late_all reissue deferred grants.
   * - F3
     - minor
     - With rst_n asserted less than about 750 ps before an edge, the logic resets at that edge while the port cut may not yet have reached the output, so a transfer completes on a port whose logic has reset.
     - The fclk domain's synchronous reset passes one more flop, so the logic resets an edge later than the cut reaches the ports, and each port opens after its logic. Since S5 the cut is a flag on the synchronizer's output, one edge ahead of the logic's reset.
     - ifi_tb assertion that no handshake completes while its logic is in reset.
   * - F4
     - minor
     - One enqueue that keeps losing its memory bank to a VOQ taking a grant in every cycle blocks the enqueues behind it.
     - None. It needs one VOQ at the whole line rate in one memory bank and ends when that VOQ's grants stop. The specification states it.
     - None.
   * - F5
     - minor
     - The depth of an owed re-request was not stated.
     - Depth 1, stated.
     - link_slice_tb checks the depth of every request.
   * - F6
     - minor
     - The sweep's priority, length and effect on enqueues were not stated.
     - Stated: one entry of every memory bank per cycle, yielding to grants and picks, outranking enqueues.
     - counter_bank_tb test=limit.
   * - F7
     - minor
     - The interface contradicted the specification on a grant with requested = 0, on when tm_enq_ready falls and on when ahb_hreadyout opens.
     - Corrected.
     - None needed.

3 Cases from the models
=======================

The Murphi models of the protocol and the bank pipeline found faults in the plan
as first written. Each is fixed in the specification (Table 11 there) and has a
test. Table 3 gives them.

.. list-table:: Table 3. Model cases
   :header-rows: 1
   :widths: 5 40 40

   * - Case
     - Failing case
     - Test that covers it
   * - M1
     - A stale grant after rst_n alone decrements queued and orphans a cell that the TM still holds.
     - counter_bank_tb test=grant_zero; ifi_tb test=ahb (grants with no request behind them).
   * - M2
     - A bind cancels a late cell's re-request, so the fabric's request count falls below the bank's and a later cell of that VOQ waits for good.
     - link_slice_tb test=late (16 cases of two late cells of one VOQ); ifi_tb test=late_all.
   * - M3
     - After rst_n the slice accepts a reissued grant for a timeslot that it had accepted before the reset.
     - link_slice_tb test=reset; ifi_tb test=core_reset (pre-reset grants reissued after the reset).
   * - M4
     - Two releases of rst_n closer than the TM's delivery time make a two-resets-old cell look current, since the epoch is one bit.
     - None: outside the specification, which states the spacing. ifi_tb test=core_reset runs the specified case.
   * - M6
     - With two forwarding sources a pick of a newly eligible VOQ reads the old count in the cycle of the enqueue's write.
     - counter_bank_tb test=single_voq (one enqueue on an idle VOQ, two enqueues 0 to 5 cycles apart).
   * - M10
     - Without deferrals an output that reissues a grant for another class holds a slice whose slots are all late.
     - link_slice_tb test=all_late; ifi_tb test=late_all.
   * - M11
     - Without the skip of the second enqueue's bank a pick meets another VOQ on that bank.
     - counter_bank_tb test=workload and test=conflict (random traffic); an assertion in the bank.


4 Changes during closure
========================

The sign-off runs of the routed design called for the changes in Table 4. They
were not reviewed apart from the plan. Each rests on the report that showed the
fault, and each has the run or test that covers it.

.. list-table:: Table 4. Changes during closure
   :header-rows: 1
   :widths: 5 9 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - C1
     - serious
     - The reset synchronizers cleared asynchronously and fed the logic's synchronous resets, so an assertion of rst_n or ref_rst_n entered the data paths of about 700 flops unsynchronized. The scan_mode bypass behind each synchronizer, which synthesis merged into the reset logic, gave the raw inputs a second path.
     - The ports keep their cut by the raw inputs (replaced by flags under S5). Behind them each reset is sampled by a plain two-stage synchronizer, and the fclk domain's by one more flop, so the ports open on the same edge as before. Power-on reset still clears the clock switch asynchronously and reaches the other logic two stages later. The bypass is removed.
     - Crossings check (reset item); ifi_tb test=core_reset, test=ref_reset and test=ahb; the four-state reset run on RTL and final netlists.
   * - C2
     - minor
     - The tree builder balanced the clock switch's flops with the core's registers, up to 13 levels behind the PLL, while the combine gate takes each clock at the root. Where the switch is not held by case analysis, the PLL gate's output reached the combine late in its half cycle.
     - The switch's clock pins are taken back to the nets at its combine inputs after the tree is built.
     - Flat timing in shift mode at SS.
   * - C3
     - serious
     - Source points between two M8 straps, and a top strip 40 um from the last VDD strap, gave 7.6% of VDD drop and 15.5% of VSS drop at the PLL, whose ground was fed through one M8 piece.
     - Bumps on the crossings of each rail's M8 and M9 straps, M8 every 25 um per rail, a VSS strap along each edge, and a VSS bump over the PLL grid's own strap.
     - ir check of the top; the IR drop summed over the levels.
   * - C4
     - minor
     - In shift the refclk domain's flops took scan_clk 260 ps ahead of the core's, and the scan_clk wire from the west edge took 220 ps through seven buffers, so the shift insertion was 695 ps with 276 ps of skew.
     - scan_clk enters at the south-west corner, runs on the clock layers through three buffers, and a chain of buffers holds the refclk domain within 20 ps of the core registers' mean in shift.
     - Insertion and skew flat across the levels in every mode at SS and FF.
   * - C5
     - serious
     - The bypass round of hold repair timed refclk at 6.4 ns, so it put 1 ns of delay cells behind the gate that also carries por_n into the PLL interface's synchronizer, and func setup there fell to -63.1 ps.
     - The bypass and shift rounds of hold repair time every clock at fclk's period, so they never spend setup slack that the functional mode needs.
     - Setup slack of every mode at SS in the top's sign-off and in the flat timing.
   * - C6
     - minor
     - The selector's counters for S4 widened the bank's core to 62.37 um, which put the east register files' pin edge between two M5 tracks: 1,372 routing violations along it.
     - The bank's core widens by whole sites until that edge lies on an M5 track (62.478 um).
     - Routing, DRC and LVS of the bank; the outline goal (11,800 um2).
   * - C7
     - minor
     - With the wider bank the PLL followed the bank's centre by 0.24 um, which moved the top's M9 straps off the bump map and cut two via stacks off their M7 strap.
     - The PLL stands at x = 217.728 um, where the bump map puts it, and the floorplan fails if that lies over a micron off the bank's centre.
     - Grid and ir checks of the top.

5 Release 1.2 change
====================

Release 1.2 adds PLANE_EN (specification 2.3 and 8) as an ECO on the signed-off
top. Table 5 gives the change, the cases that it could break and the test that
covers each. The top bench's tests of it were written from the specification
apart from the RTL patch, and all of them run in the existing runs: the
register in test=ahb, test=core_reset and test=ref_reset, and the plane phases in
test=workload after its unchanged window, figure and end checks.

.. list-table:: Table 5. The release 1.2 change
   :header-rows: 1
   :widths: 5 9 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - E1
     - serious
     - A line card can't take a fabric plane out of service: the request router gives each pick to any slice with credit, so picks keep going to a plane that will never grant them, and their VOQs wait.
     - PLANE_EN at 0x01C, reset 0xF by rst_n; a clear bit takes its slice out of the router's round robin from the cycle after the write's data phase. Nothing else changes.
     - ifi_tb test=ahb (reset value, read-back, bits 31 to 4 read 0, other registers unchanged), test=core_reset and test=ref_reset (reset by rst_n, kept over ref_rst_n), test=workload (planes), and the cases E1a to E1e.
   * - E1a
     - serious
     - A pick in the cycle of the write that clears a bit reaches the slice one cycle later and must not be lost, and no later pick may reach it.
     - The router chooses from the register's value, so the pick of cycle D goes out and none after.
     - test=workload: the monitor in every run ("plane N: request K of VOQ V came C cycles after the write that cleared PLANE_EN bit N; the slice held at most L"), and the two-cycle pulses ("plane pulse: plane N carried K requests, but the router could choose it in 2 cycles only").
   * - E1b
     - minor
     - A slice whose credit returns while its plane is disabled could be chosen again, or the returned credit lost.
     - Credits are counted as before; only the choice is masked.
     - test=workload: "plane alone: plane N, whose slice returned R credits while disabled, carried K requests, reference plane 1 carried M", with its reach check.
   * - E1c
     - serious
     - All planes disabled with the router's queue full: a pick could be lost or duplicated, or the queue overflow.
     - req_ready keeps its rule (high while two or fewer picks wait), so the queue fills to at most 16 and the bank stops.
     - test=workload: "N picks wait for a slice, the router holds 16", "the bank stopped picking with N picks waiting and M VOQs eligible; req_ready stays high while the router holds 2 or fewer, so it stops at 3 or more", "N picks wait where the last enable left L; the bank picks again only when 2 or fewer are left", "planes off: VOQ V had A picks waiting, B a hundred cycles later", "planes off: N requests left the slices from 40 cycles after every PLANE_EN bit was cleared", and the end checks (counters, dequeue pairing, queued = requested = 0).
   * - E1d
     - serious
     - A grant from a disabled plane must still be accepted, dequeued and sent, or its cell and count are lost.
     - Only the router's choice is masked; the slice, grant router and bank are untouched.
     - test=workload: "plane off: no grant of disabled plane 2 was accepted" (reach), the accept, cell and pairing checks, and the end checks labelled "plane enable:".
   * - E1e
     - minor
     - Setting a bit again while picks wait: the waiting picks must go out first, in order, and soon.
     - The router takes the queue in order, over the enabled slices.
     - test=workload: "plane N's first request came C cycles after the setting write, limit 8", "request I on plane N is for VOQ V, which had no pick left waiting", "plane N enabled for C cycles carried K requests, no more than the W picks that waited", "planes on: plane N's first request came ... limit 9".

6 Release 1.3 base
==================

Release 1.3 lays every level out again from release 1.2's RTL with spare
cells and a clock rule (specification 9). Table 6 gives the cases that the new
base could break and the check or test that covers each.

The benches need no change for the spares. A spare's inputs are on its group's
tie net and its outputs are open, so no spare is in the fan-in of a register,
port or macro and none changes what a bench sees: the sign-off equiv and rtl
checks prove each final netlist equal to the RTL, and gatesim runs the
benches on the final netlists with the spares in them. A spare flop holds its
own constant on each clock edge and drives nothing.

.. list-table:: Table 6. The release 1.3 base
   :header-rows: 1
   :widths: 5 9 30 30 30

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - B1
     - serious
     - A spare input left floating: it draws crowbar current and can oscillate, and a later change cannot rely on its level.
     - Every input of a group is on the group's own tie-low net when the group is inserted; the tie nets are dont_touch.
     - make spare-check-LEVEL (every pin's net against the list written at insertion); sign-off's structure check (no undriven net).
   * - B2
     - serious
     - A spare flop in a scan chain: the chain's length and order change, and the tester's patterns no longer fit.
     - Spares are inserted after the scan stage's stitching, with SI and SE on the tie net.
     - The layout's floorplan check (fails if a chain takes a spare flop, and counts the spare flops apart); make spare-check-LEVEL (SI and SE on the tie net); make scan-shift-LEVEL through every chain.
   * - B3
     - serious
     - A spare flop unclocked: its state is unknown, and a later change that uses it has no clock to reach.
     - Each spare flop joins the clock net of the nearest directly clocked register before the tree is built.
     - make spare-check-LEVEL (CLK on a clock net); sign-off's clocks check (every register reached by a built tree).
   * - B4
     - minor
     - A spare flop left out of the tree's balance: insertion delay and skew read without it, and a change that uses it meets a late clock.
     - The tree builder takes the spare flops as sinks.
     - make clock-tree (every flop and memory clock pin of both levels, the spare flops among them, in every mode at SS and FF).
   * - B5
     - serious
     - A repair stage resizes, buffers or removes a spare, or a legalization moves it, or fill covers it: the list of spares no longer matches the layout.
     - Spare gates, ties and nets are dont_touch from insertion, the flops from the end of the tree stage, and every spare is fixed.
     - make spare-check-LEVEL (master, place, orientation and pin nets of every spare against the list).
   * - B6
     - minor
     - A register farther than the plan's 30 um from a whole group: a change there needs a long wire or has no spare in reach.
     - Sites are planned on a first global placement with a cover radius of 20 um and reserved before the placement is made again.
     - make spare-check-LEVEL (largest distance from a register to a whole group, bar 30 um; shares 1 to 2% of cells).
   * - B7
     - serious
     - The clock rule or the spare flops change the insertion delay or skew: the partitions' share (215 ps, 40 ps) or the chip's limits (590 ps, 100 ps) break.
     - The slice's leaf clusters are set to 50 sinks, since the spare flops made the builder's tree 18 ps slower; the record gives the figures with and without the rule.
     - make clock-tree in every mode at SS and FF; runs/r15_spare_base.rst (the rule's before-and-after table).
   * - B8
     - serious
     - The clock arrival that the chip's spine is built to moves: the PCS and TM registers outside are clocked off the block's budgets.
     - The top's tree is built to release 1.2's mean arrival and fclk_out offset by delay cells at the core root and ahead of fclk_out's port buffer.
     - make clock-tree (func at SS and FF: mean and fclk_out offset within 5 ps of release 1.2's, run R5).
   * - B9
     - serious
     - A pin or the outline moves: the new base does not drop into the chip in release 1.2's place.
     - The floorplan, pin and outline scripts are release 1.2's.
     - Sign-off's frozen check on every level (ports, pins, pin order and outline against release 1.2's interface DEF in signoff/start/).
