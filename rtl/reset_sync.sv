// ============================================================================
// reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic clear_n;

  // in test mode only the pin may clear these flops, never a scan flop behind
  // a soft reset, so that shifting cannot reset part of a chain
  assign clear_n = test_mode ? test_rst_n : async_rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // scan takes the reset straight from the pin so that ATPG controls it
  assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
