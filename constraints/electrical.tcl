# ============================================================================
# electrical.tcl  Board drive and load, on-chip variation
# ============================================================================

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

# A timing view of the chip is written with board_drivers at 0, so that no arc
# of it carries the board's driver.
if {![info exists ::board_drivers] || $::board_drivers} { set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs] }
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
