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

Release 1.0 is commit @REL@. From a clean clone of it with an empty build
folder, `make signoff` rebuilt every level to GDS and ran the whole sign-off of
each level with the release bars and the own checks (run R1,
[runs/r11_closure_release.rst](runs/r11_closure_release.rst)):

@VERDICTS@

[signoff/pending](signoff/pending) holds no row. CI (.ci/run, a clean clone and
an empty HOME) @CI@.

Closed: full-size RTL of every unit, frozen at commit bc4bceb and changed since
only for reasons from reports and review cases (doc/design_review.rst, Tables 1
and 4); the review cases S4 to S6 with their runs; the Murphi models of the
protocol and the bank pipeline, with the enqueue's yield; the benches of every
level with coverage and mutants; synthesis, placement, clock trees, routing, GDS
and the hand-off views of every level (make handoff, doc/integration.rst); the
whole sign-off of every level; the own checks on the final netlists: insertion
delay and skew flat across both levels in every mode, the clock switch's flops
from their own sources, flat timing in every mode at SS, TT and FF, scan shift
through all 24 chains, the four-state reset run, the SLVT share, the floorplan
checks of every level and the IR drop summed over the levels.

Open and weak:
@WEAK@

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Every figure comes from run R1, the release build of commit
@REL@ (layouts T18), unless its row names another run.

@TARGETS@

## Release 1.0

Release 1.0 is commit @REL@, signed off by run R1 at every level with the
release bars (signoff run --release), with the own checks and the Murphi models
run on the same commit. [doc/release_notes.rst](doc/release_notes.rst) lists the
deliverables by path and what stays listed. The targets table above holds the
release run's figures.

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
