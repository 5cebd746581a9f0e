# ============================================================================
# async.tcl  Ports with no clock at the board
# ============================================================================

# ----------------------------------------------------------------------------
# SPI
# ----------------------------------------------------------------------------

set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]

# SPI pins are oversampled in core_clk, so they must reach their first stages
# within one core period of each other to keep their order. The master's clock
# has no phase to core_clk, so hold is cut.
set_max_delay $core_period -ignore_clock_latency -from $spi_inputs
set_false_path -hold -from $spi_inputs

# spi_miso changes after a falling sclk seen in core_clk and is read by the
# master half an SPI clock later, so one core period bounds the pad path.
set_max_delay $core_period -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Reset and write protect
# ----------------------------------------------------------------------------

set level_inputs [get_ports {rst_n onfi_wp_n}]

# rst_n asserts at once and is released through the reset synchronizers, and
# WP# is a level through a two-stage synchronizer. Neither has a board clock.
set_max_delay $core_period -ignore_clock_latency -from $level_inputs
set_false_path -hold -from $level_inputs

# ----------------------------------------------------------------------------
# Status levels
# ----------------------------------------------------------------------------

set level_outputs [get_ports {onfi_rb_n[*] bist_done bist_fail}]

# R/B# and the BIST flags are levels that the board polls without a clock,
# far slower than core_clk.
set_max_delay $core_period -ignore_clock_latency -to $level_outputs
set_false_path -hold -to $level_outputs
