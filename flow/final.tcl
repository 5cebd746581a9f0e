# ==============================================================================
# final.tcl  Final checks and views of the routed chip
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set routed [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$pnr_dir/5_route.odb"}]
read_db $routed
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check_placement -verbose
global_connect
check_supply_pins
check_power_grid -net VDD -error_file $pnr_dir/6_final_vdd.rpt
check_power_grid -net VSS -error_file $pnr_dir/6_final_vss.rpt
check_antennas
drt::check_drc -output_file $pnr_dir/6_final_drc.rpt

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db      $pnr_dir/6_final.odb
write_def     $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v

# ------------------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------------------

read_extracted_parasitics $pnr_dir/6_final.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $pnr_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $pnr_dir/6_final_hold.rpt
report_design_area

