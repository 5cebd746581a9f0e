.. ============================================================================
.. dft_08_release.rst  Sign-off run 13, release 1.3
.. ============================================================================

========================================
Run dft_08: sign-off run 13, release 1.3
========================================

Sign-off run 13 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 1b8fad4 in a new build folder, at 8 threads. It rebuilt
release 1.0 from commit 125700a (``make base``, both checksums matched),
synthesized the RTL, remade release 1.1's metal-only change and the GDS,
and ran the sign-off command in the four modes func, shift, capture and
bist with the pattern checks beside it (pattern generator with the shift
grading, pattern bench on the routed netlist, forced-fault cross-check),
then the project's checks and the hand-off views.

The make command ended with exit status 0. The sign-off command ended in
SIGNOFF PASS (30 passed; not applicable: rebuilt, levels, faults, record).
Its figures equal those that ``runs/signoff.csv`` held from runs 11 and 12,
so the record step left the file unchanged. ``signoff/pending`` is empty.

``signoff run signoff/nfe_chip.toml --release --out build/signoff_release``
then ran on the same build folder from the same checkout::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nfe_chip: 31 passed; not applicable: rebuilt, levels, faults

Release 1.3 is signed off by this run. The bench took 45 s in run 13 and
47 s in the release run.

Every project check passed. Besides records, the commits after 1b8fad4
are 1430de4, which lets CI grade 2,000 undetected faults in the shift
only (the generator's default, which made this file, grades them all), and
the documents.

Report lines::

  PASS  crossings    16 of 16 items passed, 345 s
  PASS  frozen       13 of 13 items passed, 530 s
  PASS  routing      6 of 6 items passed, 2318 s
  PASS  equiv        6 of 6 items passed, 2319 s
  PASS  slack        78 of 78 items passed, 2641 s
  PASS  lvs          25 of 25 items passed, 3206 s
  PASS  clocks       38 of 38 items passed, 3425 s
  PASS  coverage     3 of 3 items passed, 3527 s
  PASS  bench        16 of 16 items passed, 3595 s
  PASS  drc          3 of 3 items passed, 3633 s
  PASS  gatesim      22 of 22 items passed, 3729 s
  PASS  mutants      2 of 2 items passed, 3960 s
  PASS  ir           2 of 2 items passed, 4387 s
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
  ddr_mux_pins pass 9 of 9 muxes, build/eco/8_patch.v
  protocol_checked 961066 vectors, rst_n changes 4, scan_en changes 1522, protocol errors 0
  PATTERNS PASS all ranges
  FAULT SAMPLE PASS 300 faults, seed 1
  views_faults 0 in 16 views of build/views

Layout, patterns and GDS
========================

The patched DEF (SHA-256 ``1dfe4a1fb2a0f79e...``) and netlist are those
of runs 10 to 12, and the GDS's SHA-256 is
``5df068c39fbfda0aea899c3525f6d5bc6ee130f3a8e222d26445d59eed9a9108``,
release 1.2's byte for byte (four builds now give it), so no mask
changes. The pattern bench applied the whole file, 3,836,738 vectors in
four ranges, to the routed netlist with no mismatch, no unknown and no
broken protocol rule (the first range's line is above).

The generator wrote the same pattern file and fault list as run 3 of the
series in run dft_06 (STIL SHA-256 ``01d99e96edd75ca71d170712ac37010074c63c7018016d79f8b03af2bd80ed27``), on the same netlist at
the same seed and thread count. The table gives the classes by cause over
collapsed faults.

=====  ==================================================  =========  ===========
Class  Cause                                               Collapsed  Uncollapsed
=====  ==================================================  =========  ===========
DT     capture (core, ONFI, host)                          116,485    178,099
DT     SRAM capture                                        18,878     29,734
DT     reset pattern                                       3,545      4,204
DT     chain test: shift path                              36,464     37,148
DT     chain test: clock stopped                           23,861     31,048
DT     chain test: held in reset                           10,775     12,695
DT     chain test: scan enable stuck at 0                  4,253      4,279
DT     shift simulation: chain test                        4,300      5,729
DT     shift simulation: pattern unload or capture         1,348      1,655
UD     tied, unused, blocked by a constant, redundant      14,082     17,123
AU     needs an SRAM output value                          916        3,468
AU     seen only at an SRAM input                          48         88
AU     needs DQ read back at an onfi_clk edge              26         28
AU     needs a clock pin high at an output strobe          5          8
ND     scan enable: no definite mismatch in the chain      1,226      1,452
       test and patterns 0 to 7
ND     scan enable: faulty machine equal to the good one   26         26
ND     solver aborted (conflict limit 246, cone size 235)  481        728
ND     pattern rejected by simulation                      8          8
=====  ==================================================  =========  ===========

Test coverage is 98.77 % over collapsed faults (98.13 % uncollapsed) and
fault coverage 92.90 % (93.00 %). The shift grading simulated 7,332 faults
through the chain test and patterns 0 to 7 in about 3 minutes; its good
machine matched all 103,445 compares.

Cross-check
===========

``make check-fault-sample`` forced 300 faults drawn at seed 1 into the
routed netlist, one bench run each (361 runs), and passed ("FAULT SAMPLE
PASS 300 faults, seed 1"). A detected fault must fail on its detecting
pattern, a fault that the shift grading detected must give a definite
mismatch from the test setup through the unload that showed it, and an
undetectable fault must pass. The table gives the sample by class and
cause.

=====  =================================================  =====  ========  ==========
Class  Cause                                              Drawn  Expected  Seen
=====  =================================================  =====  ========  ==========
DT     capture                                            43     fail      43 fail
DT     SRAM capture                                       18     fail      18 fail
DT     reset pattern                                      3      fail      3 fail
DT     chain test: shift path                             14     fail      14 fail
DT     chain test: clock stopped                          20     fail      20 fail
DT     chain test: held in reset                          2      fail      2 fail
DT     shift simulation: chain test                       39     mismatch  39 mismatch
DT     shift simulation: pattern unload                   11     mismatch  11 mismatch
UD     tied                                               38     pass      38 pass
UD     unused                                             12     pass      12 pass
AU     needs an SRAM output value                         46     recorded  46 pass
AU     seen only at an SRAM input                         2      recorded  2 pass
AU     needs DQ read back at an onfi_clk edge             2      recorded  2 pass
ND     scan enable, no definite mismatch in the grading   34     recorded  33 fail,
                                                                           1 pass
ND     solver aborted                                     16     recorded  16 pass
=====  =================================================  =====  ========  ==========

The 18 SRAM captures failed on the routed netlist with the kit's SRAM
model, which supports the generator's model of the macros. 33 of the 34
scan-enable faults that the grading leaves not detected fail the bench;
the bench's flop models are optimistic about unknown clocks and resets
(run dft_05), so this is no evidence that they are detected.

The table compares run 13 with run 12, release 1.2's run.

=====================================  ==================  ==================
Figure                                 Run 12 (1.2)        Run 13 (1.3)
=====================================  ==================  ==================
Setup slack, worst                     +0.213 ns           +0.213 ns
Hold slack, worst                      +0.024 ns           +0.024 ns
Capture setup (slow), hold (fast)      +8.313, +0.094 ns   +8.313, +0.094 ns
Clock-path slew, worst pin             209 ps              209 ps
Static IR drop at 1.25 times, VDD      0.298 %             0.298 %
Bench time in sign-off                 46 s                45 s
Test coverage, collapsed               94.48 %             98.77 %
Fault coverage, collapsed              88.69 %             92.90 %
Untestable, not detected               5,353, 6,914        995, 1,741
Scan patterns (SRAM captures)          2,992 (none)        3,041 (280)
Tester cycles, time at 20 MHz          3,770,704,          3,832,955,
                                       188.5 ms            191.6 ms
Forced faults in the cross-check       250                 300
GDS SHA-256                            ``5df068c3...``     ``5df068c3...``
=====================================  ==================  ==================

The timing figures are the sign-off command's, which equal run 12's to the
picosecond since the layout and the constraints did not change.

The picture is run 10's routed layout, which runs 12 and 13 signed off
unchanged.

.. image:: eco_03_release_run10.png

Not checked, and notes
======================

- The test coverage aim of 98 % is met. The aim of a test shorter than
  release 1.2's is missed: the test is 1.6 % longer, for the cause that
  run dft_07 gives.
- 964 faults at the SRAMs stay untestable, most on the address paths (run
  dft_06), and 1,252 scan-enable faults show only as unknown values in the
  grading (run dft_05).
- The bench took 45 s in sign-off, above the command's guidance of 40 s (a
  note, not a miss).
- ``make signoff`` does not run the faulty cases of the pattern bench, the
  generator and the shift grading; CI runs them on the placed netlist
  (``make test``).
- The bench's flop models are optimistic about unknown clocks and resets,
  so the cross-check's bench failures confirm detections less strongly
  than they seem (run dft_05).
