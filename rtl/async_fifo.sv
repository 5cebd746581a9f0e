// ============================================================================
// async_fifo.sv  Dual-clock FIFO with Gray-coded pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH      = 16,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  test_en,
  input  logic                  push,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  full,
  output logic [DEPTH_LOG2:0]   free,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  pop,
  output logic                  valid,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // ==========================================================================
  // Storage, written in the write domain
  // ==========================================================================
  logic [WIDTH-1:0] storage [DEPTH];

  // the narrow form needs no clock gate
  logic unused_test_en;

  assign unused_test_en = test_en;

  logic [DEPTH_LOG2:0] write_binary;
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] read_binary;
  logic [DEPTH_LOG2:0] read_gray;
  logic [DEPTH_LOG2:0] read_gray_synced;
  logic [DEPTH_LOG2:0] write_gray_synced;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] binary;
    binary[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [DEPTH_LOG2:0] read_binary_seen;
  logic [DEPTH_LOG2:0] used;

  assign read_binary_seen = from_gray(read_gray_synced);
  assign used             = write_binary - read_binary_seen;
  assign full             = used[DEPTH_LOG2];
  assign free             = (DEPTH_LOG2 + 1)'(DEPTH) - used;

  // entries of 16 bits or more get their own clock gate instead of a hold mux
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write_entry;

    assign write_entry = push && !full && (write_binary[DEPTH_LOG2-1:0] == DEPTH_LOG2'(entry));

    if (WIDTH >= 16) begin : g_gated
      logic entry_clk;

      clock_gate u_gate (
        .clk      (write_clk),
        .enable   (write_entry),
        .test_en  (test_en),
        .gated_clk(entry_clk)
      );

      logic [WIDTH-1:0] value;

      always_ff @(posedge entry_clk) begin
        value <= write_data;
      end

      assign storage[entry] = value;
    end else begin : g_plain
      logic [WIDTH-1:0] value;

      always_ff @(posedge write_clk) begin
        if (write_entry) begin
          value <= write_data;
        end
      end

      assign storage[entry] = value;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (push && !full) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= to_gray(write_binary + 1'b1);
    end
  end

  for (genvar bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin : g_read_pointer_sync
    sync_bit u_sync (
      .clk  (write_clk),
      .rst_n(write_rst_n),
      .d    (read_gray[bit_index]),
      .q    (read_gray_synced[bit_index])
    );
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  for (genvar bit_index = 0; bit_index <= DEPTH_LOG2; bit_index++) begin : g_write_pointer_sync
    sync_bit u_sync (
      .clk  (read_clk),
      .rst_n(read_rst_n),
      .d    (write_gray[bit_index]),
      .q    (write_gray_synced[bit_index])
    );
  end

  assign valid     = (read_gray != write_gray_synced);
  assign read_data = storage[read_binary[DEPTH_LOG2-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop && valid) begin
      read_binary <= read_binary + 1'b1;
      read_gray   <= to_gray(read_binary + 1'b1);
    end
  end

endmodule
