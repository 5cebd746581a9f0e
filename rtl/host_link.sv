// ============================================================================
// host_link.sv  Framed host link with CRC, ACK and replay
// ============================================================================

module host_link
  import nfe_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 chip_rst_n,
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

  // ==========================================================================
  // Host clock: receiver and inbound FIFO
  // ==========================================================================
  // Stop is raised while fewer than 24 of the 32 inbound entries are free, so
  // a frame always starts with room for a page store stall of 20 words.
  localparam int INBOUND_LOG2 = 5;
  localparam int STOP_FREE    = 24;

  logic                  inbound_push;
  logic [17:0]           inbound_write;
  logic                  inbound_full;
  logic [INBOUND_LOG2:0] inbound_free;
  logic                  inbound_valid;
  logic [17:0]           inbound_read;
  logic                  inbound_pop;

  link_receiver u_receiver (
    .host_clk     (host_clk),
    .host_rst_n   (host_rst_n),
    .host_in_data (host_in_data),
    .host_in_valid(host_in_valid),
    .entry_push   (inbound_push),
    .entry_data   (inbound_write),
    .entry_full   (inbound_full)
  );

  assign host_in_stop_next = (inbound_free < (INBOUND_LOG2 + 1)'(STOP_FREE));

  async_fifo #(
    .WIDTH     (18),
    .DEPTH_LOG2(INBOUND_LOG2)
  ) u_inbound_fifo (
    .write_clk  (host_clk),
    .write_rst_n(host_rst_n),
    .test_en    (scan_en),
    .push       (inbound_push),
    .write_data (inbound_write),
    .full       (inbound_full),
    .free       (inbound_free),
    .read_clk   (core_clk),
    .read_rst_n (core_rst_n),
    .pop        (inbound_pop),
    .valid      (inbound_valid),
    .read_data  (inbound_read)
  );

  // ==========================================================================
  // Host clock: outbound FIFOs and transmitter
  // ==========================================================================
  logic        word_push;
  logic [15:0] word_write;
  logic        word_full;
  logic        word_valid;
  logic [15:0] word_read;
  logic        word_pop;
  logic        token_push;
  logic        token_long_write;
  logic        token_full;
  logic        token_valid;
  logic        token_long_read;
  logic        token_pop;

  async_fifo #(
    .WIDTH     (16),
    .DEPTH_LOG2(5)
  ) u_word_fifo (
    .write_clk  (core_clk),
    .write_rst_n(core_rst_n),
    .test_en    (scan_en),
    .push       (word_push),
    .write_data (word_write),
    .full       (word_full),
    .read_clk   (host_clk),
    .read_rst_n (host_rst_n),
    .pop        (word_pop),
    .valid      (word_valid),
    .read_data  (word_read)
  );

  async_fifo #(
    .WIDTH     (1),
    .DEPTH_LOG2(2)
  ) u_token_fifo (
    .write_clk  (core_clk),
    .write_rst_n(core_rst_n),
    .test_en    (scan_en),
    .push       (token_push),
    .write_data (token_long_write),
    .full       (token_full),
    .read_clk   (host_clk),
    .read_rst_n (host_rst_n),
    .pop        (token_pop),
    .valid      (token_valid),
    .read_data  (token_long_read)
  );

  link_transmitter u_transmitter (
    .host_clk      (host_clk),
    .host_rst_n    (host_rst_n),
    .host_out_stop (host_out_stop),
    .host_out_data (host_out_data),
    .host_out_valid(host_out_valid),
    .word_valid    (word_valid),
    .word_data     (word_read),
    .word_pop      (word_pop),
    .token_valid   (token_valid),
    .token_long    (token_long_read),
    .token_pop     (token_pop)
  );

  // ==========================================================================
  // Core clock: inbound decode and fill writes
  // ==========================================================================
  logic       header_valid;
  logic [3:0] header_type;
  logic [7:0] header_seq;
  tag_t       header_tag;
  logic       header_fail;
  logic       header_bad;
  logic       fill_enable;
  buf_id_t    fill_target;
  logic       payload_end;
  logic       payload_good;
  logic       payload_written;
  logic [1:0] fill_busy;

  link_inbound u_inbound (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .entry_valid    (inbound_valid),
    .entry_data     (inbound_read),
    .entry_pop      (inbound_pop),
    .header_valid   (header_valid),
    .header_type    (header_type),
    .header_seq     (header_seq),
    .header_tag     (header_tag),
    .header_fail    (header_fail),
    .header_error   (header_bad),
    .fill_enable    (fill_enable),
    .fill_target    (fill_target),
    .payload_end    (payload_end),
    .payload_good   (payload_good),
    .payload_written(payload_written),
    .cancel         (cancel),
    .fill_busy      (fill_busy),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_buf       (fill_buf),
    .fill_word      (fill_word),
    .fill_data      (fill_data)
  );

  // ==========================================================================
  // Core clock: sequencing, window and tags
  // ==========================================================================
  logic       frame_start;
  logic [3:0] frame_type;
  logic [7:0] frame_seq;
  tag_t       frame_tag;
  logic       frame_plane;
  row_t       frame_row;
  buf_id_t    frame_buf;
  logic       frame_idle;

  link_protocol u_protocol (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .chip_rst_n     (chip_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_type       (req_type),
    .req_plane      (req_plane),
    .req_row        (req_row),
    .req_buf        (req_buf),
    .req_slot       (req_slot),
    .cancel         (cancel),
    .cancel_done    (cancel_done),
    .fill_ok        (fill_ok),
    .fill_slot      (fill_slot),
    .done           (done),
    .done_slot      (done_slot),
    .done_fail      (done_fail),
    .prog_acked     (prog_acked),
    .prog_acked_slot(prog_acked_slot),
    .aborted        (aborted),
    .link_up        (link_up),
    .header_valid   (header_valid),
    .header_type    (header_type),
    .header_seq     (header_seq),
    .header_tag     (header_tag),
    .header_fail    (header_fail),
    .header_bad     (header_bad),
    .fill_enable    (fill_enable),
    .fill_target    (fill_target),
    .payload_end    (payload_end),
    .payload_good   (payload_good),
    .payload_written(payload_written),
    .fill_busy      (fill_busy),
    .frame_start    (frame_start),
    .frame_type     (frame_type),
    .frame_seq      (frame_seq),
    .frame_tag      (frame_tag),
    .frame_plane    (frame_plane),
    .frame_row      (frame_row),
    .frame_buf      (frame_buf),
    .frame_idle     (frame_idle),
    .link_timeout   (link_timeout),
    .header_error   (header_error),
    .payload_error  (payload_error)
  );

  // ==========================================================================
  // Core clock: outbound frames
  // ==========================================================================
  link_framer u_framer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .frame_start(frame_start),
    .frame_type (frame_type),
    .frame_seq  (frame_seq),
    .frame_tag  (frame_tag),
    .frame_plane(frame_plane),
    .frame_row  (frame_row),
    .frame_buf  (frame_buf),
    .frame_idle (frame_idle),
    .word_push  (word_push),
    .word_data  (word_write),
    .word_full  (word_full),
    .token_push (token_push),
    .token_long (token_long_write),
    .token_full (token_full),
    .prog_start (prog_start),
    .prog_buf   (prog_buf),
    .prog_valid (prog_valid),
    .prog_ready (prog_ready),
    .prog_data  (prog_data)
  );

endmodule
