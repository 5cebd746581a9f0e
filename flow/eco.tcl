# ==============================================================================
# eco.tcl  Repair on the routed database with extracted wires
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

read_db $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] routing_layers.tcl]

# ==============================================================================
# Timing on extracted wires
# ==============================================================================

# The routed stages repaired on estimates. What still misses with the
# extracted wires is repaired here, and only the nets that the repair
# touches are routed again.
read_extracted_parasitics $pnr_dir/7_1_eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ==============================================================================
# Repair in place
# ==============================================================================

eco_open

# Sign-off's extraction read the worst nets up to 7 % above this one at the
# same corner scaling (run 7), so capacitance and slew are repaired with 10 %
# to spare.
repair_design_all_modes -cap_margin 10 -slew_margin 10

# The routed tree read 232 ps at one leaf buffer's input at the slow corner
# (first trial of this ECO), against the 230 ps clock-path limit, 350 um
# from its sg13g2_buf_16, so the tree is mended once more on the extracted
# wires, aiming 15 % under the limit.
size_clock_drivers [expr {0.85 * $clock_slew_limit}] {} 1
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.05

eco_close 7_1_eco ECO_

# ==============================================================================
# Views and timing
# ==============================================================================

# Written ahead of extraction, which drops the router's patches.
write_db $pnr_dir/7_1_eco.odb

read_extracted_parasitics $pnr_dir/7_1_eco.spef
report_clock_properties
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
