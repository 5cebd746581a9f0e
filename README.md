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

This is **release 1.3**, sign-off run 13: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 1b8fad4 ended in
SIGNOFF PASS with all 30 checks of the sign-off command passed in the four
modes func, shift, capture and bist, every check of the project passed on
the same layout (the pattern bench on the routed netlist and the
forced-fault cross-check among them), and `signoff run
signoff/nfe_chip.toml --release` passed on that build. `signoff/pending`
is empty. The record is `runs/dft_08_release.rst`.

Release 1.3 changes the scan patterns and their checks only. Its GDS is
release 1.2's byte for byte (SHA-256
`5df068c39fbfda0aea899c3525f6d5bc6ee130f3a8e222d26445d59eed9a9108`), so no
mask changes. It brings

- SRAM captures, which pulse the core clock three times so that a pattern
  writes an SRAM and reads it back, with the macros modelled as the kit's
  model behaves and their pins timed in the capture mode
  (`runs/dft_06_sram_captures.rst`, `runs/dft_01_capture_timing.rst`);
- the grading of every fault that the generator leaves not detected by a
  three-valued simulation of the file's first patterns with the fault
  present, which detects most scan-enable faults
  (`runs/dft_05_shift_grading.rst`);
- a compaction by greedy cover that loses no detection
  (`runs/dft_07_compaction.rst`);
- pattern bench assertions that rst_n and scan_en move only in vectors that
  pulse no clock, and that a capture pulses one domain over all its
  vectors, each with a faulty case in CI.

The stuck-at test coverage rises from 94.48 % to 98.77 % over collapsed
faults (fault coverage 88.69 % to 92.90 %) with 3,041 patterns in
3,832,955 tester cycles (191.6 ms at 20 MHz), against release 1.2's 2,992
patterns in 3,770,704 cycles (188.5 ms).

Release 1.2 is sign-off run 12 from commit 148bd08, which added the capture
mode and the first scan patterns to release 1.1's layout
(`runs/dft_04_release.rst`). Release 1.1 is sign-off run 10 from commit
5dfa174, a metal-only change of release 1.0 (Metal1 to Metal4, Via1 to
Via3 and their fill changed). Its GDS, written with dates, has the
date-free checksum `5df068c3...` (`scripts/gds_checksum.py`), which the raw
GDS of releases 1.2 and 1.3 equals. Release 1.0 is sign-off run 9 from
commit 125700a. `make base` rebuilds its layout from that commit in
`build/base` and stops unless the routed DEF and the GDS (without date
stamps) have release 1.0's checksums. `make signoff` builds it first, since
the later releases are made from it; checking out 5dfa174 and running
`make signoff` there rebuilds release 1.1, doing so at 148bd08 rebuilds
release 1.2, and at 1b8fad4 (or this commit) release 1.3.

The RTL was frozen at commit 911245e. Six RTL changes came after it, each
with its reason from a report, a failing bench case or a review finding, as
the design specification lists in its section on the freeze. Release 1.2's
change is an assertion alone, which synthesis leaves out, and release 1.3
changes no RTL.

Open items, with the best figure and its cause:

- The scan test is 1.6 % longer than release 1.2's (3,832,955 against
  3,770,704 tester cycles), since it detects 9,949 more faults; compaction
  cut it by 45 % without losing a detection (`runs/dft_07_compaction.rst`).
- 964 faults at the SRAMs stay untestable, most on the address paths, and
  1,252 scan-enable faults show only as unknown values in the grading.
- The pattern bench's flop models are optimistic about unknown clocks and
  resets, so a forced fault's bench failure confirms a detection less than
  it seems (`runs/dft_05_shift_grading.rst`).
- The spare groups hold no flip-flop, so a fix that needs a new state bit
  cannot be made metal-only.
- The bench took 45 s in sign-off (run 13), above the command's guidance of
  40 s (a note).

The table gives each target with its bound, the measured figure, and the run
and commit that made it.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Page out, ONFI clocks | 2,176 | 2,176 | run 13, 1b8fad4 |
| Page fill, host clocks | 2,300 | 2,181 | run 13, 1b8fad4 |
| First data after 00h, ONFI clocks | 5 | 2 | run 13, 1b8fad4 |
| Instances at synthesis | about 31,000 | 31,025 at INJ_COMPARATORS 15 | run 13, 1b8fad4 |
| Die area | 6,325,225 um2 | 6,325,225 um2, 2,515 um square | run 13, 1b8fad4 |
| Starting utilization of the free area | 52 % | 52.10 % | run 9, 125700a (layout kept) |
| Base layers, Metal5, TopMetal1, TopMetal2 and their vias | release 1.0's | unchanged (frozen check 13 of 13) | run 13, 1b8fad4 |
| Masks changed from release 1.2 | none | none: the same GDS, byte for byte | run 13, 1b8fad4 |
| GDS rebuilt from one commit | same SHA-256 | same, `5df068c3...` in four builds (runs 11, 12, 13 and a second build of 4211844) | run 13, 1b8fad4 |
| Setup, every mode and corner | 0 ns | +0.213 ns | run 13, 1b8fad4 |
| Hold, every mode and corner | 0 ns | +0.024 ns | run 13, 1b8fad4 |
| Capture mode setup, slow corner | 0 ns | +8.313 ns | run 13, 1b8fad4 |
| Capture mode hold, fast corner | 0 ns | +0.094 ns | run 13, 1b8fad4 |
| DQ to DQS window, slow corner | 0 ns | +0.781 ns | run 13, 1b8fad4 |
| ONFI port register skew, slow corner | 0.6 ns | 0.128 ns | run 13, 1b8fad4 |
| Clock-path slew, every pin, every corner | 230 ps | 209 ps | run 13, 1b8fad4 |
| Pin capacitance | 300 fF | no pin over | run 13, 1b8fad4 |
| Parasitics of every net | all | all | run 13, 1b8fad4 |
| Static IR drop per rail, 1.25 x peak workload | 2 % | 0.298 % VDD, 0.275 % VSS | run 13, 1b8fad4 |
| DRC, LVS, antennas | clean | 0 markers, clean, none | run 13, 1b8fad4 |
| Layer density windows | kit's windows | met; per-layer figures of the same GDS in `runs/handoff_04_ir_density.rst` (run 10) | run 13, 1b8fad4 |
| Decap in every row gap | every gap | 8,876 of 8,876 | run 13, 1b8fad4 |
| Spare cells within 150 um, TopMetal2 spacing | met | met, 195 groups unused | run 13, 1b8fad4 |
| Scan shift, four-state reset | pass | pass | run 13, 1b8fad4 |
| Stuck-at test coverage, collapsed faults | 98 % | 98.77 % (fault coverage 92.90 %; uncollapsed 98.13 % and 93.00 %) | run 13, 1b8fad4 |
| Fault classes, collapsed: detected, undetectable, untestable, not detected | | 219,909, 14,082, 995, 1,741 | run 13, 1b8fad4 |
| Scan patterns, tester cycles, time at 20 MHz | shorter than release 1.2's (2,992, 3,770,704, 188.5 ms) | 3,041 (280 SRAM captures), 3,832,955, 191.6 ms; 1.6 % longer, open | run 13, 1b8fad4 |
| Pattern file SHA-256 | | `01d99e96edd75ca7...` | run 13, 1b8fad4 |
| Pattern file on the routed netlist, rst_n, scan_en and one-domain rules | pass | pass, 3,836,738 vectors, no rule broken | run 13, 1b8fad4 |
| Forced faults, detected fail and undetectable pass | every one | 300 of 300, 50 of them detected by the shift grading | run 13, 1b8fad4 |
| BIST on the routed netlist | pass, fault found | pass in 10,250 core clocks, fault found | run 13, 1b8fad4 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 28, 18 | run 13, 1b8fad4 |
| Coverage, lines / branches | 90 % | 99.1 %, 98.3 % | run 13, 1b8fad4 |

Of run 10's surviving mutants, mutant 22 (the WP# synchronizer's first
stage without reset) and mutants 100 and 106 of the control draw are shown
by formal proofs to change no output (mutant 106 with test_mode low), and
mutant 27 (a test-mode input of the new synchronizer's mux stuck at 0) is
caught by the scan shift check.
Every changed line of release 1.1 was also mutated by hand, and each mutant
is caught by a bench run, the scan shift check or a formal proof. The design
specification lists them with their reasons. In run 13 the sign-off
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
the placed netlist with a small solver budget and its first eight patterns
and first four SRAM captures applied to it, the faulty cases of the
generator, the shift grading, the pattern bench, the floorplan check and
the head hold assertion, and the mutant proofs and the
DDR output mux proof with their faulty cases. CI (`.ci/run`) runs the same
steps (`test-front`, `test-flow` and so on, as `scripts/ci.mk` lists them),
with `test-front`, which reads only the RTL, beside the others; on this
machine that took 1,115 s from an empty build folder, against 2,077 s one
after another. Release 1.3's generator made the pattern step longer (567 s
against 223 s); a CI run of release 1.3's records commit b89eb77 in a fresh
clone with an empty HOME and a new build folder passed 6 of 6 steps in
1,209 s. Other targets:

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
| `make patterns` | the stuck-at scan patterns of the patched netlist in STIL, graded through the first eight patterns, the fault list and its report, `build/patterns` |
| `make pattern-checks` | the patterns, the whole file on the routed netlist in the simulator (`check-patterns`) and 300 sampled faults forced in it (`check-fault-sample`) |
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
