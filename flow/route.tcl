# ==============================================================================
# route.tcl  Global route, repair, antennas, decap and detailed route
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Layers and capacity
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] routing_layers.tcl]

# ==============================================================================
# Global route and repair
# ==============================================================================

global_route -allow_congestion -verbose \
  -congestion_report_file $pnr_dir/5_route_congestion.rpt

estimate_parasitics -global_routing
repair_design_all_modes
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.10

# ------------------------------------------------------------------------------
# Downsizing
# ------------------------------------------------------------------------------

# Cells with setup slack beyond the margin take smaller sizes here, ahead of
# the antennas and the detailed route, since a smaller receiver raises the
# antenna ratio of every net that ends on it. The registers on the port
# branches and the spare groups are held for the call, and the DDR output
# muxes and the clock network are held already.
set downsize_margin 0.10
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set on_port_branch 0
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set on_port_branch [regexp {^(onfi_port|host_stop|ddr_select)} [[$clock_pin getNet] getName]]
  }
  if {$on_port_branch || [string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
report_design_area
repair_timing -recover_power 100 -setup_margin $downsize_margin
report_design_area
foreach inst $held {
  $inst setDoNotTouch 0
}
puts "downsizing: [llength $held] cells held"

# The clock tree and the repairs have added cells since the spare groups were
# laid, a root buffer far from the logic among them, so groups are added
# where those stand out of reach.
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas

# ==============================================================================
# Decap, then detailed route
# ==============================================================================

# Decap and fill go in before the wires, which keeps Metal1 spacing clean.
place_decap_and_fill ""
global_connect

detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    Metal5 \
  -output_drc           $pnr_dir/5_route_drc.rpt \
  -droute_time_limit    3600 \
  -verbose              1

check_supply_pins

# ==============================================================================
# Reports and results
# ==============================================================================

check_antennas
report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db      $pnr_dir/5_route.odb
write_def     $pnr_dir/5_route.def
