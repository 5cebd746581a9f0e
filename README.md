# NFE-1

NFE-1 is an ONFI NV-DDR NAND emulator interface chip in IHP SG13G2. On an
SSD-controller emulation board it poses as a two-target NAND device to a real
controller, while an FPGA behind it holds the array image and exchanges pages
with the chip over a framed 16-bit host link. The chip keeps the page and
cache registers of both targets in twelve SRAMs, runs the command set, drives
R/B# from programmable busy timers and flips programmed bits on data output.
It is one flat core of about 31,000 cell instances at a 120 MHz core clock,
inside a ring of 81 pads on a 2,515 um die with seal ring and fill.

![Routed layout of release 2.0, sign-off run 14](runs/route_06_release_run14.png)

This is **release 2.0**, sign-off run 14: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 39c5acc built the
chip from its RTL to GDS and ended in SIGNOFF PASS (29 checks passed and
none failed in the four modes func, shift, capture and bist; frozen,
rebuilt, levels, faults and record not applicable), every check of the
project passed on the same layout, and `signoff run signoff/nfe_chip.toml
--release` passed on that build (30 passed, the record among them). `signoff/pending` is
empty. The record is `runs/route_06_release.rst`.

Release 2.0 is an all-layer revision of release 1.3 on the same die, pads,
pinout, macros, floorplan regions, clocks, modes and limits, with release
1.3's function: the testbench and the reference model are release 1.3's,
unchanged. It brings

- clock gates on the registers that hold their value most cycles: the SPI
  port's registers, the twelve SRAMs' BIST lanes and the BIST controller,
  the eight banks' address registers and the two busy timers (748 flops
  behind 27 new gates), each power rule an assertion in the RTL
  (`runs/power_01_breakdown.rst`, `runs/power_02_gating.rst`);
- the core power at the peak workload down from 25.470 mW to 20.436 mW,
  80.2 % of release 1.3's, against a bound of 85 %, and at idle from
  22.166 mW to 17.065 mW;
- a flip-flop in every spare group (197 groups), with its clock and reset
  tied low, for later metal-only fixes that need a state bit;
- downsizing of cells with slack before the antennas and the detailed
  route (`runs/route_05_layout.rst`);
- new scan patterns for the new netlist.

Release 1.3 is sign-off run 13 from commit 1b8fad4, which changed the scan
patterns of release 1.2 (`runs/dft_08_release.rst`). Release 1.2 is
sign-off run 12 from commit 148bd08, which added the capture mode and the
first scan patterns (`runs/dft_04_release.rst`). Release 1.1 is sign-off
run 10 from commit 5dfa174, a metal-only change of release 1.0, and release
1.0 is sign-off run 9 from commit 125700a. Each is rebuilt by checking out
its commit and running `make signoff` there; from 1.1 to 1.3 that first
rebuilds release 1.0's layout from its commit and checks it against its
checksums.

The RTL was frozen at commit 911245e. Eight RTL changes came after it,
each with its reason from a report, a failing bench case, a review finding
or the power breakdown, as the design specification lists in its section
on the freeze.

Open items, with the best figure and its cause:

- The link's 460 flops on free branches (2.2 mW at the workload) and the
  LUN engines' address, column and slot registers stay ungated; the link
  would need every queued request, unacknowledged frame and pending reply
  as a wake term (review row R2).
- The sign-off command's mutant draw leaves mutant 24 alive, which
  inverts the load term of a busy timer's gate enable. Read from its
  logic, it also keeps that timer from starting, so its LUN's busy times
  end at once, but the testbench does not measure busy times, and the
  drawn mutants run without the RTL's assertions. `make power-assert-case`
  shows the timer's assertion firing on it.
- 960 faults at the SRAMs stay untestable, most on the address paths, and
  1,185 scan-enable faults graded as unknown stay not detected.
- The pattern bench's flop models are optimistic about unknown clocks and
  resets, so a forced fault's bench failure confirms a detection less than
  it seems (`runs/dft_05_shift_grading.rst`).

The table gives each target with its bound, the measured figure, and the run
and commit that made it.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Core power at the peak workload (`power_mw - pad_power_mw`), typical corner | 85 % of release 1.3's 25.470 mW, 21.649 mW | 20.436 mW (80.2 %) | run 14, 39c5acc |
| Core power parts: clock, sequential, combinational, macro | | 7.513, 10.487, 1.136, 1.301 mW (release 1.3: 8.730, 14.277, 1.162, 1.302) | run 14, 39c5acc |
| Internal, switching, leakage power | | 27.011, 14.845, 0.047 mW (release 1.3: 31.295, 15.596, 0.048) | run 14, 39c5acc |
| Pad power | | 21.467 mW (release 1.3: 21.468) | run 14, 39c5acc |
| Core power idle, every clock running (recorded, not bounded) | | 17.065 mW (release 1.3: 22.166) | run power_02, on the trial layout whose DEF run 14 rebuilt byte for byte |
| Page out, ONFI clocks | 2,176 | 2,176 | run 14, 39c5acc |
| Page fill, host clocks | 2,300 | 2,181 | run 14, 39c5acc |
| First data after 00h, ONFI clocks | 5 | 2 | run 14, 39c5acc |
| Instances at synthesis | about 31,000 | 30,973 at INJ_COMPARATORS 15 | run 14, 39c5acc |
| Die area | 6,325,225 um2 | 6,325,225 um2, 2,515 um square | run 14, 39c5acc |
| Utilization of the core | reported | 76.48 % (release 1.3: 76.09 %) | run 14, 39c5acc |
| Spare groups with a flip-flop | every group | 197 of 197 | run 14, 39c5acc |
| GDS rebuilt from one commit | same SHA-256 | same, `46874372e03eb2e7...` in two builds of 39c5acc | run 14, 39c5acc |
| Setup, every mode and corner | 0 ns | +0.293 ns | run 14, 39c5acc |
| Hold, every mode and corner | 0 ns | +0.030 ns | run 14, 39c5acc |
| Capture mode setup, slow corner | 0 ns | +8.399 ns | run 14, 39c5acc |
| Capture mode hold, fast corner | 0 ns | +0.097 ns | run 14, 39c5acc |
| DQ to DQS window, slow corner | 0 ns | +0.837 ns | run 14, 39c5acc |
| ONFI port register skew, slow corner | 0.6 ns | 0.140 ns | run 14, 39c5acc |
| Clock-path slew, every pin, every corner | 230 ps | 210 ps | run 14, 39c5acc |
| Pin capacitance | 300 fF | no pin over | run 14, 39c5acc |
| Parasitics of every net | all | all | run 14, 39c5acc |
| Static IR drop per rail, 1.25 x peak workload | 2 % | 0.242 % VDD, 0.245 % VSS | run 14, 39c5acc |
| DRC, LVS, antennas | clean | 0 markers, clean, none | run 14, 39c5acc |
| Layer density windows | kit's windows | met; per-layer figures in `runs/handoff_05_ir_density.rst` | run 14, 39c5acc |
| Decap in every row gap | every gap | 8,669 of 8,669 | run 14, 39c5acc |
| Spare cells within 150 um, TopMetal2 spacing | met | met | run 14, 39c5acc |
| Scan shift, four-state reset | pass | pass | run 14, 39c5acc |
| Stuck-at test coverage, collapsed faults | 98 % | 98.80 % (fault coverage 91.95 %; uncollapsed 98.11 % and 92.26 %) | run 14, 39c5acc |
| Fault classes, collapsed: detected, undetectable, untestable, not detected | | 219,517, 16,556, 991, 1,675 | run 14, 39c5acc |
| Scan patterns, tester cycles, time at 20 MHz | | 2,907 (361 SRAM captures), 3,664,411, 183.2 ms (release 1.3: 3,041, 3,832,955, 191.6 ms) | run 14, 39c5acc |
| Pattern file SHA-256 | | `5843eeb18228e827...` | run 14, 39c5acc |
| Pattern file on the routed netlist, rst_n, scan_en and one-domain rules | pass | pass, 3,668,194 vectors, no rule broken | run 14, 39c5acc |
| Forced faults, detected fail and undetectable pass | every one | 300 of 300, 50 of them detected by the shift grading | run 14, 39c5acc |
| BIST on the routed netlist | pass, fault found | pass in 10,250 core clocks, fault found | run 14, 39c5acc |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 27, 18 | run 14, 39c5acc |
| Coverage, lines / branches | 90 % | 99.1 %, 98.1 % | run 14, 39c5acc |

Of run 14's surviving mutants, mutant 22 (the WP# synchronizer's first
stage without reset), mutant 99 (the SPI chip select's rising term) and
mutant 105 (a LUN engine's cancel without reset) are shown by formal proofs
to change no output, as in release 1.3 (plan, section 8.2), and mutant 24
is answered by the busy timer's power rule assertion (`make
power-assert-case`).

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | design specification: clocking, resets, modes, data path, link, floorplan, power |
| `doc/interface.rst` | interface specification: pins, bus cycles, commands, link frames, registers |
| `doc/floorplan.rst` | die, pad ring, macros, grid and scan, with the derivation of the sizes |
| `doc/protocol_models.rst` | the Murphi models of the link and the read pipeline |
| `doc/design_review.rst` | review findings with their fixes and covering runs |
| `doc/integration.rst` | board connection, bring-up, scan test program, BIST, hand-off views and open items |
| `runs/` | run table (`runs.csv`) and a record of each run that decided something |

## Build and test

The test command, which CI runs, is

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage checks on the
RTL, synthesis and the layout through global placement with the floorplan
and scan check, the equivalence check of the placed netlist against the RTL,
the check of the DDR output muxes in the synthesized and placed netlists,
the early constraint check on the placed design, the pattern generator on
the placed netlist with a small solver budget and its first eight patterns
and first four SRAM captures applied to it, the faulty cases of the
generator, the shift grading, the pattern bench, the floorplan check, the
spare check, the power breakdown, the head hold assertion and the power
rule assertions, and the mutant proofs and the DDR output mux proof with
their faulty cases. CI (`.ci/run`) runs the same
steps (`test-front`, `test-flow` and so on, as `scripts/ci.mk` lists them),
with `test-front`, which reads only the RTL, beside the others. A CI run
of release 1.3's records commit b89eb77 in a fresh clone with an empty HOME
and a new build folder passed 6 of 6 steps in 1,209 s. A CI run of release
2.0's commit 39c5acc, made the same way while sign-off run 14 and a second
layout build ran beside it on the same machine, passed 6 of 6 steps in
2,610 s (test-front 2,609 s, test-patterns 1,432 s), above the 30 minutes
aimed at; it was not repeated on an idle machine. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/nfe_chip.v` |
| `make place` | placed design and its picture with the regions, `build/pnr/3_place.*` |
| `make final` | routed design and netlist, `build/pnr/6_final.*` |
| `make gds` | the ECO on the routed design, then the GDS with seal ring and fill, `build/pnr/7_eco.gds` |
| `make signoff` | the layout from the RTL to GDS, the sign-off run with the pattern checks beside it, the project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` records the run) |
| `make checks` | the project's own checks: clock-tree slew, TopMetal2 spacing, IR margin, spare cells, decap, scan shift, four-state reset, BIST on the routed netlist, the DDR output mux proof and netlist check |
| `make patterns` | the stuck-at scan patterns of the routed netlist in STIL, graded through the first eight patterns, the fault list and its report, `build/patterns` |
| `make pattern-checks` | the patterns, the whole file on the routed netlist in the simulator (`check-patterns`) and 300 sampled faults forced in it (`check-fault-sample`) |
| `make hold-assert-case` | the bench with CLK running through tCCS, where the head hold assertion must fire |
| `make power-assert-case` | the bench on three copies of the design with a clock gate's enable broken, where each power rule assertion must fire |
| `make workload-power`, `make idle-power`, `make power-breakdown` | the power of a layout on the workload run or idle, from the simulated netlist, and its breakdown by unit and cell kind (`build/power`) |
| `make views` | the hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, scan patterns |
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
merge, Verilator, g++ and the Python package python-sat 1.9.dev27 for the
pattern generator (`make patterns` installs it where it is missing; CI puts
it in a virtual environment where the machine's python3 refuses packages), and
the IHP SG13G2 PDK under `$PDK_ROOT`.
