# NFE-1

NFE-1 is an ONFI NV-DDR NAND emulator interface chip in IHP SG13G2. On an
SSD-controller emulation board it poses as a two-target NAND device to a real
controller, while an FPGA behind it holds the array image and exchanges pages
with the chip over a framed 16-bit host link. The chip keeps the page and
cache registers of both targets in twelve SRAMs, runs the command set, drives
R/B# from programmable busy timers and flips programmed bits on data output.
It is one flat core of about 31,000 cell instances at a 120 MHz core clock,
inside a ring of 81 pads on a 2,515 um die with seal ring and fill.

![Routed layout of release 2.1, sign-off run 16](runs/route_07_release_run16.png)

This is **release 2.1, not signed off**. Sign-off run 16, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 8aa9d13 in a new
build folder, built the chip from its RTL to GDS and ended in SIGNOFF FAIL
on one check: shift mode hold missed by 0.235 ns at the fast corner (0.203
ns slow) on the path from `host_in_data[1]` to the head of scan chain 1,
and by less at two more endpoints. Every other check of the command passed
(28 passed, the five goals among them, with the die at 2,515 um).
Commit 27e5a99 puts two delay cells ahead of each chain head, and the
command's timing checks alone on its layout then read -0.188 ns at the slow
corner at the head of chain 2 instead: the clock tree stage repairs shift
hold on placement estimates, which gave these pin-to-head paths up to
0.3 ns more hold slack than the extracted wires. `signoff/pending` lists
the miss. The record is `runs/route_07_release.rst`; release 2.0 (sign-off run 14, commit
39c5acc) stays the last signed-off release.

Release 2.1 is an all-layer revision of release 2.0 on the same die, pads,
pinout, macros, floorplan regions, clocks, modes and limits. It mends seven
faults of release 2.0's RTL that directed cases at the pins showed
(`runs/bench_01_repairs.rst`):

- a status byte read tWB after a confirm, or after CLK had been stopped,
  could show a busy LUN as ready or a ready one as busy; status and ID bytes
  now cross into the ONFI domain as a sampled copy that is current two CLK
  edges after a change;
- a PROG that the FPGA had acknowledged before a link soft reset was
  reported done and never sent again; its buffer is now held until ACK and
  DONE and the PROG is sent again with a new generation;
- FILL or DONE frames with an unknown tag were not counted, a reset inside
  an inbound frame counted a header error, set features data and column
  changes sent to a busy LUN acted in the front end, a request sent again
  after a link soft reset kept its tag, and DQ and DQS turned on and off up
  to a CLK period after W/R#; each is mended, and the drivers now follow
  W/R# and CE# within tDQSD and tDQSHZ.

The interface specification settles fourteen further points and states the
new rules (how current a status byte is, W/R# held low for two clocks after
the last data-output cycle, what a busy LUN ignores). The testbench gained
the run `repairs` with a case per fault (15 of its 18 cases fail on release
2.0, all pass on 2.1), pin checks of the status rule and of tDQSD and
tDQSHZ on every run, and checks that catch release 2.0's surviving mutant 24
and run 15's mutant 18.

Release 2.0 is sign-off run 14 from commit 39c5acc, an all-layer revision
of release 1.3 for power and spare flops (`runs/route_06_release.rst`).
Release 1.3 is sign-off run 13 from commit 1b8fad4, which changed the scan
patterns of release 1.2 (`runs/dft_08_release.rst`). Release 1.2 is
sign-off run 12 from commit 148bd08, which added the capture mode and the
first scan patterns (`runs/dft_04_release.rst`). Release 1.1 is sign-off
run 10 from commit 5dfa174, a metal-only change of release 1.0, whose
scripts stay in `eco/release_1_1` and run at that commit, and release 1.0
is sign-off run 9 from commit 125700a. Each is rebuilt by checking out its
commit and running `make signoff` there; from 1.1 to 1.3 that first
rebuilds release 1.0's layout from its commit and checks it against its
checksums.

The RTL was frozen at commit 911245e. The RTL changes after it, each with
its reason from a report, a failing bench case, a review finding or the
power breakdown, are listed in the design specification's section on the
freeze.

Open items, with the best figure and its cause:

- Release 2.1 is not signed off: shift hold from the scan-in pins to the
  chain heads, -0.235 ns in run 16 and -0.188 ns with commit 27e5a99, as
  above. The repair belongs on the routed database with extracted wires,
  followed by one more run of `make signoff` (about 100 minutes here).
- The netlist grew by 2.7 % in cell area (809,565 um2), so the frozen
  outline starts at 53.41 % of its free area, above the 52 % that sized
  it; at 52 % the core would need a 2,526 um die, above the specification's
  die area.
- Sign-off run 16 left mutants 22, 27, 99, 104 and 110 alive: 22, 99, 104
  and 110 have their proofs and 27 the scan shift check (design
  specification, section 8.2). Run 15's mutant 18 and run 14's mutant 24
  are caught by cases added for them.
- CI misses its 20-minute aim on release 2.1: on an idle machine
  `test-front`'s bench build alone took 20.4 minutes and the run was
  stopped at 24.5 minutes with the mutants unfinished (release 2.0's
  commit 49da04b: 1,072 s in all, `runs/ci_01_timing.rst`). No check was
  eased.
- The link's 460 flops on free branches and the LUN engines' address,
  column and slot registers stay ungated (release 2.0's review row R2).
- 960 faults at the SRAMs stay untestable, most on the address paths, and
  the scan-enable faults graded as unknown stay not detected.
- The pattern bench's flop models are optimistic about unknown clocks and
  resets, so a forced fault's bench failure confirms a detection less than
  it seems (`runs/dft_05_shift_grading.rst`).

The table gives each target with its bound, the measured figure, and the run
and commit that made it. Sign-off run 16 failed only the shift hold row.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Core power at the peak workload (`power_mw - pad_power_mw`), typical corner | 85 % of release 1.3's 25.470 mW, 21.649 mW | 20.445 mW (80.3 %; release 2.0: 20.436 mW) | run 16, 8aa9d13 |
| Core power parts: clock, sequential, combinational, macro |  | 7.349, 10.707, 1.090, 1.300 mW (release 2.0: 7.513, 10.487, 1.136, 1.301) | run 16, 8aa9d13 |
| Internal, switching, leakage power |  | 26.957, 14.924, 0.047 mW (release 2.0: 27.011, 14.845, 0.047) | run 16, 8aa9d13 |
| Pad power |  | 21.482 mW (release 2.0: 21.467) | run 16, 8aa9d13 |
| Page out, ONFI clocks | 2,176 | 2,176 | run 16, 8aa9d13 |
| Page fill, host clocks | 2,300 | 2,181 | run 16, 8aa9d13 |
| First data after 00h, ONFI clocks | 5 | 2 | run 16, 8aa9d13 |
| Instances at synthesis | about 31,000 | 32,215 at INJ_COMPARATORS 15 (release 2.0: 30,973) | run 16, 8aa9d13 |
| Die area | 6,325,225 um2 | 6,325,225 um2, 2,515 um square | run 16, 8aa9d13 |
| Start utilization of the free core area | 52 % at the frozen outline's sizing | 53.41 %, the frozen outline with 2.7 % more cell area | run 16, 8aa9d13 |
| Utilization of the core | reported | 76.95 % (release 2.0: 76.48 %) | run 16, 8aa9d13 |
| Setup, every mode and corner | 0 ns | +0.134 ns | run 16, 8aa9d13 |
| Hold, func, capture and bist, every corner | 0 ns | +0.102 ns | run 16, 8aa9d13 |
| Hold, shift mode | 0 ns | **-0.235 ns** (fast), -0.203 ns (slow), 3 of 11,619 endpoints; -0.188 ns with commit 27e5a99 (timing checks alone) | run 16, 8aa9d13 |
| Capture mode setup, slow corner | 0 ns | +2.073 ns | run 16, 8aa9d13 |
| tDQSD and tDQSHZ from W/R# and CE# to DQ and DQS, func, every corner | 18 ns, 20 ns | met with at least 10.396 ns and 14.139 ns of slack (slow corner) | run 16, 8aa9d13 |
| ONFI port register skew | 0.6 ns | 0.299 ns | run 16, 8aa9d13 |
| Clock pin slew at the typical corner | 150 ps | 95 ps | run 16, 8aa9d13 |
| Static IR drop at the peak workload, sign-off | 1.6 % | 0.225 % | run 16, 8aa9d13 |
| DRC, LVS, antennas | clean | 0 markers, clean, none | run 16, 8aa9d13 |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 28, 17 | run 16, 8aa9d13 |
| Coverage, lines / branches | 90 % | 99.3 %, 98.3 % | run 16, 8aa9d13 |
| Repairs run cases, release 2.0 / 2.1 | every case of a fault fails on 2.0 and passes on 2.1 | 15 of 18 fail on 2.0, 18 of 18 pass | run bench_01, 8303da5 |

The project's own checks passed on run 16's layout, as
`runs/route_07_release.rst` gives them: clock-tree slew 209 ps (limit
230 ps), TopMetal2 spacing, IR 0.281 % on VDD and 0.248 % on VSS at 1.25
times the peak (limit 2 %), 201 spare groups each with a flop and none
beyond 150 um, decap in 8,411 of 8,411 gaps, scan shift, four-state reset,
BIST on the routed netlist in 10,250 core clocks with the fault found, the
DDR mux proof and netlist check, and the 16 hand-off views. Its scan
patterns reach 98.81 % test coverage of collapsed faults (fault coverage
92.00 %) in 3,069 patterns, 3,886,773 tester cycles and 194.3 ms at
20 MHz, and passed on the routed netlist with 300 of 300 sampled faults
behaving as graded.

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
with `test-front`, which reads only the RTL, beside the others, and aims at
20 minutes. On an idle machine, CI of commit 49da04b in a fresh clone with
an empty HOME and a new build folder passed 6 of 6 steps in 1,072 s:
`test-front` 1,069 s beside `test-flow` 61 s, `test-equiv` 68 s,
`test-early` 69 s, `test-patterns` 430 s and `test-cases` 181 s
(`runs/ci_01_timing.rst`). On the same idle machine, CI of release 2.1's
commit 5f5e4ad passed the five steps beside `test-front` in 880 s, but
`test-front` had finished only its bench (1,226 s) and coverage when it was
stopped at 24.5 minutes, so release 2.1's CI misses the 20-minute aim. Other targets:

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
