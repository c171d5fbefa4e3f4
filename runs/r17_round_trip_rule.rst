.. ============================================================================
.. r17_round_trip_rule.rst    Release 1.5: moved grants wait a round trip
.. ============================================================================

===================================================================
Runs T42, T43, L24 to L26 and R11: moved grants, release 1.5
===================================================================

Release 1.4 refused a grant that the fabric had moved to a new timeslot only
in the one grant word that was at the RX port while its accept left, and
interface 4 asked the fabric to see every accept before its next grant word.
A fabric over a plane's link cannot meet that, and the refusal cost a VOQ
granted 16 ahead in every word half its rate. Release 1.5 has the fabric give
a grant a new timeslot only one round trip after the last word that carried
it, removes the slice's guard, and lays out the slice and the top again. This
record gives the cause, the tests, the runs and the weaknesses found.

1 Cause and mend
================

A moved reissue and a new grant of the same VOQ send the same grant words.
Take a fabric that grants VOQ v at T+16 in the word of cycle c, receives the
accept 8 cycles after it leaves and moves the unaccepted grant as soon as its
timeslot is under 16 ahead: its words at c, c+4 and c+8 grant v at T+16, T+17
and T+18. A fabric that has each accept at once and grants v again in every
word, at the earliest free timeslot, sends the same three words. The slice
must accept every one of them from the second fabric and only one from the
first, so no state in the slice can tell the two apart across a round trip.
Release 1.4's guard held the accepted VOQ for one word, which let a grant moved
while a longer-delayed accept was on the way be accepted twice and refused
the second fabric's new grant.

The mend is a rule on when the fabric may move a grant (interface 4). A grant
is reissued with its VOQ and timeslot unchanged while it is at least 16 ahead
and unaccepted, and it can take a new timeslot only in a word sent one round
trip or more after the last word that carried it, the round trip being the
link both ways plus the slice's accept time of at most 9 cycles. Every accept
of the grant has then reached the fabric, so the taken map refuses each
reissue of an accepted grant and a grant at a new timeslot is a new one,
whatever the round trip's length. The grant decoder and the slice's top are
release 1.3's again (the guard's 11 flops and the accept inputs are gone). The
reference package's slice eligibility function holds no guard and so needs
no change. The protocol model's fabric never moves a grant and is unchanged;
the comment at its timeslot boundary now gives why no accept is still on the
link when its timeslot begins, for any round trip.

2 Tests
=======

Each test runs inside an existing test (design.json's list is fixed). Table 1
gives them with their results on release 1.4's slice RTL (commit 3051e94) and
on the mended RTL, in the simulator.

.. list-table:: Table 1. Tests of the mend
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Release 1.4's slice RTL
     - Mended RTL
   * - ifi_tb reissue, rate phase: one VOQ on all four planes, one grant per word at the earliest free timeslot 16 ahead, each accept seen at once, 2,000-cycle window
     - fails: "one VOQ granted 16 ahead: worst slice needs 8.00000 cycles per cell, limit 4.00000", 373 grant words expired on plane 0
     - passes: 4.000 cycles per cell on every plane, no word expired
   * - ifi_tb reissue, fixed phase: single grants 16 ahead, accept delay 30 cycles (round trip 41), tm_deq_ready low in 10% of cycles so that the slices refuse some grants, each refused grant moved in the first word after the round trip
     - passes (the rule leaves the guard nothing to refuse)
     - passes: 131 grants moved, all in the first word after the round trip, one accept per grant and per request
   * - ifi_tb reissue, random phase: moved or not, at once or later, anywhere in the window, accept delay drawn from 4 to 27 cycles
     - passes
     - passes: delay 7 cycles, 62 grants moved, none before the round trip
   * - link_slice_tb reissue, next_word_grant: a VOQ with two requests granted 16 ahead in word A and again in the next word B, before A's accept reaches the fabric, alone and beside a VOQ of its destination
     - fails: "new grant of voq 498 for timeslot 24, in the word after its accept for timeslot 23, accepted 0 times"
     - passes: both words accepted, two accepts for two requests
   * - link_slice_tb reissue, long accepts: grants 16 ahead with accept delays of 30 cycles and then 4 to 27, the VOQs of the word before and those whose accepts are on the way granted first, refused words moved a round trip after their last word
     - fails with 23 errors, each an eligible grant refused by the guard ("word of cycle 2684 (timeslot 0) refused, eligible: voq 7")
     - passes: 313 words granted a VOQ whose accept was on the way, 490 a VOQ of the word before, 73 grants moved
   * - ifi_tb +early_moves (on request): the random phase moves a grant as soon as its timeslot is under 16 ahead, before the round trip, outside interface 4
     - fails: 553 double accepts
     - fails: "plane 0: VOQ 652 accepted again for timeslot 12, a new timeslot of the grant that the slice accepted for timeslot 55 before the fabric could see it"; 127 moves before the round trip, 120 VOQs with more accepts than requests

The item-1 phases pass on release 1.4's RTL too: with the fabric keeping the
rule there is no moved reissue for the guard to refuse, so only the rate
phase and next_word_grant tell the two RTLs apart. The input of the fault, a
fabric that moves a grant while its accept is on the way, stays in the bench
as +early_moves and fails on either RTL, since no slice can serve it.

Both benches' fabrics now keep the rule on every path. In the slice bench an
accepted word's other grants went back to the pool as soon as the accept
arrived, and a move waited for the accept delay in force at that moment,
which the reset and reissue tests change in mid-run; a word now waits for the
longest delay in force while it was outstanding. The slice bench's fabric
fails on an accept that finds no unaccepted grant of it, and its prediction of
eligibility no longer holds the guard. Each new check was seen to fail once on
a broken input:

- a slice-bench move 11 cycles after the last word: "accept of voq 389
  timeslot 38 reached the fabric, which holds no unaccepted grant of it there";
- the top bench with tm_deq_ready never dropped: "no grant was moved to a new
  timeslot, so the run did not reach its case";
- the fixed phase moving 60% of grants at once: "89 of 158 grants were moved
  later than the first word after the round trip";
- the 9-cycle accept time left out of the top bench's round trip: "1142
  accepts reached the fabric after their grant had been moved".

In the simulator every test of both benches passes on the mended RTL, the top
bench's reissue for stimulus seeds 1 to 8 (+seed). Sign-off's Verilator runs
of the benches passed (16 of 16 items at the top, 13 of 13 in the slice).

3 Layouts and sign-off runs
===========================

Table 2 gives the runs in order. A layout of every level took about six
minutes on four threads, the top's sign-off about 35 minutes on 12 cores and
the own checks about 15.

.. list-table:: Table 2. Runs of release 1.5
   :header-rows: 1
   :widths: 8 40 52

   * - Run
     - Change
     - What it decided
   * - T42
     - the slice from the mended RTL, with release 1.4's outline, pins and spare flow; the bank rebuilt; the top with the shift round's 20 ps hold margin (commit dcc3f08)
     - the slice met the flow's own slack (+62.3 ps setup at SS, +14.2 ps hold at FF) with 25 spare groups (27 before) and a clock tree of 89 buffers (123 before); the bank's DEF equal to L22's byte for byte; the top's func round ended at -70.7 ps setup at SS ("Unable to repair all setup violations")
   * - L24
     - whole sign-off with --record, started before the benches were reworked
     - stopped in the top's run: the slice's run failed bench, coverage, mutants and gatesim, as the benches of release 1.4 expect the guard (reissue, late and all_late: "accept of voq 498 in the word of cycle 2788 although no grant was eligible"); the bank passed
   * - L25
     - whole sign-off with --record of T42 with the reworked benches, then every own check
     - SIGNOFF PASS link_slice and counter_bank (29 passed each); ifi_top failed slack only: func SS -65.8 ps, tm_deq_ready into u_dequeue_queue.write_pointer_q[1] through the shift round's hold buffers (an HB1xp67 driving 20 loads, 146 ps); the own checks failed flat timing (func SS setup -36.6 ps, the same path) and the clock tree (fclk's mean at SS 6.1 ps early, fclk_out 9.3 ps late of the spine's target)
   * - T43
     - the top's shift and bypass rounds keep each port's func budget (the shift round had timed the TM inputs against 72 ps where func allows 600); the clock target's biases read on L25 (routed 2.7 to 9.4 ps, fclk_out 11.7 and 2.5 to 16.5 and 4.7 ps)
     - the func round's setup at SS +16.0 ps; on sign-off's extraction (parasitics alone) flat timing passed in every mode and corner and the clock tree passed (mean -0.6 and -2.0 ps, fclk_out +2.7 and -3.1 ps of the target at SS and FF)
   * - L26
     - the top's whole sign-off of T43 with --record and L25's partitions, then every own check
     - SIGNOFF PASS ifi_top (30 passed); every own check passed: flat worst setup +9.3 ps (func SS), hold +4.5 ps (shift FF), insertion delay at most 578.0 ps, skew at most 83.9 ps
   * - R11
     - release 1.5: clean make signoff of d046447 with --release beside the locked set
     - SIGNOFF PASS link_slice (30), counter_bank (30), ifi_top (31); record checks equal to L25 and L26; final DEFs equal to T42's and T43's; every own check passed

4 Weaknesses found
==================

- The slice answers a grant word in 4 cycles against the 9 that the rule
  counts in the round trip, so the top bench still passes with its round trip
  shortened by 6 or 7 cycles, and the tests catch only a fabric that moves
  grants earlier than that.
- Probe words of the slice bench (grants for timeslots that the slice has
  taken, and after rst_n on timeslots taken before it) carry requests of the
  pool without taking them out, so a request can take a new timeslot in the
  next word; the slice must refuse every probe word, and the bench checks
  that on its own.
- The simulator's seed does not reach either bench's generator; the top bench
  takes +seed, the slice bench has no such knob.

5 Release 1.5 against release 1.4
=================================

Release notes Table 4 gives every figure that moved. Why each moved:

- The slice's setup (+78.4 to +73.3 ps) and hold (+10.2 to +11.3 ps), its
  clock tree (89 buffers and 95 clock nets against 123 and 129, insertion at
  SS 22 ps shorter), its spare groups (25 against 27, the plan asks 24) and
  cells (21,838 against 21,847) come from a new placement of the slice
  without the guard's 11 flops; the spare flow placed 19 groups to cover
  every register within 20 um and 6 beside the logic most likely to change.
- The top's setup figure (+2.4 to +6.0 ps) is the same recovery path, the
  power-on release into the switch's PLL gate; its hold figure (+9.7 to +4.5
  ps) is bypass at FF into the PLL interface's synchronizer, repaired to the
  top's 15 ps on the flow's timer and read lower by sign-off.
- The flat hold (-1.1 to +4.5 ps) follows the shift round's 20 ps margin,
  and the flat setup (+4.8 to +9.3 ps) is the same recovery path.
- The top's hold buffers (2,260 to 2,479) are the shift round's larger margin
  (2,109 of them on the TM data inputs into the stations).
- The clock tree of the top: the slices' own trees are shorter, so the top's
  tree reaches the slices' clock pins later (slice 0 at 298.7 ps against
  261.7 at SS) and the bank's earlier (255.0 against 287.8), which raises
  the flat skew to 83.9 ps at SS between slice 0's latest register and the
  bank's earliest (limit 100 ps); why the bank's pin came earlier was not
  looked into. The insertion delays rose by 8 to 15 ps with the slices' pins.
  The top's clock nets fell to 181 with the tree's new shape.
- Power (139.98 to 139.62 mW) and IR drop moved with the slice's new layout
  and the top's cells.

6 Release run
=============

Run R11 cloned commit d046447 beside the locked set into an empty build
folder and ran make signoff with the release bars (SIGNOFF_FLAGS=--release, 4
layout threads, 12 sign-off cores), from 08:55 to 09:57 UTC. Synthesis and
layout rebuilt every level to final DEFs equal byte for byte to those of T42
and T43. The verdicts, from runs/excerpts/:

::

   SIGNOFF PASS link_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS counter_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ifi_top: 31 passed; not applicable: antenna, rebuilt, faults

Each record check read every figure equal to runs/signoff.csv (16 and 20 and
20 items). The own checks all passed: the four-state reset run on the RTL
and the final netlists (825 samples each), scan shift through 4, 4 and 24
chains, the clock tree in every mode at SS and FF, flat timing in every mode
and corner (worst setup +9.3 ps, func SS; worst hold +4.5 ps, shift FF), the
SLVT share, the IR drop summed over the levels, the floorplan checks and the
spare check of every level. make handoff and make model passed on its build
(GDS read-back passing at every level, the four Murphi runs passing). CI
(.ci/run, a clean clone of d046447 and an empty HOME) passed in 36 minutes
50 seconds, from 10:02 to 10:39 UTC.
