.. ============================================================================
.. place_03_select_regions.rst  Bank select regions, spine and channel widths
.. ============================================================================

=========================================
Run place_03: bank select in the spine
=========================================

The runs placed the design and routed it globally with the capacity kept
back for detailed routing (Metal1 0.80, Metal2 0.65, Metal3 0.50, Metal4
and Metal5 0.15), as ``make congestion`` does. The router's lines of every
run are kept in ``tools/excerpts/place_03_select_regions.txt``. The picture
shows the adopted placement.

.. image:: place_03_select_regions.png
   :width: 480

Cause
=====

The placement of run place_02 overflowed by 7,945 to 9,773 tracks at the
mouths of C1 and C2 beside the spine, mostly in horizontal gcells, with the
worst gcell at 202 % of what detailed routing can fill. Two causes were
found.

The select that synthesis builds does not keep the plan's order. Its first
gates pair a west bank with an east bank (``g_bank[3].out_q[5]`` and
``g_bank[6].out_q[5]`` into one ``sg13g2_a22oi_1``), so each of the 512
output registers has a wire to the spine, 128 from each side of a channel,
where the plan has 64 after a 2:1 select at the pins. The gates had been
placed in the channel mouths, so those wires met in 80 um of channel height.

The spine's 40 % partial blockage held back global placement as meant, but
the legalizer took it for a full blockage. No cell was left in the spine
after legalization (292 region members in the spine after global
placement, none after ``detailed_placement``), which pushed the select
gates, spare word assembly, ROM and mask registers into the C2 mouth.

Fix
===

The select gates are found by tracing forward from the bank output
registers and back from the merge register, and placement regions hold them
in the spine beside their channel. The merge, mask, ROM and spare word
registers are held over the small macro stacks. The legalizer fails on
placement regions (``DPL-0036``), so regions and the spine blockage serve
global placement alone and are removed before legalization. The spine grew
to 200 um and the channels to 100 um, which adds 41 um to the die (2,575 to
2,616 um on the netlist of 27,230 cells).

The table gives the overflow of each step. Results of one setting moved by
up to 4,400 tracks between runs, for instance with the thread count, so the
steps are judged by the worst gcell as much as by the total.

==============================================  =========  ==========  =========
Run                                             Overflow,  Worst       Die over
                                                tracks     gcell       100 %
==============================================  =========  ==========  =========
place_02 placement, spine 120, channels 80      7,945      201 %       0.7 %
Select regions, blockage through legalization   6,476      178 %       0.4 %
Regions and blockage for global placement only  6,510      122 %       0.2 %
With the merge region                           10,655     109 %       0.1 %
Netlist of 27,230 cells, platform views         15,222     118 %       0.6 %
Spine 160, channels 80                          11,723     120 %       0.3 %
Spine 200, channels 80                          7,459      119 %       0.3 %
Spine 160, channels 100                         7,618      107 %       0.0 %
Spine 200, channels 100, 4 threads              3,987      101 %       0.0 %
Netlist of 29,922 cells, spine 200, channels   8,432      121 %       0.3 %
100, 8 threads (adopted)
Netlist of 30,605 cells, same settings         4,404      96 %        0.0 %
(signed-off layout)
==============================================  =========  ==========  =========

The adopted placement is that of the netlist with ``INJ_COMPARATORS`` = 15
(29,922 cells, die 2,635 um). Its worst gcell lies in the west strip at the top
of the band, (403, 1325) um, where the ONFI command pads south of the band
reach the front end.

Not met
=======

Overflow at global route did not reach zero. On the signed-off layout the
global route after the clock tree left 4,790 tracks over the kept-back
capacity, with no gcell over what detailed routing can fill (worst 99 %),
and detailed routing then closed with no violations (run route_02). A select that pairs
the facing banks of one column first, as the plan has it, would halve the
wires into the spine. That needs the pair select kept as its own module or
cells through synthesis, which the layout cannot change.

Core clock at placement
=======================

On the netlist of sign-off run 4 the placed design misses the core clock by
0.97 ns at the slow corner, with ideal clocks, against the aim of 0.42 ns
(5% of the period). The worst endpoints are the read enables and addresses
registered at the macro inputs (``u_page_store.page_ren_q``,
``page_addr_q``), which the one arbiter in the merge region drives down the
spine to all ten page and spare macros. After the clock tree and repair the
same paths meet at the routed stage (+0.03 ns at the slow corner on the
write gate enable), so the placement figure is what limits this target.
The fix at its cause is a copy of the grant registers per channel, so that
the spine carries registered grants and not the arbiter's decode.

========================  =============  ==============
Stage                     core_clk WNS   Worst endpoint
========================  =============  ==============
Placement, ideal clocks   -0.97 ns       page_ren_q[3]
Routed, before the ECO    +0.03 ns       u_write_gate
========================  =============  ==============
