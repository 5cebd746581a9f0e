.. ============================================================================
.. route_01_first_layout.rst  First routed layouts and their timing runs
.. ============================================================================

==================================
Run route_01: first routed layout
==================================

The first layouts went through the clock trees, global and detailed routing
and the GDS stages with the 120 um spine of run place_03, and were judged
by ``signoff run signoff/nfe_chip.toml --only slack,electrical`` (about six
minutes each). Detailed routing closed with no violations on every layout,
in about 25 seconds on 8 threads. The picture shows the routed layout.

.. image:: route_01_first_layout.png
   :width: 480

Cause
=====

The first DEF could not be read by sign-off at all:

.. code-block:: text

   error run: openroad exited with 1: [WARNING ODB-0167] error: cannot file
   VIA GENERATE rule in technology (viaTop1Array).

Sign-off reads the technology and cell views of the open flow's platform and
no I/O or bond pad view. The layout had been made with the kit's technology
LEF, whose top via rules have other names. With the platform's views in the
flow and the pad ring's views in the sign-off configuration, the next run
gave these lines:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_pad_onfi_clk/p2c 11 (at most 8)
   fail slew/func/slow_1p08V_125C: 42 pins over; worst u_pad_onfi_dq_0/pad 10.99 ns (at most 1.2)
   fail hold/shift/slow_1p08V_125C: -1.7169 ns (at least 0), host_in_data[6] to
        u_core.u_page_store.g_bank[4].out_q[44]$_DFF_P_/SCD; 6 of 19141 endpoints miss
   fail setup/func/slow_1p08V_125C: -4.7278 ns (at least 0), onfi_dq[7] to
        u_core.u_onfi_fe.dq_rise[7]$_DFF_P_/D; 16 of 19227 endpoints miss, by 70.42 ns in all
   fail output_setup/func/slow_1p08V_125C: -4.0922 ns (at least 0), onfi_clk to onfi_dq[0]

The clock pad drove the nine DDR mux selects beside the tree's root. The
scan inputs reach the first flop of each chain straight from their pads, and
the functional constraints bound those paths without a hold check, so no
repair saw them.

Fix
===

The mux selects hang on two ``sg13g2_buf_8`` beside the muxes, one for
DQ[3:0] and one for DQS with DQ[7:4]. A session of its own repairs hold
under the shift constraints after the tree, and its cells are dont_touch,
since the functional setup repair after the global route had taken them out
again. The pads' outside pins are listed as board-facing pins in the
sign-off configuration, which holds them to their delay tables' range.

=========================================  ============  ============
Item                                       Before        After
=========================================  ============  ============
Fanout at the onfi_clk pad                 11            3
Fanout of a select buffer                  9             5
Shift hold, scan inputs (slow)             -1.717 ns     see route_02
Pad pins over their slew limit             42            0
=========================================  ============  ============

Not fixed here
==============

Three misses come from the constraints, not the layout. The DQ inputs are
inout ports, and the board's 5 pF load with its ``sg13g2_buf_4`` driver
gives their input edge 6.6 ns of slew and the pad 5.5 ns of delay, which
misses setup into the ``dq_rise`` registers by 4.7 ns. The DQ to DQS window
is timed against the generated clock ``onfi_dqs`` with no latency, since
the timer finds no way to it from ``onfi_clk`` (``STA-1062``), so the pad
path of DQ counts against zero and misses by 4.1 ns. The same inout ports
carry 5.3 pF against their 1.2 pF limit.
