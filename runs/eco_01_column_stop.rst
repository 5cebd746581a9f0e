.. ============================================================================
.. eco_01_column_stop.rst  Stale byte pair after a CLK stop on release 1.0
.. ============================================================================

=============================================
Run eco_01: column change with CLK stopped
=============================================

The inject run gained 38 cases in which a column change (05h-E0h, and
06h-E0h once per target) is issued while the target's position list loads,
CLK stops after the E0h cycle (1 to 6 edges after the E0h's latching edge)
and stays stopped through tCCS, and data output starts on the first edge
after the restart. The list ends during the stop, in the first clocks after
the restart, or about 75 clocks later. The concurrent-request table of the
Interface Specification (section 6) says that output stalls until the list
ends and then gives the new column's bytes with the new list's flips. Two
cases load a list while a read is busy.

The cases were run on release 1.0's RTL, with the sign-off command's bench
check (the simulator of the bench, Verilator) and with the team's simulator,
and on the routed netlist of sign-off run 9 (``7_eco.v``, zero delay) with
the team's simulator. All three gave the same figures.

Result
======

Ten cases fail, on both targets: where CLK stops one or two edges after the
E0h cycle and the list ends after the restart. The first byte pair after the
restart is the previous column change's first pair, with the previous
list's flips, launched before the list ends. The output then stalls until
the list ends (one clock fewer than in the passing cases) and goes on
correctly from the new column's third byte. With three or more edges before
the stop, the synchronized hold had reached the front end and every byte was
right. Both busy-read cases pass.

Lines of the routed netlist's run::

  case column_stop_lun0_first_clocks_phase1: E0h edge 6159, stop after +1, list end 580 ns (edge 6164),
    restart edge 6161; 64 clocks, 98 bytes, 15 stalls, -3 after the list end, UNDERRUN0 15;
    2 wrong (0 unflipped, 2 stale), first at column 1024
  case column_stop_lun1_late_phase2: E0h edge 25386, stop after +2, list end 2000 ns (edge 25463),
    restart edge 25389; 136 clocks, 100 bytes, 86 stalls, -74 after the list end, UNDERRUN1 86;
    2 wrong (0 unflipped, 2 stale), first at column 1920
  ERROR column_stop LUN 0, list ending first_clocks, 05h-E0h: phase 1: 2 wrong (2 stale)
    2 before the list end; phase 2: 2 wrong (2 stale) 2 before the list end

The table gives the cases by list ending and stop phase.

=================  ==============  ==================  ==================
List ends          Phases 1 and 2  Phases 3 to 6       06h-E0h, phase 1
=================  ==============  ==================  ==================
before restart     pass            pass                not run
first clocks       fail, 2 stale   pass, 16 stalls     fail, 2 stale
late               fail, 2 stale   pass, 87 stalls     not run
=================  ==============  ==================  ==================

Cause and fix
=============

The head hold of release 1.0 crossed into the ONFI clock through a two-stage
synchronizer. A hold set while CLK was stopped reached the front end two
edges after the restart, so the first data-output cycle read the head
registers as written. The fix (b81822e) clears both stages of the
synchronizer at once, so the front end's held flag is set without a CLK
edge, and releases them through the two stages on CLK.

The bench's CLK stop had also stopped CLK directly after the edge that
latched the last cycle, before the chip took that cycle in. The Interface
Specification (section 2.1) now counts the next rising edge as part of the
cycle, and the bench gives it (18da829).

Not checked
===========

Each case sees one alignment of the core clock to CLK, and the boundary
between phases 2 and 3 depends on it: in one earlier layout of the cases
LUN 1 also failed at phase 3. The time from the list's end to the first
byte has no bound in the specification and is only reported (13 stall
clocks after the list end at phases 3 to 6). The sign-off command's
gate-level check of these cases on run 9's netlist was stopped before it
ended; the netlist runs above are the team's simulator's.
