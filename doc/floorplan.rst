.. ============================================================================
.. floorplan.rst  Die, pad ring, macros, grid and scan of the chip
.. ============================================================================

===============
NFE-1 Floorplan
===============

.. sectnum::

Die and core
============

The chip is a square die of 2,515 um with a core of 1,743.84 x 1,746.36 um.
The core is sized so that standard cells fill 52 % of the core area that the
SRAMs, their halos and the keep-out leave free. The channels, the spine and
the strips beside the band hold rows and cells, so they count as free area.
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
The figures are those of the netlist with ``INJ_COMPARATORS`` = 15 at the
first layout of this outline.

==================================  ================================================  ==============
Quantity                            Derivation                                        Value
==================================  ================================================  ==============
SRAMs                               8 x 784.48 x 191.34 + 4 x 416.64 x 118.78         1,398,773 um2
Halos                               union of the halo boxes less the SRAMs            113,896 um2
Keep-out                            (200 + 5) x (200 + 5), with its row margin        42,025 um2
Blocked area                        SRAMs + halos + keep-out                          1,554,694 um2
Cell area, flops at scan size       30,704 cells                                      772,582 um2
Free area needed                    772,582 / 0.52                                    1,485,735 um2
Core side                           sqrt(1,485,735 + 1,554,694)                       1,743.7 um
Core, on the site and row grid      multiples of 0.48 and 3.78 um                     1,743.84 x
                                                                                      1,746.36 um
Die from the core                   1,746.36 + 2 x 380                                2,506.4 um
Die from the west pads              2 x (70 + 70 + 180) + 22 x 80 + 23 x 5            2,515 um
Die                                 larger of the two, rounded up                     2,515 um
Starting utilization                772,582 / (core area - blocked area)              51.83 %
Starting utilization, rows          772,582 / area of the rows                        52.47 %
==================================  ================================================  ==============

The west pads set the die, and the core is centred in it with a ring zone of
65 um or more on every side. Its origin is (385.44, 381.78) um, on the
0.48 um site grid and the 3.78 um row grid, so that the Metal1 to Metal5
tracks (0.48 um across, 0.42 um up) meet the cell pins. The rows lose a
little more than the halo boxes, because a row that a halo cuts loses its
whole height, so utilization measured on the rows is 0.6 % higher.

Band, spine and strips
======================

The band is two macros, the spine and two halos wide, 2 x 784.48 + 120 +
2 x 10 = 1,708.96 um, and is centred across the core. A strip of rows 17.44 um
wide runs beside it on the west and east sides, 27.44 um from the core edge
to the macro edge with the halo. The band is 4 x 191.34 + 2 x 100 + 10 =
975.36 um high.

The spine between the columns is 120 um wide and carries these vertical
wires between the channels and the merge region.

==================================  =========  ========================================
Wires                               Count      Path
==================================  =========  ========================================
Read bus after the channel select   64         C1 junction to C2 junction, C2 to merge
Write data and byte enables         72         merge region to both channels
Registered access copies            2 x 21     one copy a channel: enables, bank bits,
                                               word address
BIST controls                       about 12   to the BIST lanes of both channels
**Total below C2**                  **about
                                    190**
==================================  =========  ========================================

Metal2 and Metal4 run vertically at 0.48 um, 250 tracks each across the
spine. After the capacity that global routing keeps back (65 % of Metal2,
15 % of Metal4) 300 tracks remain, which the 190 wires fill to 63 %. The
read data of a channel side enters the spine as 64 wires, because the 2:1
select of each facing pair sits at the macro pins in the channel. Each channel
is 100 um high and holds the macro input and output registers of its four
SRAMs, the two pair selects and the BIST lanes. Metal3 and Metal5 run
horizontally, 238 tracks each over the channel's height, of which the 2 x 64
read wires and the 2 x 85 input wires of one side take about half.

The strips carry the pad routes of the west and east signals beside the band
on Metal2 and Metal4, 57 tracks of each across the strip and its halo, for
the eleven west and eleven east signal pads that lie south of the band top.

Pad ring
========

The 81 pads stand on their sides in the order below, west and east from
south to north, north and south from west to east. The gaps between the
pads and at both corners of a side are equal, and every gap holds I/O
fillers, since some of the kit's supply pads break its rules where they
abut another pad. The gaps are 10.6 um on the west side, 14.7 um on the
north and east sides and 35.7 um on the south side, rounded to the 1 um
pad site, so none is below the 5 um that the die derivation allows.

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
them take it on a short branch, and the data pads face the front end
between the band and the keep-out. Supply pads and ``onfi_wp_n`` take the
west places beside the keep-out, and two supply pads the north places, where
a signal would have to detour around it. ``core_clk`` is the middle south
pad, under the spine. Each pad carries a bond pad outside it, between the
pad row and the seal ring. Each signal port is drawn on its bond pad's
Metal5, so that no signal shape lies above Metal5, and each supply port on
its TopMetal2.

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
apart, and a 10 um halo separates the band from the free area on its west,
east and north sides. The west column's left edge lies 55.60 um inside the
core, so a strip of rows runs beside each side of the band.

The four 256x32 SRAMs stand in two stacks on the band, beside the spine
exit: LUN 0 west and LUN 1 east, each stack's inner edge in line with the
spine. In each stack the spare SRAM (MX) lies below and the position list
(R0) above, so that both face a 40 um channel that opens on the merge
region over the spine.

Rows are cut 10 um beside and 5 um above and below each macro.

The bank select that synthesis builds pairs a west bank with an east bank
in its first gates, so every output register of a channel has a wire into
the spine, 128 of them from each side of a channel. Placement regions
therefore hold that logic in the spine beside its channel, and the spine
and channels are wider than the plan's 120 um and 80 um. The regions and a
40 % density limit over the spine act on global placement only, because the
legalizer fails on the regions and takes the partial blockage for a full
one.

The following regions are used.

==============  ==============================  ===============================
Region          Area                            Contents
==============  ==============================  ===============================
Select C1       spine, core edge to the middle  select gates that banks 0, 1, 4
                of rows 2 and 3                 and 5 alone reach
Select C2       spine, from there to the band   select gates that banks 2, 3,
                top                             6 and 7 reach, and those that
                                                both channels reach
Merge           over both small macro stacks,   merge, mask, ROM and spare word
                and 200 um above them           registers, with the logic that
                                                only they drive
==============  ==============================  ===============================

Keep-out
========

The process monitor's keep-out covers 200 x 200 um at the core's northwest
corner, from (381.12, 2060.44) to (581.12, 2260.44) um. It holds a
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
Core ring         TopMetal2 (horizontal), TopMetal1 (vertical)
                                10         6 apart    20 um outside the core,
                                                      wired to the supply pads
Straps            TopMetal1     6          75.6       offset 18.9 from the core
Straps            TopMetal2     6          75.6       offset 18.9 from the core
Rails             Metal1        0.44       3.78       on every row
SRAM straps       Metal5        3          30         over every SRAM, offset 6
================  ============  =========  =========  ===========================

The rails reach TopMetal1 by via stacks, and the SRAM straps join the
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

Spare cells and decap
=====================

After the first global placement, groups of spare cells are laid greedily,
one at the place of every logic cell that is farther than 130 um from all
groups so far, which leaves 20 um of the 150 um reach for legalization.
Every group holds ``sg13g2_inv_2``, ``sg13g2_buf_2``, ``sg13g2_nand2_2``,
``sg13g2_nor2_2``, ``sg13g2_a21oi_1`` and ``sg13g2_mux2_1``, named
``spare_<group>_<cell>``, with all inputs on the net of its own
``sg13g2_tielo``. Every member is dont_touch. Spare flops are left out,
because a dont_touch flop stops the tree builder. A second pass after the
repair on the global routes adds groups for the cells that came since, the
clock trees' root buffers among them.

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
