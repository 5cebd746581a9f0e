# ============================================================================
# scan_data.tcl  Data checks of the pin that scan_en leaves unused
# ============================================================================

# A scan flop captures SCD while SCE is high and D while it is low, but the
# kit checks both pins against CLK whatever SCE holds, so case analysis on
# scan_en cannot remove the check of the unused pin. scan_en holds SCE at one
# value in every mode, so that pin's checks are disabled: SCD where the mode
# holds scan_en low, D in shift mode. The equivalence check proves the chip
# with scan_en at 0 equal to the RTL, which has no scan path, and the scan
# shift simulation loads and unloads every flop through SCD alone.
set unused_data_pin [expr {$scan_shifting ? "D" : "SCD"}]

# scan_en holds the scan flops away from this pin in the mode
set_disable_timing -from CLK -to $unused_data_pin [get_cells -of_objects [get_pins -hierarchical */SCD]]
