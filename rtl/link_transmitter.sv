// ============================================================================
// link_transmitter.sv  Outbound frame pacing with stop handling
// ============================================================================

module link_transmitter
  import nfe_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst_n,

  input  logic        host_out_stop,
  output logic [15:0] host_out_data,
  output logic        host_out_valid,

  // frame words from the core, header and CRC included
  input  logic        word_valid,
  input  logic [15:0] word_data,
  output logic        word_pop,

  // one token per frame whose start is buffered, set for a PROG frame
  input  logic        token_valid,
  input  logic        token_long,
  output logic        token_pop
);

  localparam int          FRAME_LONG  = 4 + LINK_WORDS + 1;
  localparam logic [11:0] COUNT_SHORT = 12'd4;
  localparam logic [11:0] COUNT_LONG  = 12'(FRAME_LONG);

  // ==========================================================================
  // Stop input register
  // ==========================================================================
  logic stop_seen;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      stop_seen <= 1'b1;
    end else begin
      stop_seen <= host_out_stop;
    end
  end

  // ==========================================================================
  // Frame sequencing
  // ==========================================================================
  logic        sending;
  logic        truncated;
  logic [11:0] remaining;
  logic        start;
  logic        take;
  logic        last;
  logic        send_valid;

  // A frame starts only after stop was seen low and valid was low for a clock.
  assign start     = !sending && token_valid && !stop_seen && !host_out_valid;
  assign token_pop = start;

  assign take       = (start || sending) && word_valid;
  assign word_pop   = take;
  assign last       = sending ? (remaining == 12'd1) : 1'b0;
  assign send_valid = take && !(sending && truncated);

  // An empty FIFO inside a frame ends the frame on the wire. The rest of its
  // words are still taken and dropped, so the next frame stays aligned and
  // the FPGA sees a bad frame that replay repairs.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      sending   <= 1'b0;
      truncated <= 1'b0;
      remaining <= '0;
    end else if (start) begin
      sending   <= 1'b1;
      truncated <= !word_valid;
      remaining <= (token_long ? COUNT_LONG : COUNT_SHORT) - (word_valid ? 12'd1 : 12'd0);
    end else if (sending) begin
      if (!word_valid) begin
        truncated <= 1'b1;
      end else if (last) begin
        sending <= 1'b0;
      end else begin
        remaining <= remaining - 12'd1;
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_out_data  <= '0;
      host_out_valid <= 1'b0;
    end else begin
      host_out_data  <= send_valid ? word_data : 16'h0000;
      host_out_valid <= send_valid;
    end
  end

endmodule
