.. ============================================================================
.. power_02_gating.rst  Clock gates of release 2.0, judged and measured
.. ============================================================================

==============================================
Run power_02: clock gates of release 2.0
==============================================

The first attempt at release 2.0's power target put the fixes P-1 to P-6 of
the design specification (section 7.1) into the RTL (commit c085cc3) and
the flow (commit 429287c): 27 new clock gates over 748 flops of the SPI
port, the BIST lanes and controller, the bank address registers and the
busy timers, and downsizing at global route. It met the target at the
first try, so no second attempt was made.

1 Judged at the clock tree
==========================

Before routing, the idea was judged on the clock-tree database (4_cts) with
the workload's activity (``make workload-power``: the testbench's workload
run on the stage's netlist, its peak window written as a SAIF, and the
power analysis with wires estimated from placement). The same estimate on
release 1.3's clock-tree database read 25.602 mW of core power, 0.180 mW
above its routed figure, so the stage estimate is a little high.

==========================  ===========  ===========  ===========
Core power at 4_cts, mW     Release 1.3  Release 2.0  Change
==========================  ===========  ===========  ===========
Free-running flops          12.440       8.640        -3.800
Clock tree buffers          8.542        6.716        -1.826
Gated flops                 1.810        1.851        +0.041
Clock gates                 0.373        0.423        +0.050
Logic                       1.138        1.126        -0.012
SRAMs                       1.299        1.299        0
Core                        25.602       20.055       -5.547
==========================  ===========  ===========  ===========

At 78 % of release 1.3's core power the candidate was routed.

2 Measured on the routed layout
===============================

The sign-off command's power check in a trial sign-off run on the routed
layout of commit 429287c's tree, which the release run rebuilds, gave the
figures below, against run 13.

==========================  ===========  ===========  ===========
Part, mW                    Run 13       2.0 trial    Change
==========================  ===========  ===========  ===========
Internal                    31.295       27.011       -4.284
Switching                   15.596       14.845       -0.751
Leakage                     0.048        0.047        -0.001
Clock                       8.730        7.513        -1.217
Sequential                  14.277       10.487       -3.790
Combinational               1.162        1.136        -0.026
Macro                       1.302        1.301        -0.001
Pad                         21.468       21.467        0
Total                       46.938       41.903       -5.035
Core (total - pad)          25.470       20.436       -5.034
==========================  ===========  ===========  ===========

The core power is 80.2 % of release 1.3's, under the bound of 85 %
(21.649 mW). Each fix's share was measured by instance name in the two
power tables.

=====  =================================  ==========  ==========  ==========
Fix    Registers                          Run 13, mW  2.0, mW     Expected
=====  =================================  ==========  ==========  ==========
P-1    ``u_spi``                          1.745       0.070       -1.6
P-2    BIST lanes (12)                    1.411       0.024       -1.5
P-2    ``u_mbist``                        0.197       0.033       (above)
P-3    bank address registers             0.338       0.031       -0.3
P-4    busy timers                        0.216       0.013       -0.2
P-5    clock tree buffers                 8.311       7.041       -0.8
P-6    repair buffers (downsizing)        0.765       0.753       -0.1
=====  =================================  ==========  ==========  ==========

P-1 to P-4 came out as expected. The clock tree gained more than expected
(1.27 mW): 162 fewer buffers, and the leaves of the gated branches switch
only while their gates are open. Downsizing gained little (0.01 mW in the
repair buffers, and the whole logic 0.03 mW), since logic switching is a
small part of the core power. The area fell by 0.2 %.

3 By unit
=========

The units changed as follows (routed layouts, workload run).

=====================  ========  ========  ========
Unit, mW               Run 13    2.0       Change
=====================  ========  ========  ========
Clock tree (top)       8.290     7.021     -1.269
u_page_store           4.845     3.376     -1.469
u_link                 3.027     3.027     0
u_spi                  1.745     0.070     -1.675
u_onfi_cdc             1.304     1.306     +0.002
g_lun[0], g_lun[1]     2.382     2.183     -0.199
g_injector[0], [1]     1.869     1.641     -0.228
Repair buffers (top)   0.772     0.762     -0.010
u_onfi_fe              0.567     0.565     -0.002
u_mbist                0.197     0.033     -0.164
=====================  ========  ========  ========

4 Idle
======

With every clock running and no traffic (``make idle-power`` on the same
routed netlist), the core draws 17.065 mW against release 1.3's 22.166 mW
(pads 7.168 mW in both). The largest parts left are the flops on free
branches of the link (460, 2.2 mW at the workload), the page store (326,
1.6 mW) and the LUN engines (422, 2.1 mW), and the clock tree that drives
them.

5 Not done
==========

The link was left ungated (review row R2), and the LUN engines' address,
column and slot registers were not gated, since the target was met
without them. The figures of section 2 are from the trial run; the release
run's own figures are in run 14's record.
