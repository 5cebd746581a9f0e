# ============================================================================
# capture.sdc  Scan capture mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives all three clock pins at 20 MHz, as in shift. A capture
# cycle pulses the clock pin of one domain alone, while the other two stay
# low, so a path between domains never launches and captures in one cycle.
# The pattern bench asserts this for every capture cycle of the pattern file.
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

# test_mode stays high and scan_en low for the capture cycles. The tester
# moves scan_en one whole cycle without a clock pulse ahead of each capture
# and each unload.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

set scan_shifting 0
source constraints/scan_data.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Every port takes a fifth of the period, as in shift. Inputs change 5 ns
# after the rising edge and outputs are strobed 45 ns after it.
set dq_input      10.0
set dq_output     10.0
set command_input 10.0
set host_input    10.0
set host_output   10.0

source constraints/onfi.tcl
source constraints/host.tcl
source constraints/async.tcl

# DQS strobes nothing in test mode, so it is timed as one more data output.
set_output_delay -clock onfi_clk -max $dq_output [get_ports onfi_dqs]
set_output_delay -clock onfi_clk -min 0.0        [get_ports onfi_dqs]

# the driver bounds of onfi.tcl, for DQS with its output delay here
set_max_delay [expr {$drive_on + $command_input + $dq_output}] -fall_from $drive_ports -to [get_ports onfi_dqs]
set_max_delay [expr {$drive_off + $command_input + $dq_output}] -rise_from $drive_ports -to [get_ports onfi_dqs]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# scan_en holds every scan data pin off, so the bounds take in paths from
# ports too, as in functional mode. Hold between domains is cut, because no
# capture cycle pulses two of them.
set crossings_from_ports 1

source constraints/crossings.tcl
