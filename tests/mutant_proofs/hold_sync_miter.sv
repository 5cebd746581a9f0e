// ============================================================================
// hold_sync_miter.sv  Head hold synchronizer against its mutant
// ============================================================================

module hold_sync_miter (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic d
);

  logic       original_q;
  logic       mutant_q;
  logic [1:0] edges;

  sync_assert u_original (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .d        (d),
    .q        (original_q)
  );

  sync_assert_mutant u_mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .d        (d),
    .q        (mutant_q)
  );

  // clk edges since the reset was released, saturating at two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges <= 2'd0;
    end else if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  // functional and BIST modes
  always_comb begin
    assume (!test_mode);
  end

  // The front end takes no byte before the fourth clock after its reset, so
  // the flags are compared from the second edge on.
  always_comb begin
    assert (original_q == mutant_q || !rst_n || edges != 2'd2);
  end

endmodule
