# ==============================================================================
# congestion.tcl  Global route of the placed design for congestion
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/3_place.odb
read_constraints $::env(SDC)

# ------------------------------------------------------------------------------
# Layers and capacity
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] routing_layers.tcl]

# ------------------------------------------------------------------------------
# Route and report
# ------------------------------------------------------------------------------

global_route -allow_congestion -verbose \
  -congestion_report_file $pnr_dir/3_place_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
