# ============================================================================
# crossings.tcl  Bounds on paths between the asynchronous clocks
# ============================================================================

set crossings {
  core_clk onfi_clk
  onfi_clk core_clk
  core_clk host_clk
  host_clk core_clk
}

foreach {launch capture} $crossings {
  set bound [expr {min([get_property [get_clocks $launch] period], [get_property [get_clocks $capture] period])}]
  set capture_registers [all_registers -clock $capture]
  if {$crossings_from_ports} {
    set launch_points [get_clocks $launch]
  } else {
    set launch_points [all_registers -clock $launch]
  }

  # Every crossing enters a two-stage synchronizer, or carries FIFO, mirror or
  # head words that the other side holds still while they are read. The
  # shorter period of the two clocks lets a pointer bit or word settle before
  # its next change can be sampled.
  set_max_delay $bound -ignore_clock_latency -from $launch_points -to $capture_registers

  # The two clocks have no fixed phase, so hold between them means nothing.
  set_false_path -hold -from $launch_points -to $capture_registers
}
