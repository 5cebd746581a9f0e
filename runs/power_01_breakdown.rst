.. ============================================================================
.. power_01_breakdown.rst  Where release 1.3's power goes
.. ============================================================================

====================================================
Run power_01: power breakdown of release 1.3
====================================================

Release 1.3 (sign-off run 13, commit 1b8fad4) draws 46.938 mW on the
testbench's workload run, mode func, typical corner, in the peak window
between the bench's figures ``peak_start_ns`` and ``peak_end_ns``. The pads
take 21.468 mW of it, so the core draws 25.470 mW. The figures below are the
sign-off command's own (``report.json`` and ``power/instances.tsv`` of run
13), grouped by ``scripts/power_breakdown.py`` (``make power-breakdown``),
with each flop put behind the clock gate or clock pad that drives it by
``scripts/clock_gating_report.tcl`` on the same layout.

1 Parts
=======

The sign-off command splits the power as follows.

====================  ========  ====================  ========
Part                  mW        Part                  mW
====================  ========  ====================  ========
Internal              31.295    Clock                 8.730
Switching             15.596    Sequential            14.277
Leakage               0.048     Combinational         1.162
Total                 46.938    Macro (SRAMs)         1.302
                                Pad                   21.468
Core (total - pad)    25.470
====================  ========  ====================  ========

Internal power dominates and leakage is negligible at the typical corner,
so the core power follows how often cells switch, above all clock pins.

2 By cell kind
==============

The table counts every instance of the layout.

=====================  ========  ========  ========  ========
Kind                   Count     Workload  Idle      Share of
                                 mW        mW        core, %
=====================  ========  ========  ========  ========
Flops, free clock      2,632     12.447    12.893    48.9
Clock tree buffers     3,042     8.290     8.058     32.5
Flops, gated clock     6,440     1.830     0.004     7.2
SRAMs                  12        1.302     0.777     5.1
Logic                  31,879    1.196     0.044     4.7
Clock gates            219       0.373     0.357     1.5
Decap, fill, ties      57,950    0.032     0.032     0.1
Pads                   393       21.468    7.168
=====================  ========  ========  ========  ========

A flop on the free core clock draws about 5.0 uW at 120 MHz whether its
data changes or not, against 0.28 uW behind a gate, and the leaf buffer that
drives it about 1 uW more. The 2,226 flops on free core_clk branches take
11.2 mW, 44 % of the core, while logic and its switching take under 5 %.
Data buses that toggle without a reader are therefore no line of their own:
all logic switching together is 0.90 mW.

3 By unit
=========

The units are the instance names' first two levels. The last two columns
give each unit's flops on a free clock and behind a gate, with their power
at the workload.

=====================  ========  ========  ============  ============
Unit                   Workload  Idle      Free flops,   Gated flops,
                       mW        mW        mW            mW
=====================  ========  ========  ============  ============
Clock tree (top)       8.290     8.058
u_page_store           4.845     3.983     626, 3.160    1,352, 0.407
u_link                 3.027     2.426     460, 2.199    1,616, 0.686
u_spi                  1.745     1.772     338, 1.745    0
u_onfi_cdc             1.304     0.962     242, 0.806    1,904, 0.442
g_lun[0]               1.198     1.236     232, 1.178    208, 0.002
g_lun[1]               1.184     1.236     232, 1.165    208, 0.001
g_injector[0]          0.941     0.918     156, 0.793    448, 0.045
g_injector[1]          0.928     0.918     156, 0.780    448, 0.045
Repair buffers (top)   0.772     0.008
u_onfi_fe              0.567     0.312     137, 0.351    256, 0.203
u_mbist                0.197     0.199     38, 0.197     0
=====================  ========  ========  ============  ============

4 Causes
========

The lines above were read against the netlist and the RTL.

- ``u_spi``: all 338 flops run on the free core clock. The control
  registers, the eight timer values, the identity bytes and the list word
  (218 flops) load only at the end of an SPI write, the shift registers
  (46) only while the chip select is low, and the event counters (48) only
  on an underrun, a link error or a read. The workload makes no SPI access
  in its window, so 1.68 mW of the unit's 1.75 mW is spent on registers
  that hold their value.
- ``u_page_store`` and ``g_injector``: each of the twelve SRAMs has a BIST
  lane of 22 to 23 flops beside it (272 flops, 1.41 mW), and the BIST
  controller has 36 more (0.19 mW). They are idle outside bist mode but run
  on the free clock. The eight banks' address registers (72 flops,
  0.34 mW) load only for an access of their bank but are clocked every
  cycle.
- ``g_lun``: each busy timer (21 flops) is clocked whether it runs or not,
  and most of the engine's 232 free flops are address, column and slot
  registers with load enables.
- ``u_link``: 317 free core_clk flops (protocol state, slot tables, FIFO
  pointers) and 143 on host_in_clk, of which the port registers and the
  crossing handshakes must stay free.
- SRAMs: no macro is selected without an access (each select comes from
  the channel copy of the access enable), but every macro's clock pins
  switch every cycle, which is the 0.78 mW that the SRAMs draw at idle.
- Clock tree: 3,042 buffers for 9,072 flops and 219 gates. The 414 leaf
  buffers of the free core_clk branches (sg13g2_buf_4 at most, for the
  230 ps slew limit) take 3.5 mW, about 1.6 uW for every free flop that
  they drive. The buffers behind gates take little, since their gates are
  mostly closed.

5 Idle
======

With every clock running and no traffic after reset, release 1.3 draws
29.334 mW, of which the pads take 7.168 mW and the core 22.166 mW (87 % of
the workload's core power). The bench ``tb/power/idle_power_tb.sv`` resets
the chip, keeps the ONFI, host link and SPI ports idle, and dumps 20 us
after a 5 us settle. ``make idle-power`` simulates run 13's routed netlist
with it and analyses the dump with the typical corner's parasitics
(``scripts/power.tcl``): 95.84 % of the pins take their activity from the
dump, 2.7 % (clock-tree pins) the constraints' clock rates, and 1.5 % (the
SRAM read data) none, which is right at idle. All 219 gates stay closed.
The idle figure is recorded, not bounded.

The same analysis on the sign-off command's own activity of run 13 gives
47.114 mW against its 46.938 mW (+0.4 %), all of it internal power of
flops and clock buffers, so the two analyses agree within that.

6 Not done
==========

The unit table rests on instance names, so the 19,694 unnamed synthesized
gates (0.31 mW) stand apart. The SRAMs' read data has no activity in the
project's own analysis, where the sign-off command uses a changed copy of
the SRAM view.
