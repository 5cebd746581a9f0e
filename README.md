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

This is **release 1.1**, a metal-only change of release 1.0, and the design
is signed off. Sign-off run 10, `make signoff SIGNOFF_FLAGS=--record` from
a clean checkout of commit 5dfa174, ended in SIGNOFF PASS with all
30 checks of the sign-off command passed, the frozen check among them,
and every check of the project passed on the same layout. `signoff run
signoff/nfe_chip.toml --release` passed on that build. `signoff/pending` is
empty. The hand-off views, the IR drop and density record
(`runs/handoff_04_ir_density.rst`) and the BIST simulation of the routed
netlist come from run 10.

Release 1.1 mends one case of release 1.0: a column change while the
target's position list loads, with CLK stopped through tCCS, gave one stale
byte pair at the first clock after the restart (`runs/eco_01_column_stop.rst`).
The head hold now reaches the front end without a CLK edge (b81822e). The
change uses the two flops of the old synchronizer and eight cells of two
tied-off spare groups, and is routed on Metal1 to Metal4 alone
(`runs/eco_02_patch.rst`). The changed masks are Metal1 to Metal4, Via1 to
Via3 and the fill on Metal2 to Metal4; the base layers, Metal5, TopMetal1,
TopMetal2 and their vias are release 1.0's.

Release 1.0 is sign-off run 9 from commit 125700a. `make base` rebuilds its
layout from that commit in `build/base` and stops unless the routed DEF and
the GDS (without date stamps) have release 1.0's checksums. `make signoff`
builds it first, since release 1.1 is made from it.

The RTL was frozen at commit 911245e. Five RTL changes came after it, each
with its reason from a report or a failing bench case, as the design
specification lists in its section on the freeze.

The table gives each target with its bound, the measured figure, and the run
and commit that made it. Run 10's record is `runs/eco_03_release.rst`.
Later commits change the records and documents, and tidy the change
stage's scripts and the mask comparison (1a7fb78 to 7d1ed83); each rerun of
`make patch` gave the same patch and a byte-identical patched DEF, and the
mask report is byte-identical. 77f57b0 also mends the stamp of the flow's
own ECO stage (7_eco), whose input list the change stage had taken over;
run 10 did not run that stage.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Page out, ONFI clocks | 2,176 | 2,176 | run 10, 5dfa174 |
| Page fill, host clocks | 2,300 | 2,181 | run 10, 5dfa174 |
| First data after 00h, ONFI clocks | 5 | 2 | run 10, 5dfa174 |
| Instances at synthesis | about 31,000 | 31,025 at INJ_COMPARATORS 15 | run 10, 5dfa174 |
| Die area | 6,325,225 um2 | 6,325,225 um2, 2,515 um square | run 10, 5dfa174 |
| Starting utilization of the free area | 52 % | 52.10 % | run 9, 125700a (layout kept) |
| Base layers, Metal5, TopMetal1, TopMetal2 and their vias | release 1.0's | unchanged (frozen check 13 of 13, mask comparison) | run 10, 5dfa174 |
| Setup, every mode and corner | 0 ns | +0.213 ns | run 10, 5dfa174 |
| Hold, every mode and corner | 0 ns | +0.024 ns | run 10, 5dfa174 |
| DQ to DQS window, slow corner | 0 ns | +0.781 ns | run 10, 5dfa174 |
| ONFI port register skew, slow corner | 0.6 ns | 0.128 ns | run 10, 5dfa174 |
| Clock-path slew, every pin, every corner | 230 ps | 209 ps | run 10, 5dfa174 |
| Pin capacitance | 300 fF | no pin over | run 10, 5dfa174 |
| Parasitics of every net | all | all | run 10, 5dfa174 |
| Static IR drop per rail, 1.25 x peak workload | 2 % | 0.298 % VDD, 0.275 % VSS | run 10, 5dfa174 |
| DRC, LVS, antennas | clean | 0 markers, clean, none | run 10, 5dfa174 |
| Layer density windows | kit's windows | met, see `runs/handoff_04_ir_density.rst` | run 10, 5dfa174 |
| Decap in every row gap | every gap | 8,876 of 8,876 | run 10, 5dfa174 |
| Spare cells within 150 um, TopMetal2 spacing | met | met, 195 groups unused | run 10, 5dfa174 |
| Scan shift, four-state reset | pass | pass | run 10, 5dfa174 |
| BIST on the routed netlist | pass, fault found | pass in 10,250 core clocks, fault found | run 10, 5dfa174 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 28, 18 | run 10, 5dfa174 |
| Coverage, lines / branches | 90 % | 99.1 %, 98.3 % | run 10, 5dfa174 |

Of run 10's surviving mutants, mutant 22 (the WP# synchronizer's first
stage without reset) and mutants 100 and 106 of the control draw are shown
by formal proofs to change no output (mutant 106 with test_mode low), and
mutant 27 (a test-mode input of the new synchronizer's mux stuck at 0) is
caught by the scan shift check.
Every changed line of release 1.1 was also mutated by hand, and each mutant
is caught by a bench run, the scan shift check or a formal proof. The design
specification lists them with their reasons. The bench took 47 s in
sign-off on a loaded machine, above the command's guidance of 40 s (a note).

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
| `make gds` | the ECO on the routed design, then the GDS with seal ring and fill, `build/pnr/7_eco.gds` (the flow of the current RTL from scratch, not the release) |
| `make base` | release 1.0's layout rebuilt from commit 125700a and checked against its checksums, `build/base/build/pnr/7_eco.*` |
| `make patch-gds` | release 1.1: the changed cones on spare cells of release 1.0, routed on Metal1 to Metal4, and its GDS, `build/eco/8_patch.*` |
| `make signoff` | release 1.0's layout, the metal-only change, the sign-off run, the project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` records the run) |
| `make checks` | the project's own checks: clock-tree slew, TopMetal2 spacing, IR margin, spare cells, decap, scan shift, four-state reset, BIST on the routed netlist, the DDR output mux proof and netlist check |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make ir-density-record` | the IR drop and density record of a sign-off run |
| `make model` | the Murphi protocol models (outside CI; needs the rumur package) |
| `make mutant-proofs` | formal proofs that the listed mutants change no output, and of the head hold synchronizer's depth (plan, sections 8.2 and 8.5) |
| `make ddr-mux-proof` | formal proof of the DDR output mux data pins behind the ONFI timing exceptions (plan, section 8.3) |

`build/` may be a link to a folder outside the checkout; CI makes it one.

## Tools

The build needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS counts as signed off. It also needs the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`, OpenROAD and KLayout for pictures, checks and the GDS
merge, Verilator, and the IHP SG13G2 PDK under `$PDK_ROOT`.
