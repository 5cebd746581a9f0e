# ==============================================================================
# views_timing.tcl  One mode's SDC or one corner's timing model
# ==============================================================================

set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   $::env(VIEW_CORNER)

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------

# A session holds one corner alone. With several loaded, a timing model takes
# the slow corner's clock-to-output into its fast view.
set corner_libs {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C  sg13g2_io_slow_1p08V_3p0V_125C  slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C    sg13g2_io_typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C  sg13g2_io_fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  error "no libraries for corner $corner"
}
lassign [dict get $corner_libs $corner] cell_lib io_lib sram_suffix

# The cells' Liberty is the platform's copy, which sign-off reads and whose
# tables differ from the kit's newer revision. The kit has no fast SRAM view
# at -40 C, so the fast corner takes the -55 C one.
read_liberty $platform/lib/$cell_lib.lib
read_liberty $pdk_ref/sg13g2_io/lib/$io_lib.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $pdk_ref/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
read_liberty flow/views/bondpad_70x70.lib

# ------------------------------------------------------------------------------
# Layout and constraints
# ------------------------------------------------------------------------------

read_db $::env(VIEW_DB)

# The board's driver models stay out of a timing model, which would otherwise
# count the driver into every input arc.
set ::board_drivers [expr {[info exists ::env(VIEW_BOARD_DRIVERS)] ? $::env(VIEW_BOARD_DRIVERS) : 1}]
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc -digits 4 $::env(VIEW_SDC_OUT)
}

if {[info exists ::env(VIEW_LIBERTY)]} {
  read_spef $::env(VIEW_SPEF)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  write_timing_model -library_name nfe_chip_$corner -cell_name nfe_chip $::env(VIEW_LIBERTY)
}
