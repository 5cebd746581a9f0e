# ==============================================================================
# congestion.tcl  Global route of the placed design for congestion
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/3_place.odb
read_constraints $::env(SDC)

# ------------------------------------------------------------------------------
# Layers and capacity
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal1 0.80
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ------------------------------------------------------------------------------
# Route and report
# ------------------------------------------------------------------------------

global_route -allow_congestion -verbose \
  -congestion_report_file $pnr_dir/3_place_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
