// ============================================================================
// wp_sync_context.sv  WP# synchronizer mutant under the chip's reset tree
// ============================================================================

module wp_sync_context
  import nfe_pkg::*;
(
  input logic                         core_clk,
  input logic                         onfi_clk,
  input logic                         host_clk,
  input logic                         rst_n,
  input logic                         bist_mode,
  input logic                         onfi_soft_reset_next,
  input logic                         link_soft_reset_next,
  input logic                         scan_en,
  input logic                         onfi_wp_n,
  input logic                         cmd_push,
  input cycle_entry_t                 cmd_entry
);

  // ==========================================================================
  // Reset tree in functional mode
  // ==========================================================================
  logic onfi_soft_reset;
  logic link_soft_reset;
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
    .test_mode      (1'b0),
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

  // The soft resets are SPI register bits that func_core_rst_n clears, as
  // in spi_regs, but here they may rise and fall in any core cycle.
  always_ff @(posedge core_clk or negedge func_core_rst_n) begin
    if (!func_core_rst_n) begin
      onfi_soft_reset <= 1'b0;
      link_soft_reset <= 1'b0;
    end else begin
      onfi_soft_reset <= onfi_soft_reset_next;
      link_soft_reset <= link_soft_reset_next;
    end
  end

  // ==========================================================================
  // Both synchronizers on the one pin
  // ==========================================================================
  logic wp_n_synced;
  logic wp_n_mutant;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_wp_sync (
    .clk  (core_clk),
    .rst_n(func_core_rst_n),
    .d    (onfi_wp_n),
    .q    (wp_n_synced)
  );

  sync_bit_mutant #(
    .RESET_VALUE(1'b0)
  ) u_wp_sync_mutant (
    .clk  (core_clk),
    .rst_n(func_core_rst_n),
    .d    (onfi_wp_n),
    .q    (wp_n_mutant)
  );

  // ==========================================================================
  // Command FIFO and status mirror
  // ==========================================================================
  logic                  cmd_valid;
  cycle_entry_t          cmd_out;
  logic                  cmd_ready;
  logic [1:0]            lun_cmd_ready;
  logic [1:0][7:0]       lun_status;
  logic [1:0][7:0]       lun_status_mutant;
  logic [1:0][7:0]       status_byte;
  logic [1:0]            head_hold;

  assign cmd_ready = lun_cmd_ready[cmd_out.target];

  // the staging, head and ID inputs stay open, so the proof takes them as free
  onfi_cdc u_onfi_cdc (
    .onfi_clk   (onfi_clk),
    .onfi_rst_n (onfi_rst_n),
    .core_clk   (core_clk),
    .core_rst_n (onfi_core_rst_n),
    .test_mode  (1'b0),
    .scan_en    (scan_en),
    .cmd_push   (cmd_push),
    .cmd_entry  (cmd_entry),
    .cmd_valid  (cmd_valid),
    .cmd_out    (cmd_out),
    .cmd_ready  (cmd_ready),
    .head_hold  (head_hold),
    .status_in  (lun_status),
    .status_byte(status_byte)
  );

  // ==========================================================================
  // LUN engines
  // ==========================================================================
  // the engines' other inputs stay open, so the proof takes them as free
  for (genvar lun = 0; lun < 2; lun++) begin : g_lun
    lun_engine_probe #(
      .LUN(1'(lun))
    ) u_lun (
      .clk          (core_clk),
      .rst_n        (func_core_rst_n),
      .onfi_reset   (~onfi_core_rst_n),
      .scan_en      (scan_en),
      .cmd_valid    (cmd_valid && (cmd_out.target == 1'(lun))),
      .cmd_entry    (cmd_out),
      .cmd_ready    (lun_cmd_ready[lun]),
      .wp_n         (wp_n_synced),
      .wp_n_mutant  (wp_n_mutant),
      .head_hold    (head_hold[lun]),
      .status       (lun_status[lun]),
      .status_mutant(lun_status_mutant[lun])
    );
  end

  // ==========================================================================
  // Settling after the release
  // ==========================================================================
  // The mutant's second stage may show the pin one core cycle early, and
  // the status registers take it a cycle later, so the bytes are compared
  // from the third core cycle after func_core_rst_n rises.
  logic [1:0] core_cycles;

  always_ff @(posedge core_clk or negedge func_core_rst_n) begin
    if (!func_core_rst_n) begin
      core_cycles <= 2'd0;
    end else if (core_cycles != 2'd3) begin
      core_cycles <= core_cycles + 2'd1;
    end
  end

  // the status bytes are all that the engines' status reaches
  always_comb begin
    assert (lun_status_mutant == lun_status || core_cycles != 2'd3);
  end

endmodule
