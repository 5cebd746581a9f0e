// ============================================================================
// busy_timer.sv  Busy time counter in ticks of 100 ns
// ============================================================================

module busy_timer
  import nfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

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

  // The counter is clocked only while it runs or loads, and in reset, since
  // a simulator that starts with the reset low loads the reset values only
  // at a clock edge
  logic timer_enable;
  logic timer_clk;

  assign timer_enable = !rst_n || start || running;

  clock_gate u_timer_gate (
    .clk      (clk),
    .enable   (timer_enable),
    .test_en  (scan_en),
    .gated_clk(timer_clk)
  );

  // A value of 0 loads as 1, so it still counts one tick.
  always_ff @(posedge timer_clk or negedge rst_n) begin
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

  // ==========================================================================
  // Power rules
  // ==========================================================================
  timer_clock_off_while_idle : assert property (
    @(posedge clk) (rst_n !== 1'b1) || start || !expired || !timer_enable
  ) else $error("busy timer clocked while it neither runs nor loads");

endmodule
