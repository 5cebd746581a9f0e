# ==============================================================================
# read_layout.tcl  One layout, a DEF with the kit's LEFs or a database
# ==============================================================================

set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
  puts "no readable DEF in CHECK_DEF"
  exit 1
}

# A database (.odb) carries its own technology and cells
if {[file extension $::env(CHECK_DEF)] eq ".odb"} {
  read_db $::env(CHECK_DEF)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
  read_lef $platform/lef/bondpad_70x70.lef
  read_def $::env(CHECK_DEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
