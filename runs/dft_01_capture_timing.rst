.. ============================================================================
.. dft_01_capture_timing.rst  Scan capture mode timed on release 1.1
.. ============================================================================

==========================================
Run dft_01: capture mode on release 1.1
==========================================

The sign-off limits name a fourth mode, capture, with test_mode high,
scan_en and bist_mode low and all three clock pins at 50 ns, with the port
budgets of the shift mode. ``constraints/capture.sdc`` was written for it
and the mode added to the sign-off configuration. The run timed release
1.1's layout (sign-off run 10's build, patched DEF and its fresh
extraction) with ``signoff run --only timing,crossings`` from the tree of
commit 3be3585, before that commit's crossing entries were added, and then
``--only crossings`` again with them.

Protocol behind the constraints
===============================

A capture cycle pulses one clock pin alone, so no path between the domains
launches and captures in one cycle. The constraints keep the functional
mode's bounds between the domains (``crossings.tcl``, maximum delay of one
period and no hold check), which that protocol makes safe. Inputs change
5 ns after the rising edge and outputs are strobed at 45 ns, inside the
20 % port budgets. The pattern bench asserts the one-clock rule on every
capture cycle of the pattern file.

Results
=======

Every timing check passed in all four modes on the first run. The capture
mode's worst paths are listed below.

=================  =================  ==================================================
Corner             Check, slack ns    Path
=================  =================  ==================================================
slow_1p08V_125C    setup +8.313       ``onfi_clk`` fall through the DDR mux select to
                                      ``onfi_dq[3]`` (10 ns output budget)
slow_1p08V_125C    hold +0.275        injector list SRAM data input
typ_1p20V_25C      setup +10.367      as at slow
fast_1p32V_m40C    setup +11.362      as at slow
fast_1p32V_m40C    hold +0.094        ``addr_q[8]`` of bank 4 into its SRAM's BIST
                                      address pin
=================  =================  ==================================================

The places that test mode changes are timed as follows.

- The 17 falling-edge ONFI flops: timed on the falling edge of the 50 ns
  clock. Worst setup from the DQ pins +10.6 ns, hold +0.30 ns at fast.
- The DDR output muxes: the select path from the clock is the mode's worst
  setup (+8.313 ns). The exceptions of ``onfi.tcl`` apply as in shift.
- The 219 clock gates with scan_en low: 438 setup and hold checks at the
  GATE pins. Worst hold +0.347 ns at fast.
- The reset path from rst_n, which test mode opens past the reset
  synchronizers: 2,972 recovery checks a corner under the asynchronous
  pin's one-period bound, worst +40.28 ns. Removal is not checked, as for
  the functional reset, because the capture protocol moves rst_n only in
  cycles that pulse no clock.

The first crossings run failed in capture mode alone: rst_n reached every
flop's reset pin past the synchronizers, and the last flop of chains 0 to 6
reached its scan output, which is timed against the host clock. Two entries
of scheme ``other`` for the capture mode name both with their reason, and
the second run passed 16 of 16 items. The project's clock slew check read
the capture mode too: 209 ps worst, the same pad pin as in func, and no pin
over 230 ps.

SRAM captures
=============

Release 1.3's pattern file adds SRAM captures, which pulse ``core_clk``
three times with the other clocks low: a macro written at the first pulse
can be read back at the second, and the third pulse captures what the
macro's output feeds. The pulses are one 50 ns vector apart, the period at
which the capture constraints time ``core_clk``, so the macros' setup and
hold to ``A_CLK`` and the paths from ``A_CLK`` through ``A_DOUT`` to the
flops are among the paths that the capture mode times.
``scripts/macro_pin_slack.tcl`` listed them on sign-off run 12's layout and
parasitics (the layout of releases 1.1 to 1.3), with ``capture.sdc``,
propagated clocks and 5 % OCV, one corner a session. It gave the sign-off
command's worst capture setup and hold to the picosecond (+8.313 ns slow,
+0.094 ns fast).

================================  ===========  =======  =============================================
Paths                             Check        Slack    Worst path
================================  ===========  =======  =============================================
Into the macro inputs             setup, slow  +41.941  ``g_bank[2].u_lane.odd_q`` to ``A_BIST_DIN[1]``
Into the macro inputs             hold, fast   +0.094   ``g_bank[4].u_lane.addr_q[8]`` to
                                                        ``A_BIST_ADDR[8]``, the mode's worst hold
``A_CLK`` through ``A_DOUT``      setup, slow  +41.032  bank 2 ``A_DOUT[49]`` to ``out_q[49]``
``A_CLK`` through ``A_DOUT``      hold, fast   +1.728   spare 1 ``A_DOUT[20]`` to ``out_q[20]``
================================  ===========  =======  =============================================

Of the 2,864 macro input pins, 2,136 have setup and hold checks, all
against ``core_clk`` and none under an exception. The others are held at 1
(640 ``A_BIST_BM``, the 64 ``A_BM`` of the injector list macros and 12
``A_DLY``) or have no check in the macro's view: the 12 ``A_BIST_EN``, which
each BIST lane drives from a flop. Which port a macro uses at a pulse is
therefore not timed. The pattern generator and the simulator's model both
take the select as it stands before the pulse, which holds while the
lane's clock-to-output delay exceeds the macro's input hold time.

Decision
========

No fix is needed, so release 1.2 keeps release 1.1's layout and masks.

Not checked in this run: the other sign-off checks, which the release run
makes.
