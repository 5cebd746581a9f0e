.. ============================================================================
.. route_06_release.rst  Sign-off run 14, release 2.0
.. ============================================================================

===========================================
Run route_06: sign-off run 14, release 2.0
===========================================

Sign-off run 14 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 39c5acc in a new build folder, at 8 threads. It
synthesized the RTL, laid it out to GDS (run route_05 gives the stages),
and ran the sign-off command in the four modes func, shift, capture and
bist with the pattern checks beside it (pattern generator with the shift
grading, pattern bench on the routed netlist, forced-fault cross-check),
then the project's checks and the hand-off views.

The sign-off command ended in SIGNOFF PASS (29 passed; not applicable:
frozen, rebuilt, levels, faults, record), with the core power goal among
the five goals. The record step wrote the run's 20 figures to
``runs/signoff.csv``. ``signoff/pending`` is empty. Every project check
passed, the hand-off views were written and checked (``views_faults 0 in
16 views of build/views``), and the make command ended with exit status 0.

``signoff run signoff/nfe_chip.toml --release --out build/signoff_release``
then ran on the same build folder from the same checkout, with the
recorded figures in place::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS nfe_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0 is signed off by this run.

A second build of commit 39c5acc in its own clone and build folder (``make
gds`` at 8 threads) wrote the same GDS, byte for byte: SHA-256
``46874372e03eb2e7fc90a0302cacc7b734b86c9370c3c9943c120181712b7cce``,
the same as the trial layout of section 5 of run route_05.

1 Report lines
==============

The sign-off command's lines::

  PASS  crossings    16 of 16 items passed, 270 s
  PASS  equiv        6 of 6 items passed, 2878 s
  PASS  lvs          25 of 25 items passed, 3178 s
  PASS  routing      6 of 6 items passed, 3187 s
  PASS  bench        16 of 16 items passed, 3190 s
  PASS  slack        78 of 78 items passed, 3440 s
  PASS  drc          3 of 3 items passed, 3597 s
  PASS  coverage     3 of 3 items passed, 3606 s
  PASS  clocks       38 of 38 items passed, 3676 s
  PASS  power        5 of 5 items passed, 3850 s
  PASS  ir           2 of 2 items passed, 3996 s
  PASS  gatesim      22 of 22 items passed, 4125 s
  PASS  mutants      2 of 2 items passed, 4250 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nfe_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The bench took 42 s, above the command's guidance of 40 s (a note).

The project's own checks::

  clock_slew_ps 210 worst in func slow_1p08V_125C, within the limit in all 12 sessions
  tm2_spacing_pairs 0 under 5 um beside lines wider than 5 um
  VDD       0.194 % at the peak workload,  0.242 % at 1.25 times, limit 2.0 %  pass
  VSS       0.196 % at the peak workload,  0.245 % at 1.25 times, limit 2.0 %  pass
  spare groups 197, 197 with a flop, cells by kind: a21oi 197, buf 197, flop 197, inv 197, mux2 197, nand2 197, nor2 197, tielo 197
  spare_uncovered 0 of 43786 instances beyond 150 um, 197 tied groups named spare_*
  decap_gaps_missing 0 of 8669 gaps in 1029 rows
  scan_chains_failed 0 of 8, 4 patterns a chain
  reset_x_outputs 0 of 9 control outputs unknown after reset
  FIGURE bist_core_clocks 10250   (bist_fail 0, and 1 with the planted fault)
  DDR MUX PROOF PASS: A0 holds while CLK is low and A1 while CLK is high, with the pad driver on, at all nine DDR output muxes
  ddr_mux_pins pass 9 of 9 muxes, build/synth/nfe_chip.v
  ddr_mux_pins pass 9 of 9 muxes, build/pnr/7_eco.v

2 Power
=======

The core power, the goal of this release, is 20.436 mW against release
1.3's 25.470 mW (80.2 %, bound 85 %, 21.649 mW). Run power_02 gives it by
part, fix and unit; it was measured there on the trial layout, whose DEF
and GDS this run rebuilt byte for byte, and this run's power check gave
the same figures (41.903 mW in all, 21.467 mW in the pads). At idle the
core draws 17.065 mW against 22.166 mW.

3 Scan test
===========

The pattern generator on the routed netlist gives the figures below
against release 1.3's.

======================================  ==============  ==============
Figure                                  Release 1.3     Release 2.0
======================================  ==============  ==============
Collapsed faults                        236,727         238,739
Test coverage, collapsed                98.77 %         98.80 %
Fault coverage, collapsed               92.90 %         91.95 %
Detected, undetectable, untestable,     219,909,        219,517,
not detected                            14,082, 995,    16,556, 991,
                                        1,741           1,675
Patterns (SRAM captures)                3,041 (280)     2,907 (361)
Tester cycles, time at 20 MHz           3,832,955,      3,664,411,
                                        191.6 ms        183.2 ms
Graded through the shift, detected      7,332, 5,648    7,512, 5,883
======================================  ==============  ==============

The undetectable faults rose by 2,474, of which 2,364 are on the 197 spare
flops, whose inputs are all tied, and the test is 4.4 % shorter. The faults of the 27 new clock
gates are 107 detected and 5 not detected (on SCE, the scan enable; 3 of
them solver aborts). Every fault on a gate's enable (GATE) is detected, so
the enables are testable with the test enable on scan_en alone (review row
P2). The shift grading's good machine gave 103,508 compares with no
definite mismatch and 16 unknown values (none in release 1.3). The pattern
file's SHA-256 is
``5843eeb18228e827d9875c84e4dd36ad1961de49eab9655de83934c1e0845764``.

The pattern bench applied the whole file to the routed netlist in four
ranges::

  protocol_checked 918380 vectors, rst_n changes 4, scan_en changes 1454, protocol errors 0
  PATTERNS PASS 918380 vectors, 7099472 compares
  protocol_checked 916554 vectors, rst_n changes 2, scan_en changes 1456, protocol errors 0
  PATTERNS PASS 916554 vectors, 7145127 compares
  protocol_checked 916554 vectors, rst_n changes 2, scan_en changes 1456, protocol errors 0
  PATTERNS PASS 916554 vectors, 7176622 compares
  protocol_checked 916706 vectors, rst_n changes 2, scan_en changes 1456, protocol errors 0
  PATTERNS PASS 916706 vectors, 7101790 compares
  patterns simulated: 3668194 vectors in 1503 s on 4 run(s)

The forced-fault cross-check drew 300 faults (seed 1) and ran the bench
358 times on the routed netlist::

  class DT: fail 100, mismatch 50
  class UD: pass 50
  class AU: pass 50
  class ND: pass 15, fail 35
  group DT shift simulation: mismatch 50
  FAULT SAMPLE PASS 300 faults, seed 1

4 Changes to the records
========================

``runs/signoff.csv`` holds run 14's figures. The IR drop and density of
this run's GDS are in ``runs/handoff_05_ir_density.rst``.
