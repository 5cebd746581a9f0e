.. ============================================================================
.. place_04_outline.rst  Placement at the 2,515 um outline
.. ============================================================================

===================================
Run place_04: the 2,515 um outline
===================================

The floorplan was derived again with the channels, spine and side rows
counted as free area, which gives a die of 2,515 um (was 2,643 um) and a
120 um spine (was 200 um). Each step below was judged at placement and
global route, as ``make congestion`` does it (capacity kept back: Metal1
0.80, Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15), with the core
clock's worst slack at the slow corner with ideal clocks. The picture shows
the placement of the adopted step with its regions.

.. image:: place_04_outline.png
   :width: 480

Cause
=====

With the old select, the narrower spine overflowed as expected: synthesis
pairs a west bank with an east bank in the first select gates, so 128 wires
from each channel side enter the spine. The pair select of facing banks,
kept as kit muxes in the RTL (commit a433998), reduced that to 64, but the
overflow stayed, because it came from somewhere else as well. The
congestion report named the output registers' nets of every bank in the
west and east ring zones and side rows: the BIST lanes' compare logic,
which has no hierarchy in the flat netlist's cell names apart from its
registers, was placed above the band, and each bank's 64-bit read word left
the band for it.

Fix
===

Each pair select region now holds both banks' output registers and BIST
lane registers with the muxes, over the channel rows between the two banks
(commit f72fce7). The lane logic follows its registers into the channel.

Results
=======

Each row is one placement and global route of the step named, at the new
outline.

======================================  =========  ========  ===========
Step                                    Overflow,  Worst     core_clk WNS
                                        tracks     gcell     at placement
======================================  =========  ========  ===========
Old select, 120 um spine                24,881     131 %     -1.85 ns
Pair select, muxes in their channel     24,090     144 %     -0.83 ns
Pair select with registers and lanes    6,148      98 %      -0.88 ns
in the channel, 4 threads
Same, 8 threads (sign-off run 5)        5,144      114 %     -0.88 ns
Grant copies (commit 0f8db2c)           7,935      118 %     +0.52 ns
Merge stage out of the spine            6,488      122 %     -0.26 ns
Pair regions grown by their logic       3,971      104 %     -0.67 ns
Merge region within 300 um of the       5,065      115 %     +0.44 ns
spine exit
Stacks 40 um back, short channel 60 um  3,072      105 %     +0.28 ns
(adopted)
======================================  =========  ========  ===========

The rows after the first four are runs at 8 threads on the netlist with the
grant copies (31,148 cells, 52.12 % at the floorplan). The last two steps
answer the worst gcells of the step before them: the spine exit between
the small stacks, then the east stack's short channel, where the spare
macros' read words and the list macros' addresses run along the channel.

At 8 threads the worst gcell lies inside the east pad cells at their
core-side pins, (2,218, 1,325) um, not in the core. After the clock tree
the global route of sign-off run 5 had 5,067 tracks over the kept-back
capacity with the worst gcell at 99 %, and detailed routing ended with no
violations.

Result
======

With the grant copies the core clock meets at placement (+0.28 ns, where
the aim allows a miss of up to 0.42 ns), and the worst gcell of the adopted placement lies at
105 % of what detailed routing can fill, at the west edge of the spine exit.
That is over the aim of no gcell over 100 %, by one gcell; the full flow was
started on it, and the global route after the clock tree and detailed
routing are reported with the sign-off runs.
