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

  // Both selects are kit muxes so that synthesis cannot fold the pin into a
  // gate term, which would leave a functional path from rst_n to every reset.
  // In test mode only the pin clears these flops, never a scan flop behind a
  // soft reset, so shifting cannot reset part of a chain.
  sg13g2_mux2_1 u_clear_mux (
    .A0(async_rst_n),
    .A1(test_rst_n),
    .S (test_mode),
    .X (clear_n)
  );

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
  sg13g2_mux2_1 u_bypass_mux (
    .A0(stage2),
    .A1(test_rst_n),
    .S (test_mode),
    .X (rst_n)
  );

endmodule
