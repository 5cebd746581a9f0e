===================================================
Run bench_01: directed repairs cases, 2.0 and 2.1
===================================================

Seven faults of release 2.0's RTL were shown by directed simulations at the
chip's pins. The testbench gained the run ``repairs`` with one case per fault
and variant, written from the interface specification and the fault
descriptions by an engineer other than the RTL's author, and two rules in
the pin checks that every run applies: the status rule of the interface
specification (section 3.4) on every status byte, and tDQSD and tDQSHZ on
every bus turn. The same testbench (commit 8303da5) ran in the simulator on
release 2.0's RTL (commit 49da04b) and on release 2.1's (commit c6fd4e5).

Cases
=====

The table gives each case's verdict on both RTLs. A case fails with its own
message, of which the release 2.0 column quotes the first.

======================================================== ========================================================== ====
Case                                                     Release 2.0                                                2.1
======================================================== ========================================================== ====
status after 30h, CLK stopped, tFEAT of the other target FAIL, status byte E0h, expected 80h                        pass
status at tWB after 30h, WP# falling 28 ns after it      FAIL, 60h, expected 00h (at 3 of 84 core phases)           pass
status 71 us after R/B# rose, CLK stopped                FAIL, 80h, expected E0h                                    pass
tDQSD, W/R# lowered 0.2 ns after a rising edge           FAIL, DQS and DQ not driven 18 ns after W/R# fell          pass
tDQSHZ, W/R# raised 0.2 ns after a rising edge           pass, released 19.8 ns after (pad delays not modelled)     pass
set features while the LUN programs                      FAIL, get features returns A1h to A4h, expected 10h to 40h pass
05h-E0h while a read is busy                             FAIL, data starts at column 4                              pass
ECh while a read is busy                                 pass                                                       pass
31h while a read is busy                                 pass                                                       pass
FILL with the other generation                           FAIL, LINK_ERRORS 0000h, expected 0001h                    pass
FILL with another slot                                   FAIL, LINK_ERRORS 0000h, expected 0001h                    pass
DONE with an unknown tag                                 FAIL, LINK_ERRORS 0000h, expected 0001h                    pass
PROG acknowledged, then a link soft reset                FAIL, PROG not sent again, R/B0# rose with no DONE         pass
two-plane PROG pair acknowledged, then a link soft reset FAIL, 0 of 2 PROGs sent again                              pass
15h PROG acknowledged, then a link soft reset            FAIL, the 15h page not sent again                          pass
link soft reset written 5 us into a FILL                 FAIL, LINK_ERRORS 0001h, expected 0000h                    pass
rst_n released 3 us into a FILL                          FAIL, LINK_ERRORS 0001h, expected 0000h                    pass
READ_REQ issued again after a link soft reset            FAIL, tag 1h sent again as 1h                              pass
======================================================== ========================================================== ====

On release 2.0, 15 of the 18 cases fail. ECh and 31h while busy already
gave the read's page from its own column. The tDQSHZ case cannot fail in
simulation, whose pad models have no delay: release 2.0 released the
drivers 19.8 ns after W/R# rose, which the pad's own turn-off delay takes
past 20 ns at the pins. On release 2.1 that path is bounded by the
constraints at every corner, and sign-off timing checks it.

The status rule judged 900 status bytes in the basic run, 712 in cache,
1,028 in program, 144 in workload, 10 in resets and 90 in repairs on release
2.1, with none stale. On release 2.0 it fired only in the repairs cases
(33 errors in that run), and the eleven other runs passed with both new
rules.

Bench changes the cases needed
==============================

The drivers now follow W/R#, which broke three habits of the controller
model, each found by the first run of the existing runs on release 2.1:

- it drove DQ for 10 ns after lowering W/R#, so DQ read X while both
  drove; it now releases DQ first, as the interface specification asks;
- it raised W/R# in the clock after the last data-output cycle, so the
  falling-edge byte of the last pair never came (15 of 16 bytes); the
  specification now has W/R# low for two clocks after it, and the model
  keeps it;
- it counted the released DQS as one more byte; it now gives up a launch
  once it has raised W/R#.

The crossings run planned its 30h edge from a fixed cycle count, which the
extra turned clock moved; it now counts the cycles queued. The rule that the
drivers change only at rising edges was replaced by tDQSD and tDQSHZ.

Mutant 24 of release 2.0
========================

The basic run now measures R/B# after FFh and FCh against tRST. With release
2.0's surviving mutant 24 (a busy timer gate enable's load term inverted)
applied by hand, it fails: "FFh: R/B0# high 88.5 ns after the command, busy
time 1000.0 ns".

Times
=====

All twelve runs took 72 s in the simulator on release 2.1 (repairs 7 s), run
one after another on a loaded machine.
