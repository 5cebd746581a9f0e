// ============================================================================
// onfi_ddr_out.sv  DDR output muxes of DQ and DQS
// ============================================================================

module onfi_ddr_out (
  input  logic       onfi_clk,
  input  logic [8:0] rise_data,
  input  logic [8:0] fall_data,
  output logic [8:0] pad_data
);

  // CLK selects directly so that the pads see one mux after the clock pin.
  // rise_data changes on the falling edge and fall_data on the rising edge.
  sg13g2_mux2_2 u_ddr_dq_0 (.A0(fall_data[0]), .A1(rise_data[0]), .S(onfi_clk), .X(pad_data[0]));
  sg13g2_mux2_2 u_ddr_dq_1 (.A0(fall_data[1]), .A1(rise_data[1]), .S(onfi_clk), .X(pad_data[1]));
  sg13g2_mux2_2 u_ddr_dq_2 (.A0(fall_data[2]), .A1(rise_data[2]), .S(onfi_clk), .X(pad_data[2]));
  sg13g2_mux2_2 u_ddr_dq_3 (.A0(fall_data[3]), .A1(rise_data[3]), .S(onfi_clk), .X(pad_data[3]));
  sg13g2_mux2_2 u_ddr_dq_4 (.A0(fall_data[4]), .A1(rise_data[4]), .S(onfi_clk), .X(pad_data[4]));
  sg13g2_mux2_2 u_ddr_dq_5 (.A0(fall_data[5]), .A1(rise_data[5]), .S(onfi_clk), .X(pad_data[5]));
  sg13g2_mux2_2 u_ddr_dq_6 (.A0(fall_data[6]), .A1(rise_data[6]), .S(onfi_clk), .X(pad_data[6]));
  sg13g2_mux2_2 u_ddr_dq_7 (.A0(fall_data[7]), .A1(rise_data[7]), .S(onfi_clk), .X(pad_data[7]));

  sg13g2_mux2_2 u_ddr_dqs (
    .A0(fall_data[8]),
    .A1(rise_data[8]),
    .S (onfi_clk),
    .X (pad_data[8])
  );

endmodule
