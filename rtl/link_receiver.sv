// ============================================================================
// link_receiver.sv  Inbound frame delimiting and CRC check
// ============================================================================

module link_receiver
  import nfe_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst_n,

  input  logic [15:0] host_in_data,
  input  logic        host_in_valid,

  // entries toward the core, one per received word
  output logic        entry_push,
  output logic [17:0] entry_data,
  input  logic        entry_full
);

  // ==========================================================================
  // Entry kinds
  // ==========================================================================
  localparam logic [1:0] ENTRY_HEAD  = 2'd0;
  localparam logic [1:0] ENTRY_CHECK = 2'd1;
  localparam logic [1:0] ENTRY_DATA  = 2'd2;
  localparam logic [1:0] ENTRY_END   = 2'd3;

  typedef enum logic [1:0] {
    WAIT_GAP,
    IDLE,
    HEADER,
    PAYLOAD
  } state_t;

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic [15:0] word;
  logic        word_valid;

  // valid comes out of reset high, so that a reset inside a frame waits for
  // the pin to fall before the next header
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      word       <= '0;
      word_valid <= 1'b1;
    end else begin
      word       <= host_in_data;
      word_valid <= host_in_valid;
    end
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================
  state_t      state;
  logic [1:0]  header_count;
  logic [11:0] payload_count;
  logic [15:0] crc;
  logic        has_payload;
  logic [15:0] crc_next;
  logic        header_good;
  logic        payload_last;
  logic        overflow;

  assign crc_next     = crc16_word(crc, word);
  assign header_good  = (crc == word);
  assign payload_last = (payload_count == 12'(LINK_WORDS));

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state         <= WAIT_GAP;
      header_count  <= '0;
      payload_count <= '0;
      crc           <= CRC_INIT;
      has_payload   <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      if (state == IDLE) begin
        overflow <= entry_push && entry_full;
      end else if (entry_push && entry_full) begin
        overflow <= 1'b1;
      end

      case (state)
        WAIT_GAP: begin
          if (!word_valid) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (word_valid) begin
            state        <= HEADER;
            header_count <= 2'd1;
            crc          <= crc16_word(CRC_INIT, word);
            has_payload  <= (word[15:12] == FRAME_FILL);
          end
        end

        HEADER: begin
          if (!word_valid) begin
            state <= IDLE;
          end else if (header_count != 2'd3) begin
            header_count <= header_count + 2'd1;
            crc          <= crc_next;
          end else if (header_good && has_payload) begin
            state         <= PAYLOAD;
            payload_count <= '0;
            crc           <= CRC_INIT;
          end else begin
            state <= WAIT_GAP;
          end
        end

        PAYLOAD: begin
          if (!word_valid) begin
            state <= IDLE;
          end else if (!payload_last) begin
            payload_count <= payload_count + 12'd1;
            crc           <= crc_next;
          end else begin
            state <= WAIT_GAP;
          end
        end

        default: begin
          state <= WAIT_GAP;
        end
      endcase
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  // A word lost to a full FIFO (the FPGA ignored stop) fails the payload.
  // A frame cut short by valid falling still closes with a bad CHECK or END
  // entry, pushed in the idle cycle, so the core side never waits on it.
  always_comb begin
    entry_push = 1'b0;
    entry_data = {ENTRY_HEAD, word};
    case (state)
      IDLE: begin
        entry_push = word_valid;
      end

      HEADER: begin
        entry_push = 1'b1;
        if (!word_valid) begin
          entry_data = {ENTRY_CHECK, 16'h0000};
        end else if (header_count == 2'd3) begin
          entry_data = {ENTRY_CHECK, 15'h0000, header_good};
        end
      end

      PAYLOAD: begin
        entry_push = 1'b1;
        if (!word_valid) begin
          entry_data = {ENTRY_END, 16'h0000};
        end else if (payload_last) begin
          entry_data = {ENTRY_END, 15'h0000, (crc == word) && !overflow};
        end else begin
          entry_data = {ENTRY_DATA, word};
        end
      end

      default: begin
        entry_push = 1'b0;
      end
    endcase
  end

endmodule
