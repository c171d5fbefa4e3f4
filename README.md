# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

![ifi_top routed, partitions drawn as their abstracts](doc/images/ifi_top.png)

The picture is the routed top level of the release layout T18, with the
partitions drawn as their abstracts (make doc/images/ifi_top.png);
[doc/images/](doc/images/) holds each partition's own picture.

## Status

Release 1.0 is commit 0342c4e. A clean clone of commit 5fa92e4 with an empty
build folder ran `make signoff` with the release bars (run R1): it rebuilt every
level to GDS, ran the whole sign-off of each level and the own checks. The
slice and the bank gave SIGNOFF PASS; the top failed only its gate-level check,
because its bench judged the ports before reset had acted. Commit 0342c4e fixes
the bench alone, and run R2 repeated the top's whole sign-off with the release
bars on R1's build, beside R1's partition runs
([runs/r11_closure_release.rst](runs/r11_closure_release.rst)):

| Level | Run | Commit | Verdict |
|---|---|---|---|
| link_slice | R1 (clean make signoff) | 5fa92e4 | SIGNOFF PASS, 29 checks, --release |
| counter_bank | R1 (clean make signoff) | 5fa92e4 | SIGNOFF PASS, 29 checks, --release |
| ifi_top | R1 (clean make signoff) | 5fa92e4 | gatesim failed 24 of 24 (the bench judged the ports before reset had acted); stopped during drc |
| ifi_top | R2 (R1's build) | 0342c4e | SIGNOFF PASS, 30 checks, --release |

[signoff/pending](signoff/pending) holds no row. Two own checks of the release
build miss and are open: the insertion delay in bypass and shift at SS (601.0
and 614.8 ps against 590), and the four-state reset run on the final netlists
(scan_out[1:0] unknown after reset). CI (.ci/run, a clean clone and an empty
HOME) passed at commit 6969356 in 15 minutes 23 seconds, and at 5fa92e4 in 19
minutes 44 seconds beside the release run.

Closed: full-size RTL of every unit, frozen at commit bc4bceb and changed since
only for reasons from reports and review cases (doc/design_review.rst, Tables 1
and 4); the review cases S4 to S6 with their runs; the Murphi models of the
protocol and the bank pipeline, with the enqueue's yield; the benches of every
level with coverage and mutants; synthesis, placement, clock trees, routing, GDS
and the hand-off views of every level (make handoff, doc/integration.rst); the
whole sign-off of every level; the own checks on the final netlists: insertion
delay and skew flat across both levels in every mode, the clock switch's flops
from their own sources, flat timing in every mode at SS, TT and FF, scan shift
through all 24 chains, the four-state reset run on the RTL, the SLVT share, the
floorplan checks of every level and the IR drop summed over the levels.

Open and weak:
- The top's thinnest path is the power-on clear's release into the clock
  switch's falling-edge flops, a half-cycle recovery check: +1.2 ps at SS in func
  (R1). The synchronizer is clocked at the end of the core tree (500 ps) and the
  switch at the PLL's output, so the margin rests on the tree. Clocking that
  synchronizer at the root, as the switch's own flops are, is the fix; it was
  not built.
- The top's trunk reaches the partitions' clock pins in 311 to 333 ps at SS on
  the release layouts, against 263 to 304 ps on T12 and the 306 ps share of
  specification Table 8, which puts bypass and shift over 590 ps. Its cause was
  not analysed.
- Sign-off reads setup at every output port about 39 ps better than flat timing
  does (it takes the reference register's late arrival with no common-path
  credit), so outputs are judged by the flat check.
- Review case S4 is fixed at a cost stated in specification 2.1: fixed_banks
  makes 3.878 updates per cycle where it made 4.0, and a line-rate VOQ loses one
  round trip plus eight cycles per waiting VOQ when other VOQs of its memory bank
  become eligible. The top bench's single_voq run meets that bound with no
  margin (52 of 52 timeslots, 4.18246 cycles per cell).
- Eight mutants survive the benches (R1, R2), each listed with its reason in
  runs/r11_closure_release.rst; none has a proof.
- fclk_out leaves the top about 33 ps after the registers' mean arrival at SS,
  which the spine must allow for (doc/integration.rst 3.2, layout T12). The
  integration notes' clock, port and power tables give layout T12's figures.
- About half of the hold buffers on the TM data inputs are beyond need, because
  the later hold rounds pad endpoints that already meet hold
  (specification 2.6).
- The top's Liberty view holds only refclk arcs, since the core clock starts at
  the PLL inside the block (doc/integration.rst 1).
- The top's power row in runs/signoff.csv is run L9's (142.059 mW): the record
  run on the release build had no partition runs beside it.

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. The figures come from runs R1 (commit 5fa92e4) and R2 (commit
0342c4e) on one build, the release layouts T18, as each row names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | R2 bench |
| Grant to updated eligibility, top bench | 11 cycles | 8 | R2 bench |
| Grant to accept at the TX port, slice bench | 9 cycles | 4 | R1 |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 (fixed_banks 3.878, specification 2.1) | R1 |
| Setup, SS, every mode | 0 ps min | bank +21.1, slice +39.5, top +1.2 (func, the power-on clear into the clock switch) | R1, R2 |
| Hold, every mode and corner | 0 ps min | bank +10.7, slice +11.5, top +14.4 | R1, R2 |
| Static IR drop, partitions | 0.4% per rail | bank 0.14%, slice 0.24% | R1 |
| Static IR drop, top | 1.6% per rail | VDD 1.23%, VSS 1.21%, VDDA_PLL 0.98% | R2 |
| Static IR drop, summed over levels | 2% per rail | VDD 1.48%, VSS 1.44%, VDDA_PLL 0.98% | R1, R2 (ir_sum) |
| Outline | 18,700 / 11,800 / 116,600 um2 | slice 18,372, bank 11,741, top 110,422 um2 | R1, R2 |
| Utilization, slice / bank | 52% / 54% | 52.9% / 54.5% | R1 |
| Insertion delay, PLL to every sink, flat, SS | 590 ps | func 521.2; **bypass 601.0 and shift 614.8 (missed)** | R1 |
| Skew, flat, SS and FF | 100 ps | 45.8 to 63.2 ps | R1 |
| Flat timing across both levels, SS, TT, FF | 0 ps min | setup +1.2 ps (func SS, power-on clear into the clock switch), hold +10.7 ps (FF) | R1 |
| Four-state reset run | no unknown control output | RTL: pass (826 samples); **final netlists: scan_out[1:0] unknown (missed)** | R1 |
| Scan shift through every chain | all chains | 24 of 24 at the top, 4 of 4 in each partition | R1 |
| SLVT share | 32% max | 0% | R1 |
| Cells, as placed | about 110,000 | 151,937 (top 31,503, bank 32,890, 4 x slice 21,886), of which 12,441 hold, 11,786 repair, 9,802 port and 757 clock buffers; 116,216 as synthesized (specification 2.6, scripts/cell_groups.py) | T18 (R1) |

## Release 1.0

Release 1.0 is commit 0342c4e: the top signed off with the release bars in run
R2, the partitions in run R1 on commit 5fa92e4, whose partition sources are
those of 0342c4e, with the own checks and the Murphi models of R1 and the
hand-off views of make handoff on the same build.
[doc/release_notes.rst](doc/release_notes.rst) lists the deliverables by path
and what stays listed. The targets table above holds the release runs' figures.

## Use

    make ci        # the test command: quick sign-off checks with coverage and
                   # mutants, synthesis, placement of the link slice,
                   # equivalence, early checks, floorplan check
    make model     # Murphi models of the protocol and the bank pipeline
    make handoff   # GDS, abstracts, timing views, netlists and SPEF of every level
    make signoff   # every level to GDS, the whole sign-off, the own checks

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
build/ may be a link to a cache folder; make rebuilds every result from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking and models
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, outcomes where requests meet
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
