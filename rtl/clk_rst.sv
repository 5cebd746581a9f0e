// ============================================================================
// clk_rst.sv  Reset synchronizers of the three clock domains
// ============================================================================

module clk_rst (
  input  logic core_clk,
  input  logic onfi_clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic bist_mode,
  input  logic onfi_soft_reset,
  input  logic link_soft_reset,
  output logic core_rst_n,
  output logic func_core_rst_n,
  output logic onfi_rst_n,
  output logic onfi_core_rst_n,
  output logic host_rst_n,
  output logic link_core_rst_n
);

  // ==========================================================================
  // Asynchronous assertion terms
  // ==========================================================================
  logic func_async_n;
  logic onfi_async_n;
  logic link_async_n;

  // bist_mode is static while it is high, and the soft resets come from flops
  assign func_async_n = rst_n & ~bist_mode;
  assign onfi_async_n = func_async_n & ~onfi_soft_reset;
  assign link_async_n = func_async_n & ~link_soft_reset;

  // ==========================================================================
  // Synchronous release in each domain
  // ==========================================================================
  reset_sync u_core_sync (
    .clk        (core_clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (core_rst_n)
  );

  reset_sync u_func_sync (
    .clk        (core_clk),
    .async_rst_n(func_async_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (func_core_rst_n)
  );

  reset_sync u_onfi_sync (
    .clk        (onfi_clk),
    .async_rst_n(onfi_async_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (onfi_rst_n)
  );

  reset_sync u_onfi_core_sync (
    .clk        (core_clk),
    .async_rst_n(onfi_async_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (onfi_core_rst_n)
  );

  reset_sync u_host_sync (
    .clk        (host_clk),
    .async_rst_n(link_async_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (host_rst_n)
  );

  reset_sync u_link_core_sync (
    .clk        (core_clk),
    .async_rst_n(link_async_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n      (link_core_rst_n)
  );

endmodule
