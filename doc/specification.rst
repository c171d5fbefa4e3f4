.. ============================================================================
.. specification.rst    Kaersutite-IFI design specification
.. ============================================================================

=====================================================
Kaersutite-IFI ingress fabric interface specification
=====================================================

1 Design
========

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor. It takes cells from the traffic manager (TM) and sprays them over four
fabric planes, each reached by one 8-lane 53.125 Gb/s link. One subsystem is
built per chip, on ASAP7, clocked at 830.08 MHz by its own fabric PLL.

A cell is 256 bytes and crosses a 512-bit bus in four cycles, one cell time. Each
of the four link slices sends one cell per cell time (425 Gb/s), so the subsystem
carries 1.7 Tb/s. The fabric arbiters match requests to grants by
request-grant-accept and reissue an unaccepted grant until it is accepted, as
described in "FIRM: A Class of Distributed Scheduling Algorithms for High-speed
ATM Switches with Multiple Input Queues", section III. The inputs hold one
virtual output queue (VOQ) per destination and class, in the sense of "A study on
scheduling algorithms for high-speed switching networks based on input-queuing",
section 1.

A cell's life is as follows.

1. The TM enqueues the cell on its VOQ, and the counter bank counts it as queued.
2. The bank's scheduler picks eligible VOQs, two per cycle, and counts each pick
   as requested. The request router hands each request to a slice with a free
   request slot, and the slice sends it to its plane in the TX control word.
3. The plane's arbiter grants the VOQ a timeslot, and reissues the grant until
   the slice accepts it. The slice accepts at most one grant per grant word,
   allocates a staging slot, reports the accept to the fabric and passes it to
   the grant router.
4. The grant router updates the bank, which decrements both counts. When the bank
   finds requested > 0, the top asks the TM to dequeue the cell into the slice's
   staging slot.
5. At the granted timeslot the slice reads the staged cell, appends CRC-32 and
   sends it to its PCS.

2 Levels and units
==================

The design has three levels. Four link slices and the counter bank are hardened
partitions under the top level. The top holds the PLL, the bank eight
fakeregfile_128x64 register files (1R1W), and each slice four fakeram7_64x256 and
one fakeram7_64x28 SRAM, 28 SRAM macros in all. The parameter VOQ_COUNT of
counter_bank sizes its per-VOQ state. It was set to 1,024 after the first
synthesis (512 to 1,024 is accepted), and the partitions are instantiated with no
parameter override.

Table 1 gives each level's size as planned, as synthesized and as placed, with
the placed cells by group. The placed figures are those of the release layouts
T26 of release 1.1, built again by run R4, counted per copy by
scripts/cell_groups.py from each level's final netlist. Taps, endcaps, fill, the SRAM macros and the PLL are not
counted. Section 2.6 gives the cause of each group.

.. table:: Table 1. Levels and placed cells (layouts T26, the release build of run R4)

   ============ ====== ======= =========== ====== ========= ============ ========== ============ ============== =======
   Level        Copies Planned Synthesized Logic  Registers Port buffers Clock tree Hold buffers Repair buffers Placed
   ============ ====== ======= =========== ====== ========= ============ ========== ============ ============== =======
   ifi_top           1  11,000      11,699  7,876     3,806        4,803        194        2,287            591  19,557
   link_slice        4  19,000      18,563 14,587     3,988        1,210        137          420          1,081  21,423
   counter_bank      1  23,000      30,265 26,996     3,632          185         95          254            888  32,050
   All levels        6 110,000     116,216 93,220    23,390        9,828        837        4,221          5,803 137,299
   ============ ====== ======= =========== ====== ========= ============ ========== ============ ============== =======

The synthesized counts are those of the same build. The table is the output of

::

    scripts/cell_groups.py --number 1 --run "layouts T26, the release build of run R4" \
        --synthesized build/{ifi_top,link_slice,counter_bank}/synth.v -- \
        build/{ifi_top,link_slice,counter_bank}/final.v

The planned size of the subsystem is therefore 137,299 cells as placed, with the
28 SRAM macros (152,388 in release 1.0). Release 1.2's ECO (section 8) adds 407
cells at the top and removes 284, so the delivered top places 19,680 cells and
all levels 137,422 (scripts/cell_groups.py on layouts E4, rebuilt by run R5). One copy of each level places 73,030
cells, of which 60,527 come from synthesis. Section 2.6 gives the causes of
the groups.

Every partition port is registered inside the partition at its boundary, so the
top carries only flop-to-flop wires of at most one cycle.

2.1 Counter bank
----------------

A VOQ id is {destination[6:0], class[2:0]}, 10 bits wide on every port. The bank
holds a 32-bit queued count and a 32-bit requested count for each VOQ in eight
128x64 register files. The memory bank of a VOQ is destination[2:0] XOR class,
and its entry is the destination, so that traffic on one class or to one
destination still spreads over all eight memory banks.

In every cycle the bank accepts one enqueue, one grant update, two request picks
of its own scheduler and one counter read. All operations of one cycle on one VOQ
merge into a single read-modify-write (RMW), since each changes one count by one.
Where operations on different VOQs meet on one memory bank, the grant wins, then
the requests, then the enqueue, then the counter read. An enqueue that loses
waits in an eight-entry buffer. At line rate the TM enqueues in every cycle, and
about one cycle in eight the enqueue's memory bank is held by the grant, which is
never stalled. To catch up, the next enqueue issues in the same cycle as the
buffer's head when the two lie in different memory banks that no grant, waiting
counter read or sweep holds, and the scheduler then skips that memory bank too.
Two enqueues of one VOQ never issue together. enq_ready is registered, and is
high while the waiting entries and enq_ready itself number at most seven. At line
rate it therefore falls only for one or two cycles at a time, where grants and
enqueues meet on memory banks in several cycles close together. With random VOQs
that is about one cycle in 89,000 (run B2: 9 cycles in 200 seeds of the top
bench's 4,000-cycle workload window).

Each memory bank has a four-stage RMW pipeline: arbitrate and issue the read,
read data, modify and forward, write. The register file returns old data when one
entry is read and written in the same cycle, so forwarding covers the write stage
as well as the modify stage, and back-to-back updates to one VOQ forward in one
cycle. A grant that finds requested = 0 changes neither count, is reported with
ok = 0 and is counted as an error. It can only follow a reset of rst_n alone, and
leaving queued alone keeps the count of a cell that the TM enqueued after the
reset. Queued never goes below zero, because requested never exceeds it.

A VOQ is eligible while queued > requested and requested < OUTSTANDING_LIMIT.
OUTSTANDING_LIMIT is a static register, written only while requests are stopped.
A request carries min(queued - requested, 15), taken after its own increment, as
its 4-bit depth. The scheduler has eight 128-way round-robin pickers, one per
memory bank, and a selector that takes two memory banks per cycle in round-robin
order, skipping the memory banks that the cycle's grant and enqueue hold. A
candidate on the same VOQ as that grant or enqueue is still taken, and merges into
its RMW, because a single VOQ at line rate would otherwise never be picked. A
candidate on another VOQ that the enqueue has held off for seven cycles in a row
is no longer held off by it, and the selector takes it next, ahead of the
round-robin order. In that cycle the enqueue gives up the memory bank and waits
in the buffer. Enqueues on one VOQ at line rate therefore never keep the other
VOQs of their memory bank from being picked. Grants are never stalled, though, and
a grant on the line-rate VOQ holds the bank in its own cycle. While the bank's
candidate waits for a cycle that no such grant holds, the line-rate VOQ is not
picked either, so its requests stop until the grants already in flight for it
have arrived, about one request-to-grant round trip. The line-rate enqueues
then hold the bank again, so the waiting VOQs are picked one at a time through
the yield, eight cycles apart, and the line-rate VOQ takes about one pick in
eight meanwhile. Its requests then resume. The line-rate VOQ thus loses one
round trip, plus the four cycles from a waiting VOQ's enqueue to its count in the
bank, plus eight cycles for each waiting VOQ, in timeslots on every plane. Each pick after a yield costs the enqueue one cycle, so
with the enqueues held in one memory bank whose other VOQs are eligible the bank
makes about 3.9 updates per cycle, and enq_ready can fall. A
small headroom count per VOQ, together with a count of the scheduler's own picks
in flight, lets one VOQ be picked in consecutive cycles but never beyond its
counts.

A change of OUTSTANDING_LIMIT drops every VOQ's eligibility, and a sweep passes
every entry through its RMW pipeline again to set eligibility against the new
limit, while picks go on for the entries already swept. The sweep takes one entry
of all eight memory banks per cycle, VOQ_COUNT/8 cycles in all plus one for each
cycle in which a grant holds a memory bank it needs. It yields to grants and
picks and outranks enqueues, which wait in the buffer meanwhile. Software changes
the limit only while CTRL.REQ_EN = 0, when the TM should not be enqueueing at
line rate.

One enqueue that keeps losing its memory bank to grants on another VOQ blocks the
enqueues behind it, because the buffer issues in order. This happens only while
one VOQ in that memory bank takes a grant in every cycle, which is the whole line
rate, and it ends when that VOQ's grants stop. Issue out of order was not built.

After each release of rst_n the bank clears all entries, eight memory banks in
parallel over VOQ_COUNT/8 cycles (128 at 1,024). During the clear, enq_ready is
low, no pick is made and no slice accepts a grant. A grant still in flight from
before the reset returns ok = 0 and changes nothing.

2.2 Link slice
--------------

The slice receives one grant word per cell time. It holds the granted timeslot,
the fabric's current timeslot and up to four grants, each a valid bit and a VOQ.
The accept arbiter takes the first eligible grant at or after its pointer in
destination order, and the pointer moves one past the accepted destination only.

A grant is eligible when accepts are enabled, the hold-off after reset has
passed, its timeslot is not already taken, and a staging slot is free. A reissue
keeps its timeslot until the fabric has received the accept, and a grant is given
a new timeslot only a round trip after its last word (interface 4), so the taken
map refuses every reissue of an accepted grant, and a grant of the VOQ just
accepted at another timeslot, in the next word or later, is a new grant. A grant
whose VOQ has a staged late cell is eligible without a free slot and binds to
that cell. Where the VOQ has several staged late cells, the grant binds to the
one in the lowest-numbered slot. A slice with no eligible grant accepts nothing,
and the fabric reissues.

While every one of the 32 slots holds a late cell, a grant that passes every
test but the free slot, and whose VOQ has no staged late cell, is accepted as a
deferral. Its accept goes out, so that the fabric's arbiter moves on, and its
timeslot is marked taken, so that a reissue is refused. No slot is taken,
nothing is dequeued, the bank is not updated, and the timeslot goes out idle
without a late count. The slice then owes a re-request of that VOQ, with depth 1.
A deferral waits while the FIFO of owed re-requests holds 31 or more, counted in
the cycle after the one in which the grant word is at the RX port. A late cell
that a grant has bound is no longer late for this rule, so the first bind leaves
a slot that is not late and ends the deferrals. Without this rule, FIRM arbiters that hold grants for other VOQs of the late
cells' destinations would reissue them for good, and nothing would move until
rst_n.

An accept allocates a staging slot, writes {valid, VOQ, slot} into the 64x28
timeslot table at the granted timeslot, marks the timeslot as taken, goes out in
the next TX control word and goes to the grant router. The reader clears the
entry's valid bit and the taken mark when it reads the entry.

The TX control word carries up to two requests and one accept. Requests wait in a
four-entry queue, and at most two leave per cell time.

The staging buffer holds 32 cells in four 64x256 single-port SRAMs. Beat b of a
cell (512 bits) is held in SRAM pair b mod 2 at address {slot, b/2}. At line rate
all four SRAMs are busy in every cycle, writes on one pair and reads on the other.
A one-beat realignment register on the write side puts each beat on its pair's
write cycle without lowering the TM bus rate.

At each timeslot the reader takes the table entry and sends that cell if all four
beats are staged. Otherwise the timeslot is idle and the cell is counted as late.
A timeslot whose grant the bank answered with ok = 0 goes out idle and is not
counted in LATE_CELLSn. Its slot is freed at that timeslot's decision point, or
at once if the point has already passed when the answer arrives.
A slot is freed only after its own cell has been sent. A late cell keeps its slot,
and once its beats have arrived the slice owes one re-request of its VOQ on its
own plane, with no new dequeue and no bank update. The next grant for that VOQ on
that plane sends it. Owed re-requests carry depth 1, wait in a FIFO of their own
and go first in the TX control word. A bind never cancels one, so the fabric's request count for
the VOQ stays equal to the bank's.

A late cell counts as staged from the third cycle after the cycle L in which its
last beat is taken at tmN_cell at the ports of ifi_top. Its re-request enters the
FIFO of owed re-requests at the end of cycle L+3 and can leave in the next TX
control word, and a grant word at pcsN_rx_ctrl in cycle L+2 or later binds to
it. A grant of its VOQ in an earlier word is judged as a new grant, and can take
a free slot.

After rst_n the slice clears its timeslot table over 64 cycles and learns the
current timeslot from the first grant word. That first word after the slice
leaves reset counts as word 0, also when it comes during the table clear. The
slice then refuses every grant in words 0 to 48, so the first accept can answer
word 49, the 50th grant word, because the fabric may still reissue grants, or hold accepts, for
timeslots up to 48 ahead that the slice accepted before the reset.

A TM cell tag is {epoch, slot}. The epoch toggles at each release of rst_n and is
not cleared by rst_n, so a cell dequeued before a reset is discarded and counted
when it arrives after it. A beat is staged only when its tag carries the current
epoch and its slot waits for a cell (allocated, not yet staged and not answered
with ok = 0). Every other beat is discarded and does not count toward a cell. A
cell cut by a power-on reset, whose last beats can carry the epoch that the
power-on release sets, is therefore discarded, and the cells after it are staged
whole.

The slice computes CRC-32 over the first 252 bytes of each cell and puts it in
the last four, so that a cell stays four beats long. The TM leaves those four
bytes zero.

2.3 Top
-------

The top holds the AHB-Lite registers, the request and grant routing, the TM bus
stations, the PLL and its controller, the clock switch and the scan clock muxes.

The request router takes the bank's picks into a 16-entry queue and gives at most
two requests per cycle to the slices in round-robin order, one per slice, skipping
slices with no request credit. Each slice has four credits, returned as its
requests leave in TX control words.

From release 1.2 the register PLANE_EN (0x01C, in the register map of
doc/interface.rst, Table 5) takes a fabric plane out of the router's choice, so
that a line card can keep spraying over the other planes while one plane's link
is down or retrained:

- PLANE_EN is in fclk, reset to 0xF by rst_n, bit n enabling slice n's plane;
  bits 31 to 4 read 0. With all four bits set the subsystem behaves exactly as
  release 1.1.
- Let cycle D be the data phase of the AHB write that clears bit n. The router
  may still give a pick to slice n in cycle D, which reaches the slice's req_valid
  input in cycle D+1. From cycle D+2 on, for as long as the bit stays clear, slice
  n's req_valid input stays low: no new pick goes to it. A write that sets the
  bit lets the router choose the slice from cycle D+1, so its first new pick can
  reach the slice in cycle D+2.
- Picks are shared round robin over the enabled slices with a free request slot,
  two per cycle at most, one per slice, as before.
- A clear bit touches nothing else. The requests that slice n already holds go
  out in its TX control words, its returned credits are counted, and grants from
  its plane, their accepts, dequeues and cells go on as before.
- With all four bits clear no pick leaves the router, and picks collect in its
  16-entry queue. req_ready keeps the rule that the router has had since release
  1.0: it is registered, and high while the queue holds at most two picks. Picks
  reach the queue up to six cycles after a cycle with req_ready high, two a cycle,
  so two picks held and fourteen arriving fill the 16 entries exactly. The bank
  therefore stops picking once three picks wait, and resumes when two or fewer
  are left. No pick is lost or duplicated, and setting any bit resumes the picks
  in order.
- Every pick still reaches exactly one slice, so the bank's requested counts stay
  right. The bank has no port that withdraws a request: the requests and late
  cells that a disabled plane's slice holds are served by that plane's grants when
  it returns, or cleared by rst_n. The fabric is therefore asked to keep a plane's
  requests across a retraining (doc/integration.rst).
- With three planes enabled under the sustained workload, each enabled slice still
  sends a cell every cell time, so the top bench's figure for that run,
  three_plane_cycles_per_cell (the worst enabled slice's mean cycles between
  cells), is expected at 4.000, and the subsystem carries three quarters of its
  line rate, 1.275 Tb/s. With four planes the figures of section 7.2 are
  unchanged.

The register's path into the router's choice is a single-cycle path in fclk, with
no multicycle or false path.

The grant router takes up to four accepts in one cycle and passes one per cycle
to the bank in arrival order. Every slice accepts at most once per cell time, so
no accept waits more than three cycles. The bank's result goes to a 32-entry
dequeue queue when ok = 1, and from there to the TM's dequeue port. When ok = 0
the slice is told to give up the slot, and the timeslot goes out idle. Slices
stop accepting while the dequeue queue holds 16 or more entries.

Each TM cell bus has one station in the north channel, a single forward register
whose ready is the slice's registered ready or an empty station. Counter reads by
AHB are indirect (select, then read a data register with a done flag), so
ahb_hreadyout never waits on the bank.

2.4 Latency budgets
-------------------

Two latencies are fixed and without contention: a grant at a slice's RX port to
its accept at the TX port (9 cycles max) and a grant to the updated eligibility
in the bank (11 cycles max). Table 2 gives both by stage. Neither path waits on
any arbitration but the grant router's.

.. table:: Table 2. Latency budgets, in cycles

   ================================================ =================== ===================
   Stage                                            Grant to TX accept  Grant to eligibility
   ================================================ =================== ===================
   Slice RX port register, decode                   2                   2
   Accept arbiter and register                      1                   1
   TX control format and TX port register           2
   Slice output register, grant router (wait 0..3)                      1 + 3
   Bank input register, read issue, read data                           3
   Modify, write and eligibility register                               1
   Total (limit)                                    5 (9)               11 (11)
   ================================================ =================== ===================

The eligibility path has no spare cycle, so the grant router sits within one
cycle's reach of every slice and of the bank, with no further station. The slice
needs 4 cycles to the TX accept, one less than its budget, because its TX format
register is also its port register.

2.5 Latencies at the ports
--------------------------

Table 3 gives the fixed latencies that the testbenches check, counted at the
ports of the level named. Cycle 4T is the cycle in which the grant word whose
current timeslot is T is at the slice's RX port. An enqueue that waits in the
bank's buffer reaches the depth and the first request later by the cycles that
it waited.

.. table:: Table 3. Port latencies

   ===================================================== =============================== ========
   From                                                  To                              Cycles
   ===================================================== =============================== ========
   Grant word at the slice RX port (4C)                  accept in the TX control word   4
   Grant word at the slice RX port (4C)                  acc_valid at the slice output   4
   Cell of timeslot T                                    first beat at the slice TX port 4T+8
   Last beat of a cell at the slice cell port            decision point of timeslot T    4T+1
   grant_valid at the bank                               eligibility register written    3
   grant_valid at the bank                               grant_done_valid                4
   Enqueue accepted at the bank, not waiting             counted in a request's depth    4
   Enqueue accepted at the bank, idle VOQ                first req_valid for it          8
   req_ready high at the bank                            req_valid of the picks allowed  4
   cnt_rd_valid at the bank                              cnt_rd_done                     5 min
   Bank req_valid                                        slice req_valid                 2
   Slice acc_valid                                       bank grant_valid                0 to 3
   Bank grant_done with ok = 1                           tm_deq_valid                    1
   ===================================================== =============================== ========

At the ports of ifi_top the PCS paths add no register, so the rows that start or
end at a slice's PCS port hold at the top's PCS ports. The TM cell station adds
one cycle, so a cell's last beat is due at tmN_cell one cycle before the slice's
4T+1, by cycle 4T.

A cell is sent in timeslot T if its last beat was taken at the slice's cell port
by cycle 4T+1. Otherwise timeslot T is idle and the cell is late. The slice sends
at most one TX control word per cell time, in cycles 4k, with the late cell's
re-request in request field 0 ahead of the router's requests.

2.6 Size as placed
------------------

The plan's 110,000 cells were the estimated synthesized size grown by 7.4%, the
growth of the slice from synthesis to placement in the first placed run. That
holds for the function but not for the cells that the layout inserts.

Synthesis gives 116,216 cells over all levels, 5.6% above the plan. Most of the
excess is in the bank, 7,265 cells over its estimate, because VOQ_COUNT is
1,024. Its per-VOQ eligibility, headroom counts and the eight 128-way pickers
scale with the VOQ count, and 512 VOQs gave 22,453 cells at the first synthesis.
The slice is 437 cells below its estimate and the top 699 above it. The placed
logic and registers (116,610) differ from the synthesized count by under 1%,
from the cones that timing repair rebuilt and the buffers that it removed.

The layout inserts 20,689 cells, which the plan left out:

- Port buffers (9,828). Every port bit of every level has its own buffer, 4,803
  at the top, 185 in the bank and 1,210 in each slice. Output port buffers are
  BUFx2, fixed through every repair, since they drive the channel wires to the
  next level. The TM cell data and tag inputs take HB4xp67, the largest delay
  cell, which carries part of their hold padding.
- Hold buffers (4,221). The top's 2,287 include 2,187 on the TM cell data and 25
  on the tag inputs, described below, and 37 on the PCS RX control inputs into
  the slices. In each slice 334 pad the cell data register behind the TM port,
  and in the bank 168 pad the register files' inputs.
- Repair buffers (5,803), for slew and load on long wires. At the top, 591 stand
  on the scan_enable and scan_mode trees, the scan chains and AHB ports that
  cross slice 0 from the west edge, and the wires between the top and the
  partitions. Each slice has 1,081 and the bank 888.
- Clock tree buffers (837), including the memory clock buffers and the scan clock
  buffers of the top.

Taps and endcaps (10,658 at the top, 1,818 in the bank and 2,119 in each slice)
and fill cells are placed as well but are not counted.

Hold is repaired once, on the extracted wires of the routed layout, and only at
ends whose slack is under the margin. At the top the repair runs in shift mode
first, since shift, with the longest tree, binds the TM inputs, then in func
and bypass mode. The margin is 14 ps beyond the 8 ps of hold uncertainty in the
partitions and 15 ps at the top. It is made of the following parts.

- 12 ps at each level's own sign-off, about what release 1.0 left (10.7 ps in
  the bank, 12.2 ps in the slice and 11.1 ps at the top).
- 2 ps, by which sign-off reads a partition's FF hold below the flow's own
  timer on the same layout (+10.4 against +12.2 ps on the slice of layout T23).
- At the top, 1 ps more, which the shift round's new wires took once they were
  routed (layout T23).

The TM cell buses (4 x 512 data and 4 x 6 tag bits) enter on the north edge and
pass one port buffer to the station registers in the north channel. Both ends of
each path are on fclk. Their input delay counts from the clock arrival at the
register nearest the mean arrival, with a minimum of 0 ps, so a bit reaches the
station one port buffer after the mean clock arrival. The station's word
registers are clocked behind the station's clock gate and a leaf buffer of
their own, 17 ps later than that register at FF in shift. In the hold check the
launch clock is derated early and the capture clock late by 5% each, which on
about 300 ps of tree at FF opens about 30 ps more. With 8 ps of uncertainty and
7 to 9 ps of hold time, an HB4xp67 port buffer leaves -17.8 ps of slack at worst
and -6.6 ps at the median (layout T26), so that one hold buffer of 20 to 35 ps
closes each bit to the margin (2,181 buffers on 2,048 bits). The binding corner
is FF, where a delay cell is about half as slow as at SS. Flat timing across
both levels takes the register nearest the mean over every level's registers,
which at FF in shift came 8.4 ps earlier than the top's own on release 1.0
(run R3). On release 1.1 (run R4) the TM inputs read +10.7 ps flat against
+12.4 ps at the top's sign-off, and the PCS RX control inputs into slice 0,
the worst hold of the flat run, +8.7 ps against +12.0 ps.

Release 1.0 placed 152,388 cells. It repaired hold after the tree, in shift mode
before routing, at global route and three times after routing, each round to
10 or 12 ps on its own estimate of the wires, and each round also padded ends
that met the margin, against crosstalk that no limit reads. Its TM inputs took
7,015 buffers, 3.4 a bit, and kept a median slack of 35 ps at FF. The router
also buffered 5,832 nets into or over the partitions at the top's global route
for sharper edges, where five pins broke a limit: 2,327 of those buffers stood
behind the top's PCS TX port buffers, which repair had turned into HB1xp67
delay cells. runs/r13_inserted_cells.rst gives the groups and the runs.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

Everything functional runs on fclk, 830.08 MHz (1204.7 ps), which the PLL makes
from the 156.25 MHz reference by 85/16 (5.3125). AHB-Lite runs on fclk. Table 4
gives the clocks. The SDC names are fixed, and the SDC is written in ps.

.. table:: Table 4. Clocks

   ========= ================ ========= ===================
   SDC clock Source           Period    Modes
   ========= ================ ========= ===================
   fclk      u_pll/clk_out    1204.7 ps func
   refclk    port refclk      6400 ps   func, bypass
   scan_clk  port scan_clk    10000 ps  shift
   ========= ================ ========= ===================

The PLL output drives a glitch-free clock switch between refclk and the PLL, then
the scan clock mux, then the core clock root. The root feeds the top's trunk, the
partitions' clk ports and the port fclk_out, which carries the core clock to the
chip spine.

A switch between refclk and the PLL, by software or by ref_rst_n, holds the core
clock low for one period of the clock being left plus two to three periods of
the clock taken, and one period more of the clock taken where a synchronizer
stage goes metastable. Without metastability this is at most three periods of
refclk plus three of the PLL output, and at 85/16 at most 20.4 ns when moving to
refclk. A power-on reset while the PLL is selected holds the core clock low for
at most one PLL period plus four refclk periods, and one refclk period more
where a synchronizer stage goes metastable (section 3.2). The core clock never
glitches, and these are its only stops. The PCS and the TM are clocked from the spine at the same insertion
delay, so port budgets count from the mean clock arrival at the registers. In the
partitions every clock enters on port clk, under the name of the mode's clock.

3.2 Resets
----------

There are two reset inputs, both active low. rst_n is sampled by a two-stage
synchronizer on the core clock, so a pulse that no core clock edge samples does
nothing, and rst_n must be held low for at least three core clock cycles.
ref_rst_n is caught by a flop with an asynchronous clear (u_ref_catch) on the
refclk domain's clock and then passes two more stages, so a pulse of any length
resets the refclk domain, which leaves reset at the fourth refclk edge after the
release. ref_rst_n must be held low for at least three core clock cycles for a
PLL_CTRL or PLL_DIV write in the first cycle after its release to be kept. A
shorter pulse still resets both the controller and the register copies.

- ref_rst_n resets the refclk domain, which holds the PLL controller with the PLL
  select and divider registers. AHB writes reach these registers through a
  handshake.
- rst_n resets the fclk domain, which is all the rest. It leaves the clock path
  alone.

At power-on both resets are asserted together and the switch starts on refclk.
Software selects the PLL once the synchronized lock status is set. A power-on
reset, taken as both inputs low at once for any length of time, clears the PLL
side of the switch asynchronously (u_por_reset). A locked PLL's gate then closes
on the PLL's own next low phase, and an unlocked PLL's gate closes at once,
since its output is held low. The controller sees ref_rst_n through u_ref_catch
and moves the select to refclk, and the refclk leg opens by the switch's
handshake, so the core clock restarts on refclk however short the window.
refclk edges then release u_por_reset, and two edges later the epoch, the AHB
address phase and the PLL interface leave reset through a second synchronizer.
Every flop other than the power-on synchronizer, u_ref_catch and the switch's
PLL-side flops resets synchronously, because ASAP7's scan flops have no
asynchronous reset.

Every ready, valid and ahb_hreadyout output is gated by a flag of its port
group, a flop on the core clock. Behind the ports each reset input is sampled by
a two-stage synchronizer, and the fclk domain's reset passes one more flop. The
flags fall on the third edge after rst_n falls, as the synchronizer's output
reaches them, and the logic resets on the fourth. No port therefore accepts a
transfer while the logic behind it is in reset, and every port output changes
only at a core clock edge, since no port output has a path from a reset input.
A transfer completed at any of the first three edges is taken by the logic and
then lost to the reset. At release, counting as edge 1 the first core clock edge
that samples rst_n high, the logic leaves reset and the flags rise at edge 4, so
the ports accept from edge 5. rst_n must be held low for at least three core
clock cycles.

Between power-on and the third core clock edge the synchronizers and the flags
hold their power-up state, so the port outputs are undefined. The switch starts
on refclk at power-on, so the ports are closed from the third refclk edge
(19.2 ns) with rst_n low. The TM and PCS must not act on these outputs while
their own resets are asserted.

Table 5 states what each reset does alone.

.. table:: Table 5. A reset of one domain alone

   ========== ==================================================================================
   Reset      Effect
   ========== ==================================================================================
   rst_n      The fclk domain resets. The PLL, the switch, the PLL registers and the core clock
              are untouched. Every ready and valid output and ahb_hreadyout fall at the third edge. At
              release the epoch toggles, the bank clears its counters over 128 cycles, each
              slice clears its timeslot table over 64 cycles and learns the current timeslot
              from the next grant word. Cells dequeued before the reset are discarded on arrival.
   ref_rst_n  The controller first moves the switch to refclk by its handshake, then holds the
              PLL in reset and returns its dividers to 85/16. Until the switch is on refclk
              the PLL keeps its dividers. PLL_SEL reads 0 afterwards. A PLL_CTRL or PLL_DIV
              write from the third core clock edge after the fall is kept, and reaches the
              controller once it has restarted. The core clock and fclk_out never glitch and
              stop only for the switch (section 3.1), and traffic continues at the reference
              rate until software selects the PLL again after lock.
   ========== ==================================================================================

3.3 Modes
---------

Table 6 gives the three modes. Case analysis sets the mode ports and the switch's
select pin.

.. table:: Table 6. Modes

   ====== ========== ============ ============== =====================================
   Mode   scan_mode  scan_enable  Switch select  Core clock
   ====== ========== ============ ============== =====================================
   func   0          0            PLL            fclk
   bypass 0          0            refclk         refclk
   shift  1          1            (any)          scan_clk
   ====== ========== ============ ============== =====================================

In shift mode a second scan mux puts the refclk domain's flops on scan_clk, while
the PLL's ref_clk pin stays on refclk.

4 PLL
=====

The fabric PLL is a black box from the analog team, 22 x 22 um with its pins on
its north side. Its own 0.7 V analog supply VDDA_PLL comes from a dedicated bump
south of it and carries 5 mA (3.5 mW). It multiplies the 156.25 MHz reference by
fb_div / ref_div (85/16). The divider inputs come from static registers, and lock
is asynchronous. Its output also leaves by the south port fclk_out to the chip
spine. A 4 um halo around it is kept free of cells, with no signal routing below
M8 except for pin access on its north side. The project writes its LEF, its
Liberty for the SS, TT and FF corners and its behavioral model.

5 Floorplan
===========

The die is 457.5 x 241.1 um (1.9:1). Data flows north to south through each
slice. The TM buses enter on the north edge, the PCS interfaces leave on the
south edge with the PLL, the reference clock and its supply bump at the south
centre, and AHB-Lite and scan are on the west edge.

::

    north edge: TM buses (one per slice), enqueue and dequeue (centre)
    +--------+--------+----------+--------+--------+
    | slice0 | slice1 |  bank    | slice2 | slice3 |
    |  R0    |  R0    |          |  MY    |  MY    |
    |        |        |          |        |        |
    |        |        +----------+        |        |
    |        |        |  [PLL]   |        |        |
    +--------+--------+----------+--------+--------+
    south edge: PCS0 PCS1 | refclk, PLL bump, fclk_out | PCS2 PCS3
    west edge: AHB-Lite, resets, scan

Table 7 gives the regions of layout T12 with its partitions of runs L10 and L7.
Utilization counts standard cells, taps and macros over the core area, as
OpenROAD reports it.

.. table:: Table 7. Regions

   ============ =============== ============ ====================================================
   Region       Size (um)       Utilization  Content
   ============ =============== ============ ====================================================
   link_slice   83.592 x 219.78 52%          SRAM column along the west edge (mirrored in the
                                             east slices), pins facing the logic, 64x28 in the
                                             south part
   counter_bank 62.046 x 187.92 54%          register files in two columns on the west and east
                                             edges, pins facing a central spine
   PLL site     62.0 x 42.4                  PLL with its halo at the south edge under the bank,
                                             clock switch and scan muxes beside it
   Channels     10 wide (12 at               TM stations in the north channel, routers and AHB
                most)                        registers beside the bank, PCS port buffers and
                                             slice-to-router wires in the south channel
   ============ =============== ============ ====================================================

5.1 Partition outlines
----------------------

A partition's height is fixed so that all five stand in one row of the top, and
its width follows from its area at its utilization. The floorplan takes the area
of the synthesized cells with every flop counted as its scan flop (A), adds the
allowance r for the buffers of placement repair, the macros (M) and the taps,
and solves for the core width W at core height H:

::

    W = (A (1 + r) + M + 2 n t) / (H u - n t / d)

Here n is the number of rows (H / 0.27 um), t the area of one tap cell
(0.02916 um2), d the tap distance (25 um) and u the utilization. Each row holds
an endcap at either end and one tap per tap distance. W is rounded up to the
0.054 um site. The bank's east column of register files stands flush with the
core's east edge and has its pins on its west edge, which must lie on an M5 track
(0.012 um plus a multiple of 0.048 um), so the bank's W then grows by whole sites
until it does. The partitions have no margin between core and die. Table 7a gives
both partitions.

.. table:: Table 7a. Partition outlines

   ========================= ============== ===============
   Figure                    link_slice     counter_bank
   ========================= ============== ===============
   Core height H             219.78 um      187.92 um
   Rows n                    814            696
   Cells with scan flops A   3,052.1 um2    3,872.0 um2
   Repair allowance r        2%             3%
   Macros M                  6,312.2 um2    2,247.2 um2
   Taps and endcaps 2 n t    47.5 um2       40.6 um2
   Utilization u             52%            54%
   Width W, on the site      83.592 um      62.37 um
   Width W, on an M5 track   n/a            62.478 um
   Outline                   18,372 um2     11,741 um2
   Limit                     18,700 um2     11,800 um2
   ========================= ============== ===============

The slice keeps the plan's 220 um, rounded down to whole rows. The bank's height
grows from the plan's 180 um to 188 um, so that the channel between the bank and
the PLL's keep-out below it stays within 12 um (section 5.2). The macros are four
33.25 x 46.8 um and one 14.63 x 6.0 um SRAM in the slice and eight 8.36 x 33.6 um
register files in the bank. The limits leave 1.8% of area to the slice and 1.2%
to the bank. At its height the slice's 18,700 um2 allow a width of 85.09 um, room
for 5.5% more cell area, and the bank's 11,800 um2 allow 62.79 um, room for 1.1%
more. The bank's figures are those of the release build, after the selector's
yield counters of review case S4.

5.2 Top outline
---------------

The top places its partitions in one row, west to east u_slice0, u_slice1, u_bank,
u_slice2 and u_slice3, with their north edges aligned. The east slices are
mirrored (MY) so that every slice faces the bank with its logic column and router
pins. A channel of 10 um lies west of, between and east of the partitions, and
north and south of the row. The core is then

::

    width  = 4 x 83.592 + 62.478 + 6 x 10 = 456.846 um, on the site grid 456.894 um
    height = 219.78 + 2 x 10              = 239.78 um, in whole rows 240.03 um

and two rows of margin (0.54 um) on every side give the die of 457.974 x
241.110 um, 110,422 um2 (release build). The limit of
116,600 um2 is the same row with each partition at its own limit and channels of
12 um, 476.2 x 244.9 um.

The PLL (22 x 22 um) stands at the south centre under the bank, its lower left
corner at (217.728, 4.86) um, 0.223 um west of the bank's centre. The top's M9
straps and the bump map follow the PLL, so its place is fixed, and the floorplan
fails if it lies over a micron off the bank's centre. Its 4 um halo
is a placement blockage and a routing blockage on M1 to M7, except on M5 in the
strip north of the PLL, which carries the wires to its pins. On the south side
the halo is taken to the core edge. Between the halo (up to y = 30.86 um) and the
bank's south edge (y = 42.43 um) lie 11.6 um for the clock switch, the scan muxes,
the reset synchronizers and the PLL controller. The south channel under each
slice holds the PCS port buffers, and the north channel over each slice its TM
station.

The partitions route on M1 to M6. The top routes signals on M1 to M7, and only M7
crosses a partition. M8 and M9 carry power.

6 Clock tree, power and budgets
===============================

6.1 Insertion delay and skew
----------------------------

The PLL output must reach every flop and SRAM clock pin within 590 ps, with at
most 100 ps of skew, in all five partitions and the top. The same limit holds
from refclk in bypass and from scan_clk in shift, whose paths reach the core
clock root later than the PLL output does. Table 8 gives the split, set from the
trees measured on the layouts (integration notes, Table 4). The first planned
split, 260 ps on the trunk and 280 ps in a partition, did not match the trees
that were built: the partitions need less and the trunk across the die more. A
second split, 306 ps on the trunk and 192 ps in a partition, was set from layout
T12, where the partitions' trees took 176 to 189 ps; on layouts T19 a slice's
tree took 209 ps with one more buffer level, so the partition's share is now
215 ps.

.. table:: Table 8. Insertion delay split

   ========================================================= ==================
   Part                                                      Budget
   ========================================================= ==================
   refclk or scan_clk to the core clock root, beyond the PLL 92 ps
   Partition, from its clk pin to its flops and SRAMs        215 ps
   Top trunk, from u_pll/clk_out to a partition's clk pin    283 ps, and what
                                                             that partition's
                                                             tree leaves of
                                                             its 215 ps
   Total (limit)                                             590 ps
   ========================================================= ==================

The top balances its trunk to the partitions' measured latencies, so the trunk
to a partition whose tree is shorter than its share arrives later: what is
bounded is the trunk and the tree of each partition together, at most 498 ps.
In func the first row does not apply, which leaves 92 ps of the total as margin.
Each partition keeps its own skew within 40 ps.

The clock switch's flops are clocked ahead of the core clock root in every mode,
the six on the PLL side from u_pll/clk_out and the four on the refclk side from
port refclk. The insertion delay of each is measured from its own source to the
edge that clocks it, which is the falling edge for the two gate and the two report
flops, and is held to the same 590 ps. Their skew is held to 100 ps among the
flops of one source. They are not balanced with the core tree, and their paths to
other flops (the power-on clear from the core domain and the switch state into the
PLL controller) are timed at sign-off with the actual latencies.

6.2 Power and IR drop
---------------------

The rails are VDD and VSS at 0.7 V and VDDA_PLL at 0.7 V. Static IR drop is held
to 2% per rail (14 mV), shared between the levels because their drops add: the
top takes 1.6% (11.2 mV) and each partition 0.4% (2.8 mV). SRAM power is 3 mW per
64x256, 1.5 mW per 128x64 and 0.8 mW per 64x28, so 12.8 mW per slice and 12 mW in
the bank. Bumps are modelled as source points on the M9 straps under each bump,
on a 50 um grid per rail. Each bump stands where its rail's M8 and M9 straps
cross: VDD bumps at x = 52.928 + 50i um and y = 34.36 + 50j um, VSS bumps 25 um
west and 12.5 um south of them. The top's M9 carries each rail every 50 um under
the bump columns, and its M8 every 25 um, with one more VSS strap along the north
and south edges. At most 32% of all cells are SLVT.

6.3 Port budgets and uncertainty
--------------------------------

Table 9 gives the external delays and the time they leave inside the design at
1204.7 ps with 36 ps of setup uncertainty.

.. table:: Table 9. Port budgets

   ============== ============== ==================
   Interface      External delay Internal (setup)
   ============== ============== ==================
   PCS            480 ps         688.7 ps
   TM             600 ps         568.7 ps
   AHB-Lite       600 ps         568.7 ps
   ============== ============== ==================

Setup uncertainty is 36 ps, PLL jitter included, and hold uncertainty is 8 ps, on
every clock. Setup is timed at SS (0.63 V, 100 C) with 5% on-chip variation and
hold also at FF.

7 Verification
==============

7.1 Protocol and pipeline models
--------------------------------

The request, grant and accept protocol and the bank's RMW pipeline are
model-checked in Murphi (make model, outside CI). The protocol model holds the TM,
the bank, two slices with FIRM arbiters that reissue until accepted, messages on
links with delay, taken timeslots, staging slots, late cells with their owed
re-requests, deferrals, voids and rst_n with the epoch and the accept hold-off.
Any message that a state does not expect is an error. The pipeline model holds
two memory banks cycle by cycle with the counter memory, eligibility, headroom,
picks in flight, the merge of one cycle's operations, forwarding, the enqueue
buffer with its second issue, the selector with the enqueue's yield and the
clear, against plain reference counters. The model yields after one held-off
cycle instead of seven, which reaches the same states in fewer steps, and it
leaves out the selector's round-robin order. Table 11 gives the rules that the models fixed, each shown
by a counterexample on the rule's absence.

.. table:: Table 11. Rules fixed by the models

   ==== ==============================================================================
   Case Rule
   ==== ==============================================================================
   M1   A grant that finds requested = 0 changes neither count.
   M2   Re-requests owed for late cells are counted per VOQ. A bind never cancels
        one, and freeing a slot never drops one.
   M3   After rst_n the slice accepts no grant until every timeslot that it could
        have accepted before the reset has passed (49 grant words after the first
        one), since the fabric may still reissue those grants.
   M4   Two releases of rst_n must be further apart than the TM's longest
        dequeue-to-delivery time, because the epoch is one bit. The TM flushes the
        cells it holds for the subsystem when rst_n is asserted.
   M6   The modify stage forwards from three writes: the one in the write stage and
        the two before it. A read misses the write of its own cycle (old data) and
        the two writes that follow it.
   M10  While every slot holds a late cell, a grant for another VOQ is deferred.
        Without it an output that reissues such a grant for ever holds the slice.
   M11  The selector skips the memory bank of the second enqueue, unless its
        candidate is on that VOQ, or a pick meets another VOQ on that bank.
   M12  An enqueue that yields its memory bank waits in the buffer. If it issued
        in the cycle in which the yielded candidate is taken, a pick would meet
        another VOQ on that bank, and only a grant may keep the candidate out.
   ==== ==============================================================================

Each model runs in two copies, the full one and a progress copy without reset in
which liveness is checked, because a reset can flush a stuck cell. Table 12 gives
the runs of the release build R4 (make model on commit b3a5b75, beside the
sign-off; the checkers' own times are given).

.. table:: Table 12. Model runs

   ======================== ========== ======== =====================
   Run                      States     Time     Result
   ======================== ========== ======== =====================
   ifi_protocol             1,125,996  191 s    no error
   ifi_protocol progress    95,584     17 s     liveness holds
   bank_pipeline            4,398,153  204 s    no error
   bank_pipeline progress   299,227    28 s     liveness holds
   ======================== ========== ======== =====================

The protocol model uses two timeslots, two staging slots, three VOQs (one a
second class on output 0) and one rst_n pulse. It leaves out the request router,
the request depth and the two-request limit of the TX control word, CRC and
beats, the dequeue queue, AHB and ref_rst_n, fabric inputs other than one, two
resets close together (M4), the owed FIFO's order, depth and rate, and the
one-cycle window in which a just-staged late cell is deferred instead of bound.
The hold-off is modelled by its purpose, not by its count. That a grant or accept
reaches its destination before its timeslot is assumed, not checked. The
pipeline model uses two memory banks, two-bit counters, a three-entry buffer
(the smallest at which an entry stays behind two that issue together) and five
cells in each of two traffic plans, and leaves out the counter read, the sweep
and limit changes, the request depth, grant_done and its order, REQ_EN, req_ready
and the selector's round-robin.

7.2 Reference model and testbenches
-----------------------------------

A SystemVerilog reference model in model/ref holds the subsystem's rules for the
testbenches: CRC-32, the counters and eligibility, the request depth, the accept
order and the timeslot table. The top testbench is self-checking and written from
this specification. Its sustained run prints FIGURE cycles_per_cell, the worst
slice's mean cycles between cells (4.0 at line rate). Each partition has its own
bench. The slice bench prints the same figure, and the bank bench prints FIGURE
updates_per_cycle (4.0 at one enqueue, one grant and two requests per cycle to
distinct memory banks).

8 Release 1.2: the PLANE_EN ECO
===============================

Release 1.2 adds PLANE_EN (section 2.3) to the signed-off top of release 1.1 as
a functional ECO. The partitions are not touched: their final DEF and GDS are
release 1.1's.

8.1 How the ECO is made
-----------------------

- The frozen design (rtl/, constraints/, flow/, views/, design.json, the
  synthesis script and the release 1.1 sign-off configurations) stays as it is,
  and make rebuilds release 1.1's layouts from it. The change is a patch of the
  RTL (eco/rtl.patch) and of the top bench and reference model (eco/bench.patch).
  make applies both to a copy of the sources under build/eco/src and synthesizes
  the patched top there with the same script and settings (eco/eco.mk).
- eco/cones.py finds what changed. The routed top's connectivity and the new
  netlist are simulated on the same random words (1,024 bits in 16 lanes, each
  lane with its own probability of a one), with every register, macro, partition
  and input port taking a word drawn from its name. Where the words of a register
  input or an output port differ, it has changed. Where they agree, an SMT solver
  proves the two functions equal, or the input counts as changed.
- The cone of each changed input is taken from the new netlist, down to nets that
  the routed top already computes (or their complement, behind one inverter).
  Each such cut is proved equal by the solver before it is taken. Of several
  equal nets, the one whose driver stands nearest to the registers that the new
  logic feeds is tapped, so that a buffer tree is joined at a leaf, and a port's
  own net is never tapped, only its port buffer's output. Cells of the routed top
  that then drive nothing are removed.
- eco/eco_patch.tcl carries the cones into release 1.1's final database: it
  removes the fill, adds the cells and the new registers as scan flops (SDFH,
  with the clock and scan enable of a register beside them, entering chain 20
  ahead of it), rewires the changed inputs and removes the dead cells. Only the
  new cells are placed: every start cell is locked while the legalizer runs.
  Slew, load and setup are repaired on the global route with every start cell and
  net set dont_touch, except the nets that the new logic reads, and then the
  changed nets are routed.
- The flow's own repair rounds (shift, func, bypass), antenna check, fill and
  final stage follow on that database, with the same dont_touch set, so that
  repair acts only on the ECO's cells and nets.
- The ECO has its own sign-off configuration, signoff/ifi_top_eco.toml, with the
  top's limits unchanged and a [frozen] table whose start is release 1.1's final
  top as make rebuilds it.

8.2 Targets of the ECO
----------------------

The cones of the patch, as eco/cones.py finds them on the patched netlist of
release 1.2, hold 403 cells (five registers and 13 inverters on complements among
them), and replace 284 cells of the routed top. The ECO's configuration holds
these goals on its [frozen] figures (Table 13):

.. table:: Table 13. Goals of the ECO

   ============== ======== ==================================================================
   Figure         Goal     Derivation
   ============== ======== ==================================================================
   cells_added    553 max  the cones' 403 cells and 150 for repair and hold buffers (at most
                           1,000 at the top)
   cells_removed  284 max  the cells that the cones replace, none besides
   cells_moved    20 max   start cells that the legalizer shifts by a site or two beside the
                           new cells, though every start cell is locked
   ============== ======== ==================================================================

Cells resized and nets rerouted are reported, not bounded, since repair and the
router decide them. These goals were written once the cones were known, after
three trial runs of the ECO (runs/r14_plane_enable_eco.rst 3), not before the
first.

8.3 Result
----------

Run R5, a clean make signoff of commit b61bdd8 with the release bars, signed
off the partitions, the frozen top of release 1.1 and the ECO's top, and every
own check passed on the delivered design. The ECO's goals were met: 407 cells
added, 284 removed, no start cell moved or resized, 1,265 nets rerouted, and
4.000 cycles per cell with three planes enabled. runs/r14_plane_enable_eco.rst
gives the runs, the worst paths through the new logic and the figures that
moved against release 1.1.

9 Release 1.3: spare cells and clock nets
=========================================

Release 1.3 is a new layout of every level from release 1.2's RTL (rtl/ and
tb/ now hold it; the patches of section 8 are folded in), with the same outlines
and pins, spare cells designed in for later metal-only changes, and clock nets
that a later wire beside them can't move. This section is the plan. It was
written before the first recorded run with spares, after one trial of the
insertion script from the working tree, whose figures set the counts of
Table 15 (runs/r15_spare_base.rst); 9.6 will give the result.

9.1 Spare groups
----------------

One spare group is 14 RVT cells in two rows of 70 sites (3.78 um), named
spare_gNN_KIND by group number and kind:

.. table:: Table 14. One spare group

   ============ ===================== ======= ==================================
   Kind         Cell                  Count   Use in a metal-only change
   ============ ===================== ======= ==================================
   inv0, inv1   INVx1                 2       inversion, a second polarity
   nand0, nand1 NAND2x1               2       AND, OR with inverters
   nor0, nor1   NOR2x1                2       OR, AND with inverters
   aoi22        AOI22x1               1       a two-way select, inverted
   oai22        OAI22x1               1       the dual
   xor2         XOR2x1                1       compare, parity, polarity
   buf          BUFx2                 1       drive, a split load
   delay        HB1xp67               1       hold padding (hold repair's cell)
   flop         SDFHx1                1       a register (the design's scan flop)
   tiehi        TIEHIx1               1       a constant one
   tielo        TIELOx1               1       the group's tie net
   ============ ===================== ======= ==================================

- Ties: every input of the group's gates and the flop's D, SE and SI are on the
  net spare_gNN_lo of the group's own TIELOx1. The TIEHIx1 drives spare_gNN_hi
  with no load, ready for a change that needs a one. Gate outputs and the flop's
  QN are left open. A change takes an input off the tie net by cutting its wire.
- Places: the layout flow (flow/spares.tcl, run in the placement stage) makes a
  first global placement, then chooses the sites: a greedy cover that puts every
  register within the cover radius (Manhattan, centre to centre) of a site,
  then sites beside the logic most likely to change, within a closer radius,
  then more to reach the level's minimum. Each site's box is reserved by a
  placement blockage, so the logic is placed round it; the placement is made
  again, the blockages are removed and each box takes its group at legal,
  fixed places. The sites stand clear of macros, partitions, their halos and
  fixed cells, on a 1.08 um grid, so the channels between partitions take them.
- Plan per level, and the counts that the plan gives on release 1.2's
  placement (prototype on the T26 and E4 layouts):

  .. list-table:: Table 15. Spare plan by level
     :header-rows: 1
     :widths: 12 8 8 36 8 8 10 10

     * - Level
       - Cover radius
       - Closer radius
       - Logic most likely to change
       - Minimum groups
       - Maximum groups
       - Expected groups
       - Share of cells
     * - link_slice
       - 20 um
       - 10 um
       - request, grant and accept: u_decoder, u_arbiter, req_*, acc_*, void_*
       - 24
       - 30
       - 24 to 27
       - 1.5 to 1.7%
     * - counter_bank
       - 20 um
       - 10 um
       - scheduler: u_selector, u_arbiter, grant_*, req0_*, req1_*
       - 24
       - 40
       - 29 to 31
       - 1.2 to 1.3%
     * - ifi_top
       - 20 um (22 um in the plan as first written)
       - 16 um
       - AHB registers (u_registers), request router, PLL controller, clock switch
       - 20
       - 28
       - 28
       - 1.9%

  The radii leave room for the placement that follows the plan: the bar of
  the check is 30 um from every register to a whole group. The rows round the
  request router were full in release 1.2; the blockages reserve the groups'
  rows there before placement. At the top, a register that the second
  placement leaves more than 25 um from every group gets a group of its own
  among the placed logic, which legalization moves aside (one register of
  station 0 moved from the north edge to the south channel on the trial
  layouts).
- Check (make spare-check-LEVEL, run by make signoff on every level): every
  spare's master, place, orientation and pin nets against the list that the
  flow wrote when it inserted them (build/LEVEL/spares.tsv); counts by cell;
  share of placed cells (bar: 1.0 to 2.0%) and of core area; the largest
  distance from a register to a whole group (bar: 30 um); at least the plan's
  minimum of whole groups. It fails on a layout without spares.
- Repair: the spare gates, tie cells and tie nets are set dont_touch when they
  are inserted, so that no repair resizes, buffers or removes them, and they
  are fixed, so that no legalization moves them and no fill covers them. The
  layout's floorplan check counts the spare flops apart from the chains and
  fails if a chain takes one.

9.2 Spare flops and the clock tree
----------------------------------

Each spare flop joins, at insertion and so before the tree is built, the clock
net of the nearest register that the root clocks directly (no clock gate
between), leaving out the clock switch's own flops. In the partitions that is
clk; at the top it is the core clock behind the scan mux, and for the groups
beside the PLL controller the reference clock behind its scan mux, since the
controller's registers are the nearest there. The tree builder takes the spare
flops as sinks like any register, so they are balanced, counted in insertion
delay and skew, and no register pin stands unclocked. A flop left free to the
tree builder can't be dont_touch (the builder stops on such a sink), so the
flops are set dont_touch in the clock tree stage, once the tree is built.

The spare flops add about 24 to 30 clock pins to a level of 3,600 to 4,000,
under 1%: about one more leaf buffer a level and no new level of the tree. The
insertion delay was expected to move by a few ps at most. On the trial layouts
the slice's tree builder answered the 28 spare flops with smaller clusters
(136 leaf buffers where 88 served without them) and an 18 ps slower tree;
the slice's leaf clusters are therefore set to 50 sinks, which brings its
insertion back within 4 ps of release 1.2's. The bank's tree stays as the
builder makes it. The clock arrival that the spine is built to (9.4) is held
within 5 ps of release 1.2's in any case. Skew is bounded as before by the
tree's 25 ps aim.

9.3 Clock nets
--------------

- Rule: CLOCK_2S, twice each layer's spacing at the layer's own width, created
  and assigned by script (flow/libraries.tcl, assign_clock_rule) once the tree is
  built, at the end of the clock tree stage, again after the top's shift branch
  balancing, and checked before global routing. It covers every clock net that
  the timer traces (the PLL output, refclk and scan_clk sources, the clock
  switch's nets, the scan muxes, every trunk and branch of every level and the
  leaf nets) and every net of clock type besides (the hand-built scan clock
  chain, the memories' clock buffers). Where routing can't carry it on some
  nets, those nets go without and the record says which and why.
- With and without: the record gives, per level and mode, insertion delay,
  skew, the clock nets' coupling capacitance and the routing overflow, for the
  layout with the rule and for the same flow with only the tree builder's own
  rule (CTS_NDR_0 on its upper levels, release 1.2's state). Coupling is read
  from the sign-off extraction at both ends (scripts/clock_nets.py summary): the
  flow's own extraction reads about a quarter to a third of it, so the two are
  never mixed.
- A metal-only change: the router of a change still moves neighbours and clock
  trunks, and a FIXED wire status does not stop it. The change is therefore
  routed in a scratch session read from the final DEF, in which every clock net
  is made special with its routed shapes as special wires, so that the router
  routes round them and can't rip them up; only the changed nets are routed,
  and their wiring is spliced into the final DEF. Its record compares each clock
  net's extracted load with the start's on the sign-off extraction of both
  layouts (scripts/clock_nets.py compare, 2% relative), and lists every net that
  moved.

9.4 Same interface
------------------

- Each level's sign-off configuration has a [frozen] table whose start is
  release 1.2's final layout of that level (the partitions' layouts T26, the
  top's layout E4), committed as an interface DEF in signoff/start/ (die area,
  rows, tracks and pins, no cells or wires), written by
  scripts/interface_def.py. It keeps ports, pins, pin_order and outline, so the
  new base drops into the chip in place of release 1.2.
- Pins: the top's pins were placed by rules for release 1.1's netlist. Placed
  again by the same rules for release 1.2's netlist, 1,473 of its 4,839 pins
  moved (trial layouts), so the top takes every signal pin from the interface
  DEF, shape for shape (flow/pins.tcl). The partitions' netlists are those of
  release 1.2, and their rules place the pins as before.
- Clock arrival: the chip's spine is built to the block's clock arrival
  (integration notes 3.2). The mean arrival of fclk at the registers at SS and
  FF, and fclk_out's offset from it, stay within 5 ps of release 1.2's (run R5:
  449.5 ps and 267.8 ps; fclk_out's midpoint 21.8 ps and 8.8 ps after the
  mean), as scripts/clock_tree.tcl measures them, flat across both levels on
  the sign-off netlists and extraction. The tree is built to that target,
  whatever the clock rule and the spare flops do to its delay
  (flow/clock_target.tcl). After the top's tree, the mean at SS is estimated
  over every register and memory clock pin of both levels (a partition's as
  its clock pin's arrival plus the mean insertion that its own final stage
  measured); delay cells after the core scan mux, or SLVT cells in place of
  the root gates and the tree's first buffer, bring it near the target. On
  the trial layouts routing moved that estimate by -2.4 to +6.7 ps, so the
  mean is set again after routing, on the extracted wires of the func repair
  round: the root gates and first buffer take the LVT or SLVT cell of their
  kind, in the combination that brings the estimate nearest the target (a
  swap between flavours keeps footprint and pins, so no wire changes). That
  estimate read 9.3 ps over the flat check on sign-off's extraction on the
  trial layouts of release 1.3, 2.7 ps on release 1.4's RTL (run L22) and
  9.4 ps with release 1.5's slice (layout T42, run L25), whose clock tree
  came out 22 ps shorter at SS, and the target is raised by the figure of the
  release's layout. Then fclk_out's port
  buffer and a delay cell ahead of it are chosen among LVT and SLVT buffers
  to bring the offsets at SS and FF nearest the targets. The top's leaves
  reach FF relatively earlier than the partitions' registers, so a delay cell
  alone could not meet both corners: one that met SS left FF 5 to 10 ps short
  (trial layouts).

9.5 Cost
--------

One group is 5.508 um of row, 1.487 um2 of cells, and about 0.75 nW of leakage
at TT (the RVT cells' Liberty leakage averaged over their input states; about
seven times that at SS). At the plan's counts the spares take about 0.2% of
each level's core area and 1.2 to 2% of its cells, and their leakage, under
0.1 uW in all, is below the power report's resolution. The spare flops' clock
pins cost switching and internal power on every edge; the record gives the
power with spares against release 1.2's.

9.6 Result
----------

Release 1.3's run R9, a clean make signoff of commit 13283fa with the release
bars, signed off every level, and every own check passed, the spare check of
each level among them. Table 16 gives the spare groups as built; the record
runs/r15_spare_base.rst gives the rule's before-and-after table, the clock
arrival and every target figure against release 1.2.

.. table:: Table 16. Spare groups as built (run R9)

   ============ ====== =========== ============= ======================
   Level        Groups Spare cells Share of      Farthest register from
                                   cells         a whole group
   ============ ====== =========== ============= ======================
   link_slice   28     392         1.80%         21.0 um
   counter_bank 26     364         1.13%         21.7 um
   ifi_top      29     406         1.96%         22.0 um
   ============ ====== =========== ============= ======================

The plan's expected counts (Table 15) came from release 1.2's placement; the
layouts of release 1.3 took 28 groups in the slice (24 to 27 expected), 26 in
the bank (29 to 31 expected) and 29 at the top, one of them added where the
second placement left a register beyond 25 um.
