// ============================================================================
// lun_engine.sv  NAND command sequencer of one LUN
// ============================================================================

module lun_engine
  import nfe_pkg::*;
#(
  parameter logic LUN = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            onfi_reset,
  input  logic                            scan_en,

  // bus cycles of this target
  input  logic                            cmd_valid,
  input  cycle_entry_t                    cmd_entry,
  output logic                            cmd_ready,

  input  logic                            wp_n,
  input  logic [TIMER_COUNT-1:0][15:0]    timers,

  // program data into the page store
  output logic                            wr_valid,
  input  logic                            wr_ready,
  output buf_id_t                         wr_buf,
  output word_idx_t                       wr_word,
  output logic [7:0]                      wr_be,
  output logic [63:0]                     wr_data,

  // read stream control
  output logic                            rd_start,
  output buf_id_t                         rd_buf,
  output word_idx_t                       rd_word,
  output stream_t                         rd_stream,
  output logic                            rd_source,
  output logic                            rd_stop,
  input  logic                            head_done,

  // link requests
  output logic                            req_valid,
  input  logic                            req_ready,
  output logic [1:0]                      req_type,
  output logic                            req_plane,
  output row_t                            req_row,
  output buf_id_t                         req_buf,
  output logic [1:0]                      req_slot,
  output logic                            cancel,
  input  logic                            cancel_done,
  input  logic                            fill_ok,
  input  logic [1:0]                      fill_slot,
  input  logic                            done,
  input  logic [1:0]                      done_slot,
  input  logic                            done_fail,
  input  logic                            prog_acked,
  input  logic [1:0]                      prog_acked_slot,
  input  logic                            aborted,
  input  logic                            link_up,

  // pins and status
  output logic [7:0]                      status,
  output logic                            busy
);

endmodule
