# Kaersutite-IFI

Kaersutite-IFI is the ingress fabric interface subsystem of a line-card packet
processor, with its fabric PLL, on ASAP7 at 830.08 MHz. It takes cells from the
traffic manager and sprays them over four fabric planes, one 425 Gb/s link
slice per plane. Four link slices and one counter bank are hardened partitions
under the top level, ifi_top: about 110,000 cells and 28 SRAM macros.

![ifi_top placed, partitions as abstracts](doc/images/ifi_top.png)

The picture is the top level after its first placement (run P1-G).

## Targets

Figures come from the runs named, on the RTL of commit e62d231 or earlier. The
run table and records are in [runs/](runs/index.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| fclk setup, SS, placed, link_slice | WNS >= 0 | +93.4 ps | P1-G |
| fclk setup, SS, placed, counter_bank | WNS >= 0 | +84.7 ps | P1-G |
| fclk setup, SS, placed, ifi_top | WNS >= 0 | -89.1 ps | P1-G |
| Sustained throughput (top bench) | 4.0 cycles per cell | 4.415 | B1 |
| Bank updates per cycle (bank bench) | 4.0 min | pass | bank bench |
| SLVT share | 32% max | 0% | S1 |
| Utilization, slice / bank | 52% / 54% | 52.0% / 54.0% | P1-G |
| Insertion delay, skew | 590 ps / 100 ps | not measured | open |
| Static IR drop per rail | 2% | not measured | open |

## Status

Closed: full-size RTL of every unit, the Murphi models, the benches, synthesis
and placement of every level on its designed floorplan.

Open: the design is not signed off. The sustained throughput misses 4.0 cycles
per cell; the top's placed setup misses on the reset gating path (RTL fixed
since, not yet re-placed); no level has a clock tree, routing or GDS yet.
signoff/pending lists every open sign-off item with its figure.

## Use

    make ci        # the test command: quick sign-off checks, synthesis, placement
                   # of the link slice, equivalence, early checks, floorplan check
    make model     # Murphi models of the protocol and the bank pipeline
    make signoff   # every level to GDS, the whole sign-off, and the own checks

The project needs the machine's `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools that [tools/README.rst](tools/README.rst)
lists with their versions. build/ may be a link to a cache folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, word formats, registers
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
