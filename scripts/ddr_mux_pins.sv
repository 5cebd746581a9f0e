// ============================================================================
// ddr_mux_pins.sv  Pin checks of one DDR output mux
// ============================================================================

// Every DDR output mux instance is retyped to this module for the proof, and
// the enable of its pad driver is tied to the drive pin.
module ddr_mux_pins (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S,
  input  logic drive
);

  assign X = S ? A1 : A0;

  logic started = 1'b0;
  logic a0_last;
  logic a1_last;

  always @($global_clock) begin
    started <= 1'b1;
    a0_last <= A0;
    a1_last <= A1;
  end

  // the rising edge that loads A0 also deselects it, in the same step
  always_comb begin
    if (started && drive) begin
      ddr_mux_a0_stable: assert (A0 == a0_last || S);
      ddr_mux_a1_stable: assert (A1 == a1_last || !S);
    end
  end

endmodule
