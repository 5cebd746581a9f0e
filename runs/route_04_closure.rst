.. ============================================================================
.. route_04_closure.rst  Closure of run 7's misses, trials and runs 8 and 9
.. ============================================================================

==========================================================
Runs route_04: closure of the last sign-off misses
==========================================================

Run 7 (commit bf1842b) ended with three sign-off misses and two misses of
the project's own checks. Each was traced on run 7's netlist in trials of
the layout stages, judged with `signoff run --only` on the trial layouts,
and then taken into whole runs from the RTL with the head-hold fix
(96b9374). The trials reused run 7's synthesized netlist, so their layouts
differ from the whole runs' only by that RTL change.

ONFI port skew and the clock slew behind the edge delay
========================================================

The clock input pad's arcs were read from the kit's Liberty in one timer
session a corner, with sign-off's own parasitics of run 7 and the board's
sg13g2_buf_4 driver on the port. The falling CLK edge leaves the pad later
than the rising one at every corner, and the difference is the cell's own:
at the slow corner the fall arc takes 0.705 ns at 0.24 ns of input
transition and 0.809 ns at 0.48 ns, and a doubled load adds 0.04 ns.

==========  =================  ===============  ===============  ==========
Corner      Input transition   Rise arc         Fall arc         Fall - rise
            (rise, fall)
==========  =================  ===============  ===============  ==========
slow        0.321, 0.264 ns    0.126 ns         0.719 ns         0.593 ns
typical     0.209, 0.161 ns    0.080 ns         0.462 ns         0.382 ns
fast        0.136, 0.111 ns    0.050 ns         0.298 ns         0.248 ns
==========  =================  ===============  ===============  ==========

The same session gave the input setup slack into dq_rise[1] as 1.471 ns,
as sign-off did, with the rising-edge registers clocked at 1.790 ns and the
falling-edge ones at 1.353 ns. Sign-off holds the 22 port registers to the
mean arrival of the whole ONFI domain (1.301 ns in run 7), not to their own
mean. The two delay cells of run 7 (sg13g2_dlygate4sd1_1 and
sg13g2_dlygate4sd2_1, 0.83 ns) drove both rising-edge branch buffers with a
569 ps edge, which also cost 0.2 ns in the branch buffers, so the
rising-edge registers stood 0.61 ns past the mean. Each rising-edge branch
now starts with four sg13g2_buf_1 placed with its buffer (28da292), 0.41 ns
with edges under 90 ps. The branch was judged with sign-off's clocks check
on the trial layout. Why the flow's own multi-corner session read the two
edges 1.81 ns apart in run 5 was not looked into further.

=====================================  ===============  ==============
Figure, slow corner                    Run 7            Trial 1
=====================================  ===============  ==============
Rising-edge port registers             1.88 to 1.91 ns  1.31 to 1.33 ns
Falling-edge port registers            1.45 ns          1.46 ns
Mean of the ONFI domain                1.301 ns         1.303 ns
Port skew (worst register)             0.612 ns         0.161 ns
Branch buffer inputs, rising edge      575 ps           69, 79 ps
=====================================  ===============  ==============

Trial 1 met the port skew at every corner and mode (0.161, 0.100 and
0.059 ns at slow, typical and fast) with every port register within
0.45 ns of the mean.

Capacitance and slew against sign-off's extraction
==================================================

Sign-off's SPEF carries its corner scaling in the unit: 1.12 pF at the slow
corner, 1 at typical and 0.88 at fast. On 13,526 nets above 10 fF, its
slow-corner capacitance was 1.08 times the flow's in the median and 1.20
times at most; with the same scaling, the residual is 0.96 in the median
and 1.07 at most. The repair buffer of run 7 drove 280 fF in the flow's
reading and 312 fF in sign-off's. The flow now reads a copy of its SPEF per
corner with sign-off's unit, and the ECO repairs capacitance and slew with
10 % to spare (642a3d5).

Trial 1 then left the slow corner's clock slew at 232 ps at one leaf buffer
of the core tree, against 230 ps. The platform's RC settings give each via
2 ohm, which the flow's extraction took too, where the technology LEF and
sign-off give 20 ohm for Via1 to Via4: on that 350 um net the flow read
632 ohm from driver to load and sign-off 1,068 ohm. With the LEF's cut
resistances (fa76508) the flow reads 1,064 ohm and 234 ps. Trial 4
mended the tree in the ECO with repeaters and met the clock slew, but one
repeater moved a bank's output registers 0.09 ns later and broke shift
hold from a scan-in pad:

.. code-block:: text

   FAIL  slack  hold/shift/fast_1p32V_m40C: -0.042406 ns (at least 0),
         host_in_data[2] to u_core.u_page_store.g_bank[0].out_q[23]/SCD;
         3 of 11415 endpoints miss

The tree stage now aims at 60 % of the limit and places repeaters itself,
ahead of both hold repairs (8b22010); on the fixed RTL the ECO then finds
no tree net over its aim of 85 %.

Partial parasitics of a spare tie net
=====================================

The DEF keeps each routed statement as a loose path, and OpenROAD orders
the paths of a net into a tree before extraction. On spare_39_low five
items meet at one Metal2 point (689760, 1808940): two segment ends, two
segment starts and a via. Of the 120 orders of these five statements,
12 lose the link to the segment that leads to the spare nor2, and the
router's order was one of them; a seven-cell DEF with only that group
reproduced sign-off's split with the same node numbers. The router's
patches, mid-segment starts and pins reached by abutment were ruled out by
editing the small case. Four nets of run 7 have such a point (spare_39_low,
spare_187_low, spare_8_low and _02459_): three of 198 spare tie nets,
whose thirteen inputs crowd one cluster, against one of about 44,000 logic
nets. After the ECO, flow/def_junctions.py joins two segments at each such
point into one path until three items are left (940773a). On run 7's DEF
the shapes stay the same (an XOR of the routing and via layers leaves no
polygon), each net keeps its capacitance, and an extraction of the whole
rewritten DEF leaves no net in pieces, where the original leaves
spare_39_low. The check of every net's parasitics stays sign-off's.

Decap in every row gap
======================

The ECO's filler placement put two sg13g2_fill_2 into a gap of four sites
twice in run 7. Filler placement with decap alone cannot run first, since
it must close every gap. Runs of adjacent fill cells that a decap fits are
now laid again, largest cell first, after each filler placement, in the
route stage and in the ECO (642a3d5); the fixed RTL's ECO relaid three
such runs.

Run 8
=====

Run 8 was a whole `make signoff` from a clean checkout of commit 8b22010:
the fixed RTL (96b9374) and every flow change above, with the bench of that
commit. It took 45 minutes at 8 threads. Every check of the sign-off
command passed except the record, since the layout's figures moved from
those of run 7 that `runs/signoff.csv` holds:

.. code-block:: text

   FAIL  record       19 of 21 items passed, 0 s
         fail excepted_endpoints: 7327, recorded as 7289 (within 0.02)
         fail wire_length_um: 3.63e+06, recorded as 3.5264e+06 (within 7.05e+04)
   SIGNOFF FAIL nfe_chip (not signed off): 29 passed; failed: record;
         not applicable: frozen, rebuilt, levels, faults

Every project check passed on it: the clock slew check read 209 ps at worst
(``u_pad_host_in_clk/p2c``, slow corner) with no pin over 230 ps, no row gap
without decap among 8,876, 197 spare groups within reach, eight chains
shifted, the routed netlist's BIST in 10,250 core clocks, and 14 views.
The worst clock pin is the host clock pad's own output: the pad's fall arc
gives 0.21 ns of transition at the slow corner at its smallest table load,
so the 10 % margin under the limit that the other pins keep is not reached
there.

==================================  ==============  ==============
Figure                              Run 7           Run 8
==================================  ==============  ==============
Setup, worst mode and corner        +0.242 ns       +0.213 ns
Hold, worst mode and corner         +0.014 ns       +0.024 ns
ONFI port skew, slow corner         0.612 ns        met
Worst pin capacitance over limit    312 fF          none
Nets with partial parasitics        1               0
Worst clock-path slew, slow         575 ps          209 ps
Row gaps without decap              2 of 9,163      0 of 8,876
Cells at synthesis                  31,148          31,047
Wire length                         3.53 m          3.63 m
Power over the peak window          46.4 mW         46.9 mW
==================================  ==============  ==============

Run 9
=====

Run 9 was `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of
commit 125700a, which adds to run 8's the bench of the DDR output mux
checks on every netlist, the shared step of the pin checks, the reset
access of the resets run and the mutant proofs. The layout is the same as
run 8's, figure for figure. It took 46 minutes at 8 threads beside a CI
run. The sign-off command passed every check, and so did every check of
the project.

.. code-block:: text

   PASS  slack        60 of 60 items passed, 1742 s
   PASS  clocks       27 of 27 items passed, 1836 s
   PASS  electrical   28 of 28 items passed, 1741 s
   PASS  parasitics   3 of 3 items passed, 1740 s
   PASS  gatesim      22 of 22 items passed, 1993 s
   PASS  mutants      2 of 2 items passed, 1979 s
   SIGNOFF PASS nfe_chip: 29 passed; not applicable: frozen, rebuilt,
         levels, faults, record

   clock_slew_ps 209 worst in func slow_1p08V_125C, within the limit in all 9 sessions
   decap_gaps_missing 0 of 8876 gaps in 1029 rows
   spare_uncovered 0 of 43749 instances beyond 150 um, 197 tied groups named spare_*
   scan_chains_failed 0 of 8, 4 patterns a chain
   reset_x_outputs 0 of 9 control outputs unknown after reset
   FIGURE bist_core_clocks 10250
   views_faults 0 in 14 views of build/views

The ONFI port registers stand within 0.128, 0.089 and 0.061 ns of the
domain's mean at the slow, typical and fast corners. The worst setup
slack is DQ[3] timed against CLK at the slow corner (+0.213 ns), the DQ to
DQS window keeps +0.781 ns there, and the worst hold slack is a shift-mode
chain link at the fast corner (+0.024 ns). The IR
drop and density of this run are in `runs/handoff_03_ir_density.rst`, and
the picture below is its routed layout.

.. image:: route_04_signoff_run9.png

Release run
===========

`signoff run signoff/nfe_chip.toml --release` on run 9's build, with run
9's figures in `runs/signoff.csv` (landed as 40b80d5), passed in 38
minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2253 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS nfe_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the release
=================

Run 9's mutants check left mutant 95 alive, which came with the head hold:
``advance`` stuck at 0 as the condition that clears ``column_stream`` of
LUN 1. A bench case of the inject run (de69d7d) loads a position list in a
read's busy time right after a column change, then reads at once after R/B#
with CLK parked on the first data-output cycle; the mutant holds the output
for the first edges and fails it with an underrun. The sign-off command's
design, bench, gate-level, mutant and coverage checks on commit c91f73e,
with run 9's netlists, passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1401 s
         note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1646 s
   PASS  gatesim      22 of 22 items passed, 1687 s
   PASS  mutants      2 of 2 items passed, 2178 s
   95,control,caught,test=inject,"rtl/lun_engine.sv:717: u_core.g_lun[1].u_lun.advance
         stuck at 0 as the condition of 'column_stream <= 1'b0;' ..."

Mutants: 29 of 30 over all modules and 18 of 20 in control logic (run 9:
29 and 17). Coverage is unchanged at 99.1 % of lines and 98.3 % of
branches. The bench's runs took 42 s in all on a loaded machine, above the
40 s that keeps the gate-level and mutant runs short.

Not checked
===========

Mutant 22 (the WP# synchronizer's first stage without reset) survives with
neither a killing test nor a proof; the plan's section on mutant survivors
gives why no legal status read can show it. The case that catches mutant
95 needs CLK parked with the first data-output cycle on the pins; with CLK
running the mutant shows at about half of the clock phases. The mutant proof
of cancel holds test_mode low. The kit's extra DRC rules were not run, as
the sign-off configuration allows above 10,000 cells. The DDR output mux checks model the kit's
sg13g2_mux2_2 for every instance of that cell, and a run fails only when
all nine DDR instances lose their names, not some of them.
