// ============================================================================
// spi_regs.sv  SPI slave and control registers
// ============================================================================

module spi_regs
  import nfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // pins, asynchronous
  input  logic                         spi_sclk,
  input  logic                         spi_cs_n,
  input  logic                         spi_mosi,
  output logic                         spi_miso,

  // control
  output logic                         onfi_soft_reset,
  output logic                         link_soft_reset,
  output logic [1:0]                   inject_enable,
  output logic [TIMER_COUNT-1:0][15:0] timers,
  output logic [39:0]                  id_bytes,
  output logic [15:0]                  link_timeout,

  // position list loading
  output logic [1:0]                   load_start,
  output logic [1:0]                   load_valid,
  output logic [1:0][15:0]             load_position,
  input  logic [1:0]                   list_loaded,
  input  logic [1:0]                   list_rejected,

  // events and status
  input  logic [1:0]                   underrun_event,
  input  logic                         link_up,
  input  logic                         header_error,
  input  logic                         payload_error
);

endmodule
