// ============================================================================
// ddr_mux_proof.sv  Data pins of the DDR output muxes
// ============================================================================

// ============================================================================
// Front end with the DDR output muxes
// ============================================================================
// The front end's other inputs are left open and made free in every step.
// Clock, reset and scan enable are free as well.
module ddr_mux_proof (
  input  logic       onfi_clk,
  input  logic       onfi_rst_n,
  input  logic       scan_en,
  output logic [8:0] pad_data,
  output logic       dq_oe,
  output logic       dqs_oe
);

  logic [8:0] rise_out;
  logic [8:0] fall_out;

  onfi_frontend u_onfi_fe (
    .onfi_clk  (onfi_clk),
    .onfi_rst_n(onfi_rst_n),
    .scan_en   (scan_en),
    .rise_out  (rise_out),
    .fall_out  (fall_out),
    .dq_oe     (dq_oe),
    .dqs_oe    (dqs_oe)
  );

  onfi_ddr_out u_ddr_out (
    .onfi_clk (onfi_clk),
    .rise_data(rise_out),
    .fall_data(fall_out),
    .pad_data (pad_data)
  );

endmodule

// kit mux, retyped before the proof
(* blackbox *)
module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);
endmodule
