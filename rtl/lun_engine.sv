// ============================================================================
// lun_engine.sv  NAND command sequencer of one LUN
// ============================================================================

module lun_engine
  import nfe_pkg::*;
#(
  parameter logic LUN = 1'b0
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            onfi_reset,
  input  logic                            scan_en,

  // bus cycles of this target
  input  logic                            cmd_valid,
  // the target bit has already steered the entry to this engine
  /* verilator lint_off UNUSEDSIGNAL */
  input  cycle_entry_t                    cmd_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                            cmd_ready,

  input  logic                            wp_n,
  input  logic [TIMER_COUNT-1:0][15:0]    timers,

  // program data into the page store
  output logic                            wr_valid,
  input  logic                            wr_ready,
  output buf_id_t                         wr_buf,
  output word_idx_t                       wr_word,
  output logic [7:0]                      wr_be,
  output logic [63:0]                     wr_data,

  // read stream control
  output logic                            rd_start,
  output buf_id_t                         rd_buf,
  output word_idx_t                       rd_word,
  output stream_t                         rd_stream,
  output logic                            rd_source,
  output logic                            rd_stop,
  input  logic                            head_done,
  input  logic                            list_loading,
  output logic                            head_hold,
  output word_idx_t                       start_word,
  output logic [1:0]                      start_pair,
  output logic                            start_endless,

  // link requests
  output logic                            req_valid,
  input  logic                            req_ready,
  output logic [1:0]                      req_type,
  output logic                            req_plane,
  output row_t                            req_row,
  output buf_id_t                         req_buf,
  output logic [1:0]                      req_slot,
  output logic                            cancel,
  input  logic                            cancel_done,
  input  logic                            fill_ok,
  input  logic [1:0]                      fill_slot,
  input  logic                            done,
  input  logic [1:0]                      done_slot,
  input  logic                            done_fail,
  input  logic                            prog_acked,
  input  logic [1:0]                      prog_acked_slot,
  input  logic                            aborted,
  input  logic                            link_up,

  // pins and status
  output logic [7:0]                      status,
  output logic                            busy
);

  typedef enum logic [3:0] {
    SETUP_NONE,
    SETUP_READ,
    SETUP_COLUMN,
    SETUP_COLUMN_PLANE,
    SETUP_PROGRAM,
    SETUP_ERASE,
    SETUP_PARAMETER,
    SETUP_GET_FEATURE,
    SETUP_SET_FEATURE,
    SETUP_OTHER
  } setup_t;

  typedef enum logic [2:0] {
    STEP_IDLE,
    STEP_SWAP,
    STEP_LAUNCH,
    STEP_FILLS,
    STEP_START,
    STEP_HEAD,
    STEP_FINISH,
    STEP_CANCEL
  } step_t;

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic       running;
  logic       entry_valid;
  logic [1:0] entry_kind;
  logic [7:0] entry_high;
  logic [7:0] entry_low;
  logic       program_open;
  logic       put_hold;
  logic       consume;

  assign put_hold  = entry_kind == CYCLE_DATA && program_open && wr_valid;
  assign cmd_ready = running && !onfi_reset && !(entry_valid && put_hold);
  assign consume   = entry_valid && !(put_hold && !wr_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      entry_valid <= 1'b0;
      entry_kind  <= '0;
      entry_high  <= '0;
      entry_low   <= '0;
    end else begin
      running <= 1'b1;
      if (onfi_reset) begin
        entry_valid <= 1'b0;
      end else if (cmd_valid && cmd_ready) begin
        entry_valid <= 1'b1;
        entry_kind  <= cmd_entry.kind;
        entry_high  <= cmd_entry.high;
        entry_low   <= cmd_entry.low;
      end else if (consume) begin
        entry_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  logic [7:0] code;
  logic       is_command;
  logic       is_address;
  logic       is_data;
  logic       command_taken;
  logic       reset_command;
  logic       advance;

  step_t      step;
  setup_t     setup;
  logic [2:0] address_index;

  assign code       = entry_low;
  assign is_command = consume && entry_kind == CYCLE_CMD;
  assign is_address = consume && entry_kind == CYCLE_ADDR;
  assign is_data    = consume && entry_kind == CYCLE_DATA;

  assign reset_command = is_command && (code == CMD_RESET || code == CMD_SYNC_RESET);

  // The front end judges the address cycle of a feature command by its own
  // view of R/B#, which may still show busy just after R/B# rises, and the
  // engine follows it, so that both take the command or neither.
  logic address_taken;

  assign address_taken = entry_high[0];

  // only status and reset are taken while busy
  assign command_taken = is_command && (step == STEP_IDLE || reset_command
                       || code == CMD_STATUS || code == CMD_STATUS_ENHANCED);

  // the front end counts the same commands whatever the LUN state, and E0h
  // only where it closes a 05h or 06h with nothing but addresses between
  logic column_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_open <= 1'b0;
    end else if (onfi_reset) begin
      column_open <= 1'b0;
    end else if (is_command) begin
      column_open <= code == CMD_CHANGE_COLUMN || code == CMD_CHANGE_COLUMN_E;
    end
  end

  assign advance = is_command && (code == CMD_READ_CONFIRM || code == CMD_READ_CACHE
                 || code == CMD_READ_CACHE_END || (code == CMD_COLUMN_CONFIRM && column_open)
                 || code == CMD_READ_PARAMETERS || reset_command);

  // ==========================================================================
  // Address registers
  // ==========================================================================
  logic [15:0] column;
  row_t        row;
  logic        feature_half;
  logic        row_plane;

  assign row_plane = row[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row    <= '0;
    end else if (is_address) begin
      case (address_index)
        3'd0:    column[7:0]   <= code;
        3'd1:    column[15:8]  <= code;
        3'd2:    row[7:0]      <= code;
        3'd3:    row[15:8]     <= code;
        3'd4:    row[23:16]    <= code;
        default: begin
        end
      endcase
    end else if (is_data && program_open) begin
      column <= column + 16'd2;
    end
  end

  // ==========================================================================
  // Command context
  // ==========================================================================
  logic setup_command;

  assign setup_command = code == CMD_READ_SETUP || code == CMD_CHANGE_COLUMN
                       || code == CMD_CHANGE_COLUMN_E || code == CMD_ERASE_SETUP
                       || code == CMD_PROGRAM_SETUP || code == CMD_PROGRAM_PLANE
                       || code == CMD_CHANGE_WRITE || code == CMD_READ_ID
                       || code == CMD_READ_PARAMETERS || code == CMD_GET_FEATURES
                       || code == CMD_SET_FEATURES || code == CMD_STATUS_ENHANCED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup         <= SETUP_NONE;
      address_index <= '0;
      program_open  <= 1'b0;
      feature_half  <= 1'b0;
    end else if (onfi_reset || reset_command) begin
      setup        <= SETUP_NONE;
      program_open <= 1'b0;
    end else if (command_taken) begin
      address_index <= (code == CMD_ERASE_SETUP || code == CMD_STATUS_ENHANCED) ? 3'd2 : 3'd0;
      feature_half  <= 1'b0;
      program_open  <= code == CMD_PROGRAM_SETUP || code == CMD_PROGRAM_PLANE
                    || (code == CMD_CHANGE_WRITE && program_open);
      case (code)
        CMD_READ_SETUP:      setup <= SETUP_READ;
        CMD_CHANGE_COLUMN:   setup <= SETUP_COLUMN;
        CMD_CHANGE_COLUMN_E: setup <= SETUP_COLUMN_PLANE;
        CMD_ERASE_SETUP:     setup <= SETUP_ERASE;
        CMD_PROGRAM_SETUP:   setup <= SETUP_PROGRAM;
        CMD_PROGRAM_PLANE:   setup <= SETUP_PROGRAM;
        CMD_CHANGE_WRITE:    setup <= SETUP_PROGRAM;
        CMD_READ_PARAMETERS: setup <= SETUP_PARAMETER;
        CMD_GET_FEATURES:    setup <= SETUP_GET_FEATURE;
        CMD_SET_FEATURES:    setup <= SETUP_SET_FEATURE;
        default:             setup <= setup_command ? SETUP_OTHER : SETUP_NONE;
      endcase
    end else if (is_address) begin
      if (address_index != 3'd5) begin
        address_index <= address_index + 3'd1;
      end
      if (setup == SETUP_PARAMETER || setup == SETUP_GET_FEATURE) begin
        setup <= SETUP_NONE;
      end
      if (setup == SETUP_SET_FEATURE && !address_taken) begin
        setup <= SETUP_NONE;
      end
    end else if (is_data && setup == SETUP_SET_FEATURE) begin
      feature_half <= 1'b1;
      if (feature_half) begin
        setup <= SETUP_NONE;
      end
    end
  end

  // ==========================================================================
  // Confirm decode
  // ==========================================================================
  logic read_confirm;
  logic read_queue;
  logic cache_next;
  logic cache_end;
  logic column_confirm;
  logic program_confirm;
  logic program_queue;
  logic cache_program;
  logic erase_confirm;
  logic erase_queue;
  logic parameter_start;
  logic feature_wait;
  logic random_cache;
  logic write_protected;
  logic array_confirm;

  assign read_confirm    = command_taken && setup == SETUP_READ && code == CMD_READ_CONFIRM;
  assign read_queue      = command_taken && setup == SETUP_READ && code == CMD_READ_MULTI;
  assign cache_next      = command_taken && code == CMD_READ_CACHE;
  assign cache_end       = command_taken && code == CMD_READ_CACHE_END;
  assign column_confirm  = command_taken && code == CMD_COLUMN_CONFIRM
                         && (setup == SETUP_COLUMN || setup == SETUP_COLUMN_PLANE);
  assign program_confirm = command_taken && program_open && code == CMD_PROGRAM_CONFIRM;
  assign program_queue   = command_taken && program_open && code == CMD_PROGRAM_MULTI;
  assign cache_program   = command_taken && program_open && code == CMD_PROGRAM_CACHE;
  assign erase_confirm   = command_taken && setup == SETUP_ERASE && code == CMD_ERASE_CONFIRM;
  assign erase_queue     = command_taken && setup == SETUP_ERASE && code == CMD_ERASE_MULTI;
  assign parameter_start = is_address && setup == SETUP_PARAMETER;
  assign feature_wait    = (is_address && setup == SETUP_GET_FEATURE && address_taken)
                         || (is_data && setup == SETUP_SET_FEATURE && feature_half);
  assign random_cache    = setup == SETUP_READ && address_index == 3'd5;
  assign write_protected = !wp_n;
  assign array_confirm   = program_confirm || cache_program || erase_confirm;

  // ==========================================================================
  // Program data
  // ==========================================================================
  logic [1:0] select;
  logic       gather_idle;

  program_gather u_gather (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .put     (is_data && program_open && column < 16'(PAGE_BYTES)),
    .put_buf ({LUN, row_plane, select[row_plane]}),
    .put_word(column[12:3]),
    .put_pair(column[2:1]),
    .put_data({entry_high, entry_low}),
    .flush   (is_command),
    .drop    (onfi_reset),
    .idle    (gather_idle),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_buf  (wr_buf),
    .wr_word (wr_word),
    .wr_be   (wr_be),
    .wr_data (wr_data)
  );

  // ==========================================================================
  // Plane rows
  // ==========================================================================
  // A confirm stores the row of its own plane; the next cache read page
  // stores its row in its plane, which is also where 31h counts from.
  logic [1:0] queue_mask;
  logic       out_plane;
  logic       next_pending;
  logic       next_plane;
  row_t [1:0] plane_row;
  row_t       base_row;
  row_t       next_row;
  logic       store_row;
  row_t       stored_row;

  assign base_row   = next_pending ? plane_row[next_plane] : plane_row[out_plane];
  assign next_row   = random_cache ? row : {base_row[23:7], base_row[6:0] + 7'd1};
  assign store_row  = read_confirm || read_queue || program_confirm || program_queue
                    || cache_program || erase_confirm || erase_queue || cache_next;
  assign stored_row = cache_next ? next_row : row;

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane_row
    logic row_clk;
    row_t row_register;

    clock_gate u_row_gate (
      .clk      (clk),
      .enable   (store_row && stored_row[7] == 1'(plane)),
      .test_en  (scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_register <= stored_row;
    end

    assign plane_row[plane] = row_register;
  end

  // ==========================================================================
  // Request slots
  // ==========================================================================
  logic [1:0]      launch_mask;
  logic [1:0]      launch_type;
  logic            launch_page;
  logic            launch_plane;
  logic            launch_phys;
  logic            launch_blocked;
  logic            allocate;
  logic [1:0]      operation;
  logic            slot_free;
  logic [1:0][1:0] buffer_owned;
  logic            any_in_use;
  logic            program_in_use;
  logic            erase_in_use;
  logic            old_program;
  logic            fail_current;
  logic            fail_previous;
  logic            cancel_over;

  assign launch_plane   = !launch_mask[0];
  assign launch_phys    = select[launch_plane] ^ launch_page;
  assign launch_blocked = launch_type != REQUEST_ERASE && buffer_owned[launch_plane][launch_phys];
  assign allocate       = step == STEP_LAUNCH && launch_mask != 2'b00 && slot_free && !launch_blocked;
  assign cancel_over    = step == STEP_CANCEL && (cancel_done || aborted || !link_up);

  request_slots #(
    .LUN(LUN)
  ) u_slots (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .allocate          (allocate),
    .allocate_type     (launch_type),
    .allocate_row      (plane_row[launch_plane]),
    .allocate_phys     (launch_phys),
    .allocate_operation(operation),
    .slot_free         (slot_free),
    .operation         (operation),
    .buffer_owned      (buffer_owned),
    .any_in_use        (any_in_use),
    .program_in_use    (program_in_use),
    .erase_in_use      (erase_in_use),
    .old_program       (old_program),
    .fail_current      (fail_current),
    .fail_previous     (fail_previous),
    .issue_hold        (step == STEP_CANCEL),
    .program_hold      (!gather_idle),
    .withdraw          (reset_command),
    .release_all       (cancel_over),
    .ignore_completions(step == STEP_CANCEL),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_type          (req_type),
    .req_plane         (req_plane),
    .req_row           (req_row),
    .req_buf           (req_buf),
    .req_slot          (req_slot),
    .fill_ok           (fill_ok),
    .fill_slot         (fill_slot),
    .done              (done),
    .done_slot         (done_slot),
    .done_fail         (done_fail),
    .prog_acked        (prog_acked),
    .prog_acked_slot   (prog_acked_slot),
    .aborted           (aborted),
    .link_up           (link_up)
  );

  // ==========================================================================
  // Busy timer
  // ==========================================================================
  logic       timer_start;
  logic [2:0] timer_index;
  logic       timer_expired;

  busy_timer u_timer (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .start  (timer_start),
    .index  (timer_index),
    .timers (timers),
    .expired(timer_expired)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_start <= 1'b0;
      timer_index <= '0;
    end else begin
      timer_start <= read_confirm || read_queue || cache_next || cache_end || array_confirm
                  || program_queue || erase_queue || parameter_start || feature_wait || cancel_over;
      if (read_confirm || parameter_start) begin
        timer_index <= 3'(TIMER_R);
      end else if (cache_next || cache_end) begin
        timer_index <= 3'(TIMER_RCBSY);
      end else if (program_confirm || (cache_program && write_protected)) begin
        timer_index <= 3'(TIMER_PROG);
      end else if (cache_program) begin
        timer_index <= 3'(TIMER_CBSY);
      end else if (erase_confirm) begin
        timer_index <= 3'(TIMER_BERS);
      end else if (read_queue || program_queue || erase_queue) begin
        timer_index <= 3'(TIMER_DBSY);
      end else if (feature_wait) begin
        timer_index <= 3'(TIMER_FEAT);
      end else if (cancel_over) begin
        timer_index <= 3'(TIMER_RST);
      end
    end
  end

  // ==========================================================================
  // Operation sequencer
  // ==========================================================================
  logic [1:0] read_mask;
  logic [1:0] cache_mask;
  logic       stream_needed;
  logic       wait_array;
  logic       fail_at_finish;
  logic       swap_plane;
  word_idx_t  stream_word;
  logic [1:0] stream_pair;
  logic       stream_source;
  logic [1:0] head_wait;
  logic       fills_ready;
  logic       cache_ready;
  logic       array_ready;
  logic       finish_ready;
  logic       swap_ready;
  logic [1:0] confirm_planes;

  assign confirm_planes = queue_mask | (row_plane ? 2'b10 : 2'b01);

  assign fills_ready  = !(read_mask[0] && buffer_owned[0][select[0]])
                     && !(read_mask[1] && buffer_owned[1][select[1]]);
  assign cache_ready  = !(cache_mask[0] && buffer_owned[0][select[0]])
                     && !(cache_mask[1] && buffer_owned[1][select[1]])
                     && !(cache_mask != 2'b00 && old_program);
  assign array_ready  = !wait_array || (!program_in_use && !erase_in_use);
  assign finish_ready = timer_expired && array_ready && cache_ready;
  assign swap_ready   = !buffer_owned[swap_plane][!select[swap_plane]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step           <= STEP_FINISH;
      select         <= '0;
      queue_mask     <= '0;
      launch_mask    <= '0;
      launch_type    <= REQUEST_READ;
      launch_page    <= 1'b0;
      read_mask      <= '0;
      cache_mask     <= '0;
      stream_needed  <= 1'b0;
      wait_array     <= 1'b0;
      fail_at_finish <= 1'b0;
      swap_plane     <= 1'b0;
      out_plane      <= 1'b0;
      next_pending   <= 1'b0;
      next_plane     <= 1'b0;
      stream_word    <= '0;
      stream_pair    <= '0;
      stream_source  <= 1'b0;
      head_wait      <= '0;
    end else if (reset_command) begin
      step           <= STEP_CANCEL;
      queue_mask     <= '0;
      launch_mask    <= '0;
      read_mask      <= '0;
      cache_mask     <= '0;
      stream_needed  <= 1'b0;
      wait_array     <= 1'b0;
      fail_at_finish <= 1'b0;
      next_pending   <= 1'b0;
    end else begin
      // confirms, taken only while idle
      if (read_confirm) begin
        step          <= STEP_LAUNCH;
        launch_mask   <= confirm_planes;
        launch_type   <= REQUEST_READ;
        launch_page   <= 1'b0;
        read_mask     <= confirm_planes;
        cache_mask    <= '0;
        queue_mask    <= '0;
        stream_needed <= 1'b1;
        wait_array    <= 1'b0;
        out_plane     <= row_plane;
        next_pending  <= 1'b0;
        stream_word   <= column[12:3];
        stream_pair   <= column[2:1];
        stream_source <= 1'b0;
      end else if (cache_next || cache_end) begin
        step          <= next_pending ? STEP_SWAP : (cache_next ? STEP_LAUNCH : STEP_START);
        swap_plane    <= next_plane;
        launch_mask   <= cache_next ? (next_row[7] ? 2'b10 : 2'b01) : 2'b00;
        launch_type   <= REQUEST_READ;
        launch_page   <= 1'b1;
        read_mask     <= '0;
        cache_mask    <= '0;
        stream_needed <= 1'b1;
        wait_array    <= 1'b0;
        next_pending  <= cache_next;
        next_plane    <= next_row[7];
        stream_word   <= '0;
        stream_pair   <= '0;
        stream_source <= 1'b0;
      end else if (parameter_start) begin
        step          <= STEP_START;
        stream_word   <= '0;
        stream_pair   <= '0;
        stream_source <= 1'b1;
        stream_needed <= 1'b1;
        cache_mask    <= '0;
        wait_array    <= 1'b0;
      end else if (array_confirm) begin
        step           <= (write_protected ? STEP_FINISH : STEP_LAUNCH);
        launch_mask    <= write_protected ? 2'b00 : confirm_planes;
        launch_type    <= erase_confirm ? REQUEST_ERASE : REQUEST_PROG;
        launch_page    <= cache_program;
        read_mask      <= '0;
        cache_mask     <= (cache_program && !write_protected) ? confirm_planes : 2'b00;
        queue_mask     <= '0;
        stream_needed  <= 1'b0;
        wait_array     <= !(cache_program && !write_protected);
        fail_at_finish <= write_protected;
        if (cache_program && !write_protected) begin
          select <= select ^ confirm_planes;
        end
      end else if (read_queue || program_queue || erase_queue) begin
        step          <= STEP_FINISH;
        queue_mask    <= confirm_planes;
        cache_mask    <= '0;
        wait_array    <= 1'b0;
        stream_needed <= 1'b0;
      end else if (feature_wait) begin
        step          <= STEP_FINISH;
        cache_mask    <= '0;
        wait_array    <= 1'b0;
        stream_needed <= 1'b0;
      end else if (column_confirm && setup == SETUP_COLUMN_PLANE) begin
        out_plane <= row_plane;
      end

      // steps
      case (step)
        STEP_SWAP: begin
          if (swap_ready) begin
            select[swap_plane] <= !select[swap_plane];
            out_plane          <= swap_plane;
            step               <= (launch_mask != 2'b00) ? STEP_LAUNCH : STEP_START;
          end
        end
        STEP_LAUNCH: begin
          if (allocate) begin
            launch_mask[launch_plane] <= 1'b0;
          end else if (launch_mask == 2'b00) begin
            step <= STEP_FILLS;
          end
        end
        STEP_FILLS: begin
          if (fills_ready) begin
            step <= stream_needed ? STEP_START : STEP_FINISH;
          end
        end
        STEP_START: begin
          head_wait <= '0;
          if (!onfi_reset) begin
            step <= STEP_HEAD;
          end
        end
        STEP_HEAD: begin
          if (head_wait != 2'd2) begin
            head_wait <= head_wait + 2'd1;
          end
          // a lost stream is started again, so the operation still ends
          if (onfi_reset || advance) begin
            step <= STEP_START;
          end else if (head_wait == 2'd2 && head_done && timer_expired) begin
            step <= STEP_IDLE;
          end
        end
        STEP_FINISH: begin
          if (finish_ready) begin
            step           <= STEP_IDLE;
            fail_at_finish <= 1'b0;
          end
        end
        STEP_CANCEL: begin
          if (cancel_over) begin
            step <= STEP_FINISH;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Stream control
  // ==========================================================================
  stream_t stream;
  logic    column_plane;

  assign column_plane = (setup == SETUP_COLUMN_PLANE) ? row_plane : out_plane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream    <= '0;
      rd_start  <= 1'b0;
      rd_stop   <= 1'b0;
      rd_buf    <= '0;
      rd_word   <= '0;
      rd_source <= 1'b0;
      cancel    <= 1'b0;
    end else begin
      if (onfi_reset) begin
        stream <= '0;
      end else if (advance) begin
        stream <= stream + 4'd1;
      end
      cancel   <= reset_command;
      rd_stop  <= onfi_reset || (advance && !column_confirm);
      rd_start <= column_confirm || (step == STEP_START && !onfi_reset);
      if (column_confirm) begin
        rd_buf    <= {LUN, column_plane, select[column_plane]};
        rd_word   <= column[12:3];
        rd_source <= 1'b0;
      end else if (step == STEP_START) begin
        rd_buf    <= {LUN, out_plane, select[out_plane]};
        rd_word   <= stream_word;
        rd_source <= stream_source;
      end
    end
  end

  assign rd_stream = stream;

  // ==========================================================================
  // Stream start for the front end
  // ==========================================================================
  // Written under the head words' rule, and read by the front end in place
  // of its own decode, so a stream that a busy LUN restarts begins where
  // this engine restages it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_word    <= '0;
      start_pair    <= '0;
      start_endless <= 1'b0;
    end else if (onfi_reset || reset_command) begin
      start_word    <= '0;
      start_pair    <= '0;
      start_endless <= 1'b0;
    end else if (column_confirm) begin
      start_word    <= column[12:3];
      start_pair    <= column[2:1];
      start_endless <= 1'b0;
    end else if (step == STEP_START) begin
      start_word    <= stream_word;
      start_pair    <= stream_pair;
      start_endless <= stream_source;
    end
  end

  // ==========================================================================
  // Head hold
  // ==========================================================================
  // A column change raises no R/B#, so a list load that holds back its head
  // words must stop the front end instead. The hold reaches it through a
  // synchronizer and falls only after head_done, once every head word is
  // written.
  logic       column_stream;
  logic [1:0] column_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_stream <= 1'b0;
      column_wait   <= '0;
      head_hold     <= 1'b0;
    end else begin
      if (onfi_reset) begin
        column_stream <= 1'b0;
      end else if (column_confirm) begin
        column_stream <= 1'b1;
        column_wait   <= '0;
      end else if (advance) begin
        column_stream <= 1'b0;
      end else if (column_wait != 2'd2) begin
        column_wait <= column_wait + 2'd1;
      end else if (head_done) begin
        column_stream <= 1'b0;
      end
      head_hold <= column_stream && (head_hold || list_loading);
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic fail;
  logic fail_cache;
  logic ready;

  assign busy  = step != STEP_IDLE || onfi_reset;
  assign ready = !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation  <= '0;
      fail       <= 1'b0;
      fail_cache <= 1'b0;
      status     <= '0;
    end else begin
      if (reset_command) begin
        fail       <= 1'b0;
        fail_cache <= 1'b0;
      end else if (array_confirm) begin
        operation  <= operation + 2'd1;
        fail       <= 1'b0;
        fail_cache <= fail;
      end else if (step != STEP_CANCEL) begin
        if (fail_current || (step == STEP_FINISH && finish_ready && fail_at_finish)) begin
          fail <= 1'b1;
        end
        if (fail_previous) begin
          fail_cache <= 1'b1;
        end
      end
      status <= {wp_n, ready, ready && !any_in_use, 3'b000, fail_cache, fail};
    end
  end

endmodule
