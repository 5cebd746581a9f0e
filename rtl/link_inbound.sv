// ============================================================================
// link_inbound.sv  Inbound header decode and page fill writes
// ============================================================================

module link_inbound
  import nfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // entries from the host clock
  input  logic        entry_valid,
  input  logic [17:0] entry_data,
  output logic        entry_pop,

  // checked header, answered in the same cycle
  output logic        header_valid,
  output logic [3:0]  header_type,
  output logic [7:0]  header_seq,
  output tag_t        header_tag,
  output logic        header_fail,
  output logic        header_error,
  input  logic        fill_enable,
  input  buf_id_t     fill_target,

  // payload end
  output logic        payload_end,
  output logic        payload_good,
  output logic        payload_written,

  // cancel and buffer use per LUN
  input  logic [1:0]  cancel,
  output logic [1:0]  fill_busy,

  // page store
  output logic        fill_valid,
  input  logic        fill_ready,
  output buf_id_t     fill_buf,
  output word_idx_t   fill_word,
  output logic [63:0] fill_data
);

  localparam logic [1:0] ENTRY_HEAD  = 2'd0;
  localparam logic [1:0] ENTRY_CHECK = 2'd1;
  localparam logic [1:0] ENTRY_DATA  = 2'd2;
  localparam logic [1:0] ENTRY_END   = 2'd3;

  // ==========================================================================
  // Entry stage
  // ==========================================================================
  logic        stage_valid;
  logic [1:0]  stage_kind;
  logic [15:0] stage_word;
  logic        stage_clk;
  logic        consume;

  assign entry_pop = entry_valid && (!stage_valid || consume);

  clock_gate u_stage_gate (
    .clk      (clk),
    .enable   (entry_pop),
    .test_en  (scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= entry_data[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_kind  <= ENTRY_HEAD;
    end else if (entry_pop) begin
      stage_valid <= 1'b1;
      stage_kind  <= entry_data[17:16];
    end else if (consume) begin
      stage_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Header words
  // ==========================================================================
  logic [1:0]  head_index;
  logic [15:0] header0;
  logic        header0_clk;
  logic        take_head;
  logic        take_check;
  logic        take_data;
  logic        take_end;

  assign header_type = header0[15:12];
  assign header_seq  = header0[11:4];
  assign header_tag  = header0[3:0];

  clock_gate u_header_gate (
    .clk      (clk),
    .enable   (take_head && head_index == 2'd0),
    .test_en  (scan_en),
    .gated_clk(header0_clk)
  );

  always_ff @(posedge header0_clk) begin
    header0 <= stage_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_index  <= '0;
      header_fail <= 1'b0;
    end else if (take_check) begin
      head_index <= '0;
    end else if (take_head) begin
      head_index <= head_index + 2'd1;
      if (head_index == 2'd1) begin
        header_fail <= stage_word[13];
      end
    end
  end

  assign header_valid = take_check && stage_word[0];
  assign header_error = take_check && !stage_word[0];

  // ==========================================================================
  // Payload assembly
  // ==========================================================================
  logic        writing;
  logic        fill_lun;
  logic [1:0]  part;
  logic [47:0] low_words;
  logic        low_clk;
  logic        fill_clk;
  logic        output_free;
  logic        load_low;
  logic        load_fill;

  assign output_free = !fill_valid || fill_ready;

  // the fourth word of a 64-bit word waits for the output register
  always_comb begin
    consume = 1'b0;
    if (stage_valid) begin
      case (stage_kind)
        ENTRY_DATA: consume = !writing || part != 2'd3 || output_free;
        ENTRY_END:  consume = !fill_valid;
        default:    consume = 1'b1;
      endcase
    end
  end

  assign take_head  = consume && stage_kind == ENTRY_HEAD;
  assign take_check = consume && stage_kind == ENTRY_CHECK;
  assign take_data  = consume && stage_kind == ENTRY_DATA;
  assign take_end   = consume && stage_kind == ENTRY_END;
  assign load_low   = take_data && writing && part != 2'd3;
  assign load_fill  = take_data && writing && part == 2'd3;

  assign payload_end     = take_end;
  assign payload_good    = stage_word[0];
  assign payload_written = writing;

  clock_gate u_low_gate (
    .clk      (clk),
    .enable   (load_low),
    .test_en  (scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_words <= {stage_word, low_words[47:16]};
  end

  clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (load_fill),
    .test_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= {stage_word, low_words};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing    <= 1'b0;
      fill_lun   <= 1'b0;
      part       <= '0;
      fill_valid <= 1'b0;
      fill_buf   <= '0;
      fill_word  <= '0;
    end else begin
      if (take_check) begin
        writing  <= stage_word[0] && fill_enable;
        fill_lun <= header_tag[3];
        part     <= '0;
      end else if (take_end) begin
        writing <= 1'b0;
      end else if (cancel[fill_lun]) begin
        writing <= 1'b0;
      end else if (take_data) begin
        part <= part + 2'd1;
      end

      if (take_check) begin
        fill_buf  <= fill_target;
        fill_word <= '0;
      end else if (fill_valid && fill_ready) begin
        fill_word <= fill_word + 10'd1;
      end

      if (load_fill) begin
        fill_valid <= 1'b1;
      end else if (fill_ready) begin
        fill_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Buffer use
  // ==========================================================================
  assign fill_busy[0] = (writing || fill_valid) && !fill_lun;
  assign fill_busy[1] = (writing || fill_valid) && fill_lun;

endmodule
