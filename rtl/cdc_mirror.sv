// ============================================================================
// cdc_mirror.sv  Sampled copy of a value in another clock domain
// ============================================================================

module cdc_mirror #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_value,
  input  logic             target_clk,
  input  logic             target_rst_n,
  input  logic             test_en,
  output logic [WIDTH-1:0] target_value
);

  // ==========================================================================
  // Source side: publish at most once in three cycles
  // ==========================================================================
  // Two changes of the published value are at least 25 ns apart, more than
  // a target period, so no two neighbouring samples can both catch a change.
  localparam int SPACING = 3;

  logic [WIDTH-1:0] published;
  logic [1:0]       holdoff;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      published <= '0;
      holdoff   <= '0;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end else if (source_value != published) begin
      published <= source_value;
      holdoff   <= 2'(SPACING - 1);
    end
  end

  // ==========================================================================
  // Target side: synchronized samples
  // ==========================================================================
  logic [WIDTH-1:0] sample;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_sync
    sync_bit u_sync (
      .clk  (target_clk),
      .rst_n(target_rst_n),
      .d    (published[bit_index]),
      .q    (sample[bit_index])
    );
  end

  // ==========================================================================
  // Target side: take two equal samples
  // ==========================================================================
  // A sample caught during a change may mix old and new bits. Two equal
  // neighbouring samples always hold a value that was published, because at
  // most one of them can be such a mix.
  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] taken;
  logic             agree;
  logic             moving;
  logic             history_clk;

  assign agree  = (sample == previous);
  assign moving = (sample != previous) || (taken != sample);

  clock_gate u_history_gate (
    .clk      (target_clk),
    .enable   (moving),
    .test_en  (test_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      previous <= '0;
      taken    <= '0;
    end else begin
      previous <= sample;
      if (agree) begin
        taken <= sample;
      end
    end
  end

  assign target_value = agree ? sample : taken;

endmodule
