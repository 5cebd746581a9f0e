.. ============================================================================
.. integration.rst  Placing, connecting and using the NFE-1 die
.. ============================================================================

=======================
NFE-1 Integration Notes
=======================

.. sectnum::

Die
===

NFE-1 is a square die in IHP SG13G2 with one flat core, twelve SRAMs and a
ring of 81 pads, handed off as a GDS with seal ring and fill. On the
emulation board it sits between an SSD controller, which sees two NV-DDR
NAND targets on the west pins, and an FPGA, which holds the array image and
exchanges pages with the chip over the host link on the north and east
pins. Clock, reset, SPI and test pins are on the south side.

Every pad has a 70 x 70 um bond pad outside it, between the pad row and
the seal ring. Signal ports are drawn on the bond pad's Metal5 and supply
ports on its TopMetal2. Signals inside the die route on Metal1 to Metal5,
and the power grid uses Metal5, TopMetal1 and TopMetal2. A 200 x 200 um
keep-out at the core's northwest corner holds the process monitor of the
previous part, which only the TopMetal1 and TopMetal2 grid crosses.

The die is 2,515 x 2,515 um, with a core of 1,752.48 x 1,750.14 um whose
northwest corner, and the process monitor's keep-out with it, stand at
(380.16, 2,131.92) um. The pad places are taken from the layout by ``make
views`` (section 9), as the LEF view and the pin table
``nfe_chip_pins.csv``, which lists every bond pad with its side, centre and
layer.

Pins
====

The pads stand on their sides in the order below, west and east from south
to north, north and south from west to east. The pin table of the views
follows the same order. The function and pad cell of each signal pin are
given in the NFE-1 Interface Specification, section 1.

======  =====================================================================
Side    Pads in order
======  =====================================================================
West    ``onfi_rb_n[1:0]`` (1 first), ``onfi_ce_n[1:0]`` (1 first),
        ``onfi_cle``, ``onfi_ale``, ``onfi_wr_n``, IOVSS, ``onfi_dq[3:0]``
        (0 first), ``onfi_clk``, ``onfi_dqs``, ``onfi_dq[7:4]`` (4 first),
        IOVDD, ``onfi_wp_n``, VSS, VDD
North   VDD, VSS, ``host_out_stop``, ``host_out_data[7:0]`` (0 first),
        ``host_out_clk``, ``host_out_data[15:8]`` (8 first),
        ``host_out_valid``
East    VSS, ``host_in_stop``, ``host_in_valid``, ``host_in_data[7:0]``
        (0 first), ``host_in_clk``, ``host_in_data[15:8]`` (8 first), VDD
South   VDD, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, VSS,
        IOVSS, ``rst_n``, ``core_clk``, ``test_mode``, IOVDD, VDD,
        ``scan_en``, ``bist_mode``, ``bist_done``, ``bist_fail``, VSS
======  =====================================================================

``onfi_dqs`` is an output on a tri-state output pad. The chip drives DQS
only while the bus is turned to it and never samples it.

R/B# (``onfi_rb_n[1:0]``) uses a tri-state output that drives low while a
target is busy and is off otherwise. Each R/B# line needs a pull-up on the
board.

Supplies
========

The core supply VDD is 1.2 V and the I/O supply IOVDD is 3.3 V. Each core
rail has five pads spread over the four sides, and each I/O rail two.

=====  ===  ===  =====  =====  =====
Side   VDD  VSS  IOVDD  IOVSS  Pads
=====  ===  ===  =====  =====  =====
West   1    1    1      1      22
North  1    1                  21
East   1    1                  21
South  2    2    1      1      17
=====  ===  ===  =====  =====  =====

The specification bounds the static IR drop to 2 % per core rail at 1.25
times the peak workload. The record ``runs/handoff_06_ir_density.rst``
gives the drop of sign-off run 17 (release 2.1) with a map of the core, and
the density of every layer of the filled GDS. Its figures are 0.258 % on
VDD and 0.247 % on VSS at 1.25 times the peak. The pads' own current is left out of that
analysis, and IOVDD and IOVSS, which feed no core cell, are not analysed.

Clocks
======

The three clock sources are mutually asynchronous. The constraints hold
setup uncertainty at 3 % of each period and hold uncertainty at 50 ps.

============  ================  ============  ==============  ========================================
Clock         Pin               func, bist    shift, capture  Use at the board
============  ================  ============  ==============  ========================================
core_clk      ``core_clk``      8.333 ns      50 ns           free running from before ``rst_n``
                                                              rises
onfi_clk      ``onfi_clk``      20 ns         50 ns           the controller's CLK, which may stop
                                                              between bus operations
host_clk      ``host_in_clk``   10 ns         50 ns           from the FPGA with the inbound words
host_out_clk  ``host_out_clk``  as host_clk   as host_clk     forwarded from the ``host_in_clk`` pad
                                                              without a register, for the FPGA to
                                                              capture the outbound words
============  ================  ============  ==============  ========================================

Board model and port budgets
============================

The constraints assume the board below at every pin. An ONFI data line
runs point to point to the controller, which drives it and loads it on the
one net, so it carries the strongest driver model that can drive its load
within the pad's limits.

=====================================  ================  ======
Pins                                   Driver model      Load
=====================================  ================  ======
``onfi_dq[7:0]``                       ``sg13g2_buf_8``  2 pF
``onfi_dqs``                           none (output)     2 pF
every other input                      ``sg13g2_buf_4``
every other output                                       5 pF
=====================================  ================  ======

Input and output delays count from the clock edge at its pin, and every
minimum delay is 0 ns. The budgets of each mode are listed below. In the
shift mode every port takes 10 ns, a fifth of the 50 ns period.

=======================================  ========================  ============  ============
Ports                                    Clock                     Input, ns     Output, ns
=======================================  ========================  ============  ============
``onfi_dq[7:0]``                         ``onfi_clk``, both edges  4.5           4.0
``onfi_ale``, ``onfi_cle``,              ``onfi_clk`` rising       9.0
``onfi_wr_n``, ``onfi_ce_n[1:0]``
``host_in_data[15:0]``,                  ``host_clk``              4.0
``host_in_valid``, ``host_out_stop``
``host_in_stop``                         ``host_clk``                            4.5
``host_out_data[15:0]``,                 ``host_out_clk``                        4.5
``host_out_valid``
=======================================  ========================  ============  ============

Three further bounds apply in the functional and BIST modes. DQ changes
within 2.0 ns of the DQS edge that the same CLK edge makes, which sets
tDQSQ and tQHS. The DQ and DQS drivers follow W/R# and CE# through gates,
and the path from those pins to the DQ and DQS pins is bounded by tDQSD
(18 ns) for the turn-on and tDQSHZ (20 ns) for the release. The SPI pins, ``rst_n``,
``onfi_wp_n``, ``onfi_rb_n[1:0]``, ``bist_done`` and ``bist_fail`` have no
board clock and are bounded by one core period (8.333 ns) from the pin to
the first register or from the last register to the pin.

Resets and bring-up
===================

The chip has one reset pin, ``rst_n``, which asserts at once in all three
clock domains and is released through a two-stage synchronizer in each.
Two soft resets in the SPI CTRL register reset one domain alone. The
minimum lengths are given below. The 200 ns of ``rst_n`` cover 24 core
cycles, 20 host clocks and 10 ONFI clocks where CLK runs.

======================  ==================  ==================================
Reset                   Minimum length      Clears
======================  ==================  ==================================
``rst_n`` low           200 ns, with        the whole chip, position lists and
                        ``core_clk``        link sequence numbers included
                        running
ONFI soft reset         32 core cycles,     front end, command and staging
(CTRL bit 0)            fixed               FIFOs, stream numbers
link soft reset         32 core cycles,     link and its FIFOs; outstanding
(CTRL bit 1)            fixed               requests are issued again
======================  ==================  ==================================

The board brings the chip up in the order below.

1. Hold ``rst_n`` low for at least 200 ns with ``core_clk`` running, and
   ``test_mode``, ``scan_en`` and ``bist_mode`` low.
2. Release ``rst_n``. Both R/B# rise once the LUN engines leave reset, also
   with ``onfi_clk`` stopped.
3. Over SPI, read CHIP_ID (4E46h), then write the timer registers, the read
   ID bytes and LINK_TIMEOUT as the emulated device requires.
4. Start the FPGA's link logic. The chip sends SYNC, the FPGA answers with
   SYNC of the same epoch, and STATUS bit 0 shows that the link is up.
5. Load the position lists if bit flips are wanted (INJx_CTRL, then
   INJx_DATA for each position, ending with FFFFh), check STATUS for loaded
   or rejected, and set the inject bits in CTRL.
6. Set the controller to NV-DDR timing mode 2 (50 MHz) and let it start
   ``onfi_clk``. It gives at least 4 CLK cycles with both CE# high before
   its first command, after ``rst_n`` and after every ONFI soft reset.

Busy times can be changed at any time and apply from the next operation of
each LUN. The FPGA implements the frame format, sequencing, acknowledgement,
replay and SYNC rules of the NFE-1 Interface Specification, section 4. It
answers each READ_REQ with one FILL of the same tag and each PROG and
ERASE_REQ with one DONE, sends a FILL frame without gaps, and takes a PROG
frame whole once it has let it start by holding ``host_out_stop`` low.

The conditions below are recovered as shown.

================================  ==========================================
Condition                         Action
================================  ==========================================
controller lost track of a        FFh to that target
target
link errors keep growing          link soft reset (CTRL bit 1); outstanding
                                  operations complete once the link is up
ONFI bus out of step              ONFI soft reset (CTRL bit 0), then 4 idle
                                  CLK cycles before the next command
================================  ==========================================

Scan
====

Every flop is a scan flop on one of eight chains, each within one clock
domain. The tester sets the pins below and drives all three clock pins at
20 MHz. ``rst_n`` must stay high while the chains shift, because in test
mode every reset synchronizer passes ``rst_n`` straight through.

=====================  ===============================  =====================
Pin                    Value while shifting             Note
=====================  ===============================  =====================
``test_mode``          1
``scan_en``            1
``bist_mode``          0
``rst_n``              1
``host_in_data[k]``    scan in of chain k, k = 0 to 7   10 ns input budget
``host_out_data[k]``   scan out of chain k              10 ns output budget
=====================  ===============================  =====================

Falling-edge flops stand at the scan-in end of their chain, so every flop
of a chain can be loaded and unloaded independently. The chain lengths
come from scan stitching after the first global placement and are written
to ``build/pnr/3_place_scan.rpt``. ``make check-scan-shift`` loads and
unloads four patterns through every chain of the routed netlist.

Scan test program
=================

The chip is tested for stuck-at faults through its eight scan chains. The
pattern file ``build/patterns/nfe_chip.stil`` (STIL, IEEE 1450) holds the
test setup, a chain test and the scan patterns, and is a hand-off view
(``nfe_chip.stil``). It is written by ``make patterns`` from the routed
netlist of the release at a fixed seed, so the same commit gives the same
file.

Pins and cycle
--------------

Every vector lasts 50 ns (20 MHz). The tester times its pins as follows.

=============================  ==========================================
Pins                           Timing in the 50 ns vector
=============================  ==========================================
``core_clk``, ``onfi_clk``,    a pulse rises at 0 ns and falls at 25 ns,
``host_in_clk``                or the pin stays low
every other input              changes at 5 ns
``onfi_dq[7:0]``               driven at 5 ns, or released at 5 ns and
                               compared at 45 ns
every output                   compared at 45 ns, where the file gives L
                               or H
=============================  ==========================================

``test_mode`` stays high and ``bist_mode`` low throughout. ``rst_n`` stays
high except in the test setup and in the reset pattern. ``scan_en`` is high
while the chains shift and low in the capture cycles.

Protocol
--------

The file opens with the test setup, which holds ``rst_n`` low for two
vectors with every clock low, and the chain test, which shifts a 0011
sequence through every chain twice and compares the first load as it comes
out. Each scan pattern is then a load of all eight chains, one capture and
an unload that overlaps the next load.

1. Load. One vector raises ``scan_en`` with every clock low, then 1,256
   shift vectors pulse all three clock pins together. Chain k shifts in on
   ``host_in_data[k]`` and out on ``host_out_data[k]``.
2. Capture. One vector lowers ``scan_en``, applies the primary inputs and
   compares the outputs with every clock low. The next vector pulses the
   clock pin of one domain (core, ONFI or host), with the other two low and
   the inputs held. An SRAM capture pulses ``core_clk`` in three
   consecutive vectors instead, so that an SRAM written at the first pulse
   is read at the second and its data captured at the third.
3. Unload, during the next load.

A capture pulses the clock pin of one domain alone, once or, in an SRAM
capture, three times, so no path between the clock domains launches and
captures in one capture. The capture constraints keep the functional
mode's bounds between the domains and no hold check between them for that
reason. ``rst_n`` and ``scan_en`` change only in vectors that pulse no
clock, so neither is timed against a clock edge. The pattern bench asserts
all three rules on every vector of the file. The ONFI capture's rising edge updates the
rising-edge flops, and its falling edge the 17 falling-edge flops at the
head of chain 0. The reset pattern pulses ``rst_n`` low for one vector with
every clock low, which in test mode resets every flop past its
synchronizer.

A DQ pin is driven by the tester in a capture only where the chip's own
drivers stay off through it, and released otherwise. R/B#, DQS and DQ are
compared only where the chip drives them, and no output is compared in the
vector that pulses a clock.

Patterns and coverage
---------------------

The patterns target stuck-at 0 and 1 on every pin of every standard cell.
The table gives the figures of release 2.1's file (sign-off run 17, run
route_08), over faults collapsed by equivalence, with release 2.0's (sign-off
run 14) beside them.

==================================  ====================  ====================
Figure                              Release 2.1           Release 2.0
==================================  ====================  ====================
Faults, collapsed / uncollapsed     243,336 / 335,278     238,739 / 329,906
Detected                            223,992               219,517
Undetectable (tied, unused,         16,659                16,556
blocked, redundant)
Untestable under the protocol       1,022                 991
Not detected                        1,663                 1,675
Fault coverage                      92.05 %               91.95 %
Test coverage (detected of all      98.82 %               98.80 %
but undetectable)
Test coverage, uncollapsed          98.20 %               98.11 %
Scan patterns, of them SRAM         3,038, 367            2,907, 361
captures
Tester cycles, time at 20 MHz       3,847,598, 192.4 ms   3,664,411, 183.2 ms
==================================  ====================  ====================

The spare flops add undetectable faults, since all their inputs are tied.
A fault counts as detected where the generator's capture
simulation, the chain test analysis or the simulation of the file's first
eight patterns with the fault present gives a definite value opposite to
an expected L or H. What limits the figure:

- 991 faults at the SRAM macros stay untestable (934 that need an SRAM
  output value, 57 seen only at an SRAM input), most of them on the
  address paths, where a fault makes the write and the read meet a word
  that the capture never wrote. A capture with two writes before the read
  would reach them.
- 1,177 scan-enable faults change a flop in the shift, but only as an
  unknown value at every compare in the chain test and the first eight
  patterns.
- 486 faults got no usable pattern from the solver: 483 aborted at its
  cone size or conflict limit, and 3 whose pattern the simulation
  rejected.

The SRAM arrays and the I/O pads are outside the fault list, and BIST
tests the arrays. The records (runs dft_05 to dft_08, route_06 and route_08) give
the faults by cause and unit.

``make patterns`` writes the file, the fault list and the report into
``build/patterns``. ``make check-patterns`` applies the whole file to the
routed netlist in the simulator and compares every expected bit, and
``make check-fault-sample`` forces 300 sampled faults in the netlist and
requires each detected one to fail (each one found by the shift simulation
with a definite mismatch) and each undetectable one to pass.

Memory BIST
===========

A March C- test covers all twelve SRAMs through their BIST ports. It runs
on ``core_clk`` while ``bist_mode`` is high and reports on two pins.

=============  =========  ==================================================
Pin            Direction  Function
=============  =========  ==================================================
``bist_mode``  input      starts the test and holds every functional domain
                          in reset while high
``bist_done``  output     rises when the test has ended
``bist_fail``  output     high if a fault was found, valid from the rise of
                          ``bist_done``
=============  =========  ==================================================

The test is run as follows.

1. Reset the chip as in section 6, keep ``test_mode`` and ``scan_en`` low,
   and leave ``rst_n`` high with ``core_clk`` at 8.333 ns.
2. Raise ``bist_mode``. R/B# goes low, ``host_in_stop`` goes high and the
   SPI port ignores its pins.
3. Wait for ``bist_done``, 10,250 core clocks after ``bist_mode`` rises
   (85.4 us at 8.333 ns), and read ``bist_fail``. Both hold while
   ``bist_mode`` stays high and fall when it falls.
4. Lower ``bist_mode``, then pulse ``rst_n`` low for at least 200 ns.
   BIST overwrites every SRAM, so page buffers and position lists are lost
   and the lists must be loaded again.

The time in step 3 counts from the pin, the ``bist_mode`` synchronizer
included. It was measured with ``make check-bist-netlist`` on the routed
netlist of sign-off run 17 (``build/pnr/7_eco.v``), which runs the bench's
``bist_pass`` run and its ``bist_fault`` run with a stuck bit planted in
the spare SRAM ``u_spare1``. Both runs took 10,250 core clocks, the fault
run ended with ``bist_fail`` high, and the pass run then read a page with
injection after the ``rst_n`` pulse.

Hand-off views
==============

``make views`` writes every view into ``build/views`` from one routed
layout and its sign-off run, by default the routed layout after its ECO
(``build/pnr/7_eco``) and ``build/signoff/nfe_chip`` (``VIEWS_STAGE`` and
``VIEWS_SIGNOFF`` name others). The folder is emptied first. The views are listed below.

========================  ==============================  ================================  ==========================
View                      File                            Made by                           From
========================  ==============================  ================================  ==========================
GDS                       ``nfe_chip.gds``                copy, unchanged, with pads, seal  ``7_eco.gds``
                                                          ring and fill
LEF                       ``nfe_chip.lef``                abstract of outline, pins on      ``7_eco.odb``
                                                          their layers and obstructions
Pin table                 ``nfe_chip_pins.csv``           one row a bond pad                ``7_eco.odb``
Netlist                   ``nfe_chip.v``,                 netlist without and with supply   ``7_eco.odb``
                          ``nfe_chip.pg.v``               pins
SDC                       ``nfe_chip_<mode>.sdc``         the mode's SDC read on the        ``constraints/<mode>.sdc``
                                                          routed netlist and written back,
                                                          board model included
Liberty                   ``nfe_chip_<corner>.lib``       timing model in the functional    ``7_eco.odb``, sign-off
                                                          mode, one corner per session,     SPEF
                                                          without the board's drivers
SPEF                      ``nfe_chip_<corner>.spef``      the sign-off run's extraction,    sign-off run on
                                                          copied                            ``7_eco.def``
Scan patterns             ``nfe_chip.stil``               the pattern generator's file,     ``7_eco.v`` and the
                                                          copied                            scan report
========================  ==============================  ================================  ==========================

The modes are func, shift, capture and bist, and the corners slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C. The sign-off run extracts once with the
kit's nominal rules and scales the capacitance by 1.12 at the slow corner
and 0.88 at the fast one. Its SPEF files are handed off as they are, so
that the views time as sign-off did. Each timing model is written in a
session that holds its corner's libraries alone, so that the fast model
does not take the slow corner's clock-to-output, and with
``board_drivers`` set to 0, so that no arc carries the board's driver.

The timing models leave out the exceptions that name ``-through`` or
``-to`` pins, such as those of the DDR output muxes, the DQ enables and the
DQS window, so they can be tighter than the sign-off timing on those
paths. They describe the functional mode only.

``make views`` ends with the view check, which fails unless every file is
present and not empty, the LEF, the Liberty files and the pin table match
the netlist's ports by name and direction, each Liberty file is written at
its corner's voltage and temperature, the GDS is the one that the sign-off
run read, and the SPEF files come from a run that read this layout's DEF.
On the layout of sign-off run 17 all 16 views passed. ``make
views-check-selftest`` runs the check on a copy with one LEF pin removed
and a fast Liberty file of the slow corner, and passes only when both
faults are reported.

Power
=====

Release 2.1 draws the power below at the peak workload (interleaved cache
reads on both LUNs at the densest injection while the link refills the
other planes), at the typical corner, from the sign-off run of its layout.
The idle row is the simulated netlist with every clock running and no
traffic after reset (``make idle-power``). The pads' part depends on the
board's 5 pF loads.

===============================  ===========  ===========  ===========
Figure                           Release 1.3  Release 2.0  Release 2.1
===============================  ===========  ===========  ===========
Total                            46.94 mW     41.90 mW     41.93 mW
Pads                             21.47 mW     21.47 mW     21.48 mW
Core                             25.47 mW     20.44 mW     20.45 mW
Core, every clock running, idle  22.17 mW     17.07 mW     17.11 mW
Static IR drop at 1.25 times     0.298 %      0.245 %      0.258 %
===============================  ===========  ===========  ===========

Release 2.1's figures are from sign-off run 17 and its layout, release
2.0's from run 14 and release 1.3's from run 13.

The core saves its power by clock gating: the SPI registers, the BIST
lanes and controller, the bank address registers and the busy timers are
clocked only when they load. Nothing of this shows at the pins, and a BIST
run, an SPI access and a busy time behave as in release 1.3. Clock gating
needs no setting, and ``scan_en`` opens every gate while the chains shift.

Spare cells
===========

Every one of the 201 spare groups holds an inverter, a buffer, a NAND2, a
NOR2, an A21OI, a MUX2 and, from release 2.0, one flop
(``sg13g2_sdfrbpq_1``), named ``spare_<group>_<kind>``, within 150 um of
every logic cell. All their inputs sit on the group's own tie-low net. The
flop's clock and reset are on that net too, so its Q is a known 0, and it
is on no scan chain and no clock tree. A metal-only fix that takes a flop
moves its clock pin to the nearest leaf net of the wanted domain and its
reset to that domain's reset, and then runs the clock slew, skew and
four-state checks again. The scripts of release 1.1's metal-only change
(commit 5dfa174: ``flow/eco_cones.py`` and ``flow/eco_spares.tcl``) lay
such a fix onto spare cells of a routed layout; for release 2.1 they take
its routed layout as their base. A flop used so is outside the scan test.

Release 1.1
===========

Release 1.1 is a metal-only change of release 1.0. Its base layers (wells,
implants, Activ, GatPoly, contacts and their fill), Metal5, TopMetal1,
TopMetal2 and their vias are those of release 1.0, so the masks of release
1.0 for those layers serve it. Metal1 to Metal4, Via1 to Via3 and their fill
change near the ONFI clock domain's head registers.

The change concerns a column change (05h-E0h or 06h-E0h) issued while the
target's position list is loading. In release 1.0 the front end learned of
the list load's hold through a synchronizer on CLK, so a controller that
stopped CLK through tCCS and started data output on the first edge after
restarting it received one stale byte pair (the previous column's first
pair) before the output stalled. In release 1.1 the hold reaches the front
end without a CLK edge, and the output stalls from the first edge until the
list ends, as the concurrent-request table of the Interface Specification
(section 6) gives. A controller sees this as a stall of DQS at the start of
data output, counted in UNDERRUN0 or UNDERRUN1, and no changed byte. Nothing
else changes at the pins, in the registers or in timing to the board.

The Interface Specification (section 2.1) now states that a command, address
or data-input cycle lasts until the rising edge after the one that latches
it, and that CLK may stop only after that edge. Both releases need that
edge, since the chip takes each cycle in on it.

Open items
==========

Release 1.1 is signed off by sign-off run 10 (``make signoff`` from a clean
checkout of commit 5dfa174). Release 1.2 adds the scan test to the same
layout and is signed off by sign-off run 12 (``make signoff`` from a clean
checkout of commit 148bd08; every project check passed). Release 1.3
changes the patterns and their checks only and is signed off by sign-off
run 13 (commit 1b8fad4). Release 2.0, an all-layer revision for power and
spare flops, is signed off by sign-off run 14 (commit 39c5acc). Release
2.1, an all-layer revision that mends seven faults of release 2.0's RTL
(the interface specification gives the rules it now meets), is signed off
by sign-off run 17 (``make signoff`` from a clean checkout of commit
e7ed67f, then the release command on that build) and is the release to
hand off. The figures of this document are release 2.1's unless they name
another release. The items below are behaviour worth knowing at the board,
and what was not checked.

- A position list whose load starts after its stream began (after a read's
  page fill is accepted, or after a column change's E0h) is loaded
  mid-stream. The up to 96 bytes staged before the load go out with their
  flips, output then stalls until the list ends, and the rest of that
  stream carries no flips. The list applies from the next stream, so
  software that loads a list during output should issue the column change
  again afterwards. The injector holds one list, so keeping the old list's
  flips for the rest of the stream is not a metal-only change. Every
  release behaves so.
- The time from a list's end to the first byte after a stall is not bounded
  by the specification. The bench reported up to 13 stalled clocks after
  the list's end with CLK running.
- A status byte read with no new 70h or 78h after a confirm, in a
  data-output cycle less than two CLK edges and 40 ns after R/B# fell, may
  still show the status from before the confirm (the interface
  specification, section 3.4, gives the rule). A controller that polls
  with 70h after tWB is not affected.
- 991 faults at the SRAMs stay untestable under the three-pulse SRAM
  capture, as the scan test program gives. A test-mode bypass at the
  SRAMs (about 940 cells, an all-layer release) would reach them.
- The pattern bench's flop models take a change of a gated clock from 0 to
  unknown as an edge and an unknown reset as inactive, so the bench can
  show a definite mismatch where a three-valued simulation sees an
  unknown. The coverage counts only the three-valued simulation; a bench
  failure in the forced-fault cross-check confirms a detection less than
  it seems.
- The link's 460 flops on free branches and the LUN engines' address,
  column and slot registers are not gated. At idle the core of release
  2.1 draws 17.11 mW (sign-off run 17's layout), most of it in those flops
  and the clock tree that drives them.
- Release 2.1's netlist has 2.7 % more cell area than release 2.0's, so
  the frozen outline starts at 53.41 % of its free area instead of the
  52 % that sized it.
- Releases 1.0 to 2.0 stay buildable from their commits (``make signoff``
  in a checkout of each).
