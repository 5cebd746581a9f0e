// ============================================================================
// hold_cdc_miter.sv  onfi_cdc against its mutant under the reset tree
// ============================================================================

module hold_cdc_miter
  import nfe_pkg::*;
(
  input logic                  core_clk,
  input logic                  onfi_clk,
  input logic                  host_clk,
  input logic                  rst_n,
  input logic                  test_mode,
  input logic                  scan_en,
  input logic                  bist_mode,
  input logic                  onfi_soft_reset,
  input logic                  link_soft_reset,
  input logic                  cmd_push,
  input cycle_entry_t          cmd_entry,
  input logic                  cmd_ready,
  input logic [1:0]            stage_push,
  input logic [1:0][63:0]      stage_data,
  input logic [1:0][3:0]       stage_stream_in,
  input logic [1:0]            stage_pop,
  input logic [1:0]            head_write,
  input logic [1:0][1:0]       head_index,
  input logic [1:0][63:0]      head_data,
  input logic [1:0]            head_hold,
  input logic [1:0][7:0]       status_in,
  input logic [39:0]           id_in,
  input logic [1:0]            underrun_pulse
);

  // ==========================================================================
  // Reset tree
  // ==========================================================================
  logic core_rst_n;
  logic func_core_rst_n;
  logic onfi_rst_n;
  logic onfi_core_rst_n;
  logic host_rst_n;
  logic link_core_rst_n;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .onfi_clk       (onfi_clk),
    .host_clk       (host_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .onfi_soft_reset(onfi_soft_reset),
    .link_soft_reset(link_soft_reset),
    .core_rst_n     (core_rst_n),
    .func_core_rst_n(func_core_rst_n),
    .onfi_rst_n     (onfi_rst_n),
    .onfi_core_rst_n(onfi_core_rst_n),
    .host_rst_n     (host_rst_n),
    .link_core_rst_n(link_core_rst_n)
  );

  // test_mode and scan_en are equal in the func, shift and bist modes
  always_comb begin
    assume (test_mode == scan_en);
  end

  // ==========================================================================
  // Both copies
  // ==========================================================================
  typedef struct packed {
    logic                  cmd_valid;
    cycle_entry_t          cmd_out;
    logic [1:0][3:0]       stage_free;
    logic [1:0]            stage_valid;
    logic [1:0][63:0]      stage_word;
    logic [1:0][3:0]       stage_stream;
    logic [1:0][3:0][63:0] head_word;
    logic [1:0]            head_held;
    logic [1:0][7:0]       status_byte;
    logic [39:0]           id_bytes;
    logic [1:0]            lun_ready;
    logic [1:0]            underrun_event;
  } ports_t;

  ports_t original;
  ports_t mutant;

  onfi_cdc u_original (
    .onfi_clk       (onfi_clk),
    .onfi_rst_n     (onfi_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (onfi_core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .cmd_push       (cmd_push),
    .cmd_entry      (cmd_entry),
    .cmd_valid      (original.cmd_valid),
    .cmd_out        (original.cmd_out),
    .cmd_ready      (cmd_ready),
    .stage_push     (stage_push),
    .stage_data     (stage_data),
    .stage_stream_in(stage_stream_in),
    .stage_free     (original.stage_free),
    .stage_valid    (original.stage_valid),
    .stage_word     (original.stage_word),
    .stage_stream   (original.stage_stream),
    .stage_pop      (stage_pop),
    .head_write     (head_write),
    .head_index     (head_index),
    .head_data      (head_data),
    .head_word      (original.head_word),
    .head_hold      (head_hold),
    .head_held      (original.head_held),
    .status_in      (status_in),
    .id_in          (id_in),
    .status_byte    (original.status_byte),
    .id_bytes       (original.id_bytes),
    .lun_ready      (original.lun_ready),
    .underrun_pulse (underrun_pulse),
    .underrun_event (original.underrun_event)
  );

  onfi_cdc_mutant u_mutant (
    .onfi_clk       (onfi_clk),
    .onfi_rst_n     (onfi_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (onfi_core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .cmd_push       (cmd_push),
    .cmd_entry      (cmd_entry),
    .cmd_valid      (mutant.cmd_valid),
    .cmd_out        (mutant.cmd_out),
    .cmd_ready      (cmd_ready),
    .stage_push     (stage_push),
    .stage_data     (stage_data),
    .stage_stream_in(stage_stream_in),
    .stage_free     (mutant.stage_free),
    .stage_valid    (mutant.stage_valid),
    .stage_word     (mutant.stage_word),
    .stage_stream   (mutant.stage_stream),
    .stage_pop      (stage_pop),
    .head_write     (head_write),
    .head_index     (head_index),
    .head_data      (head_data),
    .head_word      (mutant.head_word),
    .head_hold      (head_hold),
    .head_held      (mutant.head_held),
    .status_in      (status_in),
    .id_in          (id_in),
    .status_byte    (mutant.status_byte),
    .id_bytes       (mutant.id_bytes),
    .lun_ready      (mutant.lun_ready),
    .underrun_pulse (underrun_pulse),
    .underrun_event (mutant.underrun_event)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // ONFI clock edges since both sides of the ONFI reset were released
  logic       both_released;
  logic [1:0] edges;

  assign both_released = onfi_rst_n && onfi_core_rst_n;

  always_ff @(posedge onfi_clk or negedge both_released) begin
    if (!both_released) begin
      edges <= 2'd0;
    end else if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // The held flags are compared from the second ONFI edge after the release,
  // and every other output in every step.
  always_comb begin
    assert (original.head_held == mutant.head_held || edges != 2'd2);
    assert ({original.cmd_valid, original.cmd_out, original.stage_free, original.stage_valid,
             original.stage_word, original.stage_stream, original.head_word, original.status_byte,
             original.id_bytes, original.lun_ready, original.underrun_event}
         == {mutant.cmd_valid, mutant.cmd_out, mutant.stage_free, mutant.stage_valid,
             mutant.stage_word, mutant.stage_stream, mutant.head_word, mutant.status_byte,
             mutant.id_bytes, mutant.lun_ready, mutant.underrun_event});
  end

endmodule
