// ============================================================================
// read_sequencer.sv  Word sequence, credit and head tracking per target
// ============================================================================

module read_sequencer
  import nfe_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // stream control from the LUN engine
  input  logic       rd_start,
  input  buf_id_t    rd_buf,
  input  word_idx_t  rd_word,
  input  stream_t    rd_stream,
  input  logic       rd_source,
  input  logic       rd_stop,
  output logic       head_done,

  // error injector
  output logic       inj_seek,
  output word_idx_t  inj_seek_word,
  output word_idx_t  inj_query_word,
  input  logic       inj_ready,
  output logic       inj_issue,

  // staging credit
  input  logic [3:0] stage_free,

  // arbiter
  output logic       request,
  input  logic       grant,
  output buf_id_t    request_buf,
  output word_idx_t  request_word,
  output logic       request_param,
  output logic       request_head,
  output logic [1:0] request_index,
  output stream_t    request_stream,
  output logic [2:0] epoch,

  // words leaving S3
  input  logic       staged,
  input  logic       head_written
);

  // ==========================================================================
  // Stream state
  // ==========================================================================
  logic       live;
  logic       param;
  buf_id_t    buffer;
  word_idx_t  word;
  stream_t    stream;
  logic [2:0] issued;
  logic [2:0] heads_in_flight;
  logic [2:0] stage_in_flight;
  logic       ended;
  logic       head_phase;
  logic       credit;

  // parameter page words repeat every 32 words and never end
  assign ended      = !param && (word >= word_idx_t'(PAGE_WORDS));
  assign head_phase = (issued < 3'(HEAD_WORDS));
  assign credit     = (stage_free > {1'b0, stage_in_flight});

  // the cycle of the seek pulse still sees the previous stream's ready
  assign request = live && !ended && !inj_seek
                && (head_phase || credit)
                && (param || inj_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live          <= 1'b0;
      param         <= 1'b0;
      buffer        <= '0;
      word          <= '0;
      stream        <= '0;
      issued        <= '0;
      epoch         <= '0;
      inj_seek      <= 1'b0;
      inj_seek_word <= '0;
    end else begin
      inj_seek <= rd_start && !rd_source;
      if (rd_start) begin
        inj_seek_word <= rd_word;
      end

      if (rd_start) begin
        live   <= 1'b1;
        param  <= rd_source;
        buffer <= rd_buf;
        word   <= rd_word;
        stream <= rd_stream;
        issued <= '0;
        epoch  <= epoch + 3'd1;
      end else if (rd_stop) begin
        live  <= 1'b0;
        epoch <= epoch + 3'd1;
      end else if (grant) begin
        word <= word + 10'd1;
        if (head_phase) begin
          issued <= issued + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Words in flight
  // ==========================================================================
  // Staging words count against the credit until they are pushed, stale or
  // not. Head words count toward head_done only for the current stream.
  logic head_granted;
  logic stage_granted;

  assign head_granted  = grant && head_phase && !rd_start && !rd_stop;
  assign stage_granted = grant && !head_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      heads_in_flight <= '0;
      stage_in_flight <= '0;
      head_done       <= 1'b0;
    end else begin
      stage_in_flight <= stage_in_flight + 3'(stage_granted) - 3'(staged);

      if (rd_start || rd_stop) begin
        heads_in_flight <= '0;
        head_done       <= 1'b0;
      end else begin
        heads_in_flight <= heads_in_flight + 3'(head_granted) - 3'(head_written);
        head_done       <= live && (!head_phase || ended) && (heads_in_flight == '0)
                        && !head_granted;
      end
    end
  end

  // ==========================================================================
  // Request fields
  // ==========================================================================
  assign request_buf    = buffer;
  assign request_word   = word;
  assign request_param  = param;
  assign request_head   = head_phase;
  assign request_index  = issued[1:0];
  assign request_stream = stream;

  assign inj_query_word = word;
  assign inj_issue      = grant && !param;

endmodule
