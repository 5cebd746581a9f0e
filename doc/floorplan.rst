.. ============================================================================
.. floorplan.rst  Die, pad ring, macros, grid and scan of the chip
.. ============================================================================

===============
NFE-1 Floorplan
===============

.. sectnum::

Die and core
============

The chip is a square die of 2,515 um with a core of 1,752.48 x 1,750.14 um.
The core is sized so that standard cells fill 52 % of the core area that the
SRAMs, their halos and the keep-out leave free. The channels, the spine and
the rows beside the band hold cells, so they count as free area.
Every flop is counted at the size of the scan flop that replaces it. The die
is then the larger of two lengths, the core with the pad ring around it and
the west side's row of 22 pads.

The depth from the die edge to the core is at least the sum below on every
side.

================================  =========  ====================================
Zone                              Depth, um  Contents
================================  =========  ====================================
Seal ring                         70         seal ring and its spacing
Bond pads                         70         one 70 x 70 um bond pad per pad
Pad cells                         180        I/O cells, corners, I/O fillers
Ring zone                         60         core supply ring, pad signal routes
**Die edge to core**              **380**
================================  =========  ====================================

A halo is the part of the core around an SRAM that holds no row: 10 um on
its west and east sides and 5 um above and below it, where the rows are cut.
The band's lowest row stands on the core edge, so its halo stops there, and
the halos of rows 2 and 3, which stand back to back 10 um apart, cover that
gap once. The floorplan script computes the halo area as the union of the
halo boxes and writes every figure below to ``build/pnr/1_floorplan.rpt``.
The figures are those of the netlist with ``INJ_COMPARATORS`` = 15 and the
per-channel grant copies (commit 0f8db2c).

==================================  ================================================  ==============
Quantity                            Derivation                                        Value
==================================  ================================================  ==============
SRAMs                               8 x 784.48 x 191.34 + 4 x 416.64 x 118.78         1,398,773 um2
Halos                               union of the halo boxes less the SRAMs            113,896 um2
Keep-out                            (200 + 5) x (200 + 5), with its row margin        42,025 um2
Blocked area                        SRAMs + halos + keep-out                          1,554,694 um2
Cell area, flops at scan size       31,148 cells                                      788,330 um2
Free area needed                    788,330 / 0.52                                    1,516,019 um2
Core side                           sqrt(1,516,019 + 1,554,694)                       1,752.3 um
Core, on the site and row grid      multiples of 0.48 and 3.78 um, within the room    1,752.48 x
                                    that the pad ring leaves                          1,750.14 um
Die from the core                   1,753.92 + 2 x 380                                2,513.9 um
Die from the west pads              2 x (70 + 70 + 180) + 22 x 80 + 23 x 5            2,515 um
Die                                 larger of the two, rounded up                     2,515 um
Starting utilization                788,330 / (core area - blocked area)              52.12 %
Starting utilization, rows          788,330 / area of the rows                        52.76 %
==================================  ================================================  ==============

The west pads set the die. The core's northwest corner, which holds the
process monitor's keep-out, is fixed on the die at (380.16, 2,131.92) um, as
far northwest as the 380 um pad ring allows on the 0.48 um site grid and the
3.78 um row grid, so that the monitor keeps its place for the probe card
whatever the netlist's size, and the core grows south and east from it. The
core needs 464 rows, but the ring leaves room for 463 below the fixed corner,
so it is 1,750.14 um high and utilization rises from 52 % to 52.12 %. The
core's origin is (380.16, 381.78) um, which leaves a ring zone of 60.16 um on
the west, 62.36 um on the east, 61.78 um on the south and 63.08 um on the
north side. The Metal1 to Metal5 tracks (0.48 um across, 0.42 um up) meet the
cell pins. The rows lose a little more than the halo boxes, because a row
that a halo cuts loses its whole height, so utilization measured on the rows
is 0.6 % higher.

Band, spine and side rows
=========================

The band is two macros, the spine and two halos wide, 2 x 784.48 + 120 +
2 x 10 = 1,708.96 um, and is centred across the core. Rows 21.76 um wide run
beside it on the west and east sides, 31.76 um from the core edge to the
macro edge with the halo. These side rows hold the cells that time the ports
of the pads beside the band. The band is 4 x 191.34 + 2 x 100 + 10 =
975.36 um high.

The spine between the columns is 120 um wide and carries the vertical wires
below.

==================================  =========  ========================================
Wires                               Count      Path
==================================  =========  ========================================
Read bus after the channel select   64         C1 junction to C2 junction, C2 to merge
Write data and byte enables         72         merge region to both channels
Registered access copies            2 x 21     one copy a channel: enables, bank bits,
                                               word address
BIST controls                       about 12   to the BIST lanes of both channels
South pad signals                   about 10   rst_n, SPI and test pins, from the south
                                               ring zone to the logic above the band
**Total between C1 and C2**         **about
                                    200**
==================================  =========  ========================================

Metal2 and Metal4 run vertically at 0.48 um, 250 tracks each across the
spine. Two TopMetal1 straps cross the spine, and the rail via stacks under
them take about 13 tracks of each layer. After the capacity that global
routing keeps back (65 % of Metal2, 15 % of Metal4) about 268 tracks remain,
which the 200 wires fill to 75 %. Below C1 the access copies of C2 and the
read bus of C1 are not in the spine, and above C2 only the read bus and the
write bus remain.

The read data of a channel side enters the spine as 64 wires, because the
2:1 select of each facing pair sits at the macro pins in the channel. Each
channel is 100 um high and holds the macro input and output registers of its
four SRAMs, the two pair selects and the BIST lanes. Metal3 and Metal5 run
horizontally, 238 tracks each over the channel's height, 321 after the
capacity kept back. At the spine end of one side the channel carries the
64 select outputs, the 72 write wires, 21 access wires and about 12 BIST
wires, 169 in all, or 53 % of what remains.

The side rows and halos carry the pad routes of the west and east signals
beside the band on Metal2 and Metal4, 66 tracks of each, for the eleven west
and eleven east signal pads that lie south of the band top: about 25 west
wires (the command pins, R/B#, four wires for each of DQ[3:0] and the select
clock) and about 14 east wires.

Pad ring
========

The 81 pads stand on their sides in the order below, west and east from
south to north, north and south from west to east. The gaps between the
pads and at both corners of a side are equal up to the 1 um pad site, and
every gap holds I/O fillers, since some of the kit's supply pads break its
rules where they abut another pad. The gaps are 5 um on the west side, 8 or
9 um on the north and east sides and 28 or 29 um on the south side, so none
is below the 5 um that the die derivation allows.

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

The ONFI clock sits among the data pads, so that the DDR output muxes beside
them take it on a short branch. The west edge between the band and the
keep-out is 561 um long, which holds only seven of the ten CLK, DQS and DQ
pads, so DQ[3:0] lie beside the band with their muxes on the side rows, and
their data reach the front end above the band over about 320 um. Supply pads
and ``onfi_wp_n`` take the west places beside the keep-out. On the north
side the keep-out reaches over the first three pads, two supplies and
``host_out_stop``, whose input runs about 45 um east in the ring zone before
it enters the core. ``core_clk`` is the middle south pad, under the spine.
The other ten south signal pads face the band, so their signals run in the
south ring zone to the side rows or the spine. Each pad carries a bond pad
outside it, between the pad row and the seal ring. Each signal port is drawn
on its bond pad's Metal5, so that no signal shape lies above Metal5, and each
supply port on its TopMetal2.

The cells that time the ports are fixed on the core edge in front of their
pads before placement: the DDR output mux of each ``onfi_dq`` bit and of
``onfi_dqs`` on the west edge, the ``host_in_stop`` flop on the east edge,
and each scan-out mux with its scan-out buffer on the north edge.

Macros
======

The eight 512x64 SRAMs form a band on the core's south edge, centred across
the core, in two columns of four rows with the 200 um spine between the
columns. Their pins lie on one long edge, so the rows face each other in
pairs across the two channels, and no macro is turned, since the supply pins
run upright on Metal4. The bank number of the page store is
{LUN, plane, phys}.

========  ============  ======  ===========  =========================
Row       Banks         Orient  Pins face    Lower edge above core, um
========  ============  ======  ===========  =========================
1         0 (W), 4 (E)  MX      north, C1    0
2         1 (W), 5 (E)  R0      south, C1    291.34
3         2 (W), 6 (E)  MX      north, C2    492.68
4         3 (W), 7 (E)  R0      south, C2    784.02
========  ============  ======  ===========  =========================

Channels C1 and C2 are 100 um high, rows 2 and 3 stand back to back 10 um
apart, and a halo of 10 um on the west and east sides and 5 um above
separates the band from the rows beside and above it. The spine is 120 um
wide, and the west column's left edge lies 31.76 um inside the core.

The four 256x32 SRAMs stand in two stacks on the band, on either side of
the spine exit: LUN 0 west and LUN 1 east, each stack's inner edge 40 um
back from the spine's edge, so that the 200 um gap gives the buses leaving
the spine room to turn. In each stack the spare SRAM (MX) lies below and the
position list (R0) above, so that both face a 60 um channel that opens on
the merge region over the spine. With a 40 um channel the east stack's
channel end was the worst gcell of placement (123 %), and with the stacks in
line with the spine its exit (120 %), in run place_04.

Rows are cut 10 um beside and 5 um above and below each macro.

The bank select pairs the facing banks of one column first, in a 2:1 select
of kit muxes that synthesis keeps, so each channel side sends 64 wires into
the spine. Placement regions hold each pair select in the channel between
its two banks, and the later select stages in the spine beside their
channel. The regions and a 40 % density limit over the spine act on global
placement only, because the legalizer fails on the regions and takes the
partial blockage for a full one.

The following regions are used.

==============  ==============================  ===============================
Region          Area                            Contents
==============  ==============================  ===============================
Pair 0 to 3     the channel rows between banks  the 64 muxes and the select
                2k and 2k + 1, across their     register of pair k, both banks'
                column                          output registers and BIST
                                                lanes, and the logic that only
                                                they drive
Select C1       spine, core edge to the middle  select gates that pairs 0 and 2
                of rows 2 and 3                 alone reach
Select C2       spine, from there to the band   select gates that pairs 1 and 3
                top                             reach, and those that both
                                                channels reach, except those
                                                that take the mask, spare or
                                                ROM word
Merge           300 um either side of the       merge, mask, ROM and spare word
                spine exit, from the band top   registers, with the logic that
                to 200 um above the small       only they drive
                stacks
==============  ==============================  ===============================

Keep-out
========

The process monitor's keep-out covers 200 x 200 um at the core's northwest
corner, from (380.16, 1,931.92) to (580.16, 2,131.92) um on the die, a place
that is fixed for the probe card. It holds a
placement blockage and routing obstructions on Metal1 to Metal5, and the
rows stop 5 um short of it, because the grid trims the rails back from an
obstruction. Only the TopMetal1 and TopMetal2 straps cross it.

Power grid
==========

The grid is built from the ring, the top-metal straps, the rails and the
SRAM straps below.

================  ============  =========  =========  ===========================
Part              Layer         Width, um  Pitch, um  Placement
================  ============  =========  =========  ===========================
Core ring         TopMetal1,    10         6 apart    20 um outside the core,
                  TopMetal2                           wired to the supply pads
Straps            TopMetal1     6          75.6       offset 18.9 from the core
Straps            TopMetal2     6          75.6       offset 18.9 from the core
Rails             Metal1        0.44       3.78       on every row
SRAM straps       Metal5        3          30         over every SRAM, offset 6
================  ============  =========  =========  ===========================

The side rows beside the band lie outside the regular straps' pitch. The
grid generator lays a short TopMetal1 strap over each of them (6.5 um inside
the west core edge and 12.0 um inside the east one), and the grid check
(``check_power_grid`` after the grid and after placement) finds every rail
shape connected. The rails reach TopMetal1 by via stacks, and the SRAM straps join the
Metal4 supply pins (VDD!, VDDARRAY! and VSS!) below and the TopMetal1
straps above. TopMetal2 lines wider than 5 um need 5 um to a parallel line
over 50 um long, so the ring keeps 6 um between its nets and the straps
31.8 um between VDD and VSS. A supply pad's two pins lie 4.95 um apart and
their straps run side by side to the ring, which therefore keeps 20 um from
the core, so that the run stays under 50 um.

Scan
====

Every flop becomes a scan flop after the floorplan and before the grid.
After the first global placement eight chains are stitched by location,
each within one clock domain. Chains are shared among the domains in
proportion to their flops, with at least one each, and numbered from west to
east in the order ONFI, core, host, to follow the scan-out pads along the
north side.

=========  =====================================  ================================
Item       Rule                                   Value
=========  =====================================  ================================
Chain k    scan in, scan out                      ``u_pad_host_in_data_k`` p2c net,
                                                  input of ``u_scan_out_tie_k``
Order      within a domain                        vertical strips of equal flop
                                                  count, then 40 um bands south to
                                                  north, turning at each band end
Edges      negative-edge flops                    at the scan-in end of the chain
Last flop  never a synchronizer's first stage     ``stage1`` of any wrapper
Enable     ``scan_en``                            buffer tree, fanout at most 8
=========  =====================================  ================================

With the current netlist the chains hold 773 ONFI flops, six core chains of
1,223 or 1,224 flops and 722 host flops.

Clock trees
===========

Each of ``core_clk``, ``onfi_clk`` and ``host_clk`` gets its own tree from
its pad. The kit's Liberty limits every fanout to 8, clock nets included, so
the leaf clusters hold eight sinks at most within 60 um. The SRAM clock pins
are sinks of the core tree like the flops, and the output registers behind
their clock gates are balanced against them.

==========================  =============================================
Setting                     Value
==========================  =============================================
Buffers                     ``sg13g2_buf_2`` to ``sg13g2_buf_16``, root
                            ``sg13g2_buf_16``
Leaf cluster                8 sinks, 60 um
Skew aim                    0.15 ns
Slew aim                    0.25 ns at the slow corner
Non-default rules           none
==========================  =============================================

Three branches leave the trees on purpose, because they time ports. The
selects of the DDR output muxes take ``onfi_clk`` from its pad through two
``sg13g2_buf_8`` beside the muxes (``ddr_select_low`` for DQ[3:0],
``ddr_select_high`` for DQS and DQ[7:4]), and the ``host_in_stop`` flop
takes ``host_clk`` straight from its pad net. The flop is listed as an
offset register in the sign-off configuration. Its clock pin gets a buffer
of its own beside it in the ECO stage on the routed database, since the
pad net is about 900 um long there.

After the trees the constraints are read again, so that the port budgets
follow them, and setup and hold are repaired at the slow and fast corners
with 5 % derates and a hold margin of 0.1 ns, which the SRAM inputs need.
A second session then repairs hold under the shift constraints, since the
functional constraints bound the scan inputs without a hold check. The
cells that it adds are kept from later repairs.

Placement estimates give the paths from the scan-in pins to the chain heads
more hold slack than the extracted wires, since they run from the pads
across the core to flops whose clock arrives late behind clock gates. Each
chain head therefore takes two delay cells in that session, and the last
stage on the routed database, after the functional ECO, times shift hold on
the extracted wires at every corner: each scan data input under 50 ps of
hold slack takes one more delay cell at the pin, for up to six rounds, and
only those cells' nets are routed again.

Spare cells and decap
=====================

After the first global placement, groups of spare cells are laid greedily,
one at the place of every logic cell that is farther than 130 um from all
groups so far, which leaves 20 um of the 150 um reach for legalization.
Every group holds ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_a21oi_1``, ``sg13g2_mux2_1`` and, from release
2.0, one ``sg13g2_sdfrbpq_1``, named ``spare_<group>_<kind>``, with all
inputs on the net of its own ``sg13g2_tielo``. The flop's clock and reset
are on that net too, so it stays outside the chains and the clock trees
and holds Q at 0. Every member is dont_touch, the flop only once the clock
trees stand, because the tree builder stops on a dont_touch flop. A second
pass after the repair on the global routes adds groups for the cells that
came since, the clock trees' root buffers among them.

Decap goes in before detailed routing, which keeps Metal1 spacing clean. The
row gaps are filled with ``sg13g2_decap_8`` and ``sg13g2_decap_4`` first and
with ``sg13g2_fill_2`` and ``sg13g2_fill_1`` only where no decap fits.

Routing
=======

Signals and clocks route on Metal1 to Metal5. The global route leaves part
of each layer to detailed routing, as below, and antennas are repaired on
the global routes with 20 % margin and by the detailed router.

=========  ==========================
Layer      Capacity kept back
=========  ==========================
Metal1     80 %
Metal2     65 %
Metal3     50 %
Metal4     15 %
Metal5     15 %
=========  ==========================

Fill and seal ring
==================

The GDS is streamed from the routed DEF with the cell layouts of the kit
and the bond pad of the open flow's platform, then the kit's seal ring
fills the outer 70 um of the die. The kit's fill script adds Metal1 to
Metal5 fill. Activ and GatPoly fill go into separate 96 um tiles outside all
placed cells (1.2 um clear of them), the keep-out and the seal zone, four
tiles in nine for Activ and five for GatPoly, since GatPoly lies further
below its global minimum. The kit's metal fill keeps 1.5 to 2 um from every
wire, so 400 um windows of the core where Metal2 to Metal5 stay under 32 %
get 1.2 um squares 0.6 um clear of the wires as well. The keep-out carries
the kit's nofill marker on every filled layer. TopMetal1 and TopMetal2 need
no fill.

The global densities of the filled GDS are given below against the kit's
limits.

=========  =========  ============
Layer      Density    Limits
=========  =========  ============
Activ      35.5 %     35 to 55 %
GatPoly    15.5 %     at least 15 %
Metal1     46.3 %     35 to 60 %
Metal2     36.9 %     35 to 60 %
Metal3     45.3 %     35 to 60 %
Metal4     45.7 %     35 to 60 %
Metal5     44.9 %     35 to 60 %
TopMetal1  34.2 %     25 to 70 %
TopMetal2  29.1 %     25 to 70 %
=========  =========  ============

Checks
======

``make check-floorplan`` holds the placed design and the flow's settings to
the targets below, and fails on any miss. ``make check-floorplan-case`` runs
the same check on a faulty case in ``tests/cases/floorplan_bad`` and passes
only when each fault is reported.

====================  =========================================================
Check                 Target
====================  =========================================================
Die                   square
Macros                12, R0 or MX only, in their rows and columns, on the
                      manufacturing grid, inside the core, not overlapping
Keep-out              200 x 200 um at the core's northwest corner, covered by a
                      placement blockage and Metal1 to Metal5 obstructions,
                      free of cells and of Metal1 to Metal5 grid shapes
Starting utilization  52 +/- 1 % of the free area
Placed utilization    51 to 60 % of the free area
Pads                  each on its side, 22, 21, 21 and 17 per side, at least
                      5 um from each other and from the corners, 81 bond
                      pads, 4 corners
Scan chains           8 chains from their pads to their scan-out cells, one
                      domain each, falling edges first, no synchronizer first
                      stage last, every scan flop on a chain and every scan
                      enable reached from ``scan_en`` by nets of fanout 8 or less
Signal layers         Metal1 to Metal5
====================  =========================================================

The check reads no routed signal wires and fails on a design that has them.
