// ============================================================================
// link_protocol_cancel_miter.sv  Link protocol with cancel changed in reset
// ============================================================================

module link_protocol_cancel_miter
  import nfe_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            chip_rst_n,
  input logic            scan_en,
  input logic [1:0]      req_valid,
  input logic [1:0][1:0] req_type,
  input logic [1:0]      req_plane,
  input row_t [1:0]      req_row,
  input buf_id_t [1:0]   req_buf,
  input logic [1:0][1:0] req_slot,
  input logic [1:0]      cancel,
  input logic            header_valid,
  input logic [3:0]      header_type,
  input logic [7:0]      header_seq,
  input tag_t            header_tag,
  input logic            header_fail,
  input logic            header_bad,
  input logic            payload_end,
  input logic            payload_good,
  input logic            payload_written,
  input logic [1:0]      fill_busy,
  input logic            frame_idle,
  input logic [15:0]     link_timeout,
  input logic [1:0]      cancel_in_reset
);

  typedef struct packed {
    logic [1:0]      req_ready;
    logic [1:0]      cancel_done;
    logic [1:0]      fill_ok;
    logic [1:0][1:0] fill_slot;
    logic [1:0]      done;
    logic [1:0][1:0] done_slot;
    logic [1:0]      done_fail;
    logic [1:0]      prog_acked;
    logic [1:0][1:0] prog_acked_slot;
    logic [1:0]      aborted;
    logic            link_up;
    logic            fill_enable;
    buf_id_t         fill_target;
    logic            frame_start;
    logic [3:0]      frame_type;
    logic [7:0]      frame_seq;
    tag_t            frame_tag;
    logic            frame_plane;
    row_t            frame_row;
    buf_id_t         frame_buf;
    logic            header_error;
    logic            payload_error;
  } ports_t;

  ports_t     original;
  ports_t     changed;
  logic [1:0] cancel_changed;

  // any cancel value while the link's core-side reset is asserted
  assign cancel_changed = rst_n ? cancel : cancel_in_reset;

  link_protocol u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .chip_rst_n     (chip_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (original.req_ready),
    .req_type       (req_type),
    .req_plane      (req_plane),
    .req_row        (req_row),
    .req_buf        (req_buf),
    .req_slot       (req_slot),
    .cancel         (cancel),
    .cancel_done    (original.cancel_done),
    .fill_ok        (original.fill_ok),
    .fill_slot      (original.fill_slot),
    .done           (original.done),
    .done_slot      (original.done_slot),
    .done_fail      (original.done_fail),
    .prog_acked     (original.prog_acked),
    .prog_acked_slot(original.prog_acked_slot),
    .aborted        (original.aborted),
    .link_up        (original.link_up),
    .header_valid   (header_valid),
    .header_type    (header_type),
    .header_seq     (header_seq),
    .header_tag     (header_tag),
    .header_fail    (header_fail),
    .header_bad     (header_bad),
    .fill_enable    (original.fill_enable),
    .fill_target    (original.fill_target),
    .payload_end    (payload_end),
    .payload_good   (payload_good),
    .payload_written(payload_written),
    .fill_busy      (fill_busy),
    .frame_start    (original.frame_start),
    .frame_type     (original.frame_type),
    .frame_seq      (original.frame_seq),
    .frame_tag      (original.frame_tag),
    .frame_plane    (original.frame_plane),
    .frame_row      (original.frame_row),
    .frame_buf      (original.frame_buf),
    .frame_idle     (frame_idle),
    .link_timeout   (link_timeout),
    .header_error   (original.header_error),
    .payload_error  (original.payload_error)
  );

  link_protocol u_changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .chip_rst_n     (chip_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (changed.req_ready),
    .req_type       (req_type),
    .req_plane      (req_plane),
    .req_row        (req_row),
    .req_buf        (req_buf),
    .req_slot       (req_slot),
    .cancel         (cancel_changed),
    .cancel_done    (changed.cancel_done),
    .fill_ok        (changed.fill_ok),
    .fill_slot      (changed.fill_slot),
    .done           (changed.done),
    .done_slot      (changed.done_slot),
    .done_fail      (changed.done_fail),
    .prog_acked     (changed.prog_acked),
    .prog_acked_slot(changed.prog_acked_slot),
    .aborted        (changed.aborted),
    .link_up        (changed.link_up),
    .header_valid   (header_valid),
    .header_type    (header_type),
    .header_seq     (header_seq),
    .header_tag     (header_tag),
    .header_fail    (header_fail),
    .header_bad     (header_bad),
    .fill_enable    (changed.fill_enable),
    .fill_target    (changed.fill_target),
    .payload_end    (payload_end),
    .payload_good   (payload_good),
    .payload_written(payload_written),
    .fill_busy      (fill_busy),
    .frame_start    (changed.frame_start),
    .frame_type     (changed.frame_type),
    .frame_seq      (changed.frame_seq),
    .frame_tag      (changed.frame_tag),
    .frame_plane    (changed.frame_plane),
    .frame_row      (changed.frame_row),
    .frame_buf      (changed.frame_buf),
    .frame_idle     (frame_idle),
    .link_timeout   (link_timeout),
    .header_error   (changed.header_error),
    .payload_error  (changed.payload_error)
  );

  always_comb begin
    assert (original == changed);
  end

endmodule
