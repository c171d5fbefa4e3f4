# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

![ifi_top routed, partitions drawn as their abstracts, the ECO's cells ringed](doc/images/ifi_top.png)

The picture is the routed top level of release 1.2 (layouts E4, which run R5
rebuilt), with the partitions drawn as their abstracts and the cells of the
release 1.2 ECO ringed in magenta round the PLL (make doc/images/ifi_top.png);
[doc/images/](doc/images/) holds each partition's own picture.

## Status

Release 1.2 is commit b61bdd8. It adds the register PLANE_EN (0x01C), with
which a line card takes one fabric plane out of the request router's choice
while traffic runs (specification 2.3, doc/interface.rst Table 5). The change
is an ECO on release 1.1's signed-off top (specification 8,
[runs/r14_plane_enable_eco.rst](runs/r14_plane_enable_eco.rst)): the frozen
design's sources are untouched and make rebuilds release 1.1's layouts from
them; eco/ holds the RTL and bench patches, which make applies to a copy under
build/eco/src, the scripts that find the changed cones in the resynthesized
top and carry them into the routed 1.1 top, and the ECO's sign-off
configuration, signoff/ifi_top_eco.toml, with a [frozen] start of the 1.1 top.
The partitions are release 1.1's. A clean clone of that commit with an empty
build folder ran `make signoff` with the release bars (run R5): it rebuilt
every level to GDS and the ECO's top, ran the whole sign-off of the
partitions, of the frozen 1.1 top and of the ECO's top, and then every own
check on the delivered design:

| Level | Run | Commit | Verdict |
|---|---|---|---|
| link_slice | R5 (clean make signoff) | b61bdd8 | SIGNOFF PASS link_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| counter_bank | R5 (clean make signoff) | b61bdd8 | SIGNOFF PASS counter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| ifi_top, release 1.1 (frozen) | R5 (clean make signoff) | b61bdd8 | SIGNOFF PASS ifi_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults |
| ifi_top, release 1.2 (the ECO's) | R5 (clean make signoff) | b61bdd8 | SIGNOFF PASS ifi_top_eco: 31 passed; not applicable: antenna, rebuilt, faults |
| own checks, delivered design | R5 | b61bdd8 | PASS: all 14 own checks of make own-checks |

[signoff/pending](signoff/pending) holds no row. The figures in
runs/signoff.csv were written by the whole sign-off of each level with
--record: run L14 for the partitions and the frozen top (layouts T26), run L17
for the ECO's top (layouts E4). CI (.ci/run, a clean clone and an empty HOME)
failed at b61bdd8 on one step: the frozen top's quick check ran the lock
alone, and where no lock folder stands beside the checkout the lock has
nothing to compare, so the run judged nothing. Commit b159809 adds the design
group to that check, and otherwise only scripts/gds_digest.py, which no make
target runs; CI passed there in 26 minutes 28 seconds, beside run R5, above
the 20 minutes that it aims at.

Release 1.1 is commit b3a5b75 (run R4, layouts T26) and release 1.0 is commit
cfbe165 (run R3, layouts T19); both stay buildable from their commits.
[doc/release_notes.rst](doc/release_notes.rst) gives the three releases.

Closed: full-size RTL of every unit, frozen at commit bc4bceb and changed since
only for reasons from reports and review cases (doc/design_review.rst, Tables 1
and 4), and in release 1.2 by the PLANE_EN patch (Table 5 there); the Murphi
models of the protocol and the bank pipeline; the benches of every level with
coverage and mutants, the top's with the PLANE_EN tests; synthesis, placement,
clock trees, routing, GDS and the hand-off views of every level (make handoff,
doc/integration.rst, section 9 for release 1.2); the whole sign-off of every
level with the release bars; the ECO's goals (cells added 407 of at most 553,
removed 284 of 284, start cells moved 0 of 20, the three-plane rate 4.000
cycles per cell); the own checks on the delivered design: the ECO's netlist
proved against the patched netlist (make eco-verify), insertion delay and skew
flat across both levels in every mode, flat timing in every mode at SS, TT and
FF, scan shift through all 24 chains with the five new flops on chain 20, the
four-state reset run on the patched RTL and on the final netlists, the SLVT
share, the floorplan checks of every level and the IR drop summed over the
levels.

Open and weak:
- The equivalence checker gives no verdict on the ECO's top against the
  patched RTL (make eco-equiv, exit 2): it takes the power-on reset
  synchronizer, which the clock switch's gated clock drives and whose output
  presets that gate, as a combinational loop. The release 1.1 top was never
  proved by it either. make eco-verify (an SMT proof of every register input
  and output port against the patched netlist) and sign-off's equiv and rtl
  checks stand in ([tools/README.rst](tools/README.rst)).
- Figures that the ECO moved, each within its limit
  (runs/r14_plane_enable_eco.rst 6): the top's setup, +12.6 ps against +16.3 ps
  (flat +14.0 against +17.6), the power-on clear's recovery into the clock
  switch, whose launching clock arrives 4.1 ps later with the ECO's new wires
  beside its branch; insertion delay 480.9, 539.8 and 568.8 ps against 480.4,
  537.1 and 566.3; skew 59.7 ps against 59.5; the summed IR drop 1.57 and
  1.74% against 1.53 and 1.69% and power 140.98 mW against 140.60, both
  mostly from the workload run's new plane phases.
- The top bench's first check of the router's queue with every plane off
  failed: its bound came from a sentence of the specification that did not
  state the router's req_ready rule. The specification now states the rule
  (unchanged since release 1.0) and the check holds the bank to it
  (runs/r14_plane_enable_eco.rst 7).
- With a plane disabled, the requests and late cells that its slice holds
  wait for that plane's grants or for rst_n, since the bank has no port that
  withdraws a request; the fabric must keep a plane's requests across a
  retraining (doc/integration.rst 9).
- The thinnest margins of the release build: the power-on clear's recovery
  above; hold at the PCS RX control inputs of slice 0 in shift at FF, +9.2 ps
  flat; the insertion delay in shift, 568.8 ps against 590 ps.
- Three figures of release 1.1 stay lower than in release 1.0, each within
  its limit: the bank's setup (+34.6 ps against +40.7 ps), the slice's hold
  (+11.3 ps against +12.2 ps) and the IR drop summed on VSS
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
  margin.
- Four mutants survive the top's benches and eight over the three levels, each
  listed with its reason in runs/r11_closure_release.rst; none has a proof.
- fclk_out leaves the top 21.8 ps after the registers' mean arrival at SS
  (release 1.1: 20.8 ps), which the spine must allow for (doc/integration.rst
  3.2 and 9).
- The top's Liberty view holds only refclk arcs, since the core clock starts at
  the PLL inside the block (doc/integration.rst 1).
- The top's chains end on flops that the reset clears, and only the four-state
  run shows them known after it.

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Every figure of release 1.2 comes from run R5 (commit b61bdd8;
layouts T26 for the partitions, E4 for the ECO's top); the last column keeps
release 1.1's figure (run R4, commit b3a5b75, layouts T26) where it differs.

| Target | Limit | Measured, 1.2 | Run | 1.1 (R4), where it differs |
|---|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | R5 | |
| Three planes enabled, top bench (release 1.2) | 4.0 cycles per cell max, worst enabled slice | 4.000 | R5 | (no register) |
| Grant to updated eligibility, top bench | 11 cycles | 8 | R5 | |
| Grant to accept at the TX port, slice bench | 9 cycles | 4 | R5 | |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 (fixed_banks 3.878, specification 2.1) | R5 | |
| Setup, SS, every mode | 0 ps min | bank +34.6, slice +84.2, top +12.6 | R5 | top +16.3 |
| Hold, every mode and corner | 0 ps min | bank +12.0, slice +11.3, top +11.9 | R5 | top +12.0 |
| Static IR drop, partitions | 0.4% per rail | bank 0.18% VDD, 0.18% VSS; slice 0.29% VDD, 0.34% VSS | R5 | |
| Static IR drop, top | 1.6% per rail | VDD 1.28%, VSS 1.40%, VDDA_PLL 0.98% | R5 | VDD 1.24%, VSS 1.36% |
| Static IR drop, summed over levels | 2% per rail | VDD 1.57%, VSS 1.74%, VDDA_PLL 0.98% | R5 (ir_sum) | VDD 1.53%, VSS 1.69% |
| Power, sustained workload, TT | no limit (reported) | 140.98 mW (top cells 9.36, bank 17.71, 4 x slice 27.60, PLL 3.5) | R5 | 140.60 mW (top cells 8.98) |
| Outline | 18,700 / 11,800 / 116,600 um2 | slice 18,372, bank 11,741, top 110,422 um2 | R5 | |
| Utilization, slice / bank | 52% / 54% | 52.5% / 53.8% (floorplan checks) | R5 | |
| Insertion delay, PLL to every sink, flat, SS | 590 ps | func 480.9, bypass 539.8, shift 568.8 | R5 | func 480.4, bypass 537.1, shift 566.3 |
| Skew, flat, SS and FF | 100 ps | 47.9 to 59.7 ps | R5 | 47.8 to 59.5 ps |
| Flat timing across both levels, SS, TT, FF | 0 ps min | setup +14.0 ps (func SS, the power-on clear into the clock switch), hold +9.2 ps (shift FF, PCS RX control into slice 0) | R5 | setup +17.6 ps, hold +8.7 ps |
| Four-state reset run | no unknown control output | patched RTL and final netlists: pass (826 samples each) | R5 | |
| Scan shift through every chain | all chains | 24 of 24 at the top (chain 20: 953 flops), 4 of 4 in each partition | R5 | chain 20: 948 flops |
| SLVT share | 32% max | 0% | R5 | |
| ECO: cells added at the top | 553 max (the cones' 403 and 150; specification Table 13) | 407 | R5 | |
| ECO: cells removed | 284 max (the cones' own) | 284 | R5 | |
| ECO: start cells moved | 20 max | 0 | R5 | |
| ECO: start cells resized, nets rerouted | reported | 0 resized, 1,265 nets rerouted | R5 | |
| ECO: equivalence of the routed top with the patched RTL | proved | own proof against the patched netlist (make eco-verify) and sign-off's equiv and rtl pass; the equivalence checker: no verdict (exit 2) | R5 | |
| Cells, as placed | about 110,000; release 1.1 at most 144,000 | 137,422 (top 19,680, bank 32,050, 4 x slice 21,423); 116,730 as synthesized (scripts/cell_groups.py) | R5 | 137,299 (top 19,557) |
| Hold buffers, top / all levels | at most 4,000 / 8,000 | 2,288 / 4,222 | R5 | 2,287 / 4,221 |
| Repair buffers, top | at most 4,000 | 594 (all levels 5,806) | R5 | 591 (all levels 5,803) |
| Port and clock tree buffers, all levels | no limit | 9,828 port, 837 clock | R5 | |

## Releases

Release 1.2 is commit b61bdd8: the partitions, the frozen top of release 1.1
and the ECO's top signed off with the release bars in run R5, a clean make
signoff of that commit, with the own checks on the delivered design, the
Murphi models run beside it and the hand-off views of make handoff on its
build. The commits after b61bdd8 change the documents, the run records, the
tools' README, CI's check list of the frozen top (b159809, above) and add
scripts/gds_digest.py.
Release 1.1 is commit b3a5b75 (run R4) and release 1.0 commit cfbe165 (run
R3), which make still builds from their own checkouts.
[doc/release_notes.rst](doc/release_notes.rst) gives the three releases, the
deliverables by path and what stays listed.

## Use

    make ci        # the test command: quick sign-off checks with coverage and
                   # mutants of the partitions and of the ECO's top (on the
                   # patched copy), the frozen top's lock, synthesis,
                   # placement of the link slice, equivalence, early checks,
                   # floorplan check
    make model     # Murphi models of the protocol and the bank pipeline
    make handoff   # GDS, abstracts, timing views, netlists and SPEF of every
                   # level, the top's from the release 1.2 ECO
    make signoff   # every level to GDS and the ECO, the whole sign-off of
                   # each configuration, the own checks
    make eco       # the release 1.2 ECO alone, on the rebuilt 1.1 top

The project needs the machine's `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
make model needs rumur, the Murphi model checker (the Debian package rumur),
and the ECO needs patch and the z3 solver.
build/ may be a link to a cache folder; make rebuilds every result from the
committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan, clocking and models
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers, outcomes where requests meet
- [doc/integration.rst](doc/integration.rst): notes for chip integration and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
