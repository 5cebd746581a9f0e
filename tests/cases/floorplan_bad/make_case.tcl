# ==============================================================================
# make_case.tcl  Faulty placed chip for the floorplan check
# ==============================================================================

set case_dir [file dirname [info script]]
set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk_ref/sg13g2_io/lef/sg13g2_io.lef
read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $pdk_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $pdk_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

# ------------------------------------------------------------------------------
# Netlist: one macro, one pad, one flop and one spare cell
# ------------------------------------------------------------------------------

set netlist /tmp/floorplan_bad_case.v
set file [open $netlist w]
puts $file {module nfe_chip ();
  RM_IHPSG13_1P_512x64_c2_bm_bist \u_core.u_page_store.g_bank[0].u_sram.u_macro  ();
  sg13g2_IOPadIn u_pad_onfi_clk ();
  sg13g2_sdfrbpq_1 u_flop ();
  sg13g2_inv_1 u_spare ();
endmodule}
close $file
read_verilog $netlist
link_design nfe_chip

initialize_floorplan -die_area {0 0 2601 2601} -core_area {381.12 378.00 2219.52 2218.86} -site CoreSite

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc place_at {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Macro turned R90
place_at {u_core.u_page_store.g_bank\[0\].u_sram.u_macro} 800.0 400.0 R90

# ONFI clock pad on the north side
place_at u_pad_onfi_clk 1200.0 2281.0 MX

# Spare cell inside the keep-out at the core's northwest corner
place_at u_spare 420.0 2150.0 R0

# Flop on no scan chain
place_at u_flop 1500.0 1500.0 R0

write_def /tmp/floorplan_bad_case.def
set banner "# [string repeat = 78]"
set source [open /tmp/floorplan_bad_case.def]
set def [open $case_dir/placed.def w]
puts $def $banner
puts $def "# placed.def  Faulty placed chip for the floorplan check"
puts $def $banner
puts -nonewline $def [read $source]
close $source
close $def

# ------------------------------------------------------------------------------
# Settings: signals up to TopMetal1 and a core sized for 40 %
# ------------------------------------------------------------------------------

set settings [open $case_dir/placed.settings w]
puts $settings $banner
puts $settings "# placed.settings  Flow settings of the faulty placed chip"
puts $settings $banner
puts $settings "signal_layers      Metal1 TopMetal1"
puts $settings "start_util_pct     40.00"
puts $settings "target_util_pct    52.00"
close $settings
