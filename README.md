# NFE-1

NFE-1 is an ONFI NV-DDR NAND emulator interface chip in IHP SG13G2. On an
SSD-controller emulation board it poses as a two-target NAND device to a real
controller, while an FPGA behind it holds the array image and exchanges pages
with the chip over a framed 16-bit host link. The chip keeps the page and
cache registers of both targets in twelve SRAMs, runs the command set, drives
R/B# from programmable busy timers and flips programmed bits on data output.
It is one flat core of about 31,000 cell instances at a 120 MHz core clock,
inside a ring of 81 pads on a 2,515 um die with seal ring and fill.

![Routed layout of release 2.1, sign-off run 17](runs/route_08_release_run17.png)

This is **release 2.1**, signed off by sign-off run 17: `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit e7ed67f in a new
build folder built the chip from its RTL to GDS and ended in SIGNOFF PASS
(29 passed; not applicable: frozen, rebuilt, levels, faults, record), with
every project check passed, and `signoff run signoff/nfe_chip.toml
--release` then passed on that build ("SIGNOFF PASS nfe_chip: 30 passed;
not applicable: frozen, rebuilt, levels, faults", record 22 of 22). The record is
`runs/route_08_shift_eco.rst`, the IR drop and density record
`runs/handoff_06_ir_density.rst`, and `runs/signoff.csv` holds the run's
figures. Release 2.1 is the release to hand off: `make signoff` writes its
views into `build/views` (the integration notes list them).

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

Its layout ends with a stage on the routed database that repairs shift
mode hold on the extracted wires (`flow/eco_shift.tcl`), since the clock
tree stage's repair on placement estimates left the paths from the scan-in
pins to the chain heads short in sign-off run 16.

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

- The netlist grew by 2.7 % in cell area (809,565 um2), so the frozen
  outline starts at 53.41 % of its free area, above the 52 % that sized
  it; at 52 % the core would need a 2,526 um die, above the specification's
  die area.
- Sign-off run 17 left mutants 22, 27, 99, 104 and 110 alive: 22, 99, 104
  and 110 have their proofs and 27 the scan shift check (design
  specification, section 8.2).
- CI misses its 20-minute aim on release 2.1: CI of commit aee6e37 passed
  6 of 6 in 1,886 s with no other run on the machine, `test-front` setting
  the time, since the bench's Verilator build takes about 20 minutes
  (release 2.0's commit 49da04b: 1,072 s in all, `runs/ci_01_timing.rst`).
  No check was eased.
- A status byte read with no new 70h or 78h, less than two CLK edges and
  40 ns after R/B# fell, may still show the status from before the confirm
  (interface specification, section 3.4).
- The link's 460 flops on free branches and the LUN engines' address,
  column and slot registers stay ungated (release 2.0's review row R2); the
  idle core draws 17.11 mW on run 17's layout.
- 991 faults at the SRAMs stay untestable, most on the address paths, and
  the scan-enable faults graded as unknown stay not detected.
- The pattern bench's flop models are optimistic about unknown clocks and
  resets, so a forced fault's bench failure confirms a detection less than
  it seems (`runs/dft_05_shift_grading.rst`).
- The message model of the protocol models ends a cancelled fill at its
  payload CRC word, where the chip stops writing at once, so it does not
  check that rule.

The table gives each target with its bound, the measured figure, and the run
and commit that made it.

| Target | Bound | Measured | Run, commit |
|---|---|---|---|
| Core power at the peak workload (`power_mw - pad_power_mw`), typical corner | 85 % of release 1.3's 25.470 mW, 21.649 mW | 20.446 mW (80.3 %; release 2.0: 20.436 mW) | run 17, e7ed67f |
| Core power parts: clock, sequential, combinational, macro |  | 7.363, 10.707, 1.076, 1.300 mW (release 2.0: 7.513, 10.487, 1.136, 1.301) | run 17, e7ed67f |
| Internal, switching, leakage power |  | 26.950, 14.930, 0.047 mW (release 2.0: 27.011, 14.845, 0.047) | run 17, e7ed67f |
| Pad power |  | 21.480 mW (release 2.0: 21.467) | run 17, e7ed67f |
| Core power idle, every clock running |  | 17.107 mW (release 2.0: 17.065) | run 17's layout, `make idle-power` |
| Page out, ONFI clocks | 2,176 | 2,176 | run 17, e7ed67f |
| Page fill, host clocks | 2,300 | 2,181 | run 17, e7ed67f |
| First data after 00h, ONFI clocks | 5 | 2 | run 17, e7ed67f |
| Instances at synthesis | about 31,000 | 32,215 at INJ_COMPARATORS 15 (release 2.0: 30,973) | run 17, e7ed67f |
| Die area | 6,325,225 um2 | 6,325,225 um2, 2,515 um square | run 17, e7ed67f |
| Start utilization of the free core area | 52 % at the frozen outline's sizing | 53.41 %, the frozen outline with 2.7 % more cell area | run 17, e7ed67f |
| Utilization of the core | reported | 76.83 % (release 2.0: 76.48 %) | run 17, e7ed67f |
| Setup, every mode and corner | 0 ns | +0.155 ns | run 17, e7ed67f |
| Hold, func, capture and bist, every corner | 0 ns | +0.094 ns | run 17, e7ed67f |
| Hold, shift mode, every corner | 0 ns | +0.068 ns (fast), +0.130 ns (typical), +0.255 ns (slow) | run 17, e7ed67f |
| Capture mode setup, slow corner | 0 ns | +2.077 ns | run 17, e7ed67f |
| tDQSD and tDQSHZ from W/R# and CE# to DQ and DQS, func, every corner | 18 ns, 20 ns | met with at least 10.540 ns and 14.246 ns of slack (slow corner) | run 17, e7ed67f |
| ONFI port register skew | 0.6 ns | 0.294 ns | run 17, e7ed67f |
| Clock pin slew at the typical corner | 150 ps | 95 ps | run 17, e7ed67f |
| Static IR drop at the peak workload, sign-off | 1.6 % | 0.206 % | run 17, e7ed67f |
| Static IR drop at 1.25 times the peak, per rail | 2 % | 0.258 % (VDD), 0.247 % (VSS) | run handoff_06 on run 17 |
| DRC, LVS, antennas | clean | 0 markers, clean, none | run 17, e7ed67f |
| Mutants caught, all / control | 26 of 30, 14 of 20 | 28, 17 | run 17, e7ed67f |
| Coverage, lines / branches | 90 % | 99.3 %, 98.3 % | run 17, e7ed67f |
| Repairs run cases, release 2.0 / 2.1 | every case of a fault fails on 2.0 and passes on 2.1 | 15 of 18 fail on 2.0, 18 of 18 pass | run bench_01, 8303da5 |

The project's own checks passed on run 17's layout, as
`runs/route_08_shift_eco.rst` gives them: clock-tree slew 213 ps (limit
230 ps), TopMetal2 spacing, IR 0.258 % on VDD and 0.247 % on VSS at 1.25
times the peak (limit 2 %), 201 spare groups each with a flop and none
beyond 150 um, decap in 8,384 of 8,384 gaps, scan shift, four-state reset,
BIST on the routed netlist in 10,250 core clocks with the fault found, the
DDR mux proof and netlist check, and the 16 hand-off views. Its scan
patterns reach 98.82 % test coverage of collapsed faults (fault coverage
92.05 %) in 3,038 patterns, 3,847,598 tester cycles and 192.4 ms at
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
(`runs/ci_01_timing.rst`). CI of release 2.1's commit aee6e37 passed 6 of
6 in 1,886 s with no other run on the machine (`test-front` 1,886 s,
`test-patterns` 592 s, `test-cases` 183 s, `test-early` 87 s, `test-equiv`
66 s, `test-flow` 24 s), so release 2.1's CI misses the 20-minute aim. Other targets:

| Target | Result |
|---|---|
| `make synth` | synthesized netlist, `build/synth/nfe_chip.v` |
| `make place` | placed design and its picture with the regions, `build/pnr/3_place.*` |
| `make final` | routed design and netlist, `build/pnr/6_final.*` |
| `make gds` | the functional ECO and the shift hold repair on the routed design, then the GDS with seal ring and fill, `build/pnr/7_eco.gds` |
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
