.. ============================================================================
.. eco_02_patch.rst  Metal-only change of release 1.0 through spare cells
.. ============================================================================

==========================================
Run eco_02: the metal-only change
==========================================

Release 1.1 is made from release 1.0's routed and filled layout, rebuilt by
``make base`` from commit 125700a. The rebuilt layout is release 1.0's: its
routed DEF has SHA-256 ``17b046fa7a68ba7c...``, as in sign-off run 9 and in
the run from a clean checkout of f69e130, and its GDS has the checksum
``1c34b39f03ba8252...`` once the date stamps of its library and structure
records are blanked (``scripts/gds_checksum.py``), the same as run 9's GDS.
The raw GDS files differ from run to run in those stamps alone (2,652 bytes
of 120,669,784, all in BGNLIB and BGNSTR records), so the raw SHA-256 of an
earlier build, such as ``90d6e098...``, cannot be had again.

Changed cones
=============

``flow/eco_cones.py`` compared release 1.0's routed netlist with the
netlist of b81822e at 18,326 register and macro inputs in 2,048 random
functional-mode patterns. 33 inputs differ: the clear and data pins of the
two flops of each target's ``u_hold_sync`` (three a target), which are
rebuilt, and 27 front-end register inputs, which read the second stage and
are mended by its complement. Each target's logic went onto one spare
group, the nearest within 150 um that leaves every logic instance another
unused group in reach.

The table lists the spare cells used and their connections.

=================  =================  =========================================  ===========================
Cell               Kit cell           Inputs                                     Drives
=================  =================  =========================================  ===========================
``spare_43_inv``   sg13g2_inv_2       ONFI reset (``net8236``)                   the NOR
``spare_43_nor2``  sg13g2_nor2_2      head_hold of LUN 0, inverted reset         D of stage1, A0 of the mux
``spare_43_mux2``  sg13g2_mux2_1      released, ONFI reset, test_mode            RESET_B of both stages
``spare_43_nand2`` sg13g2_nand2_2     stage2 on both inputs                      held flag, ``_27969_``
``spare_48_inv``   sg13g2_inv_2       ONFI reset (``net12355``)                  the NOR
``spare_48_nor2``  sg13g2_nor2_2      head_hold of LUN 1, inverted reset         D of stage1, A0 of the mux
``spare_48_mux2``  sg13g2_mux2_1      released, ONFI reset, test_mode            RESET_B of both stages
``spare_48_nand2`` sg13g2_nand2_2     stage2 on both inputs                      held flag, ``_23983_``
=================  =================  =========================================  ===========================

The clean checkout of run 10 wrote the same patch, and its patched DEF
(SHA-256 ``1dfe4a1fb2a0f79e...``) is the one of the first build. The patched
netlist gave the new netlist's value at every one of the 18,326
inputs in every pattern before the layout was touched. Group 43 lies 25 um
and group 48 55 um from their flops. The spare check found 195 unused groups
and no logic instance beyond 150 um of one (``spare_uncovered 0 of 43749``).

Routing and masks
=================

32 pins moved and 21 nets were touched. Every instance stayed locked, and
the touched nets were routed on Metal1 to Metal4 while every other wire was
loaded as it stood; the router moved three neighbouring nets aside on Metal2
to Metal4. One touched net, the head_hold of LUN 1, has wire on Metal5. It
kept all of it and lost only the Via1 to Via3 stack to the flop pin that it
gave up (40 of 45 wire statements kept); the router added the branch to the
spare NOR on Metal1 to Metal4. The detailed route ended with 0 violations.

The GDS was made by release 1.0's steps from the patched DEF. The table
gives the layers on which it differs from release 1.0's GDS
(``scripts/mask_changes.py``, shapes compared cell by cell; via and fill
changes are instances of cells and count on their layers).

=========  ===========  ==================================================
Layer      Shapes, um2  Region of the difference, um
=========  ===========  ==================================================
Metal1     1.3          (690.6, 1643.3) to (1273.1, 1892.3)
Via1       vias         (690.6, 1643.3) to (1273.1, 1892.3)
Metal2     80.7         (690.1, 1643.3) to (1273.1, 1892.3)
Metal2 fill instances   (690.0, 1654.5) to (1273.0, 1826.5)
Via2       vias         (690.6, 1644.6) to (1273.1, 1891.8)
Metal3     374.7        (690.6, 1644.6) to (1273.1, 1891.8)
Metal3 fill instances   (709.5, 1665.0) to (1241.5, 1891.0)
Via3       vias         (695.4, 1644.6) to (1085.9, 1891.4)
Metal4     222.2        (695.4, 1644.6) to (1085.9, 1891.4)
Metal4 fill instances   (696.0, 1668.0) to (1085.5, 1910.5)
=========  ===========  ==================================================

No other layer differs: the base layers and their fill, Metal5, TopMetal1,
TopMetal2, Via4, TopVia1 and TopVia2 are release 1.0's. The comparison was
seen to fail on the same files with Metal4 (50/0) left out of the allowed
layers (``changed outside the allowed layers: 50/0``). The fill was made
again by the same scripts and changed only within the region of the
changed wires.

.. image:: eco_02_patch.png

The picture shows the region of the patch's cells (black outlines): wires
on Metal1 to Metal4 in grey, wires that the change added in red and those
it removed in blue (``scripts/patch_picture.py``).

Frozen check
============

Sign-off's frozen check, with release 1.0's rebuilt DEF as its start, passed
13 of 13 items in sign-off run 10: ports, pins, pin order, outline, placement, base layers and
clock trees unchanged, and no change on Metal5, Via4, TopMetal1, TopVia1,
TopMetal2 and TopVia2 (cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 24). Its names were checked with ``signoff
validate`` and with two runs of ``--only frozen`` on copies: release 1.0's
DEF passed, once a comment line made the copy differ from the start file
(the check refuses a final layout that is its start file byte for byte),
and a copy with ``spare_47_inv`` moved by one site failed::

  fail placement: 1 changes: spare_47_inv (was 772.8 1156.68 R180, is 773.28 1156.68 R180)
  fail base_layers: 2 changes: spare_47_inv (sg13g2_inv_2 gone from 772.8 1156.68 R180), ...

Timing
======

Every endpoint of the three modes was timed at the three corners on
release 1.0's layout with sign-off run 9's parasitics and on the patched
layout with sign-off run 10's parasitics (``scripts/endpoint_slacks.tcl``,
``scripts/slack_changes.py``). The worst
slack of every mode, corner and check is unchanged; the table gives the
functional mode (the BIST mode is the same, the shift mode's worst hold is
+0.024 ns at the fast corner before and after).

=======  ==============  ==============  ===========================
Corner   Setup, ns       Hold, ns        Endpoints cut over 10 ps
=======  ==============  ==============  ===========================
slow     +0.213, +0.213  +0.276, +0.276  23 setup, 65 hold
typ      +0.855, +0.855  +0.157, +0.157  18 setup, 65 hold
fast     +0.920, +0.920  +0.094, +0.094  17 setup, 65 hold
=======  ==============  ==============  ===========================

Every endpoint whose slack the patch cut by more than 10 ps is one of the
groups below (576 endpoint, mode and corner rows in all).

- The clear pins of the four ``u_hold_sync`` flops: their worst path is now
  the head hold's own crossing, from the core-clock register through the
  spare NOR and mux, under the crossing's 8.333 ns bound, where it was the
  ONFI reset tree. Recovery slack fell by up to 11.5 ns, to +6.27 ns.
- The data pins of the two first stages: the head hold passes the spare
  NOR, up to 2.8 ns less, +6.48 ns left under the same bound.
- Flops on two ONFI reset branches (``net11525``, ``net11526``) and on the
  two branches that feed the spare cells (``net8236``, ``net12355``): the
  status and ID mirrors, the staging FIFOs' pointers and synchronizers.
  The branches gained loads or were moved aside, by up to 96 ps of
  recovery and 67 ps of removal slack; the least hold slack left is
  +0.430 ns.
- Data pins of bit 26 of the head registers and of the staging FIFO
  entries (up to 52 ps of hold, +0.450 ns left), the head hold registers'
  own data pins (48 ps of setup), four clock-gate enables (18 ps) and the
  scan inputs of six flops, whose nets the router moved aside.

The flow's own extraction gave the same picture (worst setup +0.211 ns,
hold +0.097 ns, the same endpoint groups).

Not checked
===========

The mask comparison reads the two GDS files' own shapes and instances; it
does not compare cell layouts, which are the kit's and the same files. The
frozen check judges the DEF, not the GDS fill. The fill on Metal2 to Metal4
was not compared shape by shape against a fill that would have kept release
1.0's fill outside a chosen region, since the scripts made it again and the
result changed only near the wires.

