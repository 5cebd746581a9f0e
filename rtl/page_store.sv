// ============================================================================
// page_store.sv  Page SRAMs, write bus and four-stage read path
// ============================================================================

module page_store
  import nfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // program data from the LUN engines
  input  logic [1:0]            wr_valid,
  output logic [1:0]            wr_ready,
  input  buf_id_t [1:0]         wr_buf,
  input  word_idx_t [1:0]       wr_word,
  input  logic [1:0][7:0]       wr_be,
  input  logic [1:0][63:0]      wr_data,

  // page fills from the link
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  buf_id_t               fill_buf,
  input  word_idx_t             fill_word,
  input  logic [63:0]           fill_data,

  // program data to the link
  input  logic                  prog_start,
  input  buf_id_t               prog_buf,
  output logic                  prog_valid,
  input  logic                  prog_ready,
  output logic [63:0]           prog_data,

  // read streams, one per target
  input  logic [1:0]            rd_start,
  input  buf_id_t [1:0]         rd_buf,
  input  word_idx_t [1:0]       rd_word,
  input  stream_t [1:0]         rd_stream,
  input  logic [1:0]            rd_source,
  input  logic [1:0]            rd_stop,
  output logic [1:0]            head_done,

  // error injectors
  output logic [1:0]            inj_seek,
  output word_idx_t [1:0]       inj_seek_word,
  output word_idx_t [1:0]       inj_query_word,
  input  logic [1:0]            inj_ready,
  output logic [1:0]            inj_issue,
  input  logic [1:0][63:0]      inj_mask,

  // staging and head registers
  output logic [1:0]            stage_push,
  output logic [1:0][63:0]      stage_data,
  output logic [1:0][3:0]       stage_stream,
  input  logic [1:0][3:0]       stage_free,
  output logic [1:0]            head_write,
  output logic [1:0][1:0]       head_index,
  output logic [1:0][63:0]      head_data,

  // memory BIST
  input  bist_ctl_t             bist_ctl,
  output logic [9:0]            bist_fail
);

endmodule
