// ============================================================================
// sg13g2_slgcp_1.sv  Clock gate model for netlist simulation
// ============================================================================

// The Liberty-derived cell models leave out the clock gate. This one latches
// the enable while the clock is low, as the cell does.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable <= GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
