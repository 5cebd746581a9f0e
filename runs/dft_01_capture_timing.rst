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

Decision
========

No fix is needed, so release 1.2 keeps release 1.1's layout and masks.

Not checked in this run: the other sign-off checks, which the release run
makes.
