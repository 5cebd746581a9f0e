# ============================================================================
# dqs.tcl  Forwarded DQS and the DQ to DQS skew
# ============================================================================

# ----------------------------------------------------------------------------
# Strobe
# ----------------------------------------------------------------------------

# DQS leaves through the same kind of mux and pad as DQ, selected by the same
# CLK branch, and is the controller's reference for DQ at the pins. As a clock
# source the pin takes no port budget of its own. Its latency is the pad and
# mux path, so the window means something only with propagated clocks.
create_generated_clock -name onfi_dqs -combinational -divide_by 1 \
  -source [get_ports onfi_clk] [get_ports onfi_dqs]

set_clock_uncertainty -setup $onfi_uncertainty [get_clocks onfi_dqs]
set_clock_uncertainty -hold  0.05              [get_clocks onfi_dqs]

# The DQS pin is the strobe's clock source, which ends no data path, so its
# driver bounds end at the pad's own output and add only the command pins'
# input delay to tDQSD and tDQSHZ.
set_max_delay [expr {$drive_on + $command_input}] -fall_from $drive_ports -to [get_pins u_pad_onfi_dqs/pad]
set_max_delay [expr {$drive_off + $command_input}] -rise_from $drive_ports -to [get_pins u_pad_onfi_dqs/pad]

# ----------------------------------------------------------------------------
# Skew window
# ----------------------------------------------------------------------------

# DQ changes within dqs_skew of the DQS edge that the same CLK edge makes. The
# window holds the output pad's rise and fall difference (0.47 ns at the slow
# corner), the derates on two 5 ns paths that share no buffer credit (0.5 ns)
# and the setup uncertainty (0.6 ns), with room for the layout's wires.
set dqs_skew 2.0
set dq_ports [get_ports onfi_dq[*]]

set_output_delay -clock onfi_dqs -max -$dqs_skew $dq_ports -add_delay
set_output_delay -clock onfi_dqs -min  $dqs_skew $dq_ports -add_delay
set_output_delay -clock onfi_dqs -max -$dqs_skew $dq_ports -clock_fall -add_delay
set_output_delay -clock onfi_dqs -min  $dqs_skew $dq_ports -clock_fall -add_delay

# ----------------------------------------------------------------------------
# Exceptions of the skew check
# ----------------------------------------------------------------------------

# DQ and DQS move on the same CLK edge, so setup is checked at the launching
# edge itself and hold with it. The bench assertions dq_moves_with_dqs and
# dqs_moves_with_clk hold that at the pins.
set_multicycle_path  0 -setup -from [get_clocks onfi_clk] -to [get_clocks onfi_dqs]
set_multicycle_path -1 -hold  -from [get_clocks onfi_clk] -to [get_clocks onfi_dqs]

# A DQ change on one CLK edge is framed by the DQS edge of that CLK edge alone,
# never by the opposite one, as dq_moves_with_dqs asserts in the bench.
set_false_path -rise_from [get_clocks onfi_clk] -fall_to [get_clocks onfi_dqs]
set_false_path -fall_from [get_clocks onfi_clk] -rise_to [get_clocks onfi_dqs]

# The mux data pins and the pad enables set DQ before the select moves it, so
# only the path through the select is held to the strobe. Their own budgets
# against CLK stay. The formal proof ddr_mux_a0_stable and ddr_mux_a1_stable
# and the bench assertion dq_enable_turn_on hold the order.
set_false_path -through [get_pins {u_ddr_out.u_ddr_dq_*/A0 u_ddr_out.u_ddr_dq_*/A1}] \
  -to [get_clocks onfi_dqs]
set_false_path -through [get_pins u_pad_onfi_dq_*/c2p_en] -to [get_clocks onfi_dqs]
