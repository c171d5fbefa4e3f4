# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

![ifi_top routed, partitions drawn as their abstracts](doc/images/ifi_top.png)

The picture is the routed top level of run T12, with the partitions drawn as
their abstracts (make doc/images/ifi_top.png); [doc/images/](doc/images/)
holds each partition's own picture.

## Status

All three levels are **signed off**: the top level ifi_top gives SIGNOFF PASS
in run L9, the link slice in run L10 and the counter bank in run L7, all on the
build whose partitions the top merges. [signoff/pending](signoff/pending) holds
no row. CI (.ci/run, a clean clone and an empty HOME) passed at commit c371111,
in 28 minutes 38 seconds.

Closed: full-size RTL of every unit, frozen at commit bc4bceb and changed since
only for reasons from reports (runs/r10_top_closure.rst); the Murphi models of
the protocol and the bank pipeline; the benches of every level with coverage and
mutants; synthesis, placement, clock trees, routing, GDS and views of every
level, which make rebuilt from a clean checkout of commit 4bb3230 in 12 minutes
to the same final layouts; the whole sign-off of every level; the own checks on the
final netlists: insertion delay and skew flat across both levels in every mode,
flat timing in every mode at SS, TT and FF, scan shift through all 24 chains,
the four-state reset run, the SLVT share and the IR drop summed over the levels.

Open: a test of its own for each mutant that survives the benches (below).

Known weaknesses: the top's trunk reaches the partitions' clock pins in 263 to
304 ps at SS, over its own budget of 260 ps, which the 50 ps margin absorbs
(490.6 ps in all against 590). Flat timing keeps 9.2 ps of setup slack on the
AHB read data outputs at SS. Ten mutants survive the benches over the three
levels (runs L10, L7, L9, listed in runs/r10_top_closure.rst). Three of them act
only where no run goes, and none has a test of its own yet.

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Figures come from the layouts of commit 0c2528a (T12 and the
partitions' builds), signed off in runs L7, L9 and L10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | L9 bench |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 | L7 |
| Grant to accept at the TX port | 9 cycles | 4 | L10 bench |
| Setup, SS, every mode | 0 ps min | bank +36.1, slice +39.5, top +32.3 (func), +38.0 (bypass), +393.7 (shift) | L7, L10, L9 |
| Hold, FF, every mode | 0 ps min | bank +10.6, slice +11.5, top +14.2 | L7, L10, L9 |
| Static IR drop, partitions | 0.4% per rail | bank 0.16%, slice 0.24% | L7, L10 |
| Static IR drop, top | 1.6% per rail | VDD 1.33%, VSS 1.19%, VDDA_PLL 0.98% | L9 |
| Static IR drop, summed over levels | 2% per rail | VDD 1.57%, VSS 1.43%, VDDA_PLL 0.98% | L9, L10, L7 (ir_sum) |
| Utilization, slice / bank | 52% / 54% | 52.9% / 54.6% | L10, L7 |
| Insertion delay, PLL to every sink, flat, SS | 590 ps | func 490.6, bypass 570.3, shift 580.9 ps | T12 |
| Skew, flat, SS and FF | 100 ps | 64.3 to 75.1 ps | T12 |
| Flat timing across both levels, SS, TT, FF | 0 ps min | setup +9.2 ps (func SS), hold +10.6 ps (FF) | T12 |
| SLVT share | 32% max | 0% | T12 |
| Cells, as placed | about 110,000 | 151,937 (top 31,503, bank 32,890, 4 x slice 21,886), of which 12,441 hold, 11,786 repair, 9,802 port and 757 clock buffers; 116,216 as synthesized (specification 2.6, scripts/cell_groups.py) | T18 (R1) |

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
