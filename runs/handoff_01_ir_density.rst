.. ============================================================================
.. handoff_01_ir_density.rst  IR drop and density of one sign-off run
.. ============================================================================

===================================
Run handoff_01: IR drop and density
===================================

This record is written by ``scripts/ir_density_record.py`` (``make
ir-density-record``), text and figures alike, and a new run gives a new
record. It reads the sign-off run in ``build/signoff/nfe_chip`` (a draft
from whole sign-off run 4 of runs/route_02_signoff.rst, made on the netlist
of commit a03e176 and its routed layout build/pnr/7_eco of the floorplan
before the final one; signoff 1.6d, verdict FAIL) and the filled GDS
``build/pnr/7_eco.gds`` (sha256 155beb9f6c2de87e), which is the GDS that
this run read.

Static IR drop
==============

The sign-off run solves each core rail statically on the power of the peak
window from 2634.7 to 2858.5 us of the bench's workload run (56.03 mW on the
run test=workload, mode func, corner typ_1p20V_25C). The drop at 1.25 times
that workload is the drop at the peak times 1.25, because static drop is
linear in current. The table gives both against the specification's bound of
2 % per rail at 1.25 times the peak. The sign-off run's lines were:

.. code-block:: text

   pass  drop/VDD: 0.21733 % (at most 1.6), 2.61 mV at _34461_ (2223.36, 1333.92)
   pass  drop/VSS: 0.19008 % (at most 1.6), 2.28 mV at _26341_ (2092.55, 1693.18)
   note: the pads' own current is left out
   note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads; VSS over its
           5 pin shapes on TopMetal2, at pads

====  =================  =================  =====  ======  ==============  ==================
Rail  Peak workload      1.25 x peak        Bound  Result  Worst instance  Place, um
====  =================  =================  =====  ======  ==============  ==================
VDD   0.217 % (2.61 mV)  0.272 % (3.26 mV)  2 %    met     _34461_         (2223.36, 1333.92)
VSS   0.190 % (2.28 mV)  0.238 % (2.85 mV)  2 %    met     _26341_         (2092.55, 1693.18)
====  =================  =================  =====  ======  ==============  ==================

The drop over the core is drawn below, VDD on the left and VSS on the right,
on one scale from 0.89 mV (left end of the bar) to 2.61 mV (right end). Each
square is the worst cell pin of 12.5 x 12.5 um, and grey squares hold no
cell pin (the SRAMs and the keep-out).

.. image:: handoff_01_ir_density.png

Density
=======

The global figures of the sign-off run come from its density deck, which
gives no window figures. The windows are therefore measured by this script
over the filled GDS, 800 x 800 um at a step of 400 um from the die's lower
left corner, with a last row and column flush with the upper and right edges
(36 windows on the 2643 x 2643 um die). Each layer is counted as the kit's
deck counts it, drawing and fill less slits, and the global figure measured
here stands beside the sign-off run's. These are figures, not a check: the
kit's deck in the sign-off run judges them. A window's place is its lower
left corner in um, and the kit has window limits for Activ and Metal1 to
Metal5 only.

=========  ================  ============  =============  =====================  ======================  =============
Layer      Global, sign-off  Global, here  Global limits  Lowest window          Highest window          Window limits
=========  ================  ============  =============  =====================  ======================  =============
Activ      35.49 %           35.49 %       35 to 55 %     31.4 % at (0, 1843)    40.6 % at (1200, 1600)  25 to 65 %
GatPoly    15.47 %           15.47 %       at least 15 %  10.6 % at (0, 0)       26.5 % at (800, 1200)   none
Metal1     46.35 %           46.35 %       35 to 60 %     38.6 % at (400, 800)   50.3 % at (1843, 1600)  25 to 75 %
Metal2     38.12 %           38.12 %       35 to 60 %     26.2 % at (400, 1600)  44.5 % at (1843, 0)     25 to 75 %
Metal3     46.22 %           46.22 %       35 to 60 %     28.1 % at (400, 1600)  53.5 % at (1843, 0)     25 to 75 %
Metal4     48.16 %           48.16 %       35 to 60 %     32.4 % at (400, 1600)  55.1 % at (1843, 0)     25 to 75 %
Metal5     46.89 %           46.89 %       35 to 60 %     30.1 % at (800, 1200)  53.5 % at (1843, 1843)  25 to 75 %
TopMetal1  34.24 %           34.24 %       25 to 70 %     15.8 % at (800, 400)   40.8 % at (0, 1843)     none
TopMetal2  29.02 %           29.02 %       25 to 70 %     15.7 % at (400, 1200)  34.1 % at (0, 1843)     none
=========  ================  ============  =============  =====================  ======================  =============
