.. ============================================================================
.. dft_06_sram_captures.rst  Scan patterns through the SRAM macros
.. ============================================================================

===========================================
Run dft_06: scan patterns through the SRAMs
===========================================

In release 1.2 the generator modelled each SRAM macro at its pins, with
unknown outputs, so 5,322 collapsed faults in the logic around the twelve
macros were untestable: 3,266 seen only at a macro input and 2,056 that
need a macro output value (2.40 points of test coverage). Release 1.3
reaches them through the macros themselves, without a mask change.

SRAM capture
============

An SRAM capture is a scan pattern whose capture pulses ``core_clk`` three
times in consecutive vectors, with ``onfi_clk`` and ``host_in_clk`` low.
All twelve macros are clocked by ``core_clk`` without a clock gate (the
generator traces both clock pins of each macro and stops otherwise), so a
macro can be written at the first pulse and read at the second, and the
third pulse captures what its output feeds. The core flops are unloaded
after the third pulse; the ONFI and host flops keep their loaded values.

The generator builds two copies of the core domain's logic, frames 2 and 3,
next to the normal capture frame. A node is copied only where its fan-in
changes from one frame to the next. Each macro's outputs in frames 2 and 3
are built from its pins as the kit's behavioural model of the
``RM_IHPSG13_1P_*_bm_bist`` macros behaves:

- ``A_BIST_EN`` selects the BIST port's enable, write, read, address, data
  and bit-mask pins over the functional ones;
- a pulse with ``MEN`` and ``REN`` high loads the output latch, with the
  written data where ``WEN`` and the bit mask are high (write-through) and
  the stored word elsewhere; otherwise the output holds;
- a pulse with ``MEN`` and ``WEN`` high writes the masked bits.

The memory holds only what the capture's first pulse wrote: a read at the
second pulse returns those bits where the addresses match and the bit mask
was high, and an unknown value everywhere else. Every word before the
capture, and the output latch before the first pulse, are unknown. The
model leaves out the macros' own cells and bit cells, which BIST tests,
``A_DLY`` (tied high) and all timing. A fault that reaches a flop's
``RESET_B`` gets no credit in an SRAM capture, since the frames see a
clear only at the clock edges.

The SRAM capture is a fifth capture type beside core, ONFI, host and the
reset pattern. After its random patterns the generator simulates blocks of
64 random SRAM captures while a block finds at least 16 new faults, up to
40 blocks (all 40 did in these runs), and then offers the solver each fault
in the SRAM frames after the other capture types. The tester leaves DQ undriven in an
SRAM capture, and its DQ read-back is unknown there. The STIL procedure is
``capture_sram``: one vector with ``scan_en`` low that applies the inputs
and compares the outputs, then three vectors that pulse ``core_clk``.

Timing and protocol
===================

The capture constraints time ``core_clk`` at 50 ns, the spacing of the
pulses, so the macros' setup and hold are timed in capture: +41.941 ns and
+0.094 ns into the macros, +41.032 ns and +1.728 ns from ``A_CLK`` through
``A_DOUT`` (run dft_01, section on SRAM captures). The bench's one-domain
assertion now gathers the clocks over a whole capture, so three pulses of
``core_clk`` pass and a capture that pulses ``core_clk`` and ``onfi_clk``
in separate vectors fails (faulty case ``patterns_two_domains``).

Runs
====

Run 1, the first full run (8 threads, the routed netlist of releases 1.1 to
1.3), reached a test coverage of 96.00 % before the shift grading, with 995
faults untestable, but took 38 minutes and aborted 773 faults whose solver
cone passed 150,000 nodes: a fault's sites included its copies in the SRAM
frames, so every capture type encoded the frames too. The solver now keeps
the frames out of every capture type but the SRAM capture. Run 2 reached
96.23 % (aborts 235) in 34 minutes.

==========================================  ==============  ==============  ==============
Figure, collapsed faults                    Release 1.2     Run 1           Run 2
==========================================  ==============  ==============  ==============
Detected                                    209,960         213,737         214,261
Detected first in an SRAM capture           none            25,083          19,378
Untestable, SRAM input or output            5,322           964             964
Untestable, other                           31              31              31
Aborted (conflict limit, cone size)         14              1,006           481
Test coverage before the shift grading      94.48 %         96.00 %         96.23 %
==========================================  ==============  ==============  ==============

The bench applied SRAM captures to the routed netlist with the kit's SRAM
model and found no mismatch: 602 random SRAM captures of a short run
(761,630 vectors) and the last 343 patterns of run 1, 67 of
them SRAM captures from the solver (434,493 vectors).

Faults that stay untestable
===========================

964 collapsed faults at the macros stay untestable in run 2 and in the
release (run 3, the same classes at the macros): 916
that need a macro output value and 48 seen only at a macro input.

===============================  =====================  ======================
Unit                             Need an output value   Seen only at an input
===============================  =====================  ======================
Page store, banks 0 to 7         541                    36
Page store, spare macros         64                     6
Injector list macros             311                    6
===============================  =====================  ======================

Most of them lie on the address paths (the page store's ``page_addr_q``
and the injectors' list address mux). A stuck address bit makes the write
and the read meet another word, which the capture never wrote, so the read
is unknown in the model and nothing definite differs. A capture with two
writes of different data to the two addresses before the read (four
pulses) would reach them; it is not built. The 48 input faults change
only what a macro stores where no read of it reaches a scan flop in three
pulses.
