# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

<img src="doc/images/ifi_top.png" width="640" alt="ifi_top routed, partitions drawn as their abstracts, spare groups ringed">

The picture is the routed top level of release 1.4 (drawn by make pictures
from the layouts of runs L22 and L23, whose final DEFs the release run R10
rebuilt byte for byte), with the partitions drawn as their abstracts and the
spare cell groups ringed in white and numbered; [doc/images/](doc/images/)
holds each level's picture at 1,800 pixels and a close view of one spare group
of each level.

## Status

Release 1.4 is commit 3051e94. It mends five functional faults seen at the
ports of ifi_top (a moved reissue accepted twice, PLL register writes lost
after ref_rst_n, a cut cell misframing its plane after a power-on reset, the
PLL's dividers changed under a running loop, and a short power-on window that
stopped the core clock) and lays every level out again from the mended RTL
with release 1.3's outlines, pins and spare groups
([runs/r16_functional_mends.rst](runs/r16_functional_mends.rst)). A clean
clone of that commit with an empty build folder ran `make signoff` with the
release bars (run R10):

- SIGNOFF PASS link_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
- SIGNOFF PASS counter_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
- SIGNOFF PASS ifi_top: 31 passed; not applicable: antenna, rebuilt, faults
- every own check passing but flat timing (below); 69 minutes from 03:25 to 04:34 UTC on 2026-12-23,
  4 layout threads, 12 sign-off cores; make handoff and make model on its
  build: both passed (GDS read-back passing at every level)

[signoff/pending](signoff/pending) holds no row. The figures of
runs/signoff.csv that R10 compared with were written with --record by runs
L22 (the partitions, a clean build of 60d26ba) and L23 (the top, layout T40). CI
(.ci/run, a clean clone of 3051e94 and an empty HOME) was started at 04:32 UTC
and was still in the top's mutant run at 05:03, so its result at this release
is not recorded; it passed at 13283fa in 10 minutes 11 seconds.

Open in release 1.4: the flat check reads the hold of the TM data inputs in
shift mode at FF at -1.1 ps (tm3_cell_data[47] into station 3), so make
signoff ends with that own check failing. Commit dcc3f08, after the release,
repairs hold in the top's shift round to 20 ps; its layout T41 passes the flat
check in every mode and corner (worst hold +3.0 ps) and the clock-tree check,
but no sign-off has been run on it, and its figures differ from the record,
so a release run of HEAD awaits a new record run of the top.

Release 1.3 is commit 13283fa (run R9), release 1.2 commit b61bdd8 (run R5),
release 1.1 commit b3a5b75 (run R4) and release 1.0 commit cfbe165 (run R3);
each stays buildable from its own commit. [doc/release_notes.rst](doc/release_notes.rst) gives the releases.

Closed in release 1.4 (run R10): full-size RTL of every unit, frozen at
commit bc4bceb and changed since only for reasons from reports, review cases
and functional faults (doc/design_review.rst), PLANE_EN (release 1.2) and the
five mends of release 1.4, each with a test of the top bench that failed
before it; the Murphi models of the protocol and the bank pipeline; the
benches of every level with coverage and mutants; synthesis, placement, clock
trees, routing, GDS and the hand-off views of every level (make handoff); the
whole sign-off of every level with the release bars, the frozen check of each
against release 1.2's interface; spare groups in every level (2,268 cells, 1.1
to 2.0% of each level's cells, every register within 23 um of a whole group);
CLOCK_2S on every clock net (219 at the top, 129 in the slice, 97 in the
bank); fclk's mean arrival and fclk_out's offset within 5 ps of release 1.2's
at SS and FF; the own checks but one: insertion delay and skew flat across
both levels in every mode, scan shift through all 24 chains, the four-state
reset run on the RTL and the final netlists, the SLVT share, the floorplan
checks, the IR drop summed over the levels and the spare check of every level.

Open and weak:
- Flat timing: hold of the TM data inputs in shift at FF reads -1.1 ps on
  release 1.4's layout (above); every other mode and corner passes. HEAD's
  shift round (dcc3f08) mends it on layout T41, which is not signed off.
- The top's worst setup figure at sign-off is +2.4 ps (release 1.3: +25.8 ps):
  the recovery of the power-on release into the clock switch's PLL gate in
  func at SS (u_por_reset to u_pll_gate/SETN); the flat check reads it at
  +4.8 ps. The worst setup path in func at SS otherwise keeps 109.6 ps.
- Cases outside the documents that the benches keep as listed misses, run
  only on request (runs/r16_functional_mends.rst 3): +late_accepts (accepts
  that reach the fabric after its next grant word, where the slice accepts a
  moved reissue twice) and +held_old_cell (a cell held by the TM across a
  power-on reset until its slot is reused, which the repeated epoch cannot
  tell from the new cell). Interface 4 and integration notes Table 13 now
  rule both out.
- The moved-reissue guard refuses every second grant of a VOQ that the fabric
  grants exactly 16 timeslots ahead in consecutive words (8 cycles per cell
  for that VOQ); the benches' fabrics grant 20 ahead or more and keep 4.000.
- A ref_rst_n pulse wholly inside a switch's low time clears the PLL register
  copies only when the controller's ready falls, so a write between the
  clock's return and that fall is lost; a runt power-on pulse that clears
  u_por_reset but not u_ref_catch was not analysed.
- The clock target's estimate biases moved with the mended RTL (correction
  -3.7 to +0.6 ps, routed bias 9.3 to 2.7 ps), measured on run L22 and set
  for release 1.4; their cause was not found.
- No metal-only change has been made on the spares yet; the procedure of
  integration notes 10.4 is untried.
- The frozen check reads its start as a netlist and stops on a start without
  cells, so each interface DEF in signoff/start/ keeps the level's fixed
  macros besides die area, rows, tracks and pins.
- The equivalence checker was run on release 1.4 only in CI, on the placed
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
- Mutants survive at every level, none with a proof: at the top 25 (all) and
  90, 104, 106 and 109 (control), in the slice 14 and 93, in the bank 92 and
  97 (run R10). The mutants are drawn from the RTL, so the mended RTL drew
  104 (the slice's timeslot table read, seen from the top) and 106 (the PLL
  controller's parked condition) anew; they have no better test yet. The
  others are listed with their reasons in runs/r11_closure_release.rst.
- With a plane disabled, the requests and late cells that its slice holds
  wait for that plane's grants or for rst_n (doc/integration.rst 9).
- The top's Liberty view holds only refclk arcs, since the core clock starts at
  the PLL inside the block (doc/integration.rst 1).

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Every figure of release 1.4 comes from run R10 (commit 3051e94);
the last column keeps release 1.3's figure (run R9, commit 13283fa) where it
differs.

| Target | Limit | Measured, 1.4 | Run | 1.3 (R9), where it differs |
|---|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | R10 | |
| Three planes enabled, top bench | 4.0 cycles per cell max, worst enabled slice | 4.000 | R10 | |
| Single VOQ beside four others of its memory bank, top bench single_voq | 4.18246 cycles per cell max, worst slice (specification 2.1, the cost of review case S4) | 4.18246 | R10 | |
| Grant to updated eligibility, top bench | 11 cycles | 8 | R10 | |
| Grant to accept at the TX port, slice bench | 9 cycles | 4 | R10 | |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 (fixed_banks 3.878, specification 2.1) | R10 | |
| Setup, SS, every mode | 0 ps min | bank +41.6, slice +78.4, top +2.4 (the power-on release's recovery into the switch) | R10 | slice +68.5, top +25.8 |
| Hold, every mode and corner | 0 ps min | bank +10.9, slice +10.2, top +9.7 | R10 | slice +9.7, top +11.6 |
| Static IR drop, partitions | 0.4% per rail | bank 0.15% VDD, 0.15% VSS; slice 0.25% VDD, 0.24% VSS | R10 | slice 0.23% VDD |
| Static IR drop, top | 1.6% per rail | VDD 1.33%, VSS 1.17%, VDDA_PLL 0.98% | R10 | VDD 1.39% |
| Static IR drop, summed over levels | 2% per rail | VDD 1.58%, VSS 1.41%, VDDA_PLL 0.98% | R10 (ir_sum) | VDD 1.62% |
| Power, sustained workload, TT | no limit (reported) | 139.98 mW (top cells and PLL 12.92, bank 17.74, 4 x slice 27.33) | R10 | 140.74 mW |
| Outline | 18,700 / 11,800 / 116,600 um2 | slice 18,372, bank 11,741, top 110,422 um2 (release 1.2's, frozen check) | R10 | |
| Pins, pin order, ports | release 1.2's | unchanged at every level (frozen check against signoff/start/) | R10 | |
| Utilization, slice / bank | 52% / 54% | 52.7% / 54.1% with spares (floorplan checks) | R10 | |
| Insertion delay, PLL to every sink, flat, SS | 590 ps | func 479.9, bypass 535.5, shift 563.1 | R10 | func 486.3, bypass 558.0, shift 578.1 |
| Skew, flat, SS and FF | 100 ps | 46.8 to 50.1 ps | R10 | 43.8 to 71.3 ps |
| fclk mean arrival, flat, SS / FF | release 1.2's (449.5 / 267.8 ps) within 5 ps | 450.8 / 266.2 ps | R10 | 452.5 / 268.9 ps |
| fclk_out after the mean, SS / FF | release 1.2's (21.8 / 8.8 ps) within 5 ps | 21.1 / 5.2 ps | R10 | 20.1 / 4.7 ps |
| Flat timing across both levels, SS, TT, FF | 0 ps min | setup +4.8 ps (func SS, the power-on release into the switch); hold -1.1 ps (shift FF, TM data into station 3): missed, open | R10 | setup +20.1 ps, hold +8.5 ps |
| Four-state reset run | no unknown control output | RTL and final netlists: pass (825 samples each) | R10 | 826 samples |
| Scan shift through every chain | all chains | 24 of 24 at the top, 4 of 4 in each partition | R10 | |
| SLVT share | 32% max | 0.00% (1 cell, fclk_out's port buffer) | R10 | 2 cells |
| Spare groups, whole | at least 24 / 24 / 20 (slice / bank / top) | 27 / 26 / 28 | R10 (spare check) | 28 / 26 / 29 |
| Spare share of cells | 1 to 2% | slice 1.73%, bank 1.13%, top 1.95% | R10 | slice 1.80%, top 1.96% |
| Register to the nearest whole group | 30 um max | slice 21.6, bank 21.7, top 22.1 um | R10 | slice 21.0, top 22.0 um |
| Clock nets on CLOCK_2S | every clock net | slice 129 of 129, bank 97 of 97, top 219 of 219 | R10 | top 316 of 316 |
| Cells, as placed | each level under its ceiling | 139,763 (top 20,054, bank 32,321, 4 x slice 21,847), spares 2,268 of them (scripts/cell_groups.py) | R10 | 140,215 |
| Hold buffers, top / all levels | at most 4,000 / 8,000 | 2,260 / 4,294 | R10 | 2,341 / 4,279 |
| Repair buffers, top | at most 4,000 | 656 (all levels 5,610) | R10 | 657 (all levels 5,767) |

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
