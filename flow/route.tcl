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

# Decap goes into every row gap that takes one before the wires go in, which
# keeps Metal1 spacing clean. The fill cells close what is narrower than the
# smallest decap, since the placer takes the largest cell that fits first.
filler_placement -prefix FILLER_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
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
