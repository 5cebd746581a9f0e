.. ============================================================================
.. handoff_04_ir_density.rst  IR drop and density of one sign-off run
.. ============================================================================

===================================
Run handoff_04: IR drop and density
===================================

This record is written by ``scripts/ir_density_record.py`` (``make
ir-density-record``), text and figures alike, and a new run gives a new
record. It reads the sign-off run in ``build/signoff/nfe_chip`` (sign-off
run 10, commit 5dfa174; signoff 1.6d, verdict PASS) and the filled GDS
``build/eco/8_patch.gds`` (sha256 d044fbd764cd7094), which is the GDS that
this run read.

Static IR drop
==============

The sign-off run solves each core rail statically on the power of the peak
window from 2639.8 to 2863.7 us of the bench's workload run (46.94 mW on the
run test=workload, mode func, corner typ_1p20V_25C). The drop at 1.25 times
that workload is the drop at the peak times 1.25, because static drop is
linear in current. The table gives both against the specification's bound of
2 % per rail at 1.25 times the peak. The sign-off run's lines were:

.. code-block:: text

   pass  drop/VDD: 0.23825 % (at most 1.6), 2.86 mV at clkbuf_leaf_361_core_clock_trunk11626
           (930.22, 1882.93)
   pass  drop/VSS: 0.22008 % (at most 1.6), 2.64 mV at
           u_core.u_link.u_inbound_fifo.g_write_pointer_sync[3].u_sync.stage2$_DFF_PN0_ (2122.98,
           1614.36)
   note: the pads' own current is left out
   note: not analysed, since they feed no logic cell or macro: IOVDD, IOVSS
   note: static, with ideal supplies: VDD over its 5 pin shapes on TopMetal2, at pads; VSS over its
           5 pin shapes on TopMetal2, at pads

====  =================  =================  =====  ======  ============================================================================  ==================
Rail  Peak workload      1.25 x peak        Bound  Result  Worst instance                                                                Place, um
====  =================  =================  =====  ======  ============================================================================  ==================
VDD   0.238 % (2.86 mV)  0.298 % (3.57 mV)  2 %    met     clkbuf_leaf_361_core_clock_trunk11626                                         (930.22, 1882.93)
VSS   0.220 % (2.64 mV)  0.275 % (3.30 mV)  2 %    met     u_core.u_link.u_inbound_fifo.g_write_pointer_sync[3].u_sync.stage2$_DFF_PN0_  (2122.98, 1614.36)
====  =================  =================  =====  ======  ============================================================================  ==================

The drop over the core is drawn below, VDD on the left and VSS on the right,
on one scale from 0.94 mV (left end of the bar) to 2.86 mV (right end). Each
square is the worst cell pin of 11.7 x 11.7 um, and grey squares hold no
cell pin (the SRAMs and the keep-out).

.. image:: handoff_04_ir_density.png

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
Activ      35.55 %           35.55 %       35 to 55 %     30.7 % at (0, 1715)     45.0 % at (1600, 1600)  25 to 65 %
GatPoly    15.45 %           15.45 %       at least 15 %  11.6 % at (1715, 1715)  25.1 % at (800, 400)    none
Metal1     46.10 %           46.10 %       35 to 60 %     38.4 % at (400, 800)    52.3 % at (1600, 1600)  25 to 75 %
Metal2     38.29 %           38.29 %       35 to 60 %     26.2 % at (1200, 1200)  44.0 % at (1715, 0)     25 to 75 %
Metal3     47.32 %           47.32 %       35 to 60 %     28.5 % at (400, 1200)   54.8 % at (1600, 0)     25 to 75 %
Metal4     49.55 %           49.55 %       35 to 60 %     33.3 % at (400, 1200)   57.4 % at (1600, 0)     25 to 75 %
Metal5     47.00 %           47.00 %       35 to 60 %     30.5 % at (1200, 1200)  53.8 % at (1600, 1715)  25 to 75 %
TopMetal1  35.35 %           35.35 %       25 to 70 %     15.8 % at (800, 400)    44.2 % at (1600, 1600)  none
TopMetal2  29.82 %           29.82 %       25 to 70 %     15.6 % at (400, 1200)   36.0 % at (0, 1600)     none
=========  ================  ============  =============  ======================  ======================  =============
