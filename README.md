# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

<img src="doc/images/ifi_top.png" width="640" alt="ifi_top routed, partitions drawn as their abstracts, spare groups ringed">

The picture is the routed top level of release 1.6 (drawn by make pictures
from the layouts of runs T44, the link slice, and T46, the top, with release
1.5's counter bank), with the partitions drawn as their abstracts and the
spare cell groups ringed in white and numbered; [doc/images/](doc/images/)
holds each level's picture at 1,800 pixels and a close view of one spare group
of each level.

## Status

Release 1.6 is commit 3092a30. The link slice loads its timeslot table's entry
register only in the cycle after a read of the table, so every control output
is known from the first open cycle in four-state simulation whatever the cycle
of the first grant word after a release. The four-state reset run drives
grant words on every plane from the release and samples from the first open
cycle. The link slice and the top are laid out again, the top's clock target
measured on the new slice
([runs/r18_table_read.rst](runs/r18_table_read.rst)). A clean
clone of that commit with an empty build folder ran `make signoff` with the
release bars (run R12):

- SIGNOFF PASS link_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
- SIGNOFF PASS counter_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
- SIGNOFF PASS ifi_top: 31 passed; not applicable: antenna, rebuilt, faults
- every own check passing, flat timing included; 18:26 to 19:20 UTC on
  2026-12-23, 4 layout threads, 12 sign-off cores; make handoff and make
  model on its build: both passed (GDS read-back passing at every level)

[signoff/pending](signoff/pending) holds no row. The figures of
runs/signoff.csv that R12 compared with were written with --record by runs
L27 (the partitions, layout T44 and the bank of release 1.5) and L28 (the
top, layout T46); R12's record checks read every figure equal to them, and
its final DEFs are byte for byte those of T44, release 1.5's bank and T46.
CI (.ci/run, a clean clone of 3092a30 and an empty HOME) passed in
38 minutes 39 seconds, from 18:26 to 19:05 UTC, beside R12.

Release 1.5 is commit d046447 (run R11), release 1.4 commit 3051e94 (run R10),
release 1.3 commit 13283fa (run R9), release 1.2 commit b61bdd8 (run R5),
release 1.1 commit b3a5b75 (run R4) and release 1.0 commit cfbe165 (run R3);
each stays buildable from its own commit.
[doc/release_notes.rst](doc/release_notes.rst) gives the releases.


Closed in release 1.6 (runs L27 and L28): full-size RTL of every unit, frozen at
commit bc4bceb and changed since only for reasons from reports, review cases
and functional faults (doc/design_review.rst), with a test of a bench that
failed before each change; the Murphi models of the protocol and the bank
pipeline; the benches of every level with coverage and mutants; synthesis,
placement, clock trees, routing, GDS and the hand-off views of every level
(make handoff); the whole sign-off of every level with the release bars, the
frozen check of each against release 1.2's interface; spare groups in every
level (2,324 cells, 1.1 to 1.9% of each level's cells, every register
within 24 um of a whole group); CLOCK_2S on every clock net; fclk's mean
arrival and fclk_out's offset within 5 ps of release 1.2's at SS and FF; every
own check: insertion delay and skew flat across both levels in every mode,
flat timing in every mode and corner, scan shift through all 24 chains, the
four-state reset run on the RTL and the final netlists, the SLVT share, the
floorplan checks, the IR drop summed over the levels and the spare check of
every level.

Open and weak:
- Cases outside the documents that the benches keep as listed misses, run
  only on request: +early_moves (ifi_tb reissue: the fabric gives grants a new
  timeslot before the round trip that interface 4 asks for, and the slice
  accepts some twice, since no slice can tell such a move from a new grant)
  and +held_old_cell (ifi_tb core_reset: a cell held by the TM across a
  power-on reset until its slot is reused, which the repeated epoch cannot
  tell from the new cell; integration notes Table 13 rules it out).
- The benches count the slice's 9-cycle accept time in the fabric's round
  trip, and the slice answers in 4, so the top bench still passes with a
  round trip 6 or 7 cycles short.
- A ref_rst_n pulse wholly inside a switch's low time clears the PLL register
  copies only when the controller's ready falls, so a write between the
  clock's return and that fall is lost; a runt power-on pulse that clears
  u_por_reset but not u_ref_catch was not analysed.
- The clock target rests on a correction and biases measured at sign-off's
  extraction on layout T45 (tree estimate -2.9 ps, routed 8.7 ps, fclk_out
  12.0 and 3.8 ps); they move with each new slice, and their cause was not
  found. The SS mean is aimed 2.9 ps above release 1.2's so that the FF mean,
  which falls further, stays within its 5 ps (settings of the top). The flat
  skew is 75.5 ps at SS (limit 100, 50.1 in release 1.4), the bank's clock
  pin earlier than the slices'; not looked into.
- No metal-only change has been made on the spares yet; the procedure of
  integration notes 10.4 is untried.
- The frozen check reads its start as a netlist and stops on a start without
  cells, so each interface DEF in signoff/start/ keeps the level's fixed
  macros besides die area, rows, tracks and pins.
- The equivalence checker was run on release 1.6 only in CI, on the placed
  link slice; the top's own job gave no verdict on release 1.2
  ([tools/README.rst](tools/README.rst)). Sign-off's equiv and rtl checks
  prove every level.
- Sign-off reads a partition's FF hold about 2.3 ps below the flow's own timer
  on the same layout; the margins allow 2 ps for it.
- Crosstalk is not analysed, and the router's cures against it are off
  ([tools/README.rst](tools/README.rst)); no limit of the specification reads
  it.
- Sign-off reads setup at every output port about 39 ps better than flat timing
  does, so outputs are judged by the flat check.
- Review case S4 is fixed at a cost stated in specification 2.1: fixed_banks
  makes 3.878 updates per cycle where it made 4.0, and in the top bench's
  single_voq window the worst slice takes 4.18246 cycles per cell (Targets).
- Mutants survive at every level, none with a proof: at the top 25 (all) and 90, 104, 106 and 109 (control), in the slice 14 and 93, in the bank 92 and 97 (runs L27 and L28).
  104 (the slice's timeslot table read, seen from the top) and 106 (the PLL
  controller's parked condition) have no better test yet; the others are
  listed with their reasons in runs/r11_closure_release.rst.
- With a plane disabled, the requests and late cells that its slice holds
  wait for that plane's grants or for rst_n (doc/integration.rst 9).
- The top's Liberty view holds only refclk arcs, since the core clock starts at
  the PLL inside the block (doc/integration.rst 1).

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Every figure of release 1.6 comes from run L27 (the partitions'
sign-off on layout T44 and release 1.5's bank) or run L28 (the top's sign-off
on layout T46 and the own checks), each equal in the release run R12 of
commit 3092a30; the last column keeps release 1.5's figure
(run R11, commit d046447) where it differs.

| Target | Limit | Measured, 1.6 | Run | 1.5 (R11), where it differs |
|---|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | L28 | |
| Three planes enabled, top bench | 4.0 cycles per cell max, worst enabled slice | 4.000 | L28 | |
| Single VOQ beside four others of its memory bank, top bench single_voq | 4.18246 cycles per cell max, worst slice (specification 2.1, the cost of review case S4) | 4.18246 | L28 | |
| One VOQ granted 16 ahead in every word on all four planes, top bench reissue | 4.0 cycles per cell max, worst slice | 4.000 | L28 | |
| Grant to updated eligibility, top bench | 11 cycles | 8 | L28 | |
| Grant to accept at the TX port, slice bench | 9 cycles | 4 | L27 | |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 (fixed_banks 3.878, specification 2.1) | L27 | |
| Setup, SS, every mode | 0 ps min | bank +41.6, slice +81.2, top +34.9 (the power-on release's recovery into the switch) | L27, L28 | slice +73.3, top +6.0 |
| Hold, every mode and corner | 0 ps min | bank +10.9, slice +10.5, top +17.2 (bypass FF, ref_rst_n's catch flop into its synchronizer) | L27, L28 | slice +11.3, top +4.5 |
| Static IR drop, partitions | 0.4% per rail | bank 0.15% VDD, 0.15% VSS; slice 0.24% VDD, 0.24% VSS | L27 | slice 0.26% VDD |
| Static IR drop, top | 1.6% per rail | VDD 1.20%, VSS 1.19%, VDDA_PLL 0.98% | L28 | VDD 1.26%, VSS 1.20% |
| Static IR drop, summed over levels | 2% per rail | VDD 1.44%, VSS 1.43%, VDDA_PLL 0.98% | L28 (ir_sum) | VDD 1.52%, VSS 1.44% |
| Power, sustained workload, TT | no limit (reported) | 139.38 mW (top cells and PLL 12.86, bank 17.74, 4 x slice 27.20) | L27, L28 | 139.62 mW |
| Outline | 18,700 / 11,800 / 116,600 um2 | slice 18,372, bank 11,741, top 110,422 um2 (release 1.2's, frozen check) | L27, L28 | |
| Pins, pin order, ports | release 1.2's | unchanged at every level (frozen check against signoff/start/) | L27, L28 | |
| Utilization, slice / bank | 52% / 54% | 52.7% / 54.1% with spares (floorplan checks) | L28 | |
| Insertion delay, PLL to every sink, flat, SS | 590 ps | func 488.5, bypass 543.6, shift 571.1 | L28 | func 490.5, bypass 543.7, shift 578.0 |
| Skew, flat, SS and FF | 100 ps | 62.7 to 75.5 ps | L28 | 69.3 to 83.9 ps |
| fclk mean arrival, flat, SS / FF | release 1.2's (449.5 / 267.8 ps) within 5 ps | 452.1 / 265.2 ps | L28 | 448.9 / 265.8 ps |
| fclk_out after the mean, SS / FF | release 1.2's (21.8 / 8.8 ps) within 5 ps | 21.0 / 10.6 ps | L28 | 24.5 / 5.7 ps |
| Flat timing across both levels, SS, TT, FF | 0 ps min | setup +20.1 ps (func SS, inside the bank); hold +12.3 ps (FF in every mode, the bank into its register file) | L28 | setup +9.3 ps, hold +4.5 ps |
| Four-state reset run | no unknown control output | RTL and final netlists: pass (826 samples each, grant words on every plane from the release, sampled from the first open cycle); release 1.5's RTL fails it, its final netlists pass it (runs/r18_table_read.rst 2) | L28 | 825 samples, idle inputs, from 138 cycles after the release |
| Scan shift through every chain | all chains | 24 of 24 at the top, 4 of 4 in each partition | L28 | |
| SLVT share | 32% max | 0.00% at the top (1 cell: fclk_out's port buffer), 0.00% over all levels | L28 | 2 cells |
| Spare groups, whole | at least 24 / 24 / 20 (slice / bank / top) | 28 / 26 / 28 | L28 (spare check) | 25 / 26 / 28 |
| Spare share of cells | 1 to 2% | slice 1.78%, bank 1.13%, top 1.92% | L28 | slice 1.60%, top 1.94% |
| Register to the nearest whole group | 30 um max | slice 22.2, bank 21.7, top 23.3 um | L28 | slice 22.5, top 22.1 um |
| Clock nets on CLOCK_2S | every clock net | slice 126 of 126, bank 97 of 97, top 198 (197 of them typed clock; the flow's log) | T44, T46 | slice 95, top 181 |
| Cells, as placed | each level under its ceiling | 140,690 (top 20,417, bank 32,321, 4 x slice 21,988), spares 2,324 of them (scripts/cell_groups.py) | T44, T46 | 139,892 |
| Hold buffers, top / all levels | at most 4,000 / 8,000 | 2,639 / 5,389 | T46 | 2,479 / 4,965 |
| Repair buffers, top | at most 4,000 | 659 (all levels 5,921) | T46 | 632 (all levels 5,814) |

## Use

    make ci        # the test command: quick sign-off checks with coverage and
                   # mutants of every level, synthesis, placement of the link
                   # slice, equivalence, early checks, floorplan check
    make model     # Murphi models of the protocol and the bank pipeline
    make handoff   # GDS, abstracts, timing views, netlists and SPEF of every
                   # level
    make signoff   # every level to GDS, the whole sign-off of each level,
                   # the own checks
    make pictures  # every level's picture with its spare groups, and a close
                   # view of one group

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
make model needs rumur, the Murphi model checker (the Debian package rumur).
A functional ECO (eco/eco.mk, outside make signoff) needs patch and the z3
solver. build/ may be a link to a cache folder; make rebuilds every result
from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking and models
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, outcomes where requests meet
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
