// ============================================================================
// onfi_cdc.sv  Crossings between the ONFI and core clocks
// ============================================================================

module onfi_cdc
  import nfe_pkg::*;
(
  input  logic                  onfi_clk,
  input  logic                  onfi_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,

  // command FIFO
  input  logic                  cmd_push,
  input  cycle_entry_t          cmd_entry,
  output logic                  cmd_valid,
  output cycle_entry_t          cmd_out,
  input  logic                  cmd_ready,

  // staging FIFOs, core side
  input  logic [1:0]            stage_push,
  input  logic [1:0][63:0]      stage_data,
  input  logic [1:0][3:0]       stage_stream_in,
  output logic [1:0][3:0]       stage_free,

  // staging FIFOs, ONFI side
  output logic [1:0]            stage_valid,
  output logic [1:0][63:0]      stage_word,
  output logic [1:0][3:0]       stage_stream,
  input  logic [1:0]            stage_pop,

  // head registers
  input  logic [1:0]            head_write,
  input  logic [1:0][1:0]       head_index,
  input  logic [1:0][63:0]      head_data,
  output logic [1:0][3:0][63:0] head_word,

  // mirrors
  input  logic [1:0][7:0]       status_in,
  input  logic [39:0]           id_in,
  output logic [1:0][7:0]       status_byte,
  output logic [39:0]           id_bytes,

  // underrun events
  input  logic [1:0]            underrun_pulse,
  output logic [1:0]            underrun_event
);

endmodule
