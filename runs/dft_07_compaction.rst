.. ============================================================================
.. dft_07_compaction.rst  Pattern count and test time of release 1.3
.. ============================================================================

=========================================
Run dft_07: compaction of the pattern set
=========================================

Release 1.2's generator compacted its patterns by one fault simulation in
reverse order, which kept each pattern that detected a fault first in that
order, and a forward pass that numbered the first detections. A fault that
the kept set then missed was marked "lost in compaction".

Release 1.3 compacts in three steps. Every pattern is fault-simulated
against every fault that the captures detect, without dropping, which
gives each pattern's list of detected faults. A greedy cover then takes the
pattern that adds the most faults not yet covered until none adds any.
Last, the patterns of the cover are read in the reverse order of their
choice, and one whose every fault another kept pattern also detects is
dropped. A forward pass over the kept patterns numbers the first
detections, and if it misses a fault that the full set detected, that
fault's first pattern is put back and the pass repeats, so the compaction
never loses a detection. The patterns keep the order in which they were
generated.

Runs
====

Both methods compacted the same pool of a short run (the solver given 256
faults, on the routed netlist of releases 1.1 to 1.3): the reverse-order
pass kept 1,551 of 2,653 patterns and the greedy cover 1,331, 14 % fewer,
with the same detected faults. The full runs below used the whole solver
budget on that netlist at 8 threads (runs 2 and 3 of the series that run
dft_06 begins); run 3 is the generator of release 1.3.

=================================  ============  ===============  ===============
Figure                             Greedy cover  Greedy cover,    Release 1.2,
                                   (run 2)       redundant ones   reverse order
                                                 dropped (run 3)
=================================  ============  ===============  ===============
Patterns before compaction         5,581         5,581            4,436
Patterns after compaction          3,108         3,041            2,992
Dropped after the greedy cover     none          67               none
Detections restored or lost        0             0                0
Tester cycles after compaction     3,917,346     3,832,955        3,770,704
Test time at 20 MHz                195.9 ms      191.6 ms         188.5 ms
Test coverage, collapsed           96.23 %       98.77 %          94.48 %
=================================  ============  ===============  ===============

Run 2 had no shift grading yet, so its coverage is that of the captures and
the chain test alone. Before compaction, run 3's 5,581 patterns took
7,031,879 tester cycles (351.6 ms); compaction cut the test by 45 % with no
fault lost. The SRAM captures are 280 of the 3,041 kept patterns. The
greedy step took about three minutes of the 36-minute run.

Not met
=======

The test is 1.6 % longer than release 1.2's (3,832,955 against 3,770,704
tester cycles), while it detects 9,949 more collapsed faults. Three
compactions were tried on full runs: the reverse-order pass (run 1, 4,243
of 6,430 patterns kept), the greedy cover (run 2, 3,108 of 5,581) and the
greedy cover with the redundant patterns dropped (run 3, 3,041 of 5,581). Each pattern
costs a full load of 1,257 cycles, so the count decides the time. More
faults merged into each solver pattern would lower it; the solver offers
each pattern at most 64 further faults, and that limit was not raised.

The forced-fault cross-check of the compacted file, by class and cause, is
in the release run's record (run dft_08).
