// ============================================================================
// program_gather.sv  Byte pairs of program data into page store words
// ============================================================================

module program_gather
  import nfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // data input cycles
  input  logic        put,
  input  buf_id_t     put_buf,
  input  word_idx_t   put_word,
  input  logic [1:0]  put_pair,
  input  logic [15:0] put_data,
  input  logic        flush,
  input  logic        drop,
  output logic        idle,

  // page store write port
  output logic        wr_valid,
  input  logic        wr_ready,
  output buf_id_t     wr_buf,
  output word_idx_t   wr_word,
  output logic [7:0]  wr_be,
  output logic [63:0] wr_data
);

  logic leaving;
  logic partial;

  assign leaving = wr_valid && wr_ready;
  assign partial = wr_be != 8'd0;
  assign idle    = !wr_valid && !partial;

  // ==========================================================================
  // Byte lanes
  // ==========================================================================
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic        lane_clk;
    logic [15:0] lane;

    clock_gate u_lane_gate (
      .clk      (clk),
      .enable   (put && put_pair == 2'(pair)),
      .test_en  (scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane <= put_data;
    end

    assign wr_data[16 * pair +: 16] = lane;
  end

  // ==========================================================================
  // Word state
  // ==========================================================================
  // The sequencer holds a put while a finished word waits, so a put never
  // meets a full word that the page store has not taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_be    <= '0;
      wr_buf   <= '0;
      wr_word  <= '0;
    end else begin
      if (put) begin
        wr_buf                     <= put_buf;
        wr_word                    <= put_word;
        wr_be                      <= (leaving ? 8'd0 : wr_be) | (8'b11 << (2 * put_pair));
        wr_valid                   <= put_pair == 2'd3;
      end else if (leaving) begin
        wr_valid <= 1'b0;
        wr_be    <= '0;
      end else if (flush && partial) begin
        wr_valid <= 1'b1;
      end else if (drop && !wr_valid) begin
        wr_be <= '0;
      end
    end
  end

endmodule
