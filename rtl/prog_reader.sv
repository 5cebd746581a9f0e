// ============================================================================
// prog_reader.sv  Program page read-out with skid buffer
// ============================================================================

module prog_reader
  import nfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // link side
  input  logic        prog_start,
  input  buf_id_t     prog_buf,
  output logic        prog_valid,
  input  logic        prog_ready,
  output logic [63:0] prog_data,

  // arbiter
  output logic        request,
  input  logic        grant,
  output buf_id_t     request_buf,
  output word_idx_t   request_word,

  // words leaving S3
  input  logic        arrive,
  input  logic [63:0] arrive_data
);

  // four entries cover the words that can be in the read path at once
  localparam int DEPTH = 4;

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic      active;
  buf_id_t   buffer;
  word_idx_t word;
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;
  logic [2:0] stale;
  logic [2:0] count;
  logic       push;
  logic       pop;

  assign request        = active && ((3'(DEPTH) - count) > in_flight);
  assign in_flight_next = in_flight + 3'(grant) - 3'(arrive);

  // a restart drops every word still in the read path
  assign push = arrive && !prog_start && (stale == '0);
  assign pop  = prog_valid && prog_ready && !prog_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active    <= 1'b0;
      buffer    <= '0;
      word      <= '0;
      in_flight <= '0;
      stale     <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (prog_start) begin
        active <= 1'b1;
        buffer <= prog_buf;
        word   <= '0;
        stale  <= in_flight_next;
      end else begin
        if (arrive && (stale != '0)) begin
          stale <= stale - 3'd1;
        end
        if (grant) begin
          word   <= word + 10'd1;
          active <= (word != word_idx_t'(PAGE_WORDS - 1));
        end
      end
    end
  end

  assign request_buf  = buffer;
  assign request_word = word;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================
  logic [DEPTH-1:0][63:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_gclk;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (write_pointer == 2'(index))),
      .test_en  (scan_en),
      .gated_clk(entry_gclk)
    );

    logic [63:0] data_q;

    always_ff @(posedge entry_gclk) begin
      data_q <= arrive_data;
    end

    assign entry[index] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (prog_start) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count + 3'(push) - 3'(pop);
    end
  end

  assign prog_valid = (count != '0);
  assign prog_data  = entry[read_pointer];

endmodule
