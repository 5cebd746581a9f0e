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
  if {$crossings_from_ports} {
    set launch_points [get_clocks $launch]
  } else {
    set launch_points [all_registers -clock $launch]
  }

  # With scan_en held low no scan data pin captures, and a bound to the whole
  # register would still time a scan-in pin into the first flop of another
  # domain's chain. The bounds then end at the other data pins.
  if {$crossings_from_ports} {
    set capture_points {}
    foreach pin [all_registers -clock $capture -data_pins] {
      if {[get_property $pin lib_pin_name] ne "SCD"} {
        lappend capture_points $pin
      }
    }
  } else {
    set capture_points [all_registers -clock $capture]
  }

  # Every crossing enters a two-stage synchronizer, or carries FIFO, mirror or
  # head words that the other side holds still while they are read. The
  # shorter period of the two clocks lets a pointer bit or word settle before
  # its next change can be sampled.
  set_max_delay $bound -ignore_clock_latency -from $launch_points -to $capture_points

  # The two clocks have no fixed phase, so hold between them means nothing.
  set_false_path -hold -from $launch_points -to $capture_points
}

# ----------------------------------------------------------------------------
# Sampled copies
# ----------------------------------------------------------------------------

# A copy's register changes at most once in 25 ns and CLK samples it every
# 20 ns, so no two neighbouring samples can both catch a change only while
# its bits reach their first stages within 5 ns of one another. The bound
# keeps that spread under 3 ns.
set_max_delay 3.0 -ignore_clock_latency \
  -from [get_cells u_core.u_onfi_cdc.u_*_mirror.published*] \
  -to   [get_cells u_core.u_onfi_cdc.u_*_mirror.g_sync*.u_sync.stage1*]
