# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

![ifi_top routed, partitions drawn as their abstracts](doc/images/ifi_top.png)

The picture is the routed top level of the release layouts T19, with the
partitions drawn as their abstracts (make doc/images/ifi_top.png, from run R3's
build); [doc/images/](doc/images/) holds each partition's own picture.

## Status

Release 1.0 is commit cfbe165. A clean clone of that commit with an empty build
folder ran `make signoff` with the release bars (run R3): it rebuilt every level
to GDS (layouts T19), ran the whole sign-off of each level and then every own
check ([runs/r12_release_closure.rst](runs/r12_release_closure.rst)):

| Level | Run | Commit | Verdict |
|---|---|---|---|
| link_slice | R3 (clean make signoff) | cfbe165 | SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| counter_bank | R3 (clean make signoff) | cfbe165 | SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| ifi_top | R3 (clean make signoff) | cfbe165 | SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults |
| own checks | R3 | cfbe165 | PASS: all 13 own checks of make own-checks |

[signoff/pending](signoff/pending) holds no row. The figures in
runs/signoff.csv were written by the whole sign-off of each level on the same
layouts with --record (runs L12), since sign-off refuses --record with the
release bars. CI (.ci/run, a clean clone and an empty HOME) passed at commit
cfbe165 in 22 minutes 22 seconds, beside the release run, and at cd53120, which
changes documents and records only, in 16 minutes 9 seconds.

Closed: full-size RTL of every unit, frozen at commit bc4bceb and changed since
only for reasons from reports and review cases (doc/design_review.rst, Tables 1
and 4); the review cases S4 to S6 with their runs; the Murphi models of the
protocol and the bank pipeline, with the enqueue's yield; the benches of every
level with coverage and mutants; synthesis, placement, clock trees, routing, GDS
and the hand-off views of every level (make handoff, doc/integration.rst); the
whole sign-off of every level with the release bars; the own checks on the
final netlists: insertion delay and skew flat across both levels in every mode,
the clock switch's flops from their own sources, flat timing in every mode at
SS, TT and FF, scan shift through all 24 chains, the four-state reset run on the
RTL and on the final netlists, the SLVT share, the floorplan checks of every
level and the IR drop summed over the levels.

Open and weak:
- The thinnest margins of the release build: the power-on clear's release into
  the clock switch's falling-edge flops, a half-cycle recovery check, +14.9 ps
  flat at SS in func; hold at the TM cell inputs in shift at FF, +2.9 ps flat
  (+11.1 ps at the top's own sign-off, whose input delays count from the top's
  register nearest the mean clock arrival of the top's registers, 8.4 ps later
  than the register that flat timing takes over every level's registers;
  runs/r12_release_closure.rst 5); the slice's clock tree, 212.8 ps against its
  215 ps share (specification Table 8), and the insertion delay in shift, 574.7
  ps against 590 ps.
- Sign-off reads setup at every output port about 39 ps better than flat timing
  does (it takes the reference register's late arrival with no common-path
  credit), so outputs are judged by the flat check.
- Review case S4 is fixed at a cost stated in specification 2.1: fixed_banks
  makes 3.878 updates per cycle where it made 4.0, and a line-rate VOQ loses one
  round trip plus eight cycles per waiting VOQ when other VOQs of its memory bank
  become eligible. The top bench's single_voq run meets that bound with no
  margin (52 of 52 timeslots, 4.18246 cycles per cell).
- Eight mutants survive the benches, each listed with its reason in
  runs/r11_closure_release.rst; none has a proof.
- fclk_out leaves the top 33.9 ps after the registers' mean arrival at SS,
  which the spine must allow for (doc/integration.rst 3.2).
- About half of the hold buffers on the TM data inputs are beyond need, because
  the later hold rounds pad endpoints that already meet hold
  (specification 2.6).
- The top's Liberty view holds only refclk arcs, since the core clock starts at
  the PLL inside the block (doc/integration.rst 1).
- The top's chains end on flops that the reset clears, and only the four-state
  run shows them known after it: the static analysis that picks the partitions'
  chain ends takes in all but 7 of the top's flops (flow/settings/ifi_top.tcl).

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Every figure comes from run R3 (commit cfbe165, layouts T19).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | R3 |
| Grant to updated eligibility, top bench | 11 cycles | 8 | R3 |
| Grant to accept at the TX port, slice bench | 9 cycles | 4 | R3 |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 (fixed_banks 3.878, specification 2.1) | R3 |
| Setup, SS, every mode | 0 ps min | bank +40.7, slice +31.6, top +15.1 | R3 |
| Hold, every mode and corner | 0 ps min | bank +10.7, slice +12.2, top +11.1 | R3 |
| Static IR drop, partitions | 0.4% per rail | bank 0.18% VDD, 0.20% VSS; slice 0.30% VDD, 0.29% VSS | R3 |
| Static IR drop, top | 1.6% per rail | VDD 1.26%, VSS 1.10%, VDDA_PLL 0.98% | R3 |
| Static IR drop, summed over levels | 2% per rail | VDD 1.56%, VSS 1.40%, VDDA_PLL 0.98% | R3 (ir_sum) |
| Power, sustained workload, TT | no limit (reported) | 142.01 mW (top cells 10.27, bank 17.75, 4 x slice 27.62, PLL 3.5) | R3 |
| Outline | 18,700 / 11,800 / 116,600 um2 | slice 18,372, bank 11,741, top 110,422 um2 | R3 |
| Utilization, slice / bank | 52% / 54% | 52.5% / 53.9% (floorplan checks) | R3 |
| Insertion delay, PLL to every sink, flat, SS | 590 ps | func 489.4, bypass 548.8, shift 574.7 | R3 |
| Skew, flat, SS and FF | 100 ps | 50.5 to 65.6 ps | R3 |
| Flat timing across both levels, SS, TT, FF | 0 ps min | setup +14.9 ps (func SS, the power-on clear into the clock switch), hold +2.9 ps (shift FF, TM cell inputs) | R3 |
| Four-state reset run | no unknown control output | RTL and final netlists: pass (826 samples each) | R3 |
| Scan shift through every chain | all chains | 24 of 24 at the top, 4 of 4 in each partition | R3 |
| SLVT share | 32% max | 0% | R3 |
| Cells, as placed | about 110,000 | 152,388 (top 31,343, bank 32,433, 4 x slice 22,153), of which 12,904 hold, 12,296 repair, 9,827 port and 695 clock buffers; 116,216 as synthesized (specification 2.6, scripts/cell_groups.py) | T19 (R3) |

## Release 1.0

Release 1.0 is commit cfbe165: every level signed off with the release bars in
run R3, a clean make signoff of that commit, with the own checks of the same
run, the Murphi models run beside it and the hand-off views of make handoff on
its build. [doc/release_notes.rst](doc/release_notes.rst) lists the deliverables
by path and what stays listed. The targets table above holds the release run's
figures. The commits after cfbe165 change the documents, the run records and
scripts/run_excerpts.py, which cuts the records' excerpts from a run's log.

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
make model needs rumur, the Murphi model checker (the Debian package rumur).
build/ may be a link to a cache folder; make rebuilds every result from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking and models
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, outcomes where requests meet
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
