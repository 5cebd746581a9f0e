// ============================================================================
// hold_sync_depth.sv  Set and release depth of the head hold synchronizer
// ============================================================================

module hold_sync_depth (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic d
);

  logic q;
  logic d_last;
  logic d_before;

  sync_assert u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .d        (d),
    .q        (q)
  );

  // the hold as the last two clk edges took it, set through the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_last   <= 1'b1;
      d_before <= 1'b1;
    end else begin
      d_last   <= d;
      d_before <= d_last;
    end
  end

  // functional and BIST modes
  always_comb begin
    assume (!test_mode);
  end

  // The flag is set whenever the hold is, without a clk edge, and falls only
  // once two clk edges have taken the hold low.
  always_comb begin
    assert (q || !d);
    assert (q || (!d_last && !d_before));
  end

endmodule
