.. ============================================================================
.. dft_02_patterns.rst  Stuck-at patterns and coverage of release 1.1
.. ============================================================================

==========================================
Run dft_02: stuck-at patterns of release 1.1
==========================================

The project's pattern generator (``dft/``, ``make patterns``) read release
1.1's patched routed netlist (sign-off run 10's ``build/eco/8_patch.v``)
and the scan report of release 1.0's layout, at seed 1 and 8 threads. It
traced the eight chains from their scan-in pads (819, 5 x 1,255, 1,256 and
722 flops; 17 falling-edge flops at the head of chain 0), found each flop's
RESET_B at 1 in capture and shift, and wrote 2,992 patterns in 580 s. The
whole pattern file then passed the pattern bench on the same netlist, and
the sampled faults were forced in it. The figures below are those of the
final generator, commit cdc3f81 with the netlist of run 10.

Model
=====

The generator holds the scan flops as pseudo-inputs and outputs and
evaluates each cell by its Liberty function, operator by operator, in three
values. The modes hold test_mode at 1, bist_mode at 0, scan_en at 0 in
capture and 1 in shift, and rst_n at 1 except in the test setup and the
reset pattern. A clock gate is the capture enable of its flops. An
asynchronous reset is evaluated to a fixed point, since a reset flop can
drive another flop's reset. The ONFI capture takes the rising-edge flops
first and the falling-edge flops from the state after the rise. SRAM
outputs are unknown in capture, and the SRAMs are modelled at their pins
alone: no write or read of a macro is modelled.

Three places are kept out of the capture on purpose.

- The DQ pads are driven through the DDR muxes, whose select is onfi_clk,
  so a DQ read-back at an ONFI edge changes at the very edge that takes it.
  In silicon the pad delay orders it, but a zero-delay simulation races, so
  DQ reads as unknown in an ONFI capture wherever the chip may drive it.
- A node that the low clock pins alone hold constant is not called tied,
  since the clocks pulse in the capture. Faults that need a clock pin high
  at a strobe are untestable under this protocol.
- The scan-enable network carries both polarities of scan_en, so a fault
  of either polarity that takes an enable pin low in shift is judged by the
  chain test.

Classes
=======

Every fault is stuck-at 0 or 1 on a pin of a standard cell (I/O pads, fill,
decap and bond pads excluded). Faults were collapsed by equivalence through
buffers and inverters, AND- and OR-type gates and single-fanout stems. The
table gives each class and cause over collapsed and uncollapsed faults.

=====  =================================================  ==========  ===========
Class  Cause                                              Collapsed   Uncollapsed
=====  =================================================  ==========  ===========
DT     capture pattern                                    131,062     196,994
DT     chain test: shift path                             36,464      37,148
DT     chain test: clock stopped                          23,861      31,048
DT     chain test: flop held in reset                     10,775      12,695
DT     chain test: scan enable low in shift               4,253       4,279
DT     reset pattern                                      3,545       4,204
UD     tied                                               10,957      13,069
UD     unused                                             3,014       3,852
UD     blocked by a constant                              55          119
UD     redundant (solver proof)                           474         612
AU     seen only at an SRAM input                         3,266       10,042
AU     needs an SRAM output value                         2,056       4,546
AU     needs DQ read back at an onfi_clk edge             26          28
AU     needs a clock pin high at an output strobe         5           8
ND     scan enable low in shift, first deviation unknown  6,866       8,767
ND     scan enable low in shift, other                    15          29
ND     pattern rejected by the fault simulation           19          66
ND     aborted at 20,000 conflicts                        14          14
=====  =================================================  ==========  ===========

The totals are 236,727 collapsed and 327,520 uncollapsed faults: 209,960
DT, 14,500 UD, 5,353 AU and 6,914 ND collapsed. The fault coverage is
88.69 % (87.44 % uncollapsed) and the test coverage 94.48 % (92.42 %).

The test coverage misses the aim of 95 % by 0.52 points. Two causes take
it. The SRAMs' shadow logic leaves 5,322 collapsed faults untestable
(2.40 points): the input registers' wires and the hold buffers between
them and the macro pins, the BIST input muxes, and the output registers'
data pins and the BIST compare logic that read the macro outputs. The
other 6,866 are scan-enable faults of flops whose data input depends on
their own output or on a later flop of their chain, so the chain test
cannot show their first wrong bit to be known (3.10 points); a faulty
shift simulation of each such flop would settle them, which the generator
does not yet do.

The table gives the classes by unit, collapsed. Cells that the layout
added take the unit of the named cell that they drive.

===================================  =======  =====  =====  =====
Unit                                 DT       UD     AU     ND
===================================  =======  =====  =====  =====
``u_core.u_link``                    44,107   1,981  0      1,400
``u_core.u_page_store``              34,261   2,615  4,392  1,655
``u_core.u_onfi_cdc``                30,181   1,643  0      882
``u_core.g_injector[0].u_injector``  24,520   759    474    770
``u_core.g_injector[1].u_injector``  23,697   708    456    656
``u_core.u_onfi_fe``                 17,421   36     0      284
``u_core.g_lun[0].u_lun``            13,902   374    0      474
``u_core.g_lun[1].u_lun``            11,509   317    0      373
``u_core.u_spi``                     8,827    3      0      365
``u_core.u_mbist``                   1,103    6      0      32
``u_core.u_clk_rst``                 216      68     0      22
``u_core.u_wp_sync``                 23       0      0      1
pads and top level                   193      38     31     0
tied spares, tie cells, diodes       0        5,952  0      0
===================================  =======  =====  =====  =====

The untestable faults at the SRAMs come to 350 to 850 for each 512x64
bank (about 205 at the outputs and 147 to 647 at the inputs), about 250
for each spare SRAM and about 465 for each position list SRAM.

Design change for the SRAM shadow logic
---------------------------------------

A test-mode bypass at each SRAM would lift the test coverage by up to the
2.40 points of the SRAM causes, to about 96.9 % with the scan-enable faults
unchanged. In test mode a mux at each output register's data pin would
select the macro's data input pins instead of its outputs, and an XOR tree
would fold the address, enable and BIST pins of each macro into one spare
bit of that register. The cost is a sg13g2_mux2_1 per output bit (8 x 64 +
4 x 32 = 640), about 25 XOR cells a macro for the control pins (300), and
their wires in the channels, about 940 cells or 3 % of the core's cells.
The mux lies on the S1 path from the macro's output to its register, which
has 0.615 ns of setup slack at the slow corner in run 10. A mux2 at the slow
corner takes about 0.2 ns there, so the path keeps about 0.4 ns. The
change needs new cells in the channels, so it is an all-layer change.

Patterns
========

The pattern file has the test setup, the chain test (two loads of a 0011
sequence on every chain, the second unloading the first) and 2,992 scan
patterns: 2,991 captures and the reset pattern. Each pattern is one load of
1,257 vectors, two capture vectors and its unload in the next load.

==================================  ==================
Figure                              Value
==================================  ==================
Captures, core / ONFI / host        1,800 / 898 / 293
Reset pattern                       1
Shift length                        1,256 flops
Tester cycles                       3,770,704
Test time at 20 MHz                 188.5 ms
STIL SHA-256                        ``6c08c73f0f092c74...``
Generator run time, 8 threads       580 s
==================================  ==================

Pattern bench
=============

``make check-patterns`` applied the whole file to the routed netlist in the
simulator, in four ranges side by side, with zero-delay cell models
written from the kit's typical Liberty and the kit's I/O pad models. Every
range passed::

  patterns_compared 7305848, mismatches 0, unknown 0, capture clock errors 0
  PATTERNS PASS 942993 vectors, 7305848 compares
  patterns simulated: 3774487 vectors in 1079 s on 4 run(s)
  PATTERNS PASS all ranges

The earlier files of the generator failed there, which fixed its model.
The first failed in 182 of 1,593 patterns for two causes. The DQ compare
characters of a capture's first vector carried into the vector with the
clock pulse, where the chip may have turned its drivers off, so the capture
procedures now release DQ explicitly in that vector. The DQ read-back at an
ONFI edge raced in the zero-delay simulation (the DQ capture flops of chain
0 took the value that the clock's own mux selected at that edge), so the
generator now treats it as unknown, which made the 16 faults on the DQ
muxes' A1 pins untestable. The faulty cases of the bench (one expected bit
flipped, one capture that pulses two clocks, a statement it does not
implement) each failed with their message.

Cross-check of the fault simulation
===================================

``make check-fault-sample`` drew at seed 1 100 faults of class DT and 50
of each other class, forced each one on its pin in a copy of the routed
netlist, and ran the bench for it: a DT fault with the chain test and the
pattern that detects it, any other with the chain test and patterns 0 to
3. The table gives the outcomes by cause.

=====  ============================================  =====  =========  =====
Class  Cause                                         Drawn  Bench      Agree
=====  ============================================  =====  =========  =====
DT     capture                                       60     fails      yes
DT     chain test: shift path                        17     fails      yes
DT     chain test: clock stopped                     11     fails      yes
DT     chain test: held in reset                     8      fails      yes
DT     chain test: scan enable low in shift          3      fails      yes
DT     reset pattern                                 1      fails      yes
UD     tied                                          36     passes     yes
UD     unused                                        11     passes     yes
UD     redundant                                     3      passes     yes
AU     seen only at an SRAM input                    32     passes
AU     needs an SRAM output value                    18     passes
ND     scan enable low in shift, first deviation     49     fails
       unknown
ND     pattern rejected by the fault simulation      1      fails
=====  ============================================  =====  =========  =====

Every detected fault failed the bench and no undetectable fault did::

  class DT: fail 100
  class UD: pass 50
  class AU: pass 50
  class ND: fail 50
  FAULT SAMPLE PASS 250 faults, seed 1

The not-detected faults all failed the bench, so that class is
pessimistic: 49 of the 50 are the scan-enable faults that the chain test
analysis leaves open, and the bench shows them in the chain test or a
pattern. The fault list does not count them, since a sample is no proof.
The same check on an earlier fault list found a fault on the scan-enable
network, an inverter input stuck at its capture value, called tied although
it stops shifting; the generator then judged the network's faults of both
polarities by the chain test and let no node count as tied that only the
clock pins' low level holds (703 faults left the tied class, commit
cdc3f81). A DT fault counts as agreeing when its run fails anywhere, also
in the chain test rather than at its own pattern.

Places answered with test_mode low
==================================

Capture cycles are now simulated, so the places that the design
specification answered with test_mode held low (its section on mutant
survivors) can be read in the fault list. The mutants keep their standing.

- Mutant 27 (A1 of the second target's ``u_hold_sync`` clear mux stuck at
  0) is fault ``spare_48_mux2/A1`` stuck-at-0 on the routed netlist. The
  chain test detects it: both stages are held in reset while shifting. A1
  stuck at 1 is detected by the reset pattern.
- Mutant 106 (``cancel`` of LUN 0 never reset) matches the fault
  ``u_core.g_lun[0].u_lun.cancel/RESET_B`` stuck-at-1, which the reset
  pattern detects (pattern 0): it loads the flop with 1 and pulses rst_n
  with every clock low.
- H11 (first stage of ``u_hold_sync`` takes 1) matches the stage's D pin
  stuck-at-1, detected by capture pattern 33 for the first target.
- H22 (the clear mux selected by scan_en in place of test_mode) is no single
  stuck-at fault. Its nearest one, the mux's S pin stuck at 0, stays not
  detected for both targets: the solver found tests, but the fault
  simulation rejected them, since the stage flops' clear comes back through
  the reset that the test needs.

Not checked
===========

The SRAMs' own cells and the I/O pads are not in the fault list. The
patterns were applied with zero-delay cell models, so they show logic and
not timing; the capture timing is the sign-off run's. No pattern was run on
a tester.
