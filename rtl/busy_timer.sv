// ============================================================================
// busy_timer.sv  Busy time counter in ticks of 100 ns
// ============================================================================

module busy_timer
  import nfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  input  logic [2:0]                   index,
  input  logic [TIMER_COUNT-1:0][15:0] timers,
  output logic                         expired
);

  logic [3:0]  prescale;
  logic [15:0] count;
  logic        running;
  logic        tick;

  assign tick    = prescale == 4'(TICK_CYCLES - 1);
  assign expired = !running && !start;

  // A value of 0 loads as 1, so it still counts one tick.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      count    <= '0;
      running  <= 1'b0;
    end else if (start) begin
      prescale <= '0;
      count    <= (timers[index] == 16'd0) ? 16'd1 : timers[index];
      running  <= 1'b1;
    end else if (running) begin
      prescale <= tick ? 4'd0 : prescale + 4'd1;
      if (tick) begin
        count <= count - 16'd1;
        if (count == 16'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

endmodule
