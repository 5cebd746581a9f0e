// ============================================================================
// lun_cancel_context.sv  LUN engine cancel under the chip's reset tree
// ============================================================================

module lun_cancel_context (
  input logic core_clk,
  input logic onfi_clk,
  input logic host_clk,
  input logic rst_n,
  input logic bist_mode,
  input logic onfi_soft_reset,
  input logic link_soft_reset
);

  logic core_rst_n;
  logic func_core_rst_n;
  logic onfi_rst_n;
  logic onfi_core_rst_n;
  logic host_rst_n;
  logic link_core_rst_n;
  logic cancel;
  logic cancel_unreset;

  // functional mode: test_mode low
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

  // the engine's other inputs stay open, so the proof takes them as free
  lun_engine_probe #(
    .LUN(1'b0)
  ) u_lun (
    .clk           (core_clk),
    .rst_n         (func_core_rst_n),
    .onfi_reset    (~onfi_core_rst_n),
    .cancel        (cancel),
    .cancel_unreset(cancel_unreset)
  );

  // cancel reaches only the link, which is held in reset wherever they differ
  always_comb begin
    if (link_core_rst_n) begin
      assert (cancel_unreset == cancel);
    end
  end

endmodule
