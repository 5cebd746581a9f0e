.. ============================================================================
.. handoff_02_ir_density.rst  IR drop and density of one sign-off run
.. ============================================================================

===================================
Run handoff_02: IR drop and density
===================================

This record is written by ``scripts/ir_density_record.py`` (``make
ir-density-record``), text and figures alike, and a new run gives a new
record. It reads the sign-off run in ``build/signoff/nfe_chip`` (sign-off
run 7, make signoff from a clean checkout of commit bf1842b; signoff 1.6d,
verdict FAIL) and the filled GDS ``build/pnr/7_eco.gds`` (sha256
3b5647942c7aeca2), which is the GDS that this run read.

Static IR drop
==============

The sign-off run solves each core rail statically on the power of the peak
window from 2639.8 to 2863.7 us of the bench's workload run (46.43 mW on the
run test=workload, mode func, corner typ_1p20V_25C). The drop at 1.25 times
that workload is the drop at the peak times 1.25, because static drop is
linear in current. The table gives both against the specification's bound of
2 % per rail at 1.25 times the peak. The sign-off run's lines were:

.. code-block:: text

   pass  drop/VDD: 0.23767 % (at most 1.6), 2.85 mV at clkbuf_leaf_210_core_clock_trunk11545
           (722.38, 1624.91)
   pass  drop/VSS: 0.22367 % (at most 1.6), 2.68 mV at clkbuf_leaf_444_core_clock_trunk11545
           (2118.6, 1908.52)
   note: the pads' own current is left out
   note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads; VSS over its
           5 pin shapes on TopMetal2, at pads

====  =================  =================  =====  ======  =====================================  ==================
Rail  Peak workload      1.25 x peak        Bound  Result  Worst instance                         Place, um
====  =================  =================  =====  ======  =====================================  ==================
VDD   0.238 % (2.85 mV)  0.297 % (3.56 mV)  2 %    met     clkbuf_leaf_210_core_clock_trunk11545  (722.38, 1624.91)
VSS   0.224 % (2.68 mV)  0.280 % (3.35 mV)  2 %    met     clkbuf_leaf_444_core_clock_trunk11545  (2118.60, 1908.52)
====  =================  =================  =====  ======  =====================================  ==================

The drop over the core is drawn below, VDD on the left and VSS on the right,
on one scale from 0.93 mV (left end of the bar) to 2.85 mV (right end). Each
square is the worst cell pin of 11.7 x 11.7 um, and grey squares hold no
cell pin (the SRAMs and the keep-out).

.. image:: handoff_02_ir_density.png

Density
=======

The global figures of the sign-off run come from its density deck, which
gives no window figures. The windows are therefore measured by this script
over the filled GDS, 800 x 800 um at a step of 400 um from the die's lower
left corner, with a last row and column flush with the upper and right edges
(36 windows on the 2515 x 2515 um die). Each layer is counted as the kit's
deck counts it, drawing and fill less slits, and the global figure measured
here stands beside the sign-off run's. These are figures, not a check: the
kit's deck in the sign-off run judges them. A window's place is its lower
left corner in um, and the kit has window limits for Activ and Metal1 to
Metal5 only.

=========  ================  ============  =============  ======================  ======================  =============
Layer      Global, sign-off  Global, here  Global limits  Lowest window           Highest window          Window limits
=========  ================  ============  =============  ======================  ======================  =============
Activ      35.54 %           35.54 %       35 to 55 %     30.7 % at (0, 1715)     44.9 % at (1600, 1600)  25 to 65 %
GatPoly    15.48 %           15.48 %       at least 15 %  11.6 % at (1715, 1715)  25.2 % at (800, 400)    none
Metal1     46.10 %           46.10 %       35 to 60 %     38.3 % at (400, 800)    52.3 % at (1600, 1600)  25 to 75 %
Metal2     38.21 %           38.21 %       35 to 60 %     26.2 % at (400, 1200)   44.0 % at (1715, 0)     25 to 75 %
Metal3     47.40 %           47.40 %       35 to 60 %     28.5 % at (400, 1200)   54.8 % at (1600, 0)     25 to 75 %
Metal4     49.69 %           49.69 %       35 to 60 %     33.5 % at (400, 1200)   57.5 % at (1600, 0)     25 to 75 %
Metal5     47.18 %           47.18 %       35 to 60 %     30.7 % at (400, 1200)   55.2 % at (1715, 1600)  25 to 75 %
TopMetal1  35.35 %           35.35 %       25 to 70 %     15.8 % at (800, 400)    44.2 % at (1600, 1600)  none
TopMetal2  29.82 %           29.82 %       25 to 70 %     15.6 % at (400, 1200)   36.0 % at (0, 1600)     none
=========  ================  ============  =============  ======================  ======================  =============
