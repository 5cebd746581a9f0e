// ============================================================================
// link_inbound_cancel_miter.sv  Inbound link with cancel changed in reset
// ============================================================================

module link_inbound_cancel_miter
  import nfe_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        entry_valid,
  input logic [17:0] entry_data,
  input logic        fill_enable,
  input buf_id_t     fill_target,
  input logic [1:0]  cancel,
  input logic        fill_ready,
  input logic [1:0]  cancel_in_reset
);

  typedef struct packed {
    logic        entry_pop;
    logic        header_valid;
    logic [3:0]  header_type;
    logic [7:0]  header_seq;
    tag_t        header_tag;
    logic        header_fail;
    logic        header_error;
    logic        payload_end;
    logic        payload_good;
    logic        payload_written;
    logic [1:0]  fill_busy;
    logic        fill_valid;
    buf_id_t     fill_buf;
    word_idx_t   fill_word;
    logic [63:0] fill_data;
  } ports_t;

  ports_t     original;
  ports_t     changed;
  logic [1:0] cancel_changed;

  // any cancel value while the link's core-side reset is asserted
  assign cancel_changed = rst_n ? cancel : cancel_in_reset;

  link_inbound u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .entry_pop      (original.entry_pop),
    .header_valid   (original.header_valid),
    .header_type    (original.header_type),
    .header_seq     (original.header_seq),
    .header_tag     (original.header_tag),
    .header_fail    (original.header_fail),
    .header_error   (original.header_error),
    .fill_enable    (fill_enable),
    .fill_target    (fill_target),
    .payload_end    (original.payload_end),
    .payload_good   (original.payload_good),
    .payload_written(original.payload_written),
    .cancel         (cancel),
    .fill_busy      (original.fill_busy),
    .fill_valid     (original.fill_valid),
    .fill_ready     (fill_ready),
    .fill_buf       (original.fill_buf),
    .fill_word      (original.fill_word),
    .fill_data      (original.fill_data)
  );

  link_inbound u_changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .entry_pop      (changed.entry_pop),
    .header_valid   (changed.header_valid),
    .header_type    (changed.header_type),
    .header_seq     (changed.header_seq),
    .header_tag     (changed.header_tag),
    .header_fail    (changed.header_fail),
    .header_error   (changed.header_error),
    .fill_enable    (fill_enable),
    .fill_target    (fill_target),
    .payload_end    (changed.payload_end),
    .payload_good   (changed.payload_good),
    .payload_written(changed.payload_written),
    .cancel         (cancel_changed),
    .fill_busy      (changed.fill_busy),
    .fill_valid     (changed.fill_valid),
    .fill_ready     (fill_ready),
    .fill_buf       (changed.fill_buf),
    .fill_word      (changed.fill_word),
    .fill_data      (changed.fill_data)
  );

  always_comb begin
    assert (original == changed);
  end

endmodule
