// ============================================================================
// host_stop_out.sv  Launch register of host_in_stop beside its pad
// ============================================================================

module host_stop_out (
  input  logic host_clk,
  input  logic host_rst_n,
  input  logic stop_next,
  output logic stop
);

  // stop stays asserted while the link is in reset
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      stop <= 1'b1;
    end else begin
      stop <= stop_next;
    end
  end

endmodule
