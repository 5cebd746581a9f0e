.. ============================================================================
.. dft_03_release.rst  Sign-off run 11, release 1.2
.. ============================================================================

=====================================
Run dft_03: sign-off run 11, release 1.2
=====================================

Sign-off run 11 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 4211844 in a new build folder. It rebuilt release 1.0
from commit 125700a (``make base``, both checksums matched), synthesized
the RTL, remade release 1.1's metal-only change and the GDS, and ran the
sign-off command in the four modes with the pattern checks beside it, then
the project's checks and the hand-off views. The sign-off command ended in
SIGNOFF PASS (30 passed; not applicable: rebuilt, levels, faults, record,
the last because the run wrote its figures). ``signoff run
signoff/nfe_chip.toml --release`` was started on the same build folder once
the run's figures stood, from a checkout of the same commit whose
``runs/signoff.csv`` held the same figures (the two files are identical).
It had passed crossings, frozen and equiv and was still running when this
record was written, so its verdict is not recorded here.
Every project check passed but one: the DDR output mux proof failed, since
it read the new head hold assertion of the front end with free inputs
(details below). Commit 4054ef8 mends the proof script alone, and the proof
then passed on the same RTL; no clean run has been made from that
commit yet, so release 1.2 is not yet signed off as the release process
asks.

The patched DEF (SHA-256 ``1dfe4a1fb2a0f79e...``) and netlist are
byte-identical to sign-off run 10's, so the layout is release 1.1's. The
synthesized netlist is also run 10's: the only RTL change, the head hold
assertion, is left out by synthesis.

Report lines::

  PASS  crossings    16 of 16 items passed, 198 s
  PASS  frozen       13 of 13 items passed, 279 s
  PASS  lvs          25 of 25 items passed, 2305 s
  PASS  drc          3 of 3 items passed, 2364 s
  PASS  bench        16 of 16 items passed, 2423 s
  PASS  slack        78 of 78 items passed, 3046 s
  PASS  gatesim      22 of 22 items passed, 3518 s
  PASS  ir           2 of 2 items passed, 3805 s
  PASS  mutants      2 of 2 items passed, 4026 s
  SIGNOFF PASS nfe_chip: 30 passed; not applicable: rebuilt, levels, faults, record

Lines of the project's checks::

  clock_slew_ps 209 worst in func slow_1p08V_125C, within the limit in all 12 sessions
  VDD       0.238 % at the peak workload,  0.298 % at 1.25 times, limit 2.0 %  pass
  VSS       0.220 % at the peak workload,  0.275 % at 1.25 times, limit 2.0 %  pass
  tm2_spacing_pairs 0 under 5 um beside lines wider than 5 um
  spare_uncovered 0 of 43749 instances beyond 150 um, 195 tied groups named spare_*
  decap_gaps_missing 0 of 8876 gaps in 1029 rows
  scan_chains_failed 0 of 8, 4 patterns a chain
  reset_x_outputs 0 of 9 control outputs unknown after reset
  FIGURE bist_core_clocks 10250
  DDR MUX PROOF FAIL: FAIL, see build/ddr_mux/proof/sby.log
  ddr_mux_pins pass 9 of 9 muxes, build/eco/8_patch.v
  PATTERNS PASS all ranges
  FAULT SAMPLE PASS 250 faults, seed 1
  views_faults 0 in 16 views of build/views

The pattern generator in this run wrote the same file as run dft_02
(STIL SHA-256 ``6c08c73f0f092c74...``, 2,992 patterns, test coverage
94.48 %), so that record's figures are this run's.

GDS and masks
=============

The GDS is now written with every date at zero. Its SHA-256 is
``5df068c39fbfda0aea899c3525f6d5bc6ee130f3a8e222d26445d59eed9a9108``.
A second build of ``make patch-gds`` from the same commit, in a new build
folder that took release 1.0's rebuilt layout from this run, gave the same
SHA-256. It also equals the date-free checksum of release 1.1's GDS (run
10), and ``scripts/mask_changes.py`` comparing release 1.1's GDS with this
one, no layer allowed to differ, reported that the layouts are the same. No
mask changes from release 1.1.

The table compares run 11 with run 10, release 1.1's run.

=====================================  ==================  ==================
Figure                                 Run 10 (1.1)        Run 11 (1.2)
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
Bench time in sign-off                 47 s                45 s
Stuck-at test coverage                 none                94.48 %
Pattern file on the routed netlist     none                pass
GDS SHA-256                            dates stamped       ``5df068c3...``,
                                                           twice
=====================================  ==================  ==================

The IR drop and density are those of release 1.1's layout, recorded in
``runs/handoff_04_ir_density.rst``; run 11 read the same drop. The picture
is run 10's routed layout, which run 11 signed off unchanged.

.. image:: eco_03_release_run10.png

Not checked
===========

The DDR output mux proof failed in this run's project checks::

  DDR MUX PROOF FAIL: FAIL, see build/ddr_mux/proof/sby.log
  failed assertion ddr_mux_proof.\u_onfi_fe.g_target[1].hold_set_outside_output
  at onfi_frontend.sv:373.5-375.74 step 2

The proof reads the front end with every input free, so the new assertion,
which rests on the controller's order of commands, fails at its second
step. Commit 4054ef8 deletes the front end's two assertion cells in the
proof job, after checking that exactly two are there; the proof then
passed (``DDR MUX PROOF PASS``) and its two faulty cases failed as they
must. The netlist check of the DDR muxes, which does not read the RTL,
passed in this run. A clean run from 4054ef8 or later is needed before
release 1.2 counts as signed off, since the release process asks for every
project check of one run from one commit.

CI on 4211844 showed the same proof failure and a second fault: the
faulty case of the one-clock assertion built its second clock into pattern
0, which is the reset pattern in the final file and pulses no clock, so the
pattern bench's selftest stopped. Commit 6d79ccc builds the case on the
first capture pattern; on this run's file all three pattern selftests then
failed as they must. ``make signoff`` does not run the selftests.

The bench took 45 s in sign-off, above the command's guidance of 40 s (a
note). The picture was not redrawn, since the layout is run 10's.
