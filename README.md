# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane, 1.7 Tb/s in all. Four link slices and one counter bank are
hardened partitions under the top level, ifi_top, with 28 SRAM macros.

![ifi_top routed, partitions drawn as their abstracts](doc/images/ifi_top.png)

The picture is the routed top level of run T8, with the partitions drawn as
their abstracts; [doc/images/](doc/images/) holds each partition's own picture.

## Status

The design is **not signed off**. Of the whole sign-off runs, the counter bank's
gives SIGNOFF PASS (run L3). The link slice's passed 27 checks and failed only
its structure check, on the grant word's reserved inputs, which the
configuration now allows; a structure run alone passes, but the whole run has not
been repeated (run L4). The top's whole run (L5) passes slack in every mode and
corner, but fails its IR drop, one LVS short and its reset crossings, which
[signoff/pending](signoff/pending) lists with their figures.

Closed: full-size RTL of every unit, frozen at commit bc4bceb; the Murphi models
of the protocol and the bank pipeline; the benches of every level with coverage
and mutants at every level; synthesis, placement, clock trees, routing, GDS and
views of every level, rebuilt by make from a clean checkout.

Open: the top's IR drop and power grid, its LVS short, its reset crossings, the
slice's whole run again, flat timing at SS (98.2 ps short on paths from the rst_n
port into the slices) and the shift mode's insertion delay and skew. The own
checks of scan shift through all 24 chains, the four-state reset run on the final
netlists and the SLVT share pass.

## Targets

Each figure names its run; the runs, their records and report excerpts are in
[runs/](runs/index.rst). Figures through an SRAM rest on typical-only views and
are estimates. Figures come from commit 9a8e11d or earlier, as each record says.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained throughput, top bench | 4.0 cycles per cell max | 4.000 | L5 bench |
| Bank updates, bank bench | 4.0 per cycle min | 4.000 | L3 |
| Grant to accept at the TX port | 9 cycles | 4 | L4 bench |
| Setup, SS, every mode | 0 ps min | bank +36.1, slice +39.5, top passes | L3, L4, L5 |
| Hold, FF, every mode | 0 ps min | bank +10.6, slice +11.5, top passes | L3, L4, L5 |
| Static IR drop, partitions | 0.4% per rail | bank 0.16%, slice 0.24% | L3, L4 |
| Static IR drop, top | 1.6% per rail | VDD 7.56%, VSS 15.5%, VDDA_PLL 1.96% (open) | L5 |
| Utilization, slice / bank | 52% / 54% | 52.9% / 54.6% | L4, L3 |
| Trunk, PLL to partition clock pins | 260 ps | 211.5 to 254.0 ps | T8 |
| Insertion delay, PLL to every sink, flat | 590 ps | func 442.8 ps, bypass 522.5 ps, shift 695.1 ps (open) | L5 |
| Skew, flat | 100 ps | func and bypass 70.7 ps, shift 276.1 ps (open) | L5 |
| Flat timing across both levels | 0 ps min | func FF passes, func SS setup -98.2 ps (open) | L5 |
| SLVT share | 32% max | 0% | S2 |
| Cells, as placed | about 110,000 | about 152,000 (4 x 21,886, 32,240, 32,519) | S2, T8 |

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
