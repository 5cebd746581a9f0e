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

This is **release 1.2**, sign-off run 12: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 148bd08 ended in
SIGNOFF PASS with all 30 checks of the sign-off command passed in the four
modes func, shift, capture and bist, every check of the project passed on
the same layout (the pattern bench on the routed netlist and the
forced-fault cross-check among them), and `signoff run
signoff/nfe_chip.toml --release` passed on that build (31 passed; not
applicable: rebuilt, levels, faults). `signoff/pending` is empty. The record is `runs/dft_04_release.rst`.
Run 11, the first run of release 1.2 (commit 4211844), failed only the
DDR output mux proof, whose script 4054ef8 mends (`runs/dft_03_release.rst`).

Release 1.2 adds the production scan test to release 1.1's layout, which
it keeps unchanged: no mask changed (the mask comparison against release
1.1's GDS finds no layer that differs). It brings

- the capture mode, timed at every corner on release 1.1's layout with no
  fix needed (`runs/dft_01_capture_timing.rst`);
- stuck-at patterns from the project's own generator, in STIL, with their
  coverage, applied to the routed netlist in the simulator and cross-checked
  by forced faults (`runs/dft_02_patterns.rst`);
- a GDS written with zero dates, so that a rebuild gives it byte for byte.
  The SHA-256 of release 1.2's GDS is
  `5df068c39fbfda0aea899c3525f6d5bc6ee130f3a8e222d26445d59eed9a9108`, the
  same in three builds (runs 11 and 12 and a second build of run 11's
  commit);
- an assertion in every bench run that the head hold never sets while its
  target outputs page data.

Release 1.1 is sign-off run 10 from commit 5dfa174, a metal-only change of
release 1.0 (Metal1 to Metal4, Via1 to Via3 and their fill changed). Its
GDS, written with dates, has the date-free checksum `5df068c3...`
(`scripts/gds_checksum.py`), which release 1.2's raw GDS equals. Release 1.0
is sign-off run 9 from commit 125700a. `make base` rebuilds its layout from
that commit in `build/base` and stops unless the routed DEF and the GDS
(without date stamps) have release 1.0's checksums. `make signoff` builds
it first, since releases 1.1 and 1.2 are made from it; checking out 5dfa174
and running `make signoff` there rebuilds release 1.1, and doing so at
148bd08 (or this commit) rebuilds release 1.2.

The RTL was frozen at commit 911245e. Six RTL changes came after it, each
with its reason from a report, a failing bench case or a review finding, as
the design specification lists in its section on the freeze. Release 1.2's
change is an assertion alone, which synthesis leaves out.

Open items, with the best figure and its cause:

- The test coverage of the stuck-at patterns is 94.48 %, below the aim of
  95 %. The SRAMs' shadow logic leaves 2.40 points untestable and 3.10
  points are scan-enable faults that the chain test cannot yet show. A
  test-mode bypass at the SRAMs (about 940 cells, an all-layer change) would
  reach about 96.9 % (`runs/dft_02_patterns.rst`). In run 12's
  cross-check, 49 of 49 sampled scan-enable faults made the pattern bench
  fail with definite mismatches, which suggests a test coverage of about
  97.4 % or more; that is a sample estimate, not counted, since grading
  all 6,866 of them in the simulator was not run (`runs/dft_04_release.rst`).
- The spare groups hold no flip-flop, so a fix that needs a new state bit
  cannot be made metal-only.
- The bench took 46 s in sign-off (run 12), above the command's guidance of
  40 s (a note).

The table gives each target with its bound, the measured figure, and the run
and commit that made it.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Page out, ONFI clocks | 2,176 | 2,176 | run 12, 148bd08 |
| Page fill, host clocks | 2,300 | 2,181 | run 12, 148bd08 |
| First data after 00h, ONFI clocks | 5 | 2 | run 12, 148bd08 |
| Instances at synthesis | about 31,000 | 31,025 at INJ_COMPARATORS 15 | run 12, 148bd08 |
| Die area | 6,325,225 um2 | 6,325,225 um2, 2,515 um square | run 12, 148bd08 |
| Starting utilization of the free area | 52 % | 52.10 % | run 9, 125700a (layout kept) |
| Base layers, Metal5, TopMetal1, TopMetal2 and their vias | release 1.0's | unchanged (frozen check 13 of 13) | run 12, 148bd08 |
| Masks changed from release 1.1 | none needed | none: same GDS, mask comparison finds no difference | run 12, 148bd08 |
| GDS rebuilt from one commit | same SHA-256 | same, `5df068c3...` in three builds (runs 11, 12 and a second build of 4211844) | run 12, 148bd08 |
| Setup, every mode and corner | 0 ns | +0.213 ns | run 12, 148bd08 |
| Hold, every mode and corner | 0 ns | +0.024 ns | run 12, 148bd08 |
| Capture mode setup, slow corner | 0 ns | +8.313 ns | run 12, 148bd08 |
| Capture mode hold, fast corner | 0 ns | +0.094 ns | run 12, 148bd08 |
| DQ to DQS window, slow corner | 0 ns | +0.781 ns | run 12, 148bd08 |
| ONFI port register skew, slow corner | 0.6 ns | 0.128 ns | run 12, 148bd08 |
| Clock-path slew, every pin, every corner | 230 ps | 209 ps | run 12, 148bd08 |
| Pin capacitance | 300 fF | no pin over | run 12, 148bd08 |
| Parasitics of every net | all | all | run 12, 148bd08 |
| Static IR drop per rail, 1.25 x peak workload | 2 % | 0.298 % VDD, 0.275 % VSS | run 12, 148bd08 |
| DRC, LVS, antennas | clean | 0 markers, clean, none | run 12, 148bd08 |
| Layer density windows | kit's windows | met; per-layer figures of the same GDS in `runs/handoff_04_ir_density.rst` (run 10) | run 12, 148bd08 |
| Decap in every row gap | every gap | 8,876 of 8,876 | run 12, 148bd08 |
| Spare cells within 150 um, TopMetal2 spacing | met | met, 195 groups unused | run 12, 148bd08 |
| Scan shift, four-state reset | pass | pass | run 12, 148bd08 |
| Stuck-at test coverage, collapsed faults | 95 % | 94.48 % (fault coverage 88.69 %), open | run 12, 148bd08 |
| Scan patterns, tester cycles, time at 20 MHz | | 2,992, 3,770,704, 188.5 ms | run 12, 148bd08 |
| Pattern file on the routed netlist | pass | pass, 3,774,487 vectors | run 12, 148bd08 |
| Forced faults, detected fail and undetectable pass | every one | 250 of 250 | run 12, 148bd08 |
| BIST on the routed netlist | pass, fault found | pass in 10,250 core clocks, fault found | run 12, 148bd08 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 28, 18 | run 12, 148bd08 |
| Coverage, lines / branches | 90 % | 99.1 %, 98.3 % | run 12, 148bd08 |

Of run 10's surviving mutants, mutant 22 (the WP# synchronizer's first
stage without reset) and mutants 100 and 106 of the control draw are shown
by formal proofs to change no output (mutant 106 with test_mode low), and
mutant 27 (a test-mode input of the new synchronizer's mux stuck at 0) is
caught by the scan shift check.
Every changed line of release 1.1 was also mutated by hand, and each mutant
is caught by a bench run, the scan shift check or a formal proof. The design
specification lists them with their reasons. In run 12 the sign-off
command reported the same four survivors (22, 27, 100, 106).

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
the placed netlist with a small solver budget and the first eight patterns
applied to it, the faulty cases of the generator, the pattern bench, the
floorplan check and the head hold assertion, and the mutant proofs and the
DDR output mux proof with their faulty cases. CI (`.ci/run`) runs the same
steps (`test-front`, `test-flow` and so on, as `scripts/ci.mk` lists them),
with `test-front`, which reads only the RTL, beside the others; on this
machine that took 1,115 s from an empty build folder, against 2,077 s one
after another. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/nfe_chip.v` |
| `make place` | placed design and its picture with the regions, `build/pnr/3_place.*` |
| `make final` | routed design and netlist, `build/pnr/6_final.*` |
| `make gds` | the ECO on the routed design, then the GDS with seal ring and fill, `build/pnr/7_eco.gds` (the flow of the current RTL from scratch, not the release) |
| `make base` | release 1.0's layout rebuilt from commit 125700a and checked against its checksums, `build/base/build/pnr/7_eco.*` |
| `make patch-gds` | release 1.1: the changed cones on spare cells of release 1.0, routed on Metal1 to Metal4, and its GDS, `build/eco/8_patch.*` |
| `make signoff` | release 1.0's layout, the metal-only change, the sign-off run with the pattern checks beside it, the project's own checks and the hand-off views (`SIGNOFF_FLAGS=--record` records the run) |
| `make checks` | the project's own checks: clock-tree slew, TopMetal2 spacing, IR margin, spare cells, decap, scan shift, four-state reset, BIST on the routed netlist, the DDR output mux proof and netlist check |
| `make patterns` | the stuck-at scan patterns of the patched netlist in STIL, the fault list and its report, `build/patterns` |
| `make pattern-checks` | the patterns, the whole file on the routed netlist in the simulator (`check-patterns`) and 250 sampled faults forced in it (`check-fault-sample`) |
| `make hold-assert-case` | the bench with CLK running through tCCS, where the head hold assertion must fire |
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
