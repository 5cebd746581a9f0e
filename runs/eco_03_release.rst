.. ============================================================================
.. eco_03_release.rst  Sign-off run 10, release 1.1
.. ============================================================================

=====================================
Run eco_03: sign-off run 10, release 1.1
=====================================

Sign-off run 10 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 5dfa174 in a new build folder. It rebuilt release 1.0
from commit 125700a (``make base``, both checksums matched), synthesized the
changed RTL, made the metal-only change and its GDS, and ran the sign-off
command, the project's checks and the hand-off views. It ended in SIGNOFF
PASS, and every project check passed. ``signoff run signoff/nfe_chip.toml
--release`` then passed on that build (``SIGNOFF PASS nfe_chip: 31 passed;
not applicable: rebuilt, levels, faults``).

Report lines::

  PASS  frozen       13 of 13 items passed, 305 s
  PASS  equiv        6 of 6 items passed, 780 s
  PASS  slack        60 of 60 items passed, 1207 s
  PASS  lvs          25 of 25 items passed, 1761 s
  PASS  bench        16 of 16 items passed, 1767 s
  PASS  drc          3 of 3 items passed, 1960 s
  PASS  mutants      2 of 2 items passed, 2219 s
  PASS  gatesim      22 of 22 items passed, 2260 s
  SIGNOFF PASS nfe_chip: 30 passed; not applicable: rebuilt, levels, faults, record

Lines of the project's checks::

  clock_slew_ps 209 worst in func slow_1p08V_125C, within the limit in all 9 sessions
  VDD       0.238 % at the peak workload,  0.298 % at 1.25 times, limit 2.0 %  pass
  VSS       0.220 % at the peak workload,  0.275 % at 1.25 times, limit 2.0 %  pass
  tm2_spacing_pairs 0 under 5 um beside lines wider than 5 um
  spare_uncovered 0 of 43749 instances beyond 150 um, 195 tied groups named spare_*
  decap_gaps_missing 0 of 8876 gaps in 1029 rows
  scan_chains_failed 0 of 8, 4 patterns a chain
  reset_x_outputs 0 of 9 control outputs unknown after reset
  FIGURE bist_core_clocks 10250
  ddr_mux_pins pass 9 of 9 muxes, build/eco/8_patch.v
  views_faults 0 in 14 views of build/views

The table compares run 10 with run 9, release 1.0's run.

=====================================  ==================  ==================
Figure                                 Run 9 (1.0)         Run 10 (1.1)
=====================================  ==================  ==================
Checks of the sign-off command         29 passed           30 passed (frozen)
Setup slack, worst                     +0.213 ns           +0.213 ns
Hold slack, worst                      +0.024 ns           +0.024 ns
ONFI port skew, slow / typ / fast      0.128 / 0.089 /     0.128 / 0.089 /
                                       0.061 ns            0.061 ns
Clock-path slew, worst pin             209 ps              209 ps
Static IR drop at 1.25 times, VDD      0.298 %             0.298 %
Power at the peak workload             46.94 mW            46.94 mW
Cells at synthesis                     31,047              31,025
Mutants caught, all / control          29 / 17             28 / 18
Coverage, lines / branches             99.1 / 98.3 %       99.1 / 98.3 %
Spare groups unused                    197                 195
Bench time in sign-off                 30 s                47 s
=====================================  ==================  ==================

The layout is run 9's with the patch of run eco_02: 24 nets rerouted, no
cell added, moved or resized. The IR drop and density of this run are in
``runs/handoff_04_ir_density.rst``. The picture is run 10's routed layout.

.. image:: eco_03_release_run10.png

Mutants
=======

Run 10 drew mutant 27 over a changed line: ``u_clear_mux`` of the second
target's ``u_hold_sync`` with its A1 input stuck at 0. A1 is selected in
test mode alone, so no functional run shows it, and it survived. In test
mode it holds both stages in reset, which breaks the scan chain that runs
through them: the scan shift check on a copy of run 10's netlist with that
pin tied low failed on chain 0 (``chain 0 ... FAIL 1637 wrong, 0 unknown of
3276 bits``). Mutant 22 has its proof (``wp_sync_reset``), and mutants 100
and 106 of the control draw theirs, as in run 9.

Not checked
===========

The bench took 47 s in all on a loaded machine, above the sign-off
command's guidance of 40 s (a note, not a miss). The scan capture value of
the head hold's synchronizer is not checked, since the project runs no
capture cycle.
