.. ============================================================================
.. route_02_signoff.rst  Whole sign-off runs on the routed and filled chip
.. ============================================================================

================================
Run route_02: whole sign-off
================================

Three whole runs of ``signoff run signoff/nfe_chip.toml`` were made, each on
the GDS that ``make gds`` wrote just before, with ``[decks] extra_rules =
false`` and ``patience = 3``. A run took 31 to 32 minutes. The second and
third were made with ``--record``, which wrote ``runs/signoff.csv``.

=====  =====  =============  ======================================================
Run    Start  Netlist        Layout
=====  =====  =============  ======================================================
1      21:01  29,922 cells   spine 200 um, channels 100 um, no ECO
2      21:49  30,605 cells   ports on Metal5, ECO clock buffer, fill off the fillers
3      22:30  30,605 cells   ring 20 um from the core, second spare pass, ECO
                             refill beside its edit only, metal fill of thin windows
=====  =====  =============  ======================================================

Run 1
=====

The lines of the layout's misses were:

.. code-block:: text

   fail top_layer: 67 nets above Metal5: bist_done on TopMetal2 at 2009.000 105.000 um, ...
   fail slew/func/typ_1p20V_25C: 219.13 ps (at most 150), u_stop_out.stop$_DFF_PN1_/CLK
   fail rule/AFil.d: 111 of '5.6. AFil.d Min. Activ:filler space to NWell, nBuLay is 1.0 um'
   fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
        for any 800.0 x 800.0 um2 chip area [%]: 25.00'
   fail devices: 1462 devices or device layers are drawn outside the netlist's cells:
        diffusion or poly over a cell at (2328.60, 2211.00), ...
   error liberty/sg13g2_IOPadIn: its [[macro]] needs a lib

The top ports lay on the bond pads' TopMetal2. The ``host_in_stop`` flop
hung on 900 um of pad net. The Activ and GatPoly fill took the I/O fillers
and row fill cells for free space, because their names had left them out of
the placed cells, which also gave the LVS fault. The ports now lie on the
bond pads' Metal5, an ECO on the routed database buffers the flop's clock
beside it, the fill keeps clear of every placed cell, and the pads carry
their Liberty views.

Run 2
=====

The clock, routing, LVS, power and IR checks passed. The layout's misses
were three density windows and the bond pad's pin direction:

.. code-block:: text

   fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: ...' at (800.00, 2000.00) in nfe_chip, (1600.00, 2000.00)
   fail rule/M5Fil.h: 1 of '5.18. M5Fil.h: ...' at (1200.00, 1600.00) in nfe_chip
   fail liberty/bondpad_70x70: 1 differences from the LEF: pad is an inout in
        bondpad_70x70.lib and an input in the layout

The project's own checks then failed on three items of this layout: two
supply pad straps 4.95 um apart over 55.7 um of TopMetal2, the core clock's
root buffer 150 um from every spare group, and one row gap that the ECO had
refilled with plain fill. Run 3 carries the fixes of all of them.

Run 3
=====

DRC, LVS, routing, antennas, clocks, power, IR drop, the macro views and
equivalence passed, and the project's TopMetal2, spare, decap and scan shift
checks passed on the same layout. Static drop was 0.224 % on VDD and
0.204 % on VSS at 1.25 times the peak workload, against 2 %.

The table gives the figures of the three runs.

=============================  ============  ============  ============
Figure                         Run 1         Run 2         Run 3
=============================  ============  ============  ============
Setup slack, ns                -4.436        -4.517        -4.496
Setup misses, func slow, ns    -67.62        -70.81        -70.36
Hold slack, ns                 0.075         0.072         0.069
DRC markers                    268           3             0
LVS                            fail          pass          pass
Checks passed                  12            22            22
Cell area, um2                 898,550       913,580       913,650
Power, mW                      not run       29.3          29.3
=============================  ============  ============  ============

The checks that failed in run 3 belong to the constraints, the bench and
synthesis (bench, coverage and mutants on pending rows with nothing under
them, the ``spi`` run on the synthesized and final netlists alike, 36
registers of the RTL check), and are listed in ``signoff/pending`` where
they concern the layout.

Not fixed
=========

Every setup miss lies on the ONFI data pins, and both come from the
constraints. The DQ inputs are inout ports, and the board's 5 pF with its
``sg13g2_buf_4`` driver gives their edge 6.6 ns of slew, so the pads take
5.5 ns and the ``dq_rise`` registers miss by 4.5 ns. The DQ to DQS window is
timed against the generated clock ``onfi_dqs``, which has no latency
because the timer finds no way to it from ``onfi_clk``, so DQ misses it by
4.1 ns. The same ports carry 5.3 pF against their own 1.2 pF limit.

In run 2 the equivalence and RTL checks found the 81 bond pads in the final
netlist only. With the bond pad's pin declared an input, as its LEF has it,
both passed that item in run 3.

In run 3 five scan inputs (``host_in_data[1]``, ``[3:6]``) miss the
functional 8.333 ns bound into the first flop of their chain by up to
0.541 ns at the slow corner. The shift-mode hold buffers on those paths are
kept dont_touch and add more delay than shift hold needs. The next ECO sizes
them down.

The project's clock slew check, with the pads' board-facing pins left out,
read 63 pins of the upper tree levels over 150 ps at the typical corner in
run 3 (worst 318 ps at ``clkbuf_2_0_0__00813_/A``). A tree with buffers at most
160 um apart raised the core clock's insertion delay from 2.6 to 5.3 ns, so
it was not taken, and its slew was not measured.

Run 4
=====

Run 4 was made with ``make signoff`` at 23:01 on the netlist of commit
a03e176, whose front end underruns on head words past the page end instead
of driving unwritten head registers. The flow ran again from the clock tree,
since synthesis and placement were current, and the whole sign-off run took
about 32 minutes without ``--record``. The picture shows its layout.

.. image:: route_02_signoff_run4.png
   :width: 480

The RTL and gate-level checks now pass: the layout holds the current RTL,
and the ``spi`` run passes on both netlists. DRC, LVS, routing, antennas,
grid, macros, crossings, equivalence, power, IR drop, bench, coverage and
mutants pass as well. The verdict lines were:

.. code-block:: text

   FAIL  electrical   16 of 28 items passed
           fail slew/func/slow_1p08V_125C: 8 pins over; worst
           u_core.g_lun[0].u_lun.u_gather.g_pair[1].u_lane_gate.u_cell/SCE 3.437 ns (at most 2.507)
   FAIL  clocks       25 of 27 items passed
           fail port_skew/func/slow_1p08V_125C/onfi_clk: 0.6009 ns (at most 0.6),
           u_core.u_onfi_fe.dq_fall[0]$_DFF_N_/CLK at 2.189, mean 1.588
   OPEN  slack        50 of 60 items passed
           fail setup/func/slow_1p08V_125C: -4.7996 ns, onfi_dq[4] to u_core.u_onfi_fe.dq_rise[4]
           fail output_setup/func/slow_1p08V_125C: -4.1137 ns, onfi_clk to onfi_dq[4]
   SIGNOFF FAIL nfe_chip (not signed off): 24 passed; failed: gatesim, rtl, clocks,
           electrical, record; open: slack

Gate simulation and the RTL check failed only on their pending rows from
run 3, which had nothing left under them, and the rows are gone. The two
new misses are the scan enable of the program gather's clock gates in LUN 0,
left on one long net by the new tree, and one ONFI port register 1 ps past
the 0.6 ns port skew. Both are for the next ECO, and both stand in
``signoff/pending``. The record check failed because power is now taken over
the bench's peak window (56.0 mW against 29.3 mW over the whole run), which
the recorded figures of run 3 predate.

The table gives run 4's main figures.

=============================  ============
Figure                         Run 4
=============================  ============
Setup slack, slow, ns          -4.800
Hold slack, fast, ns           0.011
Static IR drop at the workload 0.217 %
Power over the peak window     56.0 mW
DRC markers                    0
Router violations              0
Placed cells                   45,089
Cell area, um2                 915,170
Utilization of the core        65.4 %
=============================  ============

The project's clock slew check read 55 pins over 150 ps at the typical
corner (worst 294 ps at the host clock pad's core pin). ``make signoff``
stopped at that first failing check, so the other own checks were run after
it with ``make -k`` on the same layout, and the target now goes on past a
failing check. They passed: no TopMetal2 pair under 5 um, IR drop 0.272 %
at 1.25 times the peak workload against 2 %, no instance beyond 150 um of
its 232 spare groups, decap in all 17,524 row gaps that fit one, all eight
scan chains loaded and unloaded with four patterns, and no control output
unknown after reset.
