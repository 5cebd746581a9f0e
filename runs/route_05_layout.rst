.. ============================================================================
.. route_05_layout.rst  Placement and routing of release 2.0
.. ============================================================================

==================================================
Run route_05: placement and routing of release 2.0
==================================================

Release 2.0 is laid out from its RTL by the flow of release 1.0, on the
same die, pads, macros, regions and grid, with two changes: every spare
group holds a flop, and the route stage sizes cells down before the
antennas and the detailed route. The layout of the trial and of sign-off
run 14 is one and the same: four builds at 8 threads (the trial from the
tree of commit 429287c, run 14 of commit 39c5acc, and a second build each of
commits 17a0895 and 39c5acc) wrote the same routed DEF (SHA-256
``5cc5338c1f54826c...``) and the same GDS (``46874372e03eb2e7...``).

1 Stages
========

The figures below are the flow's own, with estimated wires up to the route
stage and the flow's extraction after it, in the functional mode at the
slow corner.

==================  =================  =================  =====================
Stage               Release 1.3        Release 2.0        Note
==================  =================  =================  =====================
Synthesis           31,025 cells       30,973 cells       246 clock gates
                                                          (219 in 1.3)
Placement           -4.253 ns          -4.253 ns          ideal clocks, as in
                                                          1.3
Clock tree          +0.212 / +0.100    +0.225 / +0.100    core root 1,689 loads
                                                          (2,406 in 1.3)
Route (global,      +0.212 / +0.101    +0.137 / +0.103    0 router violations
then detailed)
Final extraction    +0.214 / +0.011    -0.315 / +0.080    TNS -3.161 ns
ECO                 +0.211 / +0.097    +0.293 / +0.100    492 cells, 716 nets
==================  =================  =================  =====================

The 748 flops behind the new gates left the free core_clk tree, which the
tree builder built with 162 fewer buffers (2,880 against 3,042 clock
buffers at sign-off). Global route overflow stayed as in release 1.3 (the
tightest area at 116 % of what detailed routing can fill, against 113 %),
and the detailed route ended with no violation.

2 Downsizing
============

The route stage sizes cells down with ``repair_timing -recover_power``
after the repair on the global routes. A first trial with a setup margin
of 0.30 ns changed nothing, because the repair is taken back once any
endpoint below the margin loses slack, and the worst endpoint stood at
+0.186 ns. With 0.10 ns it removed 936 buffers, resized 813 cells and
inserted 541, for 0.2 % less area, and kept +0.22 ns at global route.
Extraction then read -0.315 ns (TNS -3.161 ns) on paths that the global
route had estimated within the margin, and the ECO on the routed layout
took them back to +0.293 ns by resizing and buffering 492 cells. The
registers on the ONFI and host port branches, the DDR output muxes, the
clock network and the spare groups are held.

3 Gate placement
===============

The placer put every clock gate near its flops without a step of its own.
``scripts/gate_distance.py`` on run 14's DEF, with the flop-to-gate list
of ``make clock-gating`` on its layout, gives the Manhattan distance from
each gate to the centroid of the flops that it drives::

  chosen   27 gates, distance to their flops' centroid median 15.4 um, worst 31.2 um, flop spread median 73.3 um
  other   219 gates, distance to their flops' centroid median 18.5 um, worst 161.3 um, flop spread median 114.7 um

The first line is the 27 gates of release 2.0, the second release 1.3's
gates in the new layout.

4 Spare groups
===============

The spare check on the final layout reports 197 groups, each with a flop,
and 197 cells of each kind (a21oi, buf, flop, inv, mux2, nand2, nor2,
tielo); no logic instance of 43,786 is beyond 150 um of a group.

5 Sign-off of the layout
========================

The trial sign-off run on this layout passed every check but two: the
capture-mode crossings, whose list of the chains' last flops still named
release 1.3's, and the record, whose figures were release 1.3's. The
list was brought up to the new scan report, and ``signoff run --only
crossings`` then passed. Its figures, which run 14 repeats, follow.

===================================  ================  ================
Figure                               Run 13            2.0 trial
===================================  ================  ================
Setup slack, worst (func, slow)      +0.213 ns         +0.293 ns
Hold slack, worst (shift, fast)      +0.024 ns         +0.030 ns
Capture setup (slow), hold (fast)    +8.313, +0.094    +8.399, +0.097
DQ to DQS window (slow)              +0.781 ns         +0.837 ns
ONFI port skew, slow / typ / fast    0.128 / 0.089 /   0.140 / 0.093 /
                                     0.061 ns          0.061 ns
Clock-path slew, worst pin           209 ps            210 ps
Static IR drop at 1.25 times         0.298 %           0.245 %
Utilization                          76.09 %           76.48 %
Placed cells                         45,143            45,373
===================================  ================  ================
