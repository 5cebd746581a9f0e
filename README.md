# NFE-1

NFE-1 is an ONFI NV-DDR NAND emulator interface chip in IHP SG13G2. On an
SSD-controller emulation board it poses as a two-target NAND device to a real
controller, while an FPGA behind it holds the array image and exchanges pages
with the chip over a framed 16-bit host link. The chip keeps the page and
cache registers of both targets in twelve SRAMs, runs the command set, drives
R/B# from programmable busy timers and flips programmed bits on data output.
It is one flat core of about 31,000 cell instances at a 120 MHz core clock,
inside a ring of 81 pads on a 2,515 um die with seal ring and fill.

![Placement with its regions, pads, SRAMs and keep-out](runs/place_04_outline.png)

The design is **not signed off**. The last whole run of the sign-off command,
run 7 (`make signoff` from a clean checkout of commit bf1842b), ended in
SIGNOFF FAIL with 26 checks passed: setup, hold, DRC, LVS, density, antennas,
IR drop, crossings and equivalence among them. Three of its checks and two
of the project's own checks still miss, each by a small margin, and each
stands in `signoff/pending` with its figure and cause. Release 1.0 has not
been marked, since it waits for closure.

The RTL was frozen at commit 911245e. Three RTL changes came after it, each
with its reason from a report, as the design specification lists in its
section on the freeze.

The table gives each target with its bound, the measured figure, and the run
and commit that made it. Run 7's records are `runs/route_03_signoff.rst`
and `runs/handoff_02_ir_density.rst`; later commits change the records,
the documents and the BIST simulation's file list, not the layout.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Page out, ONFI clocks | 2,176 | 2,176 | run 7, bf1842b |
| Page fill, host clocks | 2,300 | 2,181 | run 7, bf1842b |
| First data after 00h, ONFI clocks | 5 | 2 | run 7, bf1842b |
| Instances at synthesis | about 31,000 | 31,148 at INJ_COMPARATORS 15 | run 7, bf1842b |
| Die area | 6,325,225 um2 | 6,325,225 um2, 2,515 um square | run 7, bf1842b |
| Starting utilization of the free area | 52 % | 52.12 % | run 7, bf1842b |
| Setup, every mode and corner | 0 ns | +0.242 ns | run 7, bf1842b |
| Hold, every mode and corner | 0 ns | +0.014 ns | run 7, bf1842b |
| DQ to DQS window, slow corner | 0 ns | +0.804 ns | run 7, bf1842b |
| ONFI port register skew, slow corner | 0.6 ns | 0.612 ns (open) | run 7, bf1842b |
| Clock-path slew, every pin, every corner | 230 ps | 575 ps at 3 pins (open) | run 7, bf1842b |
| Pin capacitance | 300 fF | 312 fF at one buffer (open) | run 7, bf1842b |
| Parasitics of every net | all | one spare tie net partial (open) | run 7, bf1842b |
| Static IR drop per rail, 1.25 x peak workload | 2 % | 0.297 % VDD, 0.280 % VSS | run 7, bf1842b |
| DRC, LVS, antennas | clean | 0 markers, clean, none | run 7, bf1842b |
| Layer density windows | kit's windows | met, see `runs/handoff_02_ir_density.rst` | run 7, bf1842b |
| Decap in every row gap | every gap | 2 of 9,163 gaps without (open) | run 7, bf1842b |
| Spare cells within 150 um, TopMetal2 spacing | met | met | run 7, bf1842b |
| Scan shift, four-state reset | pass | pass | run 7, bf1842b |
| BIST on the routed netlist | pass, fault found | pass in 10,250 core clocks, fault found | run 7's netlist, simulated with the file list of 71edd15 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29, 17 | run 7, bf1842b |
| Coverage, lines / branches | 90 % | 99.1 %, 98.2 % | run 7, bf1842b |

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | design specification: clocking, resets, modes, data path, link, floorplan, power |
| `doc/interface.rst` | interface specification: pins, bus cycles, commands, link frames, registers |
| `doc/floorplan.rst` | die, pad ring, macros, grid and scan, with the derivation of the sizes |
| `doc/protocol_models.rst` | the Murphi models of the link and the read pipeline |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/integration.rst` | board connection, bring-up, BIST, hand-off views and open items |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |

## Build and test

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the
RTL, synthesis and the layout through global placement with the floorplan
and scan check, the equivalence check of the placed netlist against the RTL,
the early constraint check on the placed design, the floorplan check's
faulty case, and the mutant proofs with their faulty cases. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/nfe_chip.v` |
| `make place` | placed design and its picture with the regions, `build/pnr/3_place.*` |
| `make final` | routed design and netlist, `build/pnr/6_final.*` |
| `make gds` | the ECO on the routed design, then the GDS with seal ring and fill, `build/pnr/7_eco.gds` |
| `make signoff` | the whole flow, the sign-off run, the project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` records the run) |
| `make checks` | the project's own checks: clock-tree slew, TopMetal2 spacing, IR margin, spare cells, decap, scan shift, four-state reset, BIST on the routed netlist |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make ir-density-record` | the IR drop and density record of a sign-off run |
| `make model` | the Murphi protocol models (outside CI; needs the rumur package) |
| `make mutant-proofs` | formal proofs that the listed mutants change no output (plan, section 8.2) |

`build/` may be a link to a folder outside the checkout; CI makes it one.

## Tools

The build needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`, OpenROAD and KLayout for pictures, checks and the GDS
merge, Verilator, and the IHP SG13G2 PDK under `$PDK_ROOT`.
