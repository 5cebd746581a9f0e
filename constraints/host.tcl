# ============================================================================
# host.tcl  Host link port budgets
# ============================================================================

# Budgets count from the host clock edge at its pin, so no reference pin is
# given.

# ----------------------------------------------------------------------------
# Inbound words and outbound stop, sampled on rising host_in_clk
# ----------------------------------------------------------------------------

set inbound_ports [get_ports {host_in_data[*] host_in_valid host_out_stop}]

set_input_delay -clock host_clk -max $host_input $inbound_ports
set_input_delay -clock host_clk -min 0.0         $inbound_ports

# ----------------------------------------------------------------------------
# Inbound stop, launched by the flop beside its pad
# ----------------------------------------------------------------------------

set_output_delay -clock host_clk -max $host_output [get_ports host_in_stop]
set_output_delay -clock host_clk -min 0.0          [get_ports host_in_stop]

# ----------------------------------------------------------------------------
# Outbound words, against the forwarded clock
# ----------------------------------------------------------------------------

set outbound_ports [get_ports {host_out_data[*] host_out_valid}]

set_output_delay -clock host_out_clk -max $host_output $outbound_ports
set_output_delay -clock host_out_clk -min 0.0          $outbound_ports
