.. ============================================================================
.. handoff_06_ir_density.rst  IR drop and density of one sign-off run
.. ============================================================================

===================================
Run handoff_06: IR drop and density
===================================

This record is written by ``scripts/ir_density_record.py`` (``make
ir-density-record``), text and figures alike, and a new run gives a new
record. It reads the sign-off run in ``build/signoff/nfe_chip`` (sign-off
run 17, release 2.1 (commit e7ed67f); signoff 1.6d, verdict PASS) and the
filled GDS ``build/pnr/7_eco.gds`` (sha256 e45c63aac30bb5f0), which is the
GDS that this run read.

Static IR drop
==============

The sign-off run solves each core rail statically on the power of the peak
window from 2639.8 to 2863.9 us of the bench's workload run (41.93 mW on the
run test=workload, mode func, corner typ_1p20V_25C). The drop at 1.25 times
that workload is the drop at the peak times 1.25, because static drop is
linear in current. The table gives both against the specification's bound of
2 % per rail at 1.25 times the peak. The sign-off run's lines were:

.. code-block:: text

   pass  drop/VDD: 0.20642 % (at most 1.6), 2.48 mV at _27438_ (1071.39, 2063.55)
   pass  drop/VSS: 0.19792 % (at most 1.6), 2.38 mV at _27100_ (1314.64, 2037.75)
   note: the pads' own current is left out
   note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads; VSS over its
           5 pin shapes on TopMetal2, at pads

====  =================  =================  =====  ======  ==============  ==================
Rail  Peak workload      1.25 x peak        Bound  Result  Worst instance  Place, um
====  =================  =================  =====  ======  ==============  ==================
VDD   0.206 % (2.48 mV)  0.258 % (3.10 mV)  2 %    met     _27438_         (1071.39, 2063.55)
VSS   0.198 % (2.38 mV)  0.247 % (2.97 mV)  2 %    met     _27100_         (1314.64, 2037.75)
====  =================  =================  =====  ======  ==============  ==================

The drop over the core is drawn below, VDD on the left and VSS on the right,
on one scale from 0.76 mV (left end of the bar) to 2.48 mV (right end). Each
square is the worst cell pin of 11.7 x 11.7 um, and grey squares hold no
cell pin (the SRAMs and the keep-out).

.. image:: handoff_06_ir_density.png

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
Activ      35.56 %           35.56 %       35 to 55 %     30.7 % at (0, 1715)     45.1 % at (1600, 1600)  25 to 65 %
GatPoly    15.36 %           15.36 %       at least 15 %  11.4 % at (1715, 1715)  25.0 % at (800, 400)    none
Metal1     46.05 %           46.05 %       35 to 60 %     38.4 % at (400, 800)    52.4 % at (1600, 1600)  25 to 75 %
Metal2     37.95 %           37.95 %       35 to 60 %     25.6 % at (1200, 1200)  43.6 % at (1715, 0)     25 to 75 %
Metal3     47.14 %           47.14 %       35 to 60 %     27.7 % at (400, 1200)   54.7 % at (1600, 0)     25 to 75 %
Metal4     49.38 %           49.38 %       35 to 60 %     32.8 % at (400, 1200)   57.4 % at (1600, 0)     25 to 75 %
Metal5     46.49 %           46.49 %       35 to 60 %     29.0 % at (400, 1200)   54.4 % at (1715, 1600)  25 to 75 %
TopMetal1  35.35 %           35.35 %       25 to 70 %     15.8 % at (800, 400)    44.2 % at (1600, 1600)  none
TopMetal2  29.81 %           29.81 %       25 to 70 %     15.6 % at (400, 1200)   36.0 % at (0, 1600)     none
=========  ================  ============  =============  ======================  ======================  =============
