# ============================================================================
# shift.sdc  Scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock pins at 20 MHz. Setup uncertainty is 3%
# of the period.
set core_period      50.0
set onfi_period      50.0
set host_period      50.0
set core_uncertainty 1.50
set onfi_uncertainty 1.50
set host_uncertainty 1.50

source constraints/clocks.tcl
source constraints/electrical.tcl

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------

# The tester holds test_mode and scan_en high while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

set scan_shifting 1
source constraints/scan_data.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port takes a fifth of the shift period. Scan chain k enters on
# host_in_data[k] and leaves on host_out_data[k], which keep the clocks of
# their functional use.
set dq_input      10.0
set dq_output     10.0
set command_input 10.0
set host_input    10.0
set host_output   10.0

source constraints/onfi.tcl
source constraints/host.tcl
source constraints/async.tcl

# DQS strobes nothing while the chains shift, so it is timed as one more
# data output.
set_output_delay -clock onfi_clk -max $dq_output [get_ports onfi_dqs]
set_output_delay -clock onfi_clk -min 0.0        [get_ports onfi_dqs]

# the driver bounds of onfi.tcl, for DQS with its output delay here
set_max_delay [expr {$drive_on + $command_input + $dq_output}] -fall_from $drive_ports -to [get_ports onfi_dqs]
set_max_delay [expr {$drive_off + $command_input + $dq_output}] -rise_from $drive_ports -to [get_ports onfi_dqs]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Scan-in pins feed the chains of every domain while shifting, so the bounds
# start at registers and those pins keep their setup and hold.
set crossings_from_ports 0

source constraints/crossings.tcl
