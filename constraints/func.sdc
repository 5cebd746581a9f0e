# ============================================================================
# func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Setup uncertainty is 3% of each period.
set core_period      8.333
set onfi_period     20.0
set host_period     10.0
set core_uncertainty 0.25
set onfi_uncertainty 0.60
set host_uncertainty 0.30

source constraints/clocks.tcl
source constraints/electrical.tcl

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# The board ties the three mode pins low for functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

set scan_shifting 0
source constraints/scan_data.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set dq_input      4.5
set dq_output     4.0
set command_input 9.0
set host_input    4.0
set host_output   4.5

source constraints/onfi.tcl
source constraints/dqs.tcl
source constraints/host.tcl
source constraints/async.tcl

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Scan-in pins reach the chains of other domains only through scan data pins,
# which scan_en holds off here, so the bounds take in paths from ports too.
set crossings_from_ports 1

source constraints/crossings.tcl
