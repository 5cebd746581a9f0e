# NFE-1

NFE-1 is an ONFI NV-DDR NAND emulator interface chip in IHP SG13G2. On an
SSD-controller emulation board it poses as a two-target NAND device to a real
controller, while an FPGA behind it holds the array image and exchanges pages
with the chip over a framed 16-bit host link. The chip keeps the page and
cache registers of both targets in twelve SRAMs, runs the command set, drives
R/B# from programmable busy timers and flips programmed bits on data output.
It is one flat core of about 31,000 cell instances at a 120 MHz core clock,
inside a ring of 81 pads with seal ring and fill.

![Routed layout of sign-off run 4](runs/route_02_signoff_run4.png)

The design is **not signed off**: the last whole run of the sign-off command
(run 4 of `runs/route_02_signoff.rst`, on the RTL of commit a03e176) ends in SIGNOFF
FAIL. The table gives each target against its measured figure and the run
that made it. Every open item stands in `signoff/pending` with its figure.

| Target | Bound | Measured | Run |
|---|---|---|---|
| Page out, ONFI clocks | 2,176 | 2,176 | bench workload, sign-off run 4 |
| Page fill, host clocks | 2,300 | 2,181 | bench workload, sign-off run 4 |
| First data after 00h, ONFI clocks | 5 | 2 | bench workload, sign-off run 4 |
| Instances at synthesis | about 31,000 | 30,698 at INJ_COMPARATORS 15 | synth_01 |
| Static IR drop per rail, 1.25 x peak workload | 2 % | 0.272 % | sign-off run 4, `make check-ir-margin` |
| DRC, LVS, density, antennas, routing | clean | clean | sign-off run 4 |
| Setup, every mode, slow corner | 0 ns | -4.80 ns (DQ inputs) | sign-off run 4 |
| Hold, every mode, fast corner | 0 ns | +0.011 ns | sign-off run 4 |
| DQ to DQS output window | 0 ns | -4.11 ns | sign-off run 4 |
| Clock-tree slew, every pin, typical | 150 ps | 294 ps | `make check-clock-slew`, run 4 |
| Decap, spare cells within 150 um, TopMetal2 spacing, scan shift | met | met | own checks, run 4 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29, 17 | bench, sign-off front checks |
| Coverage, lines / branches | 90 % | 98.4 %, 97.1 % | sign-off run 4 |

The DQ misses come from the board model of the sign-off limits, which puts
an sg13g2_buf_4 driver and a 5 pF load on the bidirectional DQ pins, and
from the bidirectional DQS pad, through which the timer traces no clock.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | design specification: clocking, resets, modes, data path, link, floorplan, power |
| `doc/interface.rst` | interface specification: pins, bus cycles, commands, link frames, registers |
| `doc/floorplan.rst` | die, pad ring, macros, grid and scan, with the derivation of the sizes |
| `doc/protocol_models.rst` | the Murphi models of the link and the read pipeline |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/integration.rst` | board connection, bring-up and hand-off views |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |

## Build and test

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the
RTL, synthesis and the layout through global placement with the floorplan
and scan check, the equivalence check of the placed netlist against the RTL,
the early constraint check on the placed design, and the floorplan check's
faulty case. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/nfe_chip.v` |
| `make place` | placed design and its picture, `build/pnr/3_place.*` |
| `make final` | routed design and netlist, `build/pnr/6_final.*` |
| `make gds` | the ECO on the routed design, then the GDS with seal ring and fill, `build/pnr/7_eco.gds` |
| `make signoff` | the whole flow from a clean checkout, the sign-off run and the project's own checks |
| `make checks` | the project's own checks: clock-tree slew, TopMetal2 spacing, IR margin, spare cells, decap, scan shift, four-state reset |
| `make model` | the Murphi protocol models (outside CI; needs the rumur package) |

`build/` is a link to a folder outside the checkout, which the build makes
where it is missing.

## Tools

The build needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`, OpenROAD and KLayout for pictures, checks and the GDS
merge, Verilator, and the IHP SG13G2 PDK under `$PDK_ROOT`.
