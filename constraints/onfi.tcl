# ============================================================================
# onfi.tcl  ONFI port budgets and DDR output muxes
# ============================================================================

# Budgets count from the CLK edge at its pin, which is how the controller sees
# them, so no reference pin is given.

# ----------------------------------------------------------------------------
# Board model of the data lines
# ----------------------------------------------------------------------------

# A data line runs point to point to the controller, which drives it and loads
# it on the one net. The strongest driver model drives 2 pF with the pad's own
# capacitance inside its limit, so these pins take it in place of the board
# model of the other pins.
set data_line_ports [get_ports onfi_dq*]

if {![info exists ::board_drivers] || $::board_drivers} { set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports onfi_dq[*]] }
set_load 2.0 $data_line_ports

# ----------------------------------------------------------------------------
# DQ, both CLK edges
# ----------------------------------------------------------------------------

set data_ports [get_ports onfi_dq[*]]

set_input_delay  -clock onfi_clk -max $dq_input  $data_ports
set_input_delay  -clock onfi_clk -min 0.0        $data_ports
set_input_delay  -clock onfi_clk -max $dq_input  $data_ports -clock_fall -add_delay
set_input_delay  -clock onfi_clk -min 0.0        $data_ports -clock_fall -add_delay

set_output_delay -clock onfi_clk -max $dq_output $data_ports
set_output_delay -clock onfi_clk -min 0.0        $data_ports
set_output_delay -clock onfi_clk -max $dq_output $data_ports -clock_fall -add_delay
set_output_delay -clock onfi_clk -min 0.0        $data_ports -clock_fall -add_delay

# ----------------------------------------------------------------------------
# Command and address pins, rising CLK
# ----------------------------------------------------------------------------

set command_ports [get_ports {onfi_ale onfi_cle onfi_wr_n onfi_ce_n[*]}]

set_input_delay -clock onfi_clk -max $command_input $command_ports
set_input_delay -clock onfi_clk -min 0.0            $command_ports

# ----------------------------------------------------------------------------
# DDR output muxes
# ----------------------------------------------------------------------------

# The muxes pass A0 while CLK is low and A1 while it is high. A0 is loaded on
# the rising edge and A1 on the falling edge, so a byte reaches the pin through
# the select at the next edge. Its check against that nearer edge is cut; the
# check against the edge after it, which closes the byte's window, stays. The
# formal proof ddr_mux_a0_stable and ddr_mux_a1_stable shows on the RTL that
# each data pin changes only while the select passes the other one or the pad
# driver is off. The netlist check of the DDR muxes finds all nine instances
# with their pins on the proved registers and the clock pad in both netlists.
set_false_path -setup -through [get_pins u_ddr_out.u_ddr_*/A0] -fall_to [get_clocks onfi_clk]
set_false_path -setup -through [get_pins u_ddr_out.u_ddr_*/A1] -rise_to [get_clocks onfi_clk]

# ----------------------------------------------------------------------------
# DQ and DQS drivers
# ----------------------------------------------------------------------------

set drive_on      18.0
set drive_off     20.0
set drive_ports   [get_ports {onfi_wr_n onfi_ce_n[*]}]

# The drivers follow W/R# and CE# through gates. A bound from one port to
# another counts both ports' delays, so each adds the command pins' input
# delay and DQ's output delay to tDQSD (on) or tDQSHZ (off) at the pins.
set_max_delay [expr {$drive_on + $command_input + $dq_output}] -fall_from $drive_ports -to $data_ports
set_max_delay [expr {$drive_off + $command_input + $dq_output}] -rise_from $drive_ports -to $data_ports

# The enable's register changes only as the ONFI reset is released, while
# the drivers are off, so it gets one CLK period in place of the data
# window. The bench assertion dq_enables_agree holds the drivers together.
set_max_delay $onfi_period -through [get_pins u_pad_onfi_dq_*/c2p_en] -to $data_ports
