// ============================================================================
// bist_lane.sv  March data, BIST port and compare beside one SRAM
// ============================================================================

module bist_lane
  import nfe_pkg::*;
#(
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  bist_ctl_t            bist_ctl,
  input  logic [WIDTH-1:0]     read_data,
  output logic                 capture,
  output logic                 bist_en,
  output logic                 bist_men,
  output logic                 bist_wen,
  output logic                 bist_ren,
  output logic [ADDR_BITS-1:0] bist_addr,
  output logic [WIDTH-1:0]     bist_din,
  output logic [WIDTH-1:0]     bist_bm,
  output logic                 fail
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // The controller opens it in bist mode and through the reset, so the lane
  // holds its cleared state while the function runs.
  logic lane_clk;

  clock_gate u_lane_gate (
    .clk      (clk),
    .enable   (bist_ctl.clock),
    .test_en  (scan_en),
    .gated_clk(lane_clk)
  );

  // ==========================================================================
  // Control stage at the macro
  // ==========================================================================
  // These flops take no reset: the functional reset holds them during BIST,
  // and the controller keeps bist_ctl cleared whenever BIST is idle, so one
  // clock after the controller's reset the lane is clear.
  logic                 enable_q;
  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic                 even_q;
  logic                 odd_q;
  logic                 compare_q;
  logic                 in_range;
  logic                 even_bit;
  logic                 odd_bit;

  // the small macros have no rows at 256 and above
  if (ADDR_BITS < 9) begin : g_short
    assign in_range = (bist_ctl.addr[8:ADDR_BITS] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // checkerboard alternates by bit and by row
  assign even_bit = bist_ctl.invert ^ (bist_ctl.background & bist_ctl.addr[0]);
  assign odd_bit  = bist_ctl.invert ^ (bist_ctl.background & ~bist_ctl.addr[0]);

  always_ff @(posedge lane_clk) begin
    enable_q  <= bist_ctl.enable;
    men_q     <= bist_ctl.enable && bist_ctl.men && in_range;
    wen_q     <= bist_ctl.wen;
    ren_q     <= bist_ctl.ren;
    addr_q    <= bist_ctl.addr[ADDR_BITS-1:0];
    even_q    <= even_bit;
    odd_q     <= odd_bit;
    compare_q <= bist_ctl.enable && bist_ctl.compare;
  end

  assign bist_en   = enable_q;
  assign bist_men  = men_q;
  assign bist_wen  = wen_q;
  assign bist_ren  = ren_q;
  assign bist_addr = addr_q;
  assign bist_bm   = '1;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_din
    assign bist_din[bit_index] = (bit_index % 2 == 0) ? even_q : odd_q;
  end

  // ==========================================================================
  // Expected data and compare
  // ==========================================================================
  // The read data reaches the macro's output register one cycle after the
  // compare flag, so the expected pattern is carried two stages.
  logic             read_q;
  logic             expect_even_q;
  logic             expect_odd_q;
  logic             check_q;
  logic             check_even_q;
  logic             check_odd_q;
  logic [WIDTH-1:0] expected;

  always_ff @(posedge lane_clk) begin
    read_q <= men_q && ren_q && !wen_q;
    if (men_q && ren_q) begin
      expect_even_q <= even_q;
      expect_odd_q  <= odd_q;
    end
    check_q <= capture;
    if (capture) begin
      check_even_q <= expect_even_q;
      check_odd_q  <= expect_odd_q;
    end
  end

  assign capture = compare_q && read_q;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_expected
    assign expected[bit_index] = (bit_index % 2 == 0) ? check_even_q : check_odd_q;
  end

  always_ff @(posedge lane_clk) begin
    if (!enable_q) begin
      fail <= 1'b0;
    end else if (check_q && (read_data != expected)) begin
      fail <= 1'b1;
    end
  end

endmodule
