.. ============================================================================
.. route_03_signoff.rst  Sign-off runs at the 2,515 um outline
.. ============================================================================

====================================================
Runs route_03: sign-off at the 2,515 um outline
====================================================

Run 5 was a whole run of the sign-off command on the layout of commit
50f6f79: the new outline, the pair select (a433998), the changed board model
of the ONFI data lines, DQS as a tri-state output pad, the scan data checks,
the clock roots and port branches, and the mode pins freed for design
repair. The per-channel grant copies came after it. It took 48 minutes at
8 threads beside other work.

Run 5
=====

Run 5 ended in SIGNOFF FAIL with 24 checks passed. The misses of run 4 on
DQ input setup, the DQ to DQS window, the inout capacitance and the scan
enable slew were gone, so their pending rows failed as stale. The report's
lines for what still failed follow.

.. code-block:: text

   FAIL  drc          3 of 5 items passed
         fail rule/AFil.g: Min. global Activ density 35.00 %
         fail rule/GFil.g: Min. global GatPoly density 15.00 %
   FAIL  slack        58 of 62 items passed
         fail hold/shift/fast_1p32V_m40C: -0.11784 ns, host_in_data[1] to
              u_core.u_mbist.address[0]/SCD; 14 of 11233 endpoints miss
   OPEN  clocks       port_skew/func/slow_1p08V_125C/onfi_clk: 0.66048 ns
              (at most 0.6), dq_rise[2]/CLK at 0.7832, mean 1.444;
              14 of 22 port registers over
   FAIL  exceptions   set_disable_timing at constraints/scan_data.tcl:14
              has no reason right above it

The figures against run 4 are below.

==============================  ===============  ===============
Figure                          Run 4            Run 5
==============================  ===============  ===============
Die                             2,643 um         2,515 um
Setup, slow corner, func        -4.800 ns        +0.259 ns
DQ to DQS window, slow          -4.114 ns        met
Hold, fast corner, func         +0.011 ns        +0.088 ns
Hold, fast corner, shift        met              -0.118 ns
Port skew, ONFI, slow           0.6009 ns        0.6605 ns
Inout port capacitance          5,292 fF         met
Scan enable slew                3.437 ns         met
Global Activ, GatPoly density   35.5 %, 15.5 %   34.68 %, 14.00 %
Static IR drop at the workload  0.217 %          0.236 %
Power over the peak window      56.0 mW          45.1 mW
Router violations, DRC markers  0, 0             0, 2
==============================  ===============  ===============

The project's own clock slew check read 430 ps at the slow corner at the
input of a core trunk buffer, behind a small buffer on a long trunk wire,
with 25 of 14,969 clock pins over the 230 ps limit.

Causes and fixes
================

The smaller die leaves less room outside the cells for Activ and GatPoly
fill. The fill shapes are now as wide as the rules allow, GatPoly takes
more of the tiles, and small shapes fill the strips where large ones do
not fit (commit 8ebda42).

The shift-mode hold misses drifted after the one shift repair ahead of
routing. Each chain head now takes a delay cell ahead of its scan input.

The ONFI port registers sat on balanced branches, but the clock input pad
passes the falling edge later than the rising one, so the eight
falling-edge DQ capture registers were read 1.81 ns after the fourteen
rising-edge ones. The rising-edge branches now take about 1.1 ns of delay
cells.

The clock trees are built from sg13g2_buf_4 upwards and every tree buffer
whose loads see over three quarters of the limit is sized up. On the
netlist with the grant copies this met the limit at every corner in func,
worst 210 ps at the ONFI clock pad, with the project's parasitics.

The scan data exception's reason now stands right above it.

The layout's own timing after routing is read from extracted wires through
SPEF with the nets from the ports to their pads left out, as sign-off's
parasitics hold no wire there (commit 6e648c4). The message of commit
58f5e07 gives +0.61 ns for the DQ outputs with the kit's rules; that figure
was read without the extraction reaching the timer, and is not a result.

Run 6
=====

Run 6 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 6655775, with the grant copies, the relieved spine exit, the edge
delay of the ONFI port branches, the denser fill, the sized-up clock trees
and the bench's new link, injector and exception tests. It ended in SIGNOFF
FAIL with 27 checks passed and two failed.

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst
              onfi_clock_root11546/X 10 (at most 8)
   FAIL  drc          3 of 4 items passed
         fail rule/GFil.g: Min. global GatPoly density 15.00 %
   PASS  slack        60 of 60 items passed
   PASS  clocks       27 of 27 items passed
   PASS  exceptions   3 of 3 items passed

Setup was met in every mode and corner (worst +0.243 ns, host_in_stop at
the slow corner), hold too (worst +0.017 ns), and the ONFI port skew was
within its limit. Activ reached 35.15 % and GatPoly 14.61 %. Power over the
bench's peak window was 46.5 mW. The run's folder was emptied before its
other figures were copied, so only the lines of its log are kept here.

The ONFI clock root drove the top of its tree and the four port branches.
The branches now share one buffer below the root (commit bf1842b). The
GatPoly fill now joins the tiles of one kind, keeps the rules' 1.1 um from
the cells and fits its pattern to each free polygon, which gives 15.47 %
GatPoly and 35.54 % Activ on the layout of run 6, measured by merging the
layers' shapes over the die with KLayout.

Run 7
=====

Run 7 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit bf1842b, which differs from run 6 by the shared buffer below the ONFI
clock root and the fill. It recorded its figures in ``runs/signoff.csv`` and
ended in SIGNOFF FAIL with 26 checks passed, DRC among them (0 markers,
Activ and GatPoly over their minima), and three failed.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              rebuffer5873/Y 312.3 fF (at most 300)
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 44176 loaded nets have no or partial
              parasitics (unrouted or open?): spare_39_low
   FAIL  clocks       25 of 27 items passed
         fail port_skew/func/slow_1p08V_125C/onfi_clk: 0.61232 ns (at most
              0.6), dq_rise[1]/CLK at 1.913, mean 1.301; 7 of 22 over
   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed

==============================  ===============  ===============
Figure                          Run 6            Run 7
==============================  ===============  ===============
Setup, worst of all modes       +0.243 ns        +0.242 ns
Hold, worst of all modes        +0.017 ns        +0.014 ns
Port skew, ONFI, slow           met              0.6123 ns
Global GatPoly density          14.61 %          15.48 %
Static IR drop, VDD, workload   not kept         0.238 %
Power over the peak window      46.5 mW          46.4 mW
==============================  ===============  ===============

The shared buffer moved the rising-edge ONFI port registers 0.61 ns past
the mean of the 22, where run 6 had met the limit without it. The
capacitance miss is one repair buffer. The tie-low net of one spare group
is routed in the DEF, with no router violation, but sign-off's extraction
finds it partly unconnected; it is not yet traced.

Of the project's own checks, TopMetal2 spacing, the IR margin (0.297 % at
1.25 times the peak), spare reach (198 groups), scan shift, the four-state
reset and, with the simulator's file list mended (the netlist run had not
been given the bench's new exception checks), BIST on the routed netlist
(10,250 core clocks) pass. The clock slew check finds 3 pins over, worst
575 ps at the slow corner at the input of a rising-edge ONFI port branch
buffer, driven by the delay cells ahead of it, and the decap check 2 row
gaps of 1.92 um with fill cells in place of decap after the ECO stage. All
five misses stand in ``signoff/pending``. The hand-off views were built
from this run and their check passed on 14 views.
