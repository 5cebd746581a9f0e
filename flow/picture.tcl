# ==============================================================================
# picture.tcl  Layout picture of a stage from its DEF
# ==============================================================================

set pdk_ref  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $pdk_ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $platform/lef/bondpad_70x70.lef
read_def $::env(LAYOUT_DEF)

# Placement regions serve global placement alone and are gone from the DEF,
# so they are drawn again from the list that placement keeps.
if {[info exists ::env(LAYOUT_REGIONS)] && [file readable $::env(LAYOUT_REGIONS)]} {
  set block [ord::get_db_block]
  set regions [open $::env(LAYOUT_REGIONS)]
  while {[gets $regions line] >= 0} {
    lassign $line name x0 y0 x1 y1
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
      set region [odb::dbRegion_create $block $name]
    }
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  close $regions
}

# Supply nets would hide the cells, so only the grid's outline shows.
save_image -width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 1000}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Regions true} \
  $::env(LAYOUT_PNG)
