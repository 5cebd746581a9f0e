// ============================================================================
// host_link.sv  Framed host link with CRC, ACK and replay
// ============================================================================

module host_link
  import nfe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 host_clk,
  input  logic                 host_rst_n,
  input  logic                 scan_en,

  // pins, host clock
  input  logic [15:0]          host_in_data,
  input  logic                 host_in_valid,
  input  logic                 host_out_stop,
  output logic [15:0]          host_out_data,
  output logic                 host_out_valid,
  output logic                 host_in_stop_next,

  // requests of the two LUN engines
  input  logic [1:0]           req_valid,
  output logic [1:0]           req_ready,
  input  logic [1:0][1:0]      req_type,
  input  logic [1:0]           req_plane,
  input  row_t [1:0]           req_row,
  input  buf_id_t [1:0]        req_buf,
  input  logic [1:0][1:0]      req_slot,
  input  logic [1:0]           cancel,
  output logic [1:0]           cancel_done,
  output logic [1:0]           fill_ok,
  output logic [1:0][1:0]      fill_slot,
  output logic [1:0]           done,
  output logic [1:0][1:0]      done_slot,
  output logic [1:0]           done_fail,
  output logic [1:0]           prog_acked,
  output logic [1:0][1:0]      prog_acked_slot,
  output logic [1:0]           aborted,
  output logic                 link_up,

  // page store
  output logic                 fill_valid,
  input  logic                 fill_ready,
  output buf_id_t              fill_buf,
  output word_idx_t            fill_word,
  output logic [63:0]          fill_data,
  output logic                 prog_start,
  output buf_id_t              prog_buf,
  input  logic                 prog_valid,
  output logic                 prog_ready,
  input  logic [63:0]          prog_data,

  // registers
  input  logic [15:0]          link_timeout,
  output logic                 header_error,
  output logic                 payload_error
);

endmodule
