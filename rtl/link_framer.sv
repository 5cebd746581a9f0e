// ============================================================================
// link_framer.sv  Outbound frame words, CRC and program payload
// ============================================================================

module link_framer
  import nfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame to send
  input  logic        frame_start,
  input  logic [3:0]  frame_type,
  input  logic [7:0]  frame_seq,
  input  tag_t        frame_tag,
  input  logic        frame_plane,
  input  row_t        frame_row,
  input  buf_id_t     frame_buf,
  output logic        frame_idle,

  // word and token FIFOs toward the host clock
  output logic        word_push,
  output logic [15:0] word_data,
  input  logic        word_full,
  output logic        token_push,
  output logic        token_long,
  input  logic        token_full,

  // program data from the page store
  output logic        prog_start,
  output buf_id_t     prog_buf,
  input  logic        prog_valid,
  output logic        prog_ready,
  input  logic [63:0] prog_data
);

  // PROG payload words buffered ahead of the token, out of a 32-word FIFO
  localparam int          PREFILL_WORDS = 24;
  localparam logic [11:0] PAYLOAD_LAST  = 12'(LINK_WORDS - 1);
  localparam logic [9:0]  PROG_LAST     = 10'(PAGE_WORDS - 1);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    TRAILER
  } state_t;

  // ==========================================================================
  // Header words
  // ==========================================================================
  logic        header_clk;
  logic [15:0] header0;
  logic [15:0] header1;
  logic [15:0] header2;

  clock_gate u_header_gate (
    .clk      (clk),
    .enable   (frame_start),
    .test_en  (scan_en),
    .gated_clk(header_clk)
  );

  // H1 carries the LUN as its top bit, which is also the top bit of the tag
  always_ff @(posedge header_clk) begin
    header0 <= {frame_type, frame_seq, frame_tag};
    header1 <= {frame_tag[3], frame_plane, 6'b000000, frame_row[23:16]};
    header2 <= frame_row[15:0];
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================
  state_t      state;
  logic [1:0]  header_index;
  logic [11:0] payload_count;
  logic [9:0]  prog_count;
  logic        long_frame;
  logic        token_owed;
  logic [15:0] crc;
  logic [63:0] hold;
  logic        hold_valid;
  logic [1:0]  part;
  logic        prog_take;
  logic        prefilled;

  assign frame_idle = (state == IDLE) && !token_owed;

  // token as soon as the frame's buffered words cover the wire
  always_comb begin
    case (state)
      HEADER:  prefilled = 1'b0;
      PAYLOAD: prefilled = !long_frame || (payload_count >= 12'(PREFILL_WORDS));
      default: prefilled = 1'b1;
    endcase
  end
  assign token_push = token_owed && !token_full && prefilled;
  assign token_long = long_frame;

  // ==========================================================================
  // Word selection
  // ==========================================================================
  always_comb begin
    word_push = 1'b0;
    word_data = 16'h0000;
    case (state)
      HEADER: begin
        word_push = !word_full;
        case (header_index)
          2'd0:    word_data = header0;
          2'd1:    word_data = header1;
          2'd2:    word_data = header2;
          default: word_data = crc;
        endcase
      end

      PAYLOAD: begin
        word_push = hold_valid && !word_full;
        word_data = hold[16 * part +: 16];
      end

      TRAILER: begin
        word_push = !word_full;
        word_data = crc;
      end

      default: begin
        word_push = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Program data holding register
  // ==========================================================================
  logic hold_clk;

  assign prog_ready = (state == PAYLOAD) && (prog_count <= PROG_LAST) && (!hold_valid || (part == 2'd3 && word_push));
  assign prog_take  = prog_ready && prog_valid;

  clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (prog_take),
    .test_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= prog_data;
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      header_index  <= '0;
      payload_count <= '0;
      prog_count    <= '0;
      long_frame    <= 1'b0;
      token_owed    <= 1'b0;
      crc           <= CRC_INIT;
      hold_valid    <= 1'b0;
      part          <= '0;
      prog_start    <= 1'b0;
      prog_buf      <= '0;
    end else begin
      prog_start <= 1'b0;

      if (token_push) begin
        token_owed <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (frame_start) begin
            state        <= HEADER;
            header_index <= '0;
            long_frame   <= (frame_type == FRAME_PROG);
            token_owed   <= 1'b1;
            crc          <= CRC_INIT;
            prog_start   <= (frame_type == FRAME_PROG);
            prog_buf     <= frame_buf;
          end
        end

        HEADER: begin
          if (word_push) begin
            header_index <= header_index + 2'd1;
            if (header_index == 2'd3) begin
              crc <= CRC_INIT;
              if (long_frame) begin
                state         <= PAYLOAD;
                payload_count <= '0;
                prog_count    <= '0;
                hold_valid    <= 1'b0;
                part          <= '0;
              end else begin
                state <= IDLE;
              end
            end else begin
              crc <= crc16_word(crc, word_data);
            end
          end
        end

        PAYLOAD: begin
          if (prog_take) begin
            prog_count <= prog_count + 10'd1;
          end
          if (word_push) begin
            crc           <= crc16_word(crc, word_data);
            part          <= part + 2'd1;
            payload_count <= payload_count + 12'd1;
            if (part == 2'd3) begin
              hold_valid <= prog_take;
            end
            if (payload_count == PAYLOAD_LAST) begin
              state <= TRAILER;
            end
          end else if (prog_take) begin
            hold_valid <= 1'b1;
          end
        end

        TRAILER: begin
          if (word_push) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
