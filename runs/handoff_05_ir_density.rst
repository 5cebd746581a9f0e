.. ============================================================================
.. handoff_05_ir_density.rst  IR drop and density of one sign-off run
.. ============================================================================

===================================
Run handoff_05: IR drop and density
===================================

This record is written by ``scripts/ir_density_record.py`` (``make
ir-density-record``), text and figures alike, and a new run gives a new
record. It reads the sign-off run in
``/var/cache/nfe1/build_run14/signoff/nfe_chip`` (sign-off run 14, release
2.0 (commit 39c5acc); signoff 1.6d, verdict PASS) and the filled GDS
``/var/cache/nfe1/build_run14/pnr/7_eco.gds`` (sha256 46874372e03eb2e7),
which is the GDS that this run read.

Static IR drop
==============

The sign-off run solves each core rail statically on the power of the peak
window from 2639.8 to 2863.7 us of the bench's workload run (41.9 mW on the
run test=workload, mode func, corner typ_1p20V_25C). The drop at 1.25 times
that workload is the drop at the peak times 1.25, because static drop is
linear in current. The table gives both against the specification's bound of
2 % per rail at 1.25 times the peak. The sign-off run's lines were:

.. code-block:: text

   pass  drop/VDD: 0.19375 % (at most 1.6), 2.32 mV at _24100_ (1693.92, 1753.5)
   pass  drop/VSS: 0.19617 % (at most 1.6), 2.35 mV at u_core.u_link.u_protocol.base[0]$_DFFE_PN0P_
           (2123.46, 1735.32)
   note: the pads' own current is left out
   note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads; VSS over its
           5 pin shapes on TopMetal2, at pads

====  =================  =================  =====  ======  ============================================  ==================
Rail  Peak workload      1.25 x peak        Bound  Result  Worst instance                                Place, um
====  =================  =================  =====  ======  ============================================  ==================
VDD   0.194 % (2.32 mV)  0.242 % (2.90 mV)  2 %    met     _24100_                                       (1693.92, 1753.50)
VSS   0.196 % (2.35 mV)  0.245 % (2.94 mV)  2 %    met     u_core.u_link.u_protocol.base[0]$_DFFE_PN0P_  (2123.46, 1735.32)
====  =================  =================  =====  ======  ============================================  ==================

The drop over the core is drawn below, VDD on the left and VSS on the right,
on one scale from 0.77 mV (left end of the bar) to 2.35 mV (right end). Each
square is the worst cell pin of 11.7 x 11.7 um, and grey squares hold no
cell pin (the SRAMs and the keep-out).

.. image:: handoff_05_ir_density.png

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
GatPoly    15.41 %           15.41 %       at least 15 %  11.5 % at (1715, 1715)  25.2 % at (800, 400)    none
Metal1     46.08 %           46.08 %       35 to 60 %     38.3 % at (400, 800)    52.4 % at (1600, 1600)  25 to 75 %
Metal2     38.20 %           38.20 %       35 to 60 %     26.1 % at (400, 1200)   44.1 % at (1715, 0)     25 to 75 %
Metal3     47.27 %           47.27 %       35 to 60 %     28.2 % at (400, 1200)   54.6 % at (1600, 0)     25 to 75 %
Metal4     49.50 %           49.50 %       35 to 60 %     32.6 % at (1200, 1200)  57.4 % at (1600, 0)     25 to 75 %
Metal5     47.29 %           47.29 %       35 to 60 %     30.5 % at (400, 800)    55.7 % at (1715, 1600)  25 to 75 %
TopMetal1  35.35 %           35.35 %       25 to 70 %     15.8 % at (800, 400)    44.2 % at (1600, 1600)  none
TopMetal2  29.82 %           29.82 %       25 to 70 %     15.6 % at (400, 1200)   36.0 % at (0, 1600)     none
=========  ================  ============  =============  ======================  ======================  =============
