.. ============================================================================
.. dft_04_release.rst  Sign-off run 12, release 1.2
.. ============================================================================

=====================================
Run dft_04: sign-off run 12, release 1.2
=====================================

Sign-off run 12 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 148bd08 in a new build folder, at 8 threads. It rebuilt
release 1.0 from commit 125700a (``make base``, both checksums matched),
synthesized the RTL, remade release 1.1's metal-only change and the GDS,
and ran the sign-off command in the four modes func, shift, capture and
bist with the pattern checks beside it (pattern generator, pattern bench on
the routed netlist, forced-fault cross-check), then the project's checks
and the hand-off views. The make command ended with exit status 0.

The sign-off command ended in SIGNOFF PASS (30 passed; not applicable:
rebuilt, levels, faults, record). Its figures equal those that
``runs/signoff.csv`` held from run 11, so the record step left the file
unchanged. ``signoff/pending`` is empty.

``signoff run signoff/nfe_chip.toml --release --out build/signoff_release``
then ran on the same build folder from the same checkout and passed, its
record check comparing the figures with ``runs/signoff.csv``::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nfe_chip: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 is signed off by this run.

Every project check passed, the DDR output mux proof among them, which had
failed in run 11 and is mended by commit 4054ef8. Besides records, the
commits from run 11's commit 4211844 to 148bd08 are 6d79ccc (the one-clock
selftest's case on a capture pattern), 4054ef8 (the proof script), 332e08e
(one list of cell models for the netlist simulations) and 148bd08 (the
generator reads the falling-edge flops' fan-in from the cone already
walked; it wrote the same file).

Report lines::

  PASS  crossings    16 of 16 items passed, 332 s
  PASS  frozen       13 of 13 items passed, 531 s
  PASS  equiv        6 of 6 items passed, 1314 s
  PASS  routing      6 of 6 items passed, 2057 s
  PASS  bench        16 of 16 items passed, 2647 s
  PASS  lvs          25 of 25 items passed, 2851 s
  PASS  coverage     3 of 3 items passed, 3431 s
  PASS  drc          3 of 3 items passed, 3450 s
  PASS  slack        78 of 78 items passed, 3454 s
  PASS  clocks       38 of 38 items passed, 3819 s
  PASS  mutants      2 of 2 items passed, 4023 s
  PASS  ir           2 of 2 items passed, 4269 s
  PASS  gatesim      22 of 22 items passed, 4608 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS nfe_chip: 30 passed; not applicable: rebuilt, levels, faults, record

Lines of the project's checks::

  clock_slew_ps 209 worst in func slow_1p08V_125C, within the limit in all 12 sessions
  tm2_spacing_pairs 0 under 5 um beside lines wider than 5 um
  VDD       0.238 % at the peak workload,  0.298 % at 1.25 times, limit 2.0 %  pass
  VSS       0.220 % at the peak workload,  0.275 % at 1.25 times, limit 2.0 %  pass
  spare_uncovered 0 of 43749 instances beyond 150 um, 195 tied groups named spare_*
  decap_gaps_missing 0 of 8876 gaps in 1029 rows
  scan_chains_failed 0 of 8, 4 patterns a chain
  reset_x_outputs 0 of 9 control outputs unknown after reset
  FIGURE bist_core_clocks 10250
  DDR MUX PROOF PASS: A0 holds while CLK is low and A1 while CLK is high, with the pad driver on, at all nine DDR output muxes
  ddr_mux_pins pass 9 of 9 muxes, build/synth/nfe_chip.v
  ddr_mux_pins pass 9 of 9 muxes, build/eco/8_patch.v
  PATTERNS PASS all ranges
  FAULT SAMPLE PASS 250 faults, seed 1
  views_faults 0 in 16 views of build/views

Layout, patterns and GDS
========================

The patched DEF (SHA-256 ``1dfe4a1fb2a0f79e...``) and netlist are
byte-identical to runs 10 and 11, so the layout is release 1.1's. The
generator wrote the pattern file of run dft_02 again (STIL SHA-256
``6c08c73f0f092c7441fc2c69f6fe8806cd135a52a5622547a5b826b2f77831e3``):
2,992 patterns, one of them the reset pattern, 3,770,704 tester cycles,
188.5 ms at 20 MHz; fault coverage 88.69 %, test coverage 94.48 % over
236,727 collapsed faults (87.44 % and 92.42 % over the 327,520 uncollapsed
faults). The pattern bench applied all of it to the routed netlist and
passed; the cross-check forced 250 faults drawn at seed 1 (100 detected:
all failed the bench; 50 undetectable and 50 untestable: all passed; 50
not detected: all failed) and passed. The classes by cause and unit, the
cross-check table and the test time are in ``runs/dft_02_patterns.rst``;
they are this run's figures.

The GDS's SHA-256 is
``5df068c39fbfda0aea899c3525f6d5bc6ee130f3a8e222d26445d59eed9a9108``, the
same as run 11's and as the second build of run 11's commit, so three
builds gave it byte for byte. ``scripts/mask_changes.py`` compared release
1.1's GDS (run 10) with this one, with no layer allowed to differ:
"the layouts are the same" (exit status 0). No mask changes from release
1.1.

The table compares run 12 with run 10, release 1.1's run.

=====================================  ==================  ==================
Figure                                 Run 10 (1.1)        Run 12 (1.2)
=====================================  ==================  ==================
Modes timed                            func, shift, bist   func, shift,
                                                           capture, bist
Timed endpoints, exceptions            43,283, 29          57,703, 32
Setup slack, worst                     +0.213 ns           +0.213 ns
Hold slack, worst                      +0.024 ns           +0.024 ns
Capture setup (slow), hold (fast)      not timed           +8.313, +0.094 ns
ONFI port skew, slow / typ / fast      0.128 / 0.089 /     0.128 / 0.089 /
                                       0.061 ns            0.061 ns
Clock-path slew, worst pin             209 ps              209 ps
Static IR drop at 1.25 times, VDD      0.298 %             0.298 %
Power at the peak workload             46.94 mW            46.94 mW
Cells at synthesis                     31,025              31,025
Mutants caught, all / control          28 / 18             28 / 18
Coverage, lines / branches             99.1 / 98.3 %       99.1 / 98.3 %
Bench time in sign-off                 47 s                46 s
Stuck-at test coverage                 none                94.48 %
Pattern file on the routed netlist     none                pass
GDS SHA-256                            dates stamped       ``5df068c3...``,
                                                           three builds
=====================================  ==================  ==================

The capture mode's figures are the sign-off command's slack check of this
run, the same as run dft_01's. The picture is run 10's routed layout,
which run 12 signed off unchanged.

.. image:: eco_03_release_run10.png

Not checked, and notes
======================

- The bench took 46 s in sign-off, and 50 s in the release run, above the
  command's guidance of 40 s (a note, not a miss).
- The test coverage is below the aim of 95 %; the causes by unit and the
  design change that would lift it are in ``runs/dft_02_patterns.rst``.
  Of the 6,914 faults not detected, 6,866 are scan-enable faults whose
  first deviation in shift the generator cannot tell. In this run's
  cross-check, 49 of 49 such faults drawn at seed 1 made the bench fail
  with definite mismatches (0 or 1 against the opposite expected bit) on
  the chain test and patterns 0 to 3. That sample puts the share of them
  that the patterns detect at 94 % or more (one-sided 95 % bound), which
  would give a test coverage of about 97.4 % or more. This is an estimate
  from a sample and is not counted: each of them would have to be
  simulated. On the chain test alone, 5 of 12 such faults tried gave
  definite mismatches and the others only unknown values, since the
  functional logic is unknown before the first load; grading them all on
  the chain test and patterns 0 to 3 would take about eight hours at 12
  simulation jobs on this machine (extrapolated: 13 runs of the chain
  test's 2,518 vectors took 46 s at 4 jobs, and that file has 8,812).
- ``make signoff`` does not run the faulty cases of the pattern bench and
  the generator; CI runs them on the placed netlist (``make test``).
- The commits after 148bd08 change the generator's code and CI, not the
  design; the generator on release 1.1's netlist wrote the same pattern
  file and fault list after them (commit 116d4ba).
