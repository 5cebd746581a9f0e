// ============================================================================
// sync_assert.sv  Level synchronizer asserted at once, released in two stages
// ============================================================================

module sync_assert (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic d,
  output logic q
);

  logic released;
  logic clear_n;
  logic stage1;
  logic stage2;

  // The level clears both stages without a clock edge, so q follows its rise
  // even while clk is stopped. Only its fall waits for two clk edges.
  assign released = rst_n && !d;

  // In test mode only the reset clears the stages, as in reset_sync, so that
  // shifting cannot clear part of a chain.
  sg13g2_mux2_1 u_clear_mux (
    .A0(released),
    .A1(rst_n),
    .S (test_mode),
    .X (clear_n)
  );

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= released;
      stage2 <= stage1;
    end
  end

  assign q = !stage2;

endmodule
