# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

<img src="doc/images/ifi_top.png" width="640" alt="ifi_top routed, partitions drawn as their abstracts, spare groups ringed">

The picture is the routed top level of release 1.3 (drawn from run R6's
build, whose sign-off figures R9 equals; drawn again on R9's build on this
machine the files differ, and the two were not compared as images), with the
partitions drawn as their abstracts and the spare cell groups ringed in white
and numbered (make pictures); [doc/images/](doc/images/) holds each level's
picture at 1,800 pixels and a close view of one spare group of each level.

## Status

Release 1.3 is commit 13283fa: a new layout of every level from release 1.2's
RTL and function, with the same outlines and pins, spare cell groups in every
level for later metal-only changes, every clock net on a rule of double
spacing (CLOCK_2S), and the top's clock tree built to the clock arrival that
the chip's spine is built to (specification 9, integration notes 10,
[runs/r15_spare_base.rst](runs/r15_spare_base.rst)). A clean clone of that
commit with an empty build folder ran `make signoff` with the release bars
(run R9): it rebuilt every level to GDS, ran the whole sign-off of each level
and then every own check:

- SIGNOFF PASS link_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
- SIGNOFF PASS counter_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
- SIGNOFF PASS ifi_top: 31 passed; not applicable: antenna, rebuilt, faults
- every own check passing (35 minutes from 14:10 to 14:45 UTC on
  2026-12-22, 4 layout threads, 12 sign-off cores); make handoff built every
  view on its build and make model passed beside it

[signoff/pending](signoff/pending) holds no row. The figures of
runs/signoff.csv that R9 compared with were written with --record by run
L20, the whole sign-off of each level on a clean build of commit 0983a2d; R9's
record check found its figures equal to them. A first release run there (R6)
asked for --record with the release bars, which the sign-off command refuses.
A first run of the release commit (R7) ended with status 0 on the former build
machine, which was replaced before its logs were kept; R8 repeated it on this
machine from a clone with no locked set beside it, so its lock check was not
applicable, and R9 is the release run. The commits after 13283fa add the
records, the documents and the excerpts of R9. CI (.ci/run, a clean clone and
an empty HOME) passed at 13283fa in 10 minutes 11 seconds on this machine, and at ba59e84,
the flow of the release, in 17 minutes 33 seconds on the former one.

Release 1.2 is commit b61bdd8 (run R5), release 1.1 commit b3a5b75 (run R4)
and release 1.0 commit cfbe165 (run R3); each stays buildable from its own
commit. [doc/release_notes.rst](doc/release_notes.rst) gives the releases.

Closed: full-size RTL of every unit, frozen at commit bc4bceb and changed since
only for reasons from reports and review cases (doc/design_review.rst, Tables 1
and 4) and by PLANE_EN in release 1.2 (Table 5), now folded into rtl/ and tb/;
the Murphi models of the protocol and the bank pipeline; the benches of every
level with coverage and mutants; synthesis, placement, clock trees, routing,
GDS and the hand-off views of every level (make handoff); the whole sign-off of
every level with the release bars, the frozen check of each against release
1.2's interface; spare groups in every level (2,338 cells, 1.1 to 2.0% of each
level's cells, every register within 22 um of a whole group), checked by
make spare-check-LEVEL on every level; CLOCK_2S on every clock net (316 at
the top, 129 in the slice, 97 in the bank);
fclk's mean arrival and fclk_out's offset within 5 ps of release 1.2's at SS
and FF; the own checks: insertion delay and skew flat across both levels in
every mode, flat timing in every mode at SS, TT and FF, scan shift through all
24 chains, the four-state reset run on the RTL and the final netlists, the
SLVT share, the floorplan checks, the IR drop summed over the levels and the
spare check of every level.

Open and weak:
- Figures that moved against release 1.2, each within its limit
  (runs/r15_spare_base.rst 6): the slice's setup +68.5 ps against +84.2 ps
  (a TM data input whose port wire is longer in the new placement; the same
  kind of path bound release 1.2); hold at the slice +9.7 ps (+11.3), at the bank
  +10.9 ps (+12.0) and at the top +11.6 ps (+11.9); insertion delay in bypass
  558.0 ps (539.8) and shift 578.1 ps (568.8), 11.9 ps under the 590 ps
  limit: in bypass the refclk domain's own tree (the PLL controller, the reset
  synchronizer and the two spare flops beside them) is the latest, 19 ps
  later than without the clock rule (layouts N1: 538.8 ps); skew in bypass
  71.3 ps (59.7); flat hold +8.5 ps (+9.2) at a TM data input of station 3 in
  shift at FF; fclk_out's offset at FF 4.7 ps against 8.8, 0.9 ps inside the
  5 ps tolerance.
- The summed IR drop on VDD is 1.62% against 1.57% (the top's own 1.39%
  against 1.28%, at a clock buffer of the north-west stations); VSS fell to
  1.41% from 1.74%. Power is 140.74 mW against 140.98 mW.
- The clock target is set by estimates whose biases were measured on the
  trial layouts (specification 9.4); a layout that moves far from them can
  miss it, and make clock-tree then fails.
- No metal-only change has been made on the spares yet; the procedure of
  integration notes 10.4 is untried.
- The frozen check reads its start as a netlist and stops on a start without
  cells, so each interface DEF in signoff/start/ keeps the level's fixed
  macros besides die area, rows, tracks and pins.
- The equivalence checker was run on release 1.3 only in CI, on the placed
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
  makes 3.878 updates per cycle where it made 4.0.
- Four mutants survive the top's benches and eight over the three levels, each
  listed with its reason in runs/r11_closure_release.rst; none has a proof.
- With a plane disabled, the requests and late cells that its slice holds
  wait for that plane's grants or for rst_n (doc/integration.rst 9).
- The top's Liberty view holds only refclk arcs, since the core clock starts at
  the PLL inside the block (doc/integration.rst 1).

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Every figure of release 1.3 comes from run R9 (commit 13283fa);
the last column keeps release 1.2's figure (run R5, commit b61bdd8) where it
differs.

| Target | Limit | Measured, 1.3 | Run | 1.2 (R5), where it differs |
|---|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | R9 | |
| Three planes enabled, top bench | 4.0 cycles per cell max, worst enabled slice | 4.000 | R9 | |
| Grant to updated eligibility, top bench | 11 cycles | 8 | R9 | |
| Grant to accept at the TX port, slice bench | 9 cycles | 4 | R9 | |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 (fixed_banks 3.878, specification 2.1) | R9 | |
| Setup, SS, every mode | 0 ps min | bank +41.6, slice +68.5, top +25.8 | R9 | bank +34.6, slice +84.2, top +12.6 |
| Hold, every mode and corner | 0 ps min | bank +10.9, slice +9.7, top +11.6 | R9 | bank +12.0, slice +11.3, top +11.9 |
| Static IR drop, partitions | 0.4% per rail | bank 0.15% VDD, 0.15% VSS; slice 0.23% VDD, 0.24% VSS | R9 | bank 0.18% VDD, 0.18% VSS; slice 0.29% VDD, 0.34% VSS |
| Static IR drop, top | 1.6% per rail | VDD 1.39%, VSS 1.17%, VDDA_PLL 0.98% | R9 | VDD 1.28%, VSS 1.40%, VDDA_PLL 0.98% |
| Static IR drop, summed over levels | 2% per rail | VDD 1.62%, VSS 1.41%, VDDA_PLL 0.98% | R9 (ir_sum) | VDD 1.57%, VSS 1.74%, VDDA_PLL 0.98% |
| Power, sustained workload, TT | no limit (reported) | 140.74 mW (top cells and PLL 12.98, bank 17.74, 4 x slice 27.50) | R9 | 140.98 mW |
| Outline | 18,700 / 11,800 / 116,600 um2 | slice 18,372, bank 11,741, top 110,422 um2 (release 1.2's, frozen check) | R9 | |
| Pins, pin order, ports | release 1.2's | unchanged at every level (frozen check against signoff/start/) | R9 | |
| Utilization, slice / bank | 52% / 54% | 52.7% / 54.1% with spares, 52.5% / 53.8% without (floorplan checks) | R9 | 52.5% / 53.8% |
| Insertion delay, PLL to every sink, flat, SS | 590 ps | func 486.3, bypass 558.0, shift 578.1 | R9 | func 480.9, bypass 539.8, shift 568.8 |
| Skew, flat, SS and FF | 100 ps | 43.8 to 71.3 ps | R9 | 47.9 to 59.7 ps |
| fclk mean arrival, flat, SS / FF | release 1.2's within 5 ps | 452.5 / 268.9 ps | R9 | 449.5 / 267.8 ps |
| fclk_out after the mean, SS / FF | release 1.2's within 5 ps | 20.1 / 4.7 ps | R9 | 21.8 / 8.8 ps |
| Flat timing across both levels, SS, TT, FF | 0 ps min | setup +20.1 ps (func SS, inside the bank), hold +8.5 ps (shift FF, TM data into station 3) | R9 | setup +14.0 ps, hold +9.2 ps |
| Four-state reset run | no unknown control output | RTL and final netlists: pass (826 samples each) | R9 | |
| Scan shift through every chain | all chains | 24 of 24 at the top, 4 of 4 in each partition | R9 | |
| SLVT share | 32% max | 0.00% (2 cells, the top's root gates) | R9 | 0% |
| Spare groups, whole | at least 24 / 24 / 20 (slice / bank / top) | 28 / 26 / 29 | R9 (spare check) | none |
| Spare share of cells | 1 to 2% | slice 1.80%, bank 1.13%, top 1.96% | R9 | |
| Register to the nearest whole group | 30 um max | slice 21.0, bank 21.7, top 22.0 um | R9 | |
| Clock nets on CLOCK_2S | every clock net | slice 129 of 129, bank 97 of 97, top 316 of 316; coupling 11 to 13% lower than without the rule (N1) | R9 | tree builder's rule on 5, 2 and 82 nets |
| Cells, as placed | each level under its ceiling | 140,215 (top 20,686, bank 32,321, 4 x slice 21,802), spares 2,338 of them (scripts/cell_groups.py) | R9 | 137,422 |
| Hold buffers, top / all levels | at most 4,000 / 8,000 | 2,341 / 4,279 | R9 | 2,288 / 4,222 |
| Repair buffers, top | at most 4,000 | 657 (all levels 5,767) | R9 | 594 (all levels 5,806) |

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
