// ============================================================================
// error_injector.sv  Bit-flip positions and per-word flip mask
// ============================================================================

module error_injector
  import nfe_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter logic LUN             = 1'b0,
  // verilator lint_on UNUSEDPARAM
  parameter int   INJ_COMPARATORS = 15
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // list loading over SPI
  input  logic        enable,
  input  logic        load_start,
  input  logic        load_valid,
  input  logic [15:0] load_position,
  output logic        loading,
  output logic        loaded,
  output logic        rejected,

  // read path
  input  logic        seek,
  input  word_idx_t   seek_word,
  input  word_idx_t   query_word,
  output logic        ready,
  input  logic        issue,
  output logic [63:0] mask,

  // memory BIST
  input  bist_ctl_t   bist_ctl,
  output logic        bist_fail
);

  localparam int SLOTS          = INJ_COMPARATORS;
  localparam int SLOT_BITS      = $clog2(SLOTS);
  localparam int MAX_POSITIONS  = 511;
  localparam logic [15:0] LAST_POSITION = 16'd34815;

  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic slot_t next_slot(input slot_t slot);
    return (slot == slot_t'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // ==========================================================================
  // List SRAM port
  // ==========================================================================
  logic        list_men;
  logic        list_wen;
  logic        list_ren;
  logic [7:0]  list_addr;
  logic [31:0] list_din;
  logic [31:0] list_dout;
  logic [31:0] list_q;
  logic        list_capture;
  logic        lane_capture;
  logic        list_gclk;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;

  sram_256x32 u_list (
    .clk      (clk),
    .men      (list_men),
    .wen      (list_wen),
    .ren      (list_ren),
    .addr     (list_addr),
    .din      (list_din),
    .bm       ('1),
    .dout     (list_dout),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm)
  );

  bist_lane #(
    .WIDTH    (32),
    .ADDR_BITS(8)
  ) u_lane (
    .clk      (clk),
    .scan_en  (scan_en),
    .bist_ctl (bist_ctl),
    .read_data(list_q),
    .capture  (lane_capture),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_bm  (bist_bm),
    .fail     (bist_fail)
  );

  // read data is registered at the macro and used in the next cycle
  clock_gate u_list_gate (
    .clk      (clk),
    .enable   (list_capture || lane_capture),
    .test_en  (scan_en),
    .gated_clk(list_gclk)
  );

  always_ff @(posedge list_gclk) begin
    list_q <= list_dout;
  end

  // ==========================================================================
  // Loader
  // ==========================================================================
  logic        load_error;
  logic [8:0]  load_count;
  logic [15:0] last_position;
  logic [4:0]  same_word_count;
  logic [15:0] held_position;
  logic        position_valid_q;
  logic [15:0] position_q;
  logic [7:0]  last_word;
  logic [8:0]  list_length;
  logic        list_write;
  logic        is_end;
  logic        same_word;
  logic        position_error;

  assign is_end    = (position_q == POS_END);
  assign same_word = (load_count != '0) && (position_q[15:6] == last_position[15:6]);

  assign position_error = (load_count == 9'(MAX_POSITIONS))
                       || (position_q > LAST_POSITION)
                       || ((load_count != '0) && (position_q <= last_position))
                       || (same_word && (same_word_count == 5'(INJ_COMPARATORS)));

  // pairs are written on the second position, the terminator always writes
  assign list_write = loading && position_valid_q && (is_end || load_count[0]);

  logic load_ending;
  logic position_taken;
  logic position_gclk;
  logic last_gclk;
  logic held_gclk;

  assign load_ending    = loading && position_valid_q && is_end;
  assign position_taken = loading && position_valid_q && !is_end;

  clock_gate u_position_gate (
    .clk      (clk),
    .enable   (load_valid),
    .test_en  (scan_en),
    .gated_clk(position_gclk)
  );

  clock_gate u_last_gate (
    .clk      (clk),
    .enable   (position_taken),
    .test_en  (scan_en),
    .gated_clk(last_gclk)
  );

  clock_gate u_held_gate (
    .clk      (clk),
    .enable   (position_taken && !load_count[0]),
    .test_en  (scan_en),
    .gated_clk(held_gclk)
  );

  always_ff @(posedge position_gclk) begin
    position_q <= load_position;
  end

  always_ff @(posedge last_gclk) begin
    last_position <= position_q;
  end

  always_ff @(posedge held_gclk) begin
    held_position <= position_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading          <= 1'b0;
      loaded           <= 1'b0;
      rejected         <= 1'b0;
      load_error       <= 1'b0;
      load_count       <= '0;
      same_word_count  <= '0;
      position_valid_q <= 1'b0;
      last_word        <= '0;
      list_length      <= '0;
    end else if (load_start) begin
      loading          <= 1'b1;
      loaded           <= 1'b0;
      rejected         <= 1'b0;
      load_error       <= 1'b0;
      load_count       <= '0;
      same_word_count  <= '0;
      position_valid_q <= 1'b0;
    end else begin
      position_valid_q <= load_valid && loading;
      if (loading && position_valid_q) begin
        if (is_end) begin
          loading   <= 1'b0;
          loaded    <= !load_error;
          rejected  <= load_error;
          last_word   <= load_count[8:1];
          list_length <= load_count;
        end else begin
          load_error      <= load_error || position_error;
          same_word_count <= same_word ? same_word_count + 5'd1 : 5'd1;
          if (load_count != 9'(MAX_POSITIONS)) begin
            load_count <= load_count + 9'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Seek: binary search over list words
  // ==========================================================================
  // The search looks for the first list word whose upper position reaches
  // the seek word. The word holding the terminator always qualifies, and a
  // lower position below the seek word is dropped later by the window.
  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_START,
    SEARCH_WAIT,
    SEARCH_DECIDE
  } search_state_t;

  search_state_t search_state;
  logic          tracking;
  logic          seek_pending;
  word_idx_t     target_word;
  logic [7:0]    low_bound;
  logic [7:0]    high_bound;
  logic [7:0]    middle;
  logic          probe_reaches;
  logic [7:0]    lower_next;
  logic [7:0]    upper_next;
  logic          search_done;
  logic [7:0]    found_word;
  logic          probe_go;
  logic [7:0]    probe_addr;
  logic          start_search;

  assign start_search = (seek && !loading && loaded)
                     || ((seek || seek_pending) && load_ending && !load_error);

  assign probe_reaches = (list_q[31:22] >= target_word);
  assign lower_next    = probe_reaches ? low_bound : middle + 8'd1;
  assign upper_next    = probe_reaches ? middle : high_bound;

  always_comb begin
    search_done = 1'b0;
    found_word  = low_bound;
    probe_go    = 1'b0;
    probe_addr  = 8'((9'(low_bound) + 9'(high_bound)) >> 1);
    case (search_state)
      SEARCH_START: begin
        search_done = (low_bound == high_bound);
        probe_go    = !search_done;
      end
      SEARCH_DECIDE: begin
        search_done = (lower_next == upper_next);
        found_word  = lower_next;
        probe_go    = !search_done;
        probe_addr  = 8'((9'(lower_next) + 9'(upper_next)) >> 1);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      tracking     <= 1'b0;
      seek_pending <= 1'b0;
      target_word  <= '0;
      low_bound    <= '0;
      high_bound   <= '0;
      middle       <= '0;
    end else if (load_start) begin
      search_state <= SEARCH_IDLE;
      tracking     <= 1'b0;
      seek_pending <= 1'b0;
    end else begin
      if (seek) begin
        target_word <= seek_word;
      end
      if (seek && loading) begin
        seek_pending <= 1'b1;
      end else if (!loading) begin
        seek_pending <= 1'b0;
      end

      if (start_search) begin
        search_state <= SEARCH_START;
        tracking     <= 1'b1;
        low_bound    <= '0;
        high_bound   <= (seek && !loading) ? last_word : load_count[8:1];
      end else begin
        case (search_state)
          SEARCH_START, SEARCH_DECIDE: begin
            if (search_state == SEARCH_DECIDE) begin
              low_bound  <= lower_next;
              high_bound <= upper_next;
            end
            middle       <= probe_addr;
            search_state <= search_done ? SEARCH_IDLE : SEARCH_WAIT;
          end
          SEARCH_WAIT: begin
            search_state <= SEARCH_DECIDE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Window of positions
  // ==========================================================================
  // Slots form a ring filled at the tail, two positions per list read when
  // two slots are free and the next position opens a list word, else one.
  // Positions leave in ascending order from the head, so the used slots stay
  // contiguous and a slot at the tail is free when neither valid nor awaited.
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_pending;
  logic [SLOTS-1:0][15:0] slot_position;
  slot_t                  tail;
  logic [8:0]             fetch_entry;
  logic                   fetch_more;
  logic                   fetch_go;
  logic                   fetch_pair;
  logic                   read_go;
  logic                   fetch_stage1;
  logic                   fetch_pair1;
  logic                   fetch_upper1;
  slot_t                  fetch_slot1;
  logic                   fetch_stage2;
  logic                   fetch_pair2;
  logic                   fetch_upper2;
  slot_t                  fetch_slot2;
  logic                   searching;
  logic                   clear_window;
  logic                   tail_free;
  logic                   second_free;
  logic                   ends_list;

  assign searching    = (search_state != SEARCH_IDLE);
  assign clear_window = load_start || start_search;

  assign tail_free   = !slot_valid[tail] && !slot_pending[tail];
  assign second_free = !slot_valid[next_slot(tail)] && !slot_pending[next_slot(tail)];
  assign fetch_go    = tracking && !searching && fetch_more && tail_free;
  assign fetch_pair  = second_free && !fetch_entry[0];
  assign read_go     = fetch_go || probe_go;

  // the terminator is the last entry fetched
  assign ends_list = (fetch_entry == list_length) || (fetch_pair && (fetch_entry + 9'd1 == list_length));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail         <= '0;
      fetch_entry  <= '0;
      fetch_more   <= 1'b0;
      fetch_stage1 <= 1'b0;
      fetch_pair1  <= 1'b0;
      fetch_upper1 <= 1'b0;
      fetch_slot1  <= '0;
      fetch_stage2 <= 1'b0;
      fetch_pair2  <= 1'b0;
      fetch_upper2 <= 1'b0;
      fetch_slot2  <= '0;
      list_capture <= 1'b0;
    end else begin
      list_capture <= read_go;
      fetch_pair1  <= fetch_pair;
      fetch_upper1 <= fetch_entry[0];
      fetch_slot1  <= tail;
      fetch_pair2  <= fetch_pair1;
      fetch_upper2 <= fetch_upper1;
      fetch_slot2  <= fetch_slot1;
      if (clear_window) begin
        tail         <= '0;
        fetch_more   <= 1'b0;
        fetch_stage1 <= 1'b0;
        fetch_stage2 <= 1'b0;
      end else begin
        fetch_stage1 <= fetch_go;
        fetch_stage2 <= fetch_stage1;
        if (searching && search_done) begin
          fetch_entry <= {found_word, 1'b0};
          fetch_more  <= 1'b1;
        end else if (fetch_go) begin
          tail        <= fetch_pair ? next_slot(next_slot(tail)) : next_slot(tail);
          fetch_entry <= fetch_entry + (fetch_pair ? 9'd2 : 9'd1);
          fetch_more  <= !ends_list;
        end
      end
    end
  end

  // ==========================================================================
  // Comparators
  // ==========================================================================
  logic [SLOTS-1:0] beyond;
  logic [SLOTS-1:0] matching;
  logic [SLOTS-1:0] slot_write;
  logic             window_ready;
  logic [63:0]      word_mask;

  always_comb begin
    word_mask = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      beyond[slot]   = slot_valid[slot] && (slot_position[slot][15:6] > query_word);
      matching[slot] = slot_valid[slot] && (slot_position[slot][15:6] == query_word);
      if (matching[slot]) begin
        word_mask = word_mask | (64'd1 << slot_position[slot][5:0]);
      end
    end
  end

  // a full window holds every position of the word, the loader saw to that
  assign window_ready = (|beyond) || (&(beyond | matching));

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_gclk;

    logic first_slot;

    assign first_slot       = (fetch_slot2 == slot_t'(slot));
    assign slot_write[slot] = fetch_stage2 && !clear_window
                           && (first_slot || (fetch_pair2 && (next_slot(fetch_slot2) == slot_t'(slot))));

    clock_gate u_gate (
      .clk      (clk),
      .enable   (slot_write[slot]),
      .test_en  (scan_en),
      .gated_clk(slot_gclk)
    );

    logic [15:0] slot_data_q;

    // a pair puts its lower position in the first slot
    always_ff @(posedge slot_gclk) begin
      slot_data_q <= (first_slot && !fetch_upper2) ? list_q[15:0] : list_q[31:16];
    end

    assign slot_position[slot] = slot_data_q;

    // matching positions move to the gathered mask
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_valid[slot]   <= 1'b0;
        slot_pending[slot] <= 1'b0;
      end else if (clear_window) begin
        slot_valid[slot]   <= 1'b0;
        slot_pending[slot] <= 1'b0;
      end else if (slot_write[slot]) begin
        slot_valid[slot]   <= 1'b1;
        slot_pending[slot] <= 1'b0;
      end else begin
        slot_valid[slot] <= beyond[slot];
        if (fetch_go && ((tail == slot_t'(slot)) || (fetch_pair && (next_slot(tail) == slot_t'(slot))))) begin
          slot_pending[slot] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Gathered mask and ready
  // ==========================================================================
  // Positions of the query word are gathered as they arrive instead of being
  // held until issue, so the window keeps refilling at the list's full rate
  // while S0 waits. Complete is registered and clears on issue, which keeps
  // ready low for the cycle after an issue while the query word moves on.
  logic        complete;
  logic        injecting;
  logic [63:0] gathered;
  logic        gathered_gclk;
  logic        mask_gclk;

  assign injecting = enable && tracking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
    end else if (clear_window || issue) begin
      complete <= 1'b0;
    end else if (window_ready) begin
      complete <= 1'b1;
    end
  end

  assign ready = !loading && (!injecting || complete);

  clock_gate u_gathered_gate (
    .clk      (clk),
    .enable   (clear_window || issue || (|matching)),
    .test_en  (scan_en),
    .gated_clk(gathered_gclk)
  );

  always_ff @(posedge gathered_gclk) begin
    gathered <= (clear_window || issue) ? '0 : (gathered | word_mask);
  end

  clock_gate u_mask_gate (
    .clk      (clk),
    .enable   (issue),
    .test_en  (scan_en),
    .gated_clk(mask_gclk)
  );

  always_ff @(posedge mask_gclk) begin
    mask <= injecting ? gathered : '0;
  end

  // ==========================================================================
  // List SRAM access
  // ==========================================================================
  // Loading and reading never overlap: a load clears the window and stops
  // the search before its first write.
  always_comb begin
    list_men  = list_write || read_go;
    list_wen  = list_write;
    list_ren  = read_go;
    list_addr = fetch_entry[8:1];
    list_din  = {position_q, held_position};
    if (is_end) begin
      list_din = {POS_END, load_count[0] ? held_position : POS_END};
    end
    if (list_write) begin
      list_addr = load_count[8:1];
    end else if (probe_go) begin
      list_addr = probe_addr;
    end
  end

endmodule
