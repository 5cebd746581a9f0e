.. ============================================================================
.. place_01_core_size.rst  Core sized with and without scan flop area
.. ============================================================================

==================================
Run place_01: core size and scan
==================================

Both runs took the first full netlist (34,373 cells, 8,322 registers,
``INJ_COMPARATORS`` = 8, synthesized from the RTL and functional
constraints then in the working tree) through floorplan, grid and placement
with 4 threads. Each run took about a minute after synthesis.

Cause
=====

Run a sized the core for 52 % of the free area on the synthesized netlist
alone. Synthesis uses no scan flops, so the swap that follows the floorplan
added 14.5 um2 to each of the 8,322 flops, and repair added the rest. The
check then read 65.3 % at placement::

    PASS start_utilization  51.76 % of the free area at the floorplan, target 52 %
    FAIL placed_utilization  65.3 % of 1245411 um2 free after scan and repair, at most 62 %

Fix
===

Run b counts each flop at the size of the scan flop that replaces it, so the
52 % holds for the netlist that placement starts from. The core grew from
1,778 to 1,838 um and the die from 2,537 to 2,601 um, which the core now
sets instead of the west pad row (2,515 um).

====================  ==========  ==========
Figure                Run a       Run b
====================  ==========  ==========
Die, um               2,537       2,601
Free area, um2        1,245,411   1,477,818
Starting utilization  51.76 %     51.80 %
Placed utilization    65.3 %      55.0 %
====================  ==========  ==========

Not checked
===========

Timing of run a was not recorded. The worst setup slack of run b (-6.21 ns)
is an input path of ``onfi_dq[7]``, where the 5 pF board load on the inout
port and the ``sg13g2_buf_4`` driver give a 5.2 ns edge into the pad. The
next group of misses (-5.6 ns) are the scan inputs of the chains, timed in
the functional mode from ``host_in_data`` into the ``SCD`` pin of core
flops. Both belong to the constraints and are left to them.
