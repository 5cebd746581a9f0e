.. ============================================================================
.. place_02_spine.rst  Global-route overflow in the page store spine
.. ============================================================================

=======================
Run place_02: the spine
=======================

Each run placed the netlist of run place_01 (core sized with scan flops) and
routed it globally with the capacity cuts meant for detailed routing
(Metal1 0.80, Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15), which
``make congestion`` uses. The picture shows the adopted placement, with the
spine's partial blockage drawn dark between the two macro columns.

.. image:: place_02_spine.png
   :width: 480

Cause
=====

The overflow of the first placement sat in the spine, between the levels of
C1 and C2 and above the band, where the read and write buses run north on
Metal2 and Metal4. The global route left 14,147 tracks of overflow on 6,093
gcell edges, 0.7 % of the die above the capacity that detailed routing can
fill, and the tightest gcell at 149 % in the spine at (1310, 1008) um. The
router's own lines for all four runs are kept in
``tools/excerpts/place_02_spine.txt``.

About 280 nets span from the level of C1 to that of C2, and 340 from C2 to
the merge region, against about 190 that the plan gives the spine. These
counts take every such net across the band, since only the spine and the
band's side strips offer vertical tracks there. A further 1,948 cells (35 %
of the spine's area) sat in the spine itself.

Fix
===

Three changes were tried against the first placement. A 160 um spine drew
more cells into the wider spine and overflowed more at its centre. Partial
blockages of 40 % over the spine and both channels pushed the channel
registers away from the macro pins and overflowed five times as much. A
partial blockage of 40 % over the spine alone cut the overflow by 43 % and
was adopted.

=====================  ===========  =======  =========  =================
Run                    Overflow,    Worst    Share of   WNS / TNS at
                       tracks       gcell    die >100%  placement, ns
=====================  ===========  =======  =========  =================
Spine 120 um           14,147       149 %    0.7 %      -6.21 / -163.5
Spine 160 um           12,927       161 %    0.9 %      -6.21 / -174.8
Spine and channels     68,457       1223 %   6.5 %      -6.22 / -801.5
Spine density 40 %     8,058        179 %    0.6 %      -6.21 / -161.7
=====================  ===========  =======  =========  =================

The worst gcell now lies at the mouth of C2 beside the spine, at (1195,
1123) um. With a flat capacity cut of 0.3 on every layer the first
placement overflowed by 7,562 tracks, so the figures above weigh the
routing-speed cuts as well as the placement.

Not checked
===========

No run went past global routing, so whether detailed routing clears the
remaining overflow is open. The spine's net count comes from the pins'
places, not from the routes.
