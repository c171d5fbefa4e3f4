# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

![ifi_top routed, partitions drawn as their abstracts](doc/images/ifi_top.png)

The picture is the routed top level of the release layouts T26 of release 1.1,
with the partitions drawn as their abstracts (make doc/images/ifi_top.png, on
layouts T26, which run R4 rebuilt); [doc/images/](doc/images/) holds each
partition's own picture.

## Status

Release 1.1 is commit b3a5b75. It changes no RTL and no testbench, and places
137,299 cells where release 1.0 placed 152,388: hold is repaired once on the
routed layout's extracted wires, the top's TM inputs take a delay cell as port
buffer, output port buffers keep their size, and the router adds no buffers
against crosstalk ([runs/r13_inserted_cells.rst](runs/r13_inserted_cells.rst),
specification 2.6). A clean clone of that commit with an empty build folder ran
`make signoff` with the release bars (run R4): it rebuilt every level to GDS
(layouts T26), ran the whole sign-off of each level and then every own check:

| Level | Run | Commit | Verdict |
|---|---|---|---|
| link_slice | R4 (clean make signoff) | b3a5b75 | SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| counter_bank | R4 (clean make signoff) | b3a5b75 | SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| ifi_top | R4 (clean make signoff) | b3a5b75 | SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults |
| own checks | R4 | b3a5b75 | PASS: all 13 own checks of make own-checks |

[signoff/pending](signoff/pending) holds no row. The figures in
runs/signoff.csv were written by the whole sign-off of each level on the same
layouts with --record (run L14), since sign-off refuses --record with the
release bars. CI (.ci/run, a clean clone and an empty HOME) passed at commit
b3a5b75 in 21 minutes 8 seconds, beside the release run.

Release 1.0 is commit cfbe165 (run R3, layouts T19), and stays buildable from
it; [doc/release_notes.rst](doc/release_notes.rst) gives both releases.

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
level and the IR drop summed over the levels; release 1.1's targets on the
cells that the layout inserts and on power, each met (Targets below).

Open and weak:
- The thinnest margins of the release build: the power-on clear's release into
  the clock switch's falling-edge flops, a half-cycle recovery check, +17.6 ps
  flat at SS in func; hold at the PCS RX control inputs of slice 0 in shift at
  FF, +8.7 ps flat; the insertion delay in shift, 566.3 ps against 590 ps, and
  the scan clock's path to the core clock root, 85.9 ps of its 92 ps.
- Three figures are lower than in release 1.0, each within its limit: the
  bank's setup (+34.6 ps against +40.7 ps, a register file read into the
  read-modify-write stage), the slice's hold (+11.3 ps against +12.2 ps, at the
  TM port's budget) and the IR drop summed over the levels on VSS (1.69%
  against 1.40%; the top's worst VSS point, among the AHB registers beside the
  bank, rose to 1.36%, and its cause was not traced)
  (runs/r13_inserted_cells.rst 5).
- Sign-off reads a partition's FF hold about 2.3 ps below the flow's own timer
  on the same layout, with the same reference register; the cause was not
  found, and the margins allow 2 ps for it.
- Crosstalk is not analysed, and the router's cures against it are off
  ([tools/README.rst](tools/README.rst)); no limit of the specification reads
  it.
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
- fclk_out leaves the top 20.8 ps after the registers' mean arrival at SS,
  which the spine must allow for (doc/integration.rst 3.2).
- The top's Liberty view holds only refclk arcs, since the core clock starts at
  the PLL inside the block (doc/integration.rst 1).
- The top's chains end on flops that the reset clears, and only the four-state
  run shows them known after it: the static analysis that picks the partitions'
  chain ends takes in all but 7 of the top's flops (flow/settings/ifi_top.tcl).

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Every figure of release 1.1 comes from run R4 (commit b3a5b75,
layouts T26); the last column keeps release 1.0's figure (run R3, commit
cfbe165, layouts T19) where it differs.

| Target | Limit | Measured, 1.1 | Run | 1.0 (R3), where it differs |
|---|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | R4 | |
| Grant to updated eligibility, top bench | 11 cycles | 8 | R4 | |
| Grant to accept at the TX port, slice bench | 9 cycles | 4 | R4 | |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 (fixed_banks 3.878, specification 2.1) | R4 | |
| Setup, SS, every mode | 0 ps min | bank +34.6, slice +84.2, top +16.3 | R4 | bank +40.7, slice +31.6, top +15.1 |
| Hold, every mode and corner | 0 ps min | bank +12.0, slice +11.3, top +12.0 | R4 | bank +10.7, slice +12.2, top +11.1 |
| Static IR drop, partitions | 0.4% per rail | bank 0.18% VDD, 0.18% VSS; slice 0.29% VDD, 0.34% VSS | R4 | bank 0.20% VSS; slice 0.30% VDD, 0.29% VSS |
| Static IR drop, top | 1.6% per rail | VDD 1.24%, VSS 1.36%, VDDA_PLL 0.98% | R4 | VDD 1.26%, VSS 1.10% |
| Static IR drop, summed over levels | 2% per rail | VDD 1.53%, VSS 1.69%, VDDA_PLL 0.98% | R4 (ir_sum) | VDD 1.56%, VSS 1.40% |
| Power, sustained workload, TT | no limit (reported) | 140.60 mW (top cells 8.98, bank 17.71, 4 x slice 27.60, PLL 3.5) | R4 | 142.01 mW (top cells 10.27, bank 17.75, 4 x slice 27.62) |
| Outline | 18,700 / 11,800 / 116,600 um2 | slice 18,372, bank 11,741, top 110,422 um2 | R4 | |
| Utilization, slice / bank | 52% / 54% | 52.5% / 53.8% (floorplan checks) | R4 | 52.5% / 53.9% |
| Insertion delay, PLL to every sink, flat, SS | 590 ps | func 480.4, bypass 537.1, shift 566.3 | R4 | func 489.4, bypass 548.8, shift 574.7 |
| Skew, flat, SS and FF | 100 ps | 47.8 to 59.5 ps | R4 | 50.5 to 65.6 ps |
| Flat timing across both levels, SS, TT, FF | 0 ps min | setup +17.6 ps (func SS, the power-on clear into the clock switch), hold +8.7 ps (shift FF, PCS RX control into slice 0) | R4 | setup +14.9 ps, hold +2.9 ps (shift FF, TM cell inputs) |
| Four-state reset run | no unknown control output | RTL and final netlists: pass (826 samples each) | R4 | |
| Scan shift through every chain | all chains | 24 of 24 at the top, 4 of 4 in each partition | R4 | |
| SLVT share | 32% max | 0% | R4 | |
| Cells, as placed | about 110,000; release 1.1 at most 144,000 | 137,299 (top 19,557, bank 32,050, 4 x slice 21,423); 116,216 as synthesized (specification 2.6, scripts/cell_groups.py) | T26 (R4) | 152,388 (top 31,343, bank 32,433, 4 x slice 22,153) |
| Hold buffers, top / all levels | release 1.1: at most 4,000 / 8,000 | 2,287 / 4,221 | T26 (R4) | 7,948 / 12,904 |
| Repair buffers, top | release 1.1: at most 4,000 | 591 (all levels 5,803) | T26 (R4) | 6,718 (all levels 12,296) |
| Port and clock tree buffers, all levels | no limit | 9,828 port, 837 clock | T26 (R4) | 9,827 port, 695 clock |

## Releases

Release 1.1 is commit b3a5b75: every level signed off with the release bars in
run R4, a clean make signoff of that commit, with the own checks of the same
run, the Murphi models run beside it and the hand-off views of make handoff on
its build. The commits after b3a5b75 change the documents, the pictures, the
run records and scripts/run_excerpts.py, which cuts the records' excerpts from
a run's log. Release 1.0 is commit cfbe165 (run R3), which make still
builds from its own checkout. [doc/release_notes.rst](doc/release_notes.rst)
gives both releases, the deliverables by path and what stays listed.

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
