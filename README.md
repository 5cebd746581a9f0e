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

This is **release 1.0**, and the design is signed off. Sign-off run 9,
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
125700a, ended in SIGNOFF PASS with all 29 checks of the sign-off command
passed, and every check of the project passed on the same layout.
`signoff run signoff/nfe_chip.toml --release` passed on that build.
`signoff/pending` is empty. The hand-off views, the IR drop and density
record and the BIST simulation of the routed netlist come from run 9.

The RTL was frozen at commit 911245e. Four RTL changes came after it, each
with its reason from a report or a failing bench case, as the design
specification lists in its section on the freeze.

The table gives each target with its bound, the measured figure, and the run
and commit that made it. Run 9's records are `runs/route_04_closure.rst`
and `runs/handoff_03_ir_density.rst`. Later commits change the records, the
documents, one project check (the floorplan check's scan trace, 0d34dbc),
the bench by one case (de69d7d) and the flow's writing of its SPEF copies
(e034bd8, whose flow run gives a routed DEF, netlist and SPEF byte-identical
to run 9's), not the design or the layout. The
bench of that case was judged by the sign-off command's design, bench,
gate-level, mutant and coverage checks on run 9's netlists, which all
passed with 29 of 30 and 18 of 20 mutants caught (`runs/route_04_closure.rst`).

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Page out, ONFI clocks | 2,176 | 2,176 | run 9, 125700a |
| Page fill, host clocks | 2,300 | 2,181 | run 9, 125700a |
| First data after 00h, ONFI clocks | 5 | 2 | run 9, 125700a |
| Instances at synthesis | about 31,000 | 31,047 at INJ_COMPARATORS 15 | run 9, 125700a |
| Die area | 6,325,225 um2 | 6,325,225 um2, 2,515 um square | run 9, 125700a |
| Starting utilization of the free area | 52 % | 52.10 % | run 9, 125700a |
| Setup, every mode and corner | 0 ns | +0.213 ns | run 9, 125700a |
| Hold, every mode and corner | 0 ns | +0.024 ns | run 9, 125700a |
| DQ to DQS window, slow corner | 0 ns | +0.781 ns | run 9, 125700a |
| ONFI port register skew, slow corner | 0.6 ns | 0.128 ns | run 9, 125700a |
| Clock-path slew, every pin, every corner | 230 ps | 209 ps | run 9, 125700a |
| Pin capacitance | 300 fF | no pin over | run 9, 125700a |
| Parasitics of every net | all | all | run 9, 125700a |
| Static IR drop per rail, 1.25 x peak workload | 2 % | 0.298 % VDD, 0.275 % VSS | run 9, 125700a |
| DRC, LVS, antennas | clean | 0 markers, clean, none | run 9, 125700a |
| Layer density windows | kit's windows | met, see `runs/handoff_03_ir_density.rst` | run 9, 125700a |
| Decap in every row gap | every gap | 8,876 of 8,876 | run 9, 125700a |
| Spare cells within 150 um, TopMetal2 spacing | met | met | run 9, 125700a |
| Scan shift, four-state reset | pass | pass | run 9, 125700a |
| BIST on the routed netlist | pass, fault found | pass in 10,250 core clocks, fault found | run 9, 125700a |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 29, 17 | run 9, 125700a |
| Coverage, lines / branches | 90 % | 99.1 %, 98.3 % | run 9, 125700a |

Of run 9's four surviving mutants, two are shown by formal proofs to change
no output, and a third proof covers a survivor of run 7 that run 9 did not
draw. Mutant 95 (the head hold's stream mark kept through a new read) is
caught by a bench case added after run 9 (de69d7d). Mutant 22 (the WP#
synchronizer's first stage without reset) stands without a killing test or
a proof. The design specification lists them with their reasons.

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
the check of the DDR output muxes in the synthesized and placed netlists,
the early constraint check on the placed design, the floorplan check's
faulty case, and the mutant proofs and the DDR output mux proof with their
faulty cases. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/nfe_chip.v` |
| `make place` | placed design and its picture with the regions, `build/pnr/3_place.*` |
| `make final` | routed design and netlist, `build/pnr/6_final.*` |
| `make gds` | the ECO on the routed design, then the GDS with seal ring and fill, `build/pnr/7_eco.gds` |
| `make signoff` | the whole flow, the sign-off run, the project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` records the run) |
| `make checks` | the project's own checks: clock-tree slew, TopMetal2 spacing, IR margin, spare cells, decap, scan shift, four-state reset, BIST on the routed netlist, the DDR output mux proof and netlist check |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make ir-density-record` | the IR drop and density record of a sign-off run |
| `make model` | the Murphi protocol models (outside CI; needs the rumur package) |
| `make mutant-proofs` | formal proofs that the listed mutants change no output (plan, section 8.2) |
| `make ddr-mux-proof` | formal proof of the DDR output mux data pins behind the ONFI timing exceptions (plan, section 8.3) |

`build/` may be a link to a folder outside the checkout; CI makes it one.

## Tools

The build needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`, OpenROAD and KLayout for pictures, checks and the GDS
merge, Verilator, and the IHP SG13G2 PDK under `$PDK_ROOT`.
