// ============================================================================
// onfi_frontend.sv  NV-DDR bus decoder, data in and data out
// ============================================================================

module onfi_frontend
  import nfe_pkg::*;
(
  input  logic                  onfi_clk,
  input  logic                  onfi_rst_n,
  input  logic                  scan_en,

  // pins
  input  logic [7:0]            dq_in,
  input  logic                  wr_n,
  input  logic                  ale,
  input  logic                  cle,
  input  logic [1:0]            ce_n,
  output logic [8:0]            rise_out,
  output logic [8:0]            fall_out,
  output logic                  dq_oe,
  output logic                  dqs_oe,

  // command, address and data-in cycles
  output logic                  cmd_push,
  output cycle_entry_t          cmd_entry,

  // staging FIFOs, read side
  input  logic [1:0]            stage_valid,
  input  logic [1:0][63:0]      stage_word,
  input  logic [1:0][3:0]       stage_stream,
  output logic [1:0]            stage_pop,

  // head registers, static while read
  input  logic [1:0][3:0][63:0] head_word,

  // mirrors
  input  logic [1:0][7:0]       status_byte,
  input  logic [39:0]           id_bytes,

  output logic [1:0]            underrun_pulse
);

endmodule
