// ============================================================================
// bank_pair_select.sv  First read select of two facing banks
// ============================================================================

module bank_pair_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        odd_read,
  input  logic [63:0] even_data,
  input  logic [63:0] odd_data,
  output logic [63:0] data
);

  // The odd bank's read of the cycle before picks its output register, so
  // the select is made at the pair and no select net crosses the spine.
  logic select_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
    end else begin
      select_q <= odd_read;
    end
  end

  // Kit muxes keep this stage apart through synthesis, which otherwise
  // pairs a west bank with an east bank in its first gates.
  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
    sg13g2_mux2_1 u_mux (
      .A0(even_data[bit_index]),
      .A1(odd_data[bit_index]),
      .S (select_q),
      .X (data[bit_index])
    );
  end

endmodule
