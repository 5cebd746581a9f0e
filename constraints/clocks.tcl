# ============================================================================
# clocks.tcl  Clock sources, forwarded host clock and uncertainty
# ============================================================================

# ----------------------------------------------------------------------------
# Source clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name onfi_clk -period $onfi_period [get_ports onfi_clk]
create_clock -name host_clk -period $host_period [get_ports host_in_clk]

# ----------------------------------------------------------------------------
# Forwarded host clock
# ----------------------------------------------------------------------------

# The outbound pad takes host_clk straight from the inbound clock pad, so the
# outbound words are timed against this clock at its own pin.
create_generated_clock -name host_out_clk -combinational -divide_by 1 \
  -source [get_ports host_in_clk] [get_ports host_out_clk]

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup $core_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup $onfi_uncertainty [get_clocks onfi_clk]
set_clock_uncertainty -setup $host_uncertainty [get_clocks {host_clk host_out_clk}]
set_clock_uncertainty -hold  0.05              [get_clocks {core_clk onfi_clk host_clk host_out_clk}]

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------

# Every pin of a clock network, from the core side of its pad on, stays
# within 0.23 ns at every corner. The value is derived in the design
# specification from the cells' tables and the skew budget.
set clock_slew_limit 0.23

set_max_transition -clock_path $clock_slew_limit [get_clocks {core_clk onfi_clk host_clk}]
