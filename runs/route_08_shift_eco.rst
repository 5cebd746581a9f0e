.. ============================================================================
.. route_08_shift_eco.rst  Shift hold on the routed wires, sign-off run 17
.. ============================================================================

=====================================================================
Run route_08: shift hold on the routed wires, sign-off run 17
=====================================================================

Release 2.1's sign-off run 16 missed shift mode hold from the scan-in pins
to the heads of the scan chains (run route_07). The clock tree stage repairs
shift hold on placement estimates, and these paths run from the pads across
the core to flops whose clock arrives late behind clock gates, where the
estimates gave up to 0.3 ns more hold slack than the extracted wires.
Commit f2526bf adds a last stage on the routed database that repairs shift
hold on the extracted wires. Sign-off run 17 then passed.

1 The stage
===========

``flow/eco_shift.tcl`` runs after the functional ECO (``flow/eco.tcl``,
which now writes ``7_1_eco.odb``) in a session of its own under the shift
constraints. It extracts the wires as the functional ECO does, lists every
end that is under 50 ps of hold slack at some corner, and puts one
``sg13g2_dlygate4sd3_1`` at the scan data input of each, at the pin; it
times again and repeats, up to six rounds. Only the nets of the new cells
are routed again, and the stage writes ``7_eco.*``, which the GDS, the
sign-off command and the checks read. Ends that are not scan data inputs
are not mended and are printed. The opening and closing steps of both ECO
sessions are shared in ``flow/eco_steps.tcl``.

The router's timing repair was tried first in the same session. On the
layout of commit 27e5a99 it put 202 buffers on three ends and padded chain
2's head from -0.169 to +2.650 ns at the slow corner (+1.102 ns at the fast
corner) with six cells, so the stage places the cells itself.

2 Trial on the layout of commit 27e5a99
=======================================

In the project's build folder, on the layout of commit 27e5a99 (whose
functional ECO is unchanged), the stage read shift hold as below before its
repair, beside the sign-off command's timing checks alone on that layout
(run route_07_fix_timing):

=====================================  =============  =================
Worst shift hold                       This stage     Sign-off timing
=====================================  =============  =================
slow, chain 2's head                   -0.169 ns      -0.188 ns
typical, chain 2's head                -0.134 ns      -0.145 ns
fast, chain 2's head                   -0.096 ns      -0.103 ns
=====================================  =============  =================

So this extraction reads these paths up to 19 ps more optimistically than
sign-off, which the 50 ps margin covers. One round put three delay cells in,
and the second found nothing to mend::

  shift eco round 0: -0.169 ns at u_core.u_page_store.g_bank[0].out_q[19]$_DFF_P_/SCD, one delay cell
  shift eco round 0: -0.004 ns at u_core.u_onfi_cdc.g_stage[1].u_fifo.g_entry[0].g_gated.value[23]$_DFF_P_/SCD, one delay cell
  shift eco round 0: 0.006 ns at u_core.u_link.u_inbound_fifo.g_entry[19].g_gated.value[6]$_DFF_P_/SCD, one delay cell
  shift eco: 3 delay cells, 3 new or resized cells
  eco: 3 new or resized cells, 6 nets routed again

After routing, the stage read the worst shift hold at 0.255, 0.134 and
0.070 ns (slow, typical, fast), and every chain head at least 0.070 ns
(chain 7's head at the fast corner).

3 Sign-off run 17
=================

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
e7ed67f in a new build folder, at 8 threads, took 97 minutes and ended in
SIGNOFF PASS with exit status 0::

  PASS  slack        78 of 78 items passed, 2567 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nfe_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its layout is the trial's: the DEF and the routed netlist of the clean
build equal those of the project's build folder, and both GDS files have
SHA-256 e45c63aac30bb5f0.... The stage's figures were those of section 2.
Sign-off read shift hold at +0.2546, +0.1300 and +0.0680 ns at the slow,
typical and fast corners, within 4 ps of the stage's own reading. The
release command then ran on that build (section 5).

Figures of run 17 beside run 16's:

==================================  =============  =============
Figure                              Run 16         Run 17
==================================  =============  =============
Cells at synthesis                  32,215         32,215
Cell area, placed                   963,965 um2    960,376 um2
Utilization of the core             76.95 %        76.83 %
Setup, worst mode and corner        +0.134 ns      +0.155 ns
Hold, func, capture and bist, fast  +0.102 ns      +0.094 ns
Hold, shift, fast                   -0.235 ns      +0.068 ns
Hold, shift, slow                   -0.203 ns      +0.255 ns
Capture setup, slow                 +2.073 ns      +2.077 ns
ONFI port register skew             0.299 ns       0.294 ns
Clock pin slew, typical             95 ps          95 ps
Core power at the peak workload     20.445 mW      20.446 mW
Power in all, pads                  41.928,        41.927,
                                    21.482 mW      21.480 mW
Core power, clock / sequential      7.349 /        7.363 /
                                    10.707 mW      10.707 mW
Core power, combinational / macro   1.090 /        1.076 /
                                    1.300 mW       1.300 mW
Static IR drop, sign-off            0.225 %        0.206 %
Mutants caught, all / control       28/30, 17/20   28/30, 17/20
Coverage, lines / branches          99.3, 98.3 %   99.3, 98.3 %
==================================  =============  =============

The surviving mutants are 22, 27, 99, 104 and 110, as in run 16, each with
its proof or check (design specification, section 8.2). DRC, LVS, antennas,
equivalence, the bench (17 of 17), gatesim and crossings passed.

The tDQSD and tDQSHZ bounds of the DQ and DQS drivers, read by a timing
session on run 17's layout and parasitics (not a project check), have at
least 10.540 ns and 14.246 ns of slack at the slow corner, 13.225 and
16.538 ns typical and 14.627 and 17.553 ns fast.

4 Project checks and patterns
=============================

Every project check of ``make signoff`` passed on run 17's layout::

  clock_slew_ps 213 worst in func slow_1p08V_125C, within the limit in all 12 sessions
  tm2_spacing_pairs 0 under 5 um beside lines wider than 5 um
  VDD       0.206 % at the peak workload,  0.258 % at 1.25 times, limit 2.0 %  pass
  VSS       0.198 % at the peak workload,  0.247 % at 1.25 times, limit 2.0 %  pass
  spare groups 201, 201 with a flop, cells by kind: a21oi 201, buf 201, flop 201, ...
  spare_uncovered 0 of 44467 instances beyond 150 um, 201 tied groups named spare_*
  decap_gaps_missing 0 of 8384 gaps in 1029 rows
  scan_chains_failed 0 of 8, 4 patterns a chain
  reset_x_outputs 0 of 9 control outputs unknown after reset
  FIGURE bist_core_clocks 10250
  DDR MUX PROOF PASS: ... at all nine DDR output muxes
  ddr_mux_pins pass 9 of 9 muxes, build/synth/nfe_chip.v
  ddr_mux_pins pass 9 of 9 muxes, build/pnr/7_eco.v
  PATTERNS PASS all ranges
  FAULT SAMPLE PASS 300 faults, seed 1
  views_faults 0 in 16 views of build/views

The BIST check ran the bench's pass and fault runs on the routed netlist:
both took 10,250 core clocks, and ``bist_fail`` ended low and high. The
pattern file has 3,038 patterns (367 SRAM captures), 3,847,598 tester
cycles (192.4 ms at 20 MHz) and test coverage 98.82 % of collapsed faults
(fault coverage 92.05 %; uncollapsed 98.20 % and 92.37 %); the pattern
bench applied 3,851,399 vectors to the routed netlist with every range
passing. ``make idle-power`` on run 17's layout read 17.107 mW of core
power with every clock running and no traffic (release 2.0: 17.065 mW).
The IR drop and density are in run handoff_06.

5 Release run
=============

``signoff run signoff/nfe_chip.toml --release`` on run 17's build, in a
folder of its own (``--out``), so that run 17's reports stayed for the
records, took 66 minutes and passed every release bar::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS nfe_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

levels is not applicable because the design has no hardened block; frozen
and rebuilt list nothing. The release run's bench took 62 s in all, which
the command notes as over its 40 s guidance for gatesim and mutants.

The picture is run 17's routed layout.

.. image:: route_08_release_run17.png
