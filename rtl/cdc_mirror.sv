// ============================================================================
// cdc_mirror.sv  Whole-value copy into another clock domain
// ============================================================================

module cdc_mirror #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_value,
  input  logic             target_clk,
  input  logic             target_rst_n,
  output logic [WIDTH-1:0] target_value
);

  // ==========================================================================
  // Source side: hold the value while a request is open
  // ==========================================================================
  logic [WIDTH-1:0] held_value;
  logic             request;
  logic             acknowledge_synced;
  logic             busy;
  logic             differs;

  assign busy = request ^ acknowledge_synced;

  // The compare is registered to keep it out of the load path. A stale
  // differs right after a load is harmless, because the open request
  // blocks the next load until the target has answered.
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      differs <= 1'b0;
    end else begin
      differs <= source_value != held_value;
    end
  end

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      held_value <= '0;
      request    <= 1'b0;
    end else if (!busy && differs) begin
      held_value <= source_value;
      request    <= ~request;
    end
  end

  // ==========================================================================
  // Target side: take the held value once the request is seen
  // ==========================================================================
  logic request_synced;
  logic acknowledge;

  sync_bit u_request_sync (
    .clk  (target_clk),
    .rst_n(target_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      target_value <= '0;
      acknowledge  <= 1'b0;
    end else if (request_synced != acknowledge) begin
      target_value <= held_value;
      acknowledge  <= request_synced;
    end
  end

  sync_bit u_acknowledge_sync (
    .clk  (source_clk),
    .rst_n(source_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

endmodule
