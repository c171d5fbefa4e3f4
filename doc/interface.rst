.. ============================================================================
.. interface.rst    Ports, word formats and registers of ifi_top
.. ============================================================================

===========================================
Kaersutite-IFI ports, formats and registers
===========================================

1 Ports
=======

All ports are synchronous to the core clock (fclk in the func mode) unless the
table says otherwise. N is the plane, 0 to 3. Table 1 gives the top's ports by
interface and edge.

.. table:: Table 1. Top ports

   ==================== ===== ===== ================================================================
   Port                 Dir   Bits  Function
   ==================== ===== ===== ================================================================
   pcsN_tx_data         out   512   cell beat to the PCS
   pcsN_tx_valid        out   1     beat valid
   pcsN_tx_sop          out   1     first beat of a cell
   pcsN_tx_ctrl         out   64    TX control word (requests and accept)
   pcsN_tx_ctrl_valid   out   1     TX control word valid
   pcsN_rx_ctrl         in    64    grant word from the fabric
   pcsN_rx_ctrl_valid   in    1     grant word valid
   refclk               in    1     156.25 MHz reference clock
   fclk_out             out   1     core clock to the chip spine
   tmN_cell_data        in    512   cell beat from the TM
   tmN_cell_tag         in    6     {epoch, slot} of the cell
   tmN_cell_valid       in    1     beat valid
   tmN_cell_ready       out   1     beat accepted when valid and ready
   tm_enq_voq           in    10    VOQ of an enqueued cell
   tm_enq_valid         in    1
   tm_enq_ready         out   1     low in reset, during the bank's clear, and while the bank's enqueue buffer holds seven or more
   tm_deq_voq           out   10    VOQ to dequeue
   tm_deq_plane         out   2     plane whose cell bus must carry the cell
   tm_deq_tag           out   6     {epoch, slot} that the cell must carry
   tm_deq_valid         out   1
   tm_deq_ready         in    1
   ahb_hsel             in    1     AHB-Lite slave select
   ahb_haddr            in    12
   ahb_htrans           in    2
   ahb_hwrite           in    1
   ahb_hsize            in    3     any size is taken as a 32-bit access
   ahb_hburst           in    3     bursts are taken as single transfers
   ahb_hprot            in    4     ignored
   ahb_hwdata           in    32
   ahb_hready           in    1     the bus's ready, returned from ahb_hreadyout on a single-slave bus
   ahb_hrdata           out   32
   ahb_hreadyout        out   1     low in the first data-phase cycle of a read, else high outside reset
   ahb_hresp            out   1     always OKAY (0)
   rst_n                in    1     fclk domain reset, sampled on the core clock, low for 3 core clock cycles min
   ref_rst_n            in    1     refclk domain reset, caught asynchronously (specification 3.2)
   scan_clk             in    1     scan shift clock, asynchronous to the others
   scan_mode            in    1     1 in the shift mode
   scan_enable          in    1     shift enable
   scan_in              in    24    chain inputs
   scan_out             out   24    chain outputs
   ==================== ===== ===== ================================================================

The PCS ports and refclk and fclk_out are on the south edge, the TM ports on the
north edge, and AHB-Lite, the resets and scan on the west edge.

2 Handshakes
============

A transfer takes place on a valid/ready port in every cycle in which both are
high at the clock edge. Valid, once high, holds its data until the transfer.
Every ready and valid output and ahb_hreadyout is gated by a flag of its port
group, a flop on the core clock, so each changes only at a core clock edge. After
rst_n falls the flags close the ports at the third edge and the logic resets at
the fourth, so no transfer completes while the logic behind a port is in reset.
Transfers at the first three edges complete and are then lost to the reset.
At the release the flags rise at the same edge at which the logic leaves reset,
so a transfer can complete from the next edge (specification 3.2 gives the edge
numbers). After the release of rst_n the ports open in this order.

.. table:: Table 2. Ports after the release of rst_n

   ======================== ====================================================================
   Port                     First cycle in which a transfer can complete
   ======================== ====================================================================
   ahb_hreadyout            one cycle after the registers have left reset (the fifth edge at which the
                            synchronizer sees rst_n high)
   tmN_cell_ready           the first open cycle (the station holds one beat until the slice has
                            cleared its table and seen a grant word)
   tm_enq_ready             after the bank's 128-cycle clear
   tm_deq_valid             after the first accepted grant has passed the bank
   pcsN_tx_ctrl_valid       after the first grant word for requests, and from the 50th grant word for
                            accepts
   ======================== ====================================================================

3 Cells
=======

A cell is 256 bytes in four beats of 512 bits. Beat b holds bytes 64b to 64b+63,
and byte k of a beat is data[8k+7:8k]. The TM sends the four beats of a cell in
order on its plane's bus, never interleaved with another cell, with gaps allowed
and the same tag on all four. The tag is the one given with the dequeue. The TM
leaves bytes 252 to 255 zero.

The slice writes CRC-32 into bytes 252 to 255 (byte 252 holds bits 7:0). The CRC
is that of IEEE 802.3 over bytes 0 to 251: reflected polynomial 0xEDB88320,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF (the value that zlib's crc32
gives).

On the PCS TX port a sent cell occupies four consecutive cycles with
pcsN_tx_valid high and pcsN_tx_sop high on the first. An idle timeslot has
pcsN_tx_valid low for its four cycles.

4 Grant word
============

The fabric sends one grant word per cell time on pcsN_rx_ctrl, valid in the first
cycle of the cell time. A word with no valid grant still carries the timeslots.
Table 3 gives its fields.

.. table:: Table 3. Grant word

   ============ ========================================================================
   Bits         Field
   ============ ========================================================================
   10:0         grant 0: VOQ in bits 9:0, valid in bit 10
   21:11        grant 1, as grant 0
   32:22        grant 2
   43:33        grant 3
   49:44        granted timeslot, shared by the word's grants
   55:50        current timeslot, whose first cycle is the cycle of this word
   63:56        zero
   ============ ========================================================================

The fabric grants a timeslot 16 to 48 timeslots after the current one. A grant
that has not been accepted is reissued in later words with its VOQ and timeslot
unchanged, while the timeslot is at least 16 timeslots ahead and the fabric has
not received the accept. Once the timeslot is less than 16 ahead, the fabric can
give the grant a new timeslot, but only in a word that it sends at least one
round trip after the last word that carried the grant. The round trip is the time
from the fabric sending a grant word to its receiving the accept that answers it,
that is the link's delay in both directions plus the slice's accept time of at
most 9 cycles (specification 2.4). A fabric that has received an accept keeps the
timeslot that the accept names.

Under this rule every accept of a grant reaches the fabric before the grant can
take a new timeslot, so a grant at a new timeslot is one that the slice has not
accepted. The slice refuses a reissue because its timeslot is taken and judges a
grant at any other timeslot as a new grant. It gives each grant at most one
accept whatever the length of the round trip, and it sets no bound on that
length.

5 TX control word
=================

The slice sends at most one TX control word per cell time on pcsN_tx_ctrl. Table 4
gives its fields. Unused fields are zero.

.. table:: Table 4. TX control word

   ============ ========================================================================
   Bits         Field
   ============ ========================================================================
   9:0          request 0 VOQ
   13:10        request 0 depth, min(queued - requested, 15)
   15           request 0 valid
   25:16        request 1 VOQ
   29:26        request 1 depth
   31           request 1 valid, set only when request 0 is valid
   41:32        accept VOQ
   47:42        accept timeslot
   48           accept valid
   63:49        zero
   ============ ========================================================================

6 Registers
===========

The AHB-Lite slave answers writes with zero wait states and reads with one, so
that ahb_hrdata leaves from a register. Every response is OKAY. Registers are 32 bits
at word addresses. ahb_haddr[1:0] are ignored, so an access at any byte of a
register's word reaches that register. A read of an unmapped address returns 0
and a write to it is ignored. A read right after a write to the same register
returns the written value. Table 5 gives the register map.

.. table:: Table 5. Registers

   ====== ================= ======== =============== =====================================================
   Offset Name              Access   Reset           Content
   ====== ================= ======== =============== =====================================================
   0x000  ID                RO       0x1F1A_0001     constant
   0x004  CTRL              RW       0               [0] REQ_EN: the scheduler makes requests
   0x008  OUTSTANDING_LIMIT RW       64              [15:0] requests a VOQ may have outstanding
   0x00C  STATUS            RO, W1C  0x4 (note)      [0] CLEAR_BUSY: the bank's clear after rst_n (a limit sweep
                                                     does not set it), [1] LIMIT_WRITE_REFUSED (W1C), [2] EPOCH
   0x010  PLL_CTRL          RW       0               [0] PLL_SEL: 1 selects the PLL as the core clock
   0x014  PLL_DIV           RW       0x0000_5510     [4:0] REF_DIV, [15:8] FB_DIV (see below)
   0x018  PLL_STATUS        RO       0               [0] LOCK, [1] SWITCH_ON_PLL, [2] HANDSHAKE_BUSY
   0x01C  PLANE_EN          RW       0xF             [3:0] PLANE_EN: bit n enables slice n's plane (release 1.2)
   0x020  CNT_SEL           RW       0               [9:0] VOQ of the counter read
   0x024  CNT_STATUS        RO       0               [0] DONE
   0x028  CNT_QUEUED        RO       0               queued count of the selected VOQ
   0x02C  CNT_REQUESTED     RO       0               requested count of the selected VOQ
   0x030  GRANT_ERRORS      RW       0               grants that found requested = 0; a write clears
   0x034  ENQ_DROPS         RW       0               enqueues with a VOQ at or above VOQ_COUNT; a write clears
   0x040  CELLS_SENT0       RW       0               cells sent by slice 0; a write clears
   0x044  LATE_CELLS0       RW       0               timeslots missed by late cells of slice 0
   0x048  DISCARDS0         RW       0               cells discarded by slice 0 (see below)
   0x050  CELLS_SENT1 ...   RW       0               as slice 0, at 0x050, 0x060 and 0x070 for slices 1 to 3
   ====== ================= ======== =============== =====================================================

The counters are 32 bits and saturate. The registers at 0x000 to 0x00C, 0x01C,
0x020 to 0x07C and the counters are reset by rst_n. PLANE_EN is present from
release 1.2 (before it, 0x01C was unmapped), and the specification's section 2.3
gives its behaviour and the cycle from which a cleared bit holds.

STATUS.EPOCH is cleared by a power-on reset and toggles at every release of
rst_n, so STATUS reads 0x4 after the power-on release.

DISCARDSn counts the cells that slice n discards: cells of the wrong epoch, and
unexpected cells, which carry the current epoch but whose slot waits for no cell
(free, already staged, or answered with ok = 0). Each discarded cell counts once.
The discarded beats are counted in fours, and the part of a cell cut by a reset
counts as one cell, since each reset cuts at most one cell of a plane.

PLL_CTRL and PLL_DIV are held on the core clock and copied to the refclk domain
by a handshake. ref_rst_n clears them at the third core clock edge after it
falls. A write from then on is kept and is sent to the controller once the
controller has restarted, and PLL_STATUS.HANDSHAKE_BUSY reads 1 until it has
been taken. Software must write PLL_DIV with REF_DIV and FB_DIV both non-zero and
FB_DIV / REF_DIV at most 85/16, so that the core clock is at most 830.08 MHz, the
frequency at which timing is signed off. The block does not check the values: a
zero divider stops the PLL output, and a higher ratio runs the core clock faster
than its timing allows.

7 Where requests meet
=====================

Table 6 gives the outcome wherever requests can meet on one address or resource.

.. table:: Table 6. Outcomes of meeting requests

   ===================================================== =====================================================================
   Case                                                  Outcome
   ===================================================== =====================================================================
   Enqueue, grant and requests on one VOQ in one cycle   One RMW applies all of them. Queued gains 1 and loses 1, requested
                                                         gains the picks and loses 1, and eligibility follows the result.
   Operations on different VOQs in one memory bank       The grant wins, then the requests, then the enqueue, then the
                                                         counter read. The scheduler skips the grant's and the
                                                         enqueue's memory bank, except for a candidate that the enqueue
                                                         has held off for seven cycles in a row, which the enqueue then
                                                         yields to. A losing or yielding enqueue waits in an eight-entry
                                                         buffer. A counter read that has lost its memory bank once is
                                                         next after the grant, so it then waits only for grants on other
                                                         VOQs of that memory bank.
   Four slices accepting in one cycle                    The grant router passes them to the bank in slice order, one per
                                                         cycle, the last after three cycles of wait.
   Grant for a VOQ with requested = 0                    Neither count changes, GRANT_ERRORS counts it, no dequeue is
                                                         made, and the slot is freed with its timeslot sent idle.
   Reissued grant                                        Refused, because its timeslot is already taken. A grant for a
                                                         taken timeslot is never accepted. A grant that the fabric
                                                         has given a new timeslot (section 4) is judged as a new
                                                         grant.
   Grant while every staging slot holds a late cell      Accepted as a deferral if its VOQ has no staged late cell: the
                                                         timeslot is marked taken and sent idle and uncounted, and a
                                                         re-request of the VOQ (depth 1) is owed.
   Limit change sweep and enqueues on one memory bank    The sweep outranks the enqueue, which waits in the buffer.
   Cell arriving after its timeslot                      The timeslot was idle and LATE_CELLSn counted it. The cell keeps
                                                         its slot, the slice requests its VOQ again on its own plane, and
                                                         the next grant for that VOQ on that plane sends it.
   Wrong-epoch cell                                      Discarded and counted in DISCARDSn.
   Beat whose slot waits for no cell                     Discarded without counting toward a cell, so the next cell of
                                                         the plane is staged whole. Counted in DISCARDSn as part of an
                                                         unexpected cell.
   AHB write to a counter that hardware increments       The write wins, and the increment of that cycle is lost.
   AHB address phase taken while the block is in reset   Recorded. Its data phase completes, with the write or read, when
                                                         ahb_hreadyout opens.
   Counter read under traffic                            The value is that of one cycle between the CNT_SEL write and DONE.
   OUTSTANDING_LIMIT written while REQ_EN = 1            The write is ignored and LIMIT_WRITE_REFUSED is set.
   PLL_DIV written while PLL_SEL = 1                     The write is ignored.
   PLL_SEL written while LOCK is 0                       Held. The switch moves to the PLL only once the synchronized
                                                         lock is seen, so SWITCH_ON_PLL never reads 1 while LOCK is 0.
   ===================================================== =====================================================================

8 PLL pins
==========

Table 7 gives the pins of fabric_pll. All signal pins are on its north edge.

.. table:: Table 7. fabric_pll pins

   ========== ===== ===== ==========================================================
   Pin        Dir   Bits  Function
   ========== ===== ===== ==========================================================
   ref_clk    in    1     156.25 MHz reference
   reset      in    1     active high, holds the output low and drops lock
   ref_div    in    5     reference divider, static
   fb_div     in    8     feedback divider, static
   clk_out    out   1     ref_clk x fb_div / ref_div
   lock       out   1     asynchronous, high once the loop has settled
   VDDA       in    1     0.7 V analog supply, 5 mA (supply pin)
   VSS        in    1     ground (supply pin)
   ========== ===== ===== ==========================================================
