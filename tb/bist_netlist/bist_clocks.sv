// ============================================================================
// bist_clocks.sv  Core clocks from bist_mode rising to bist_done
// ============================================================================

`timescale 1ns/1ps

module bist_clocks;

  int clocks  = 0;
  bit running = 1'b0;

  always @(posedge nfe_tb.bist_mode) begin
    clocks  = 0;
    running = 1'b1;
  end

  always @(posedge nfe_tb.core_clk) begin
    if (running) begin
      clocks++;
    end
  end

  always @(posedge nfe_tb.bist_done) begin
    if (running) begin
      running = 1'b0;
      $display("FIGURE bist_core_clocks %0d", clocks);
    end
  end

endmodule
