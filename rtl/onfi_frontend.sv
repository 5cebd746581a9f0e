// ============================================================================
// onfi_frontend.sv  NV-DDR bus decoder, data in and data out
// ============================================================================

module onfi_frontend
  import nfe_pkg::*;
(
  input  logic                  onfi_clk,
  input  logic                  onfi_rst_n,
  input  logic                  scan_en,

  // pins
  input  logic [7:0]            dq_in,
  input  logic                  wr_n,
  input  logic                  ale,
  input  logic                  cle,
  input  logic [1:0]            ce_n,
  output logic [8:0]            rise_out,
  output logic [8:0]            fall_out,
  output logic                  dq_oe,
  output logic                  dqs_oe,

  // command, address and data-in cycles
  output logic                  cmd_push,
  output cycle_entry_t          cmd_entry,

  // staging FIFOs, read side
  input  logic [1:0]            stage_valid,
  input  logic [1:0][63:0]      stage_word,
  input  logic [1:0][3:0]       stage_stream,
  output logic [1:0]            stage_pop,

  // head registers and stream start, static while read unless held
  input  logic [1:0][3:0][63:0] head_word,
  input  logic [1:0]            head_held,
  input  word_idx_t [1:0]       start_word,
  input  logic [1:0][1:0]       start_pair,
  input  logic [1:0]            start_endless,

  // LUN ready levels
  input  logic [1:0]            lun_ready,

  // mirrors
  input  logic [1:0][7:0]       status_byte,
  input  logic [39:0]           id_bytes,

  output logic [1:0]            underrun_pulse
);

  // ==========================================================================
  // Codes
  // ==========================================================================
  typedef enum logic [2:0] {
    OUTPUT_PAGE      = 3'd0,
    OUTPUT_STATUS    = 3'd1,
    OUTPUT_ID        = 3'd2,
    OUTPUT_SIGNATURE = 3'd3,
    OUTPUT_FEATURE   = 3'd4
  } output_mode_t;

  // meaning of the address cycles that follow the last command
  typedef enum logic [2:0] {
    ADDRESS_OTHER       = 3'd0,
    ADDRESS_STATUS      = 3'd1,
    ADDRESS_ID          = 3'd2,
    ADDRESS_GET_FEATURE = 3'd3,
    ADDRESS_SET_FEATURE = 3'd4
  } address_kind_t;

  localparam logic [7:0]  ID_SIGNATURE_ADDRESS = 8'h20;
  localparam logic [31:0] ONFI_SIGNATURE       = 32'h49_46_4E_4F;
  localparam int          ID_BYTES             = 5;
  localparam int          PARAMETER_BYTES      = 4;
  localparam int          FEATURE_SLOTS        = 4;

  // ==========================================================================
  // Pin capture
  // ==========================================================================
  logic [7:0] dq_rise;
  logic [7:0] dq_fall;
  logic       wr_n_q;
  logic       ale_q;
  logic       cle_q;
  logic [1:0] ce_n_q;

  always_ff @(posedge onfi_clk or negedge onfi_rst_n) begin
    if (!onfi_rst_n) begin
      wr_n_q <= 1'b1;
      ale_q  <= 1'b0;
      cle_q  <= 1'b0;
      ce_n_q <= 2'b11;
    end else begin
      wr_n_q <= wr_n;
      ale_q  <= ale;
      cle_q  <= cle;
      ce_n_q <= ce_n;
    end
  end

  always_ff @(posedge onfi_clk) begin
    dq_rise <= dq_in;
  end

  // odd data-in byte
  always_ff @(negedge onfi_clk) begin
    dq_fall <= dq_in;
  end

  // ==========================================================================
  // Cycle decode
  // ==========================================================================
  // CE0# wins if the controller wrongly selects both targets.
  logic       selected;
  logic       target;
  logic       is_command;
  logic       is_address;
  logic       is_data_in;
  logic       is_data_out;
  logic [1:0] command_for;
  logic [1:0] address_for;
  logic [1:0] data_in_for;
  logic [1:0] data_out_for;

  assign selected    = ~&ce_n_q;
  assign target      = ce_n_q[0];
  assign is_command  = selected &  wr_n_q &  cle_q & ~ale_q;
  assign is_address  = selected &  wr_n_q & ~cle_q &  ale_q;
  assign is_data_in  = selected &  wr_n_q &  cle_q &  ale_q;
  assign is_data_out = selected & ~wr_n_q &  cle_q &  ale_q;

  for (genvar t = 0; t < 2; t++) begin : g_cycle_for
    assign command_for[t]  = is_command  && (target == 1'(t));
    assign address_for[t]  = is_address  && (target == 1'(t));
    assign data_in_for[t]  = is_data_in  && (target == 1'(t));
    assign data_out_for[t] = is_data_out && (target == 1'(t));
  end

  // ==========================================================================
  // Command FIFO push
  // ==========================================================================
  assign cmd_push         = is_command | is_address | is_data_in;
  assign cmd_entry.kind   = is_command ? CYCLE_CMD : (is_address ? CYCLE_ADDR : CYCLE_DATA);
  assign cmd_entry.target = target;
  // An address cycle carries the front end's view of its LUN, so that the
  // engine judges the feature commands as the front end does.
  assign cmd_entry.high   = is_data_in ? dq_fall : (is_address ? {7'b0000000, lun_ready[target]} : 8'h00);
  assign cmd_entry.low    = dq_rise;

  // ==========================================================================
  // Command classes
  // ==========================================================================
  logic       stream_command;
  logic       column_command;
  logic       feature_known;
  logic [1:0] feature_slot;

  always_comb begin
    stream_command = 1'b0;
    column_command = 1'b0;
    case (dq_rise)
      CMD_READ_CONFIRM,
      CMD_READ_CACHE,
      CMD_READ_CACHE_END,
      CMD_READ_PARAMETERS,
      CMD_RESET,
      CMD_SYNC_RESET:      stream_command = 1'b1;
      CMD_CHANGE_COLUMN,
      CMD_CHANGE_COLUMN_E: column_command = 1'b1;
      default: ;
    endcase
  end

  // feature address to store slot
  always_comb begin
    feature_known = 1'b1;
    case (dq_rise)
      8'h01:   feature_slot = 2'd0;
      8'h02:   feature_slot = 2'd1;
      8'h10:   feature_slot = 2'd2;
      8'h80:   feature_slot = 2'd3;
      default: begin
        feature_slot  = 2'd0;
        feature_known = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Per-target state
  // ==========================================================================
  stream_t       stream        [2];
  output_mode_t  output_mode   [2];
  address_kind_t address_kind  [2];
  logic [1:0]    address_count [2];
  logic [1:0]    data_count    [2];
  logic          column_open   [2];
  logic [1:0]    head_number   [2];
  logic          from_staging  [2];
  logic          at_start      [2];
  logic [1:0]    pair          [2];
  logic [2:0]    byte_index    [2];
  logic [1:0]    slot          [2];
  logic          slot_known    [2];
  logic          set_taken     [2];

  logic [1:0]       word_ready;
  logic [1:0][15:0] page_pair;
  logic [1:0]       page_out;

  logic [FEATURE_SLOTS-1:0][1:0][15:0] features [2];

  for (genvar t = 0; t < 2; t++) begin : g_target
    logic        advance;
    logic        last_pair;
    logic [63:0] word;
    logic [2:0]  index_last;
    logic        head_exists;
    logic [1:0]  position;

    // stream source of the current word
    assign word = from_staging[t] ? stage_word[t] : head_word[t][head_number[t]];

    // A stream starts where the LUN engine says, because only the engine
    // knows whether the command that started it was taken or the LUN busy.
    assign position = at_start[t] ? start_pair[t] : pair[t];

    // a head word past the page end was never written, and a held one not yet
    assign head_exists   = start_endless[t] || ((11'(start_word[t]) + 11'(head_number[t])) < 11'(PAGE_WORDS));
    assign word_ready[t] = from_staging[t] ? (stage_valid[t] && (stage_stream[t] == stream[t]))
                                           : (head_exists && !head_held[t]);
    assign page_pair[t]  = word[16*position +: 16];
    assign page_out[t]   = data_out_for[t] && (output_mode[t] == OUTPUT_PAGE);
    assign last_pair     = (position == 2'd3);

    // E0h counts only as the end of a column change
    assign advance = command_for[t] && (stream_command || (column_open[t] && (dq_rise == CMD_COLUMN_CONFIRM)));

    // ID bytes wrap after the fifth, signature and feature bytes after the fourth
    assign index_last = (output_mode[t] == OUTPUT_ID) ? 3'(ID_BYTES - 1) : 3'(PARAMETER_BYTES - 1);

    // stale entries are dropped on every clock, consumed ones after their last pair
    assign stage_pop[t]      = (stage_valid[t] && (stage_stream[t] != stream[t]))
                             || (page_out[t] && from_staging[t] && word_ready[t] && last_pair);
    assign underrun_pulse[t] = page_out[t] && !word_ready[t];

    // ------------------------------------------------------------------------
    // Command and address decode
    // ------------------------------------------------------------------------
    always_ff @(posedge onfi_clk or negedge onfi_rst_n) begin
      if (!onfi_rst_n) begin
        stream[t]        <= '0;
        output_mode[t]   <= OUTPUT_PAGE;
        address_kind[t]  <= ADDRESS_OTHER;
        address_count[t] <= '0;
        data_count[t]    <= '0;
        column_open[t]   <= 1'b0;
        slot[t]          <= '0;
        slot_known[t]    <= 1'b0;
        set_taken[t]     <= 1'b0;
      end else if (command_for[t]) begin
        address_count[t] <= '0;
        data_count[t]    <= '0;
        column_open[t]   <= column_command;

        if (advance) begin
          stream[t]      <= stream[t] + 1'b1;
          output_mode[t] <= OUTPUT_PAGE;
        end

        case (dq_rise)
          CMD_READ_SETUP: begin
            output_mode[t]  <= OUTPUT_PAGE;
            address_kind[t] <= ADDRESS_OTHER;
          end
          CMD_STATUS: begin
            output_mode[t]  <= OUTPUT_STATUS;
            address_kind[t] <= ADDRESS_OTHER;
          end
          CMD_STATUS_ENHANCED: address_kind[t] <= ADDRESS_STATUS;
          CMD_READ_ID:         address_kind[t] <= ADDRESS_ID;
          CMD_GET_FEATURES:    address_kind[t] <= ADDRESS_GET_FEATURE;
          CMD_SET_FEATURES:    address_kind[t] <= ADDRESS_SET_FEATURE;
          default:             address_kind[t] <= ADDRESS_OTHER;
        endcase
      end else if (address_for[t]) begin
        if (address_count[t] != 2'd3) begin
          address_count[t] <= address_count[t] + 1'b1;
        end

        // A busy LUN ignores these. The ready level read here was sampled
        // on the command's own edge, after R/B# rose for a command that
        // waited for it and well after a confirm tWB before, so it agrees
        // with the LUN engine.
        if ((address_count[t] == 2'd0) && lun_ready[t]) begin
          case (address_kind[t])
            ADDRESS_ID: begin
              if (dq_rise == ID_SIGNATURE_ADDRESS) begin
                output_mode[t] <= OUTPUT_SIGNATURE;
              end else begin
                output_mode[t] <= OUTPUT_ID;
              end
            end
            ADDRESS_GET_FEATURE: begin
              output_mode[t] <= OUTPUT_FEATURE;
              slot[t]        <= feature_slot;
              slot_known[t]  <= feature_known;
            end
            ADDRESS_SET_FEATURE: begin
              slot[t]       <= feature_slot;
              slot_known[t] <= feature_known;
            end
            default: ;
          endcase
        end

        if (address_count[t] == 2'd0) begin
          set_taken[t] <= lun_ready[t] && (address_kind[t] == ADDRESS_SET_FEATURE);
        end

        // 78h takes three row cycles
        if ((address_kind[t] == ADDRESS_STATUS) && (address_count[t] == 2'd2)) begin
          output_mode[t] <= OUTPUT_STATUS;
        end
      end else if (data_in_for[t]) begin
        if (data_count[t] != 2'd2) begin
          data_count[t] <= data_count[t] + 1'b1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Output position
    // ------------------------------------------------------------------------
    always_ff @(posedge onfi_clk or negedge onfi_rst_n) begin
      if (!onfi_rst_n) begin
        head_number[t]  <= '0;
        from_staging[t] <= 1'b0;
        at_start[t]     <= 1'b1;
        pair[t]         <= '0;
        byte_index[t]   <= '0;
      end else if (advance) begin
        head_number[t]  <= '0;
        from_staging[t] <= 1'b0;
        at_start[t]     <= 1'b1;
      end else if (address_for[t] && (address_count[t] == 2'd0)) begin
        byte_index[t] <= '0;
      end else if (page_out[t]) begin
        if (word_ready[t]) begin
          pair[t]     <= position + 1'b1;
          at_start[t] <= 1'b0;
        end
        if (word_ready[t] && last_pair && !from_staging[t]) begin
          head_number[t] <= head_number[t] + 1'b1;
          if (head_number[t] == 2'(HEAD_WORDS - 1)) begin
            from_staging[t] <= 1'b1;
          end
        end
      end else if (data_out_for[t]) begin
        if (byte_index[t] == index_last) begin
          byte_index[t] <= '0;
        end else begin
          byte_index[t] <= byte_index[t] + 1'b1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Head hold against data output
    // ------------------------------------------------------------------------
    // The hold sets head_held without a CLK edge. While a page data-output
    // cycle of the target is registered, rise_out, fall_data, the output
    // position, the staging pop and the underrun event all load from
    // word_ready, so the set must never come inside such a cycle.
    hold_set_outside_output : assert property (
      @(posedge head_held[t]) disable iff (!onfi_rst_n) !page_out[t]
    ) else $error("head hold set while target %0d outputs page data", t);

    // ------------------------------------------------------------------------
    // Feature store
    // ------------------------------------------------------------------------
    // Each data-in clock writes one half (P1 P2, then P3 P4) through its own gate.
    for (genvar s = 0; s < FEATURE_SLOTS; s++) begin : g_slot
      for (genvar h = 0; h < 2; h++) begin : g_half
        logic        load;
        logic        feature_clk;
        logic [15:0] parameters;

        assign load = data_in_for[t] && (address_kind[t] == ADDRESS_SET_FEATURE) && set_taken[t]
                   && slot_known[t] && (slot[t] == 2'(s)) && (data_count[t] == 2'(h));

        clock_gate u_gate (
          .clk      (onfi_clk),
          .enable   (load),
          .test_en  (scan_en),
          .gated_clk(feature_clk)
        );

        always_ff @(posedge feature_clk or negedge onfi_rst_n) begin
          if (!onfi_rst_n) begin
            parameters <= '0;
          end else begin
            parameters <= {dq_fall, dq_rise};
          end
        end

        assign features[t][s][h] = parameters;
      end
    end
  end

  // ==========================================================================
  // Output byte select
  // ==========================================================================
  logic        show;
  logic [7:0]  first_byte;
  logic [7:0]  second_byte;
  logic [7:0]  single_byte;
  logic [2:0]  index;
  logic [15:0] feature_half;

  assign index        = byte_index[target];
  assign feature_half = features[target][slot[target]][index[1]];

  always_comb begin
    case (output_mode[target])
      OUTPUT_STATUS:    single_byte = status_byte[target];
      OUTPUT_ID:        single_byte = id_bytes[8*index +: 8];
      OUTPUT_SIGNATURE: single_byte = ONFI_SIGNATURE[8*index[1:0] +: 8];
      OUTPUT_FEATURE:   single_byte = slot_known[target] ? feature_half[8*index[0] +: 8] : 8'h00;
      default:          single_byte = 8'h00;
    endcase
  end

  always_comb begin
    if (output_mode[target] == OUTPUT_PAGE) begin
      show        = is_data_out && word_ready[target];
      first_byte  = page_pair[target][7:0];
      second_byte = page_pair[target][15:8];
    end else begin
      show        = is_data_out;
      first_byte  = single_byte;
      second_byte = single_byte;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  // rise_out is shown while CLK is high, so it loads on the falling edge
  // before. Without a byte pair DQ repeats the value on the pins and DQS
  // stays low, which also holds the bus through an underrun.
  logic [7:0] fall_data;
  logic       output_allowed;

  always_ff @(negedge onfi_clk or negedge onfi_rst_n) begin
    if (!onfi_rst_n) begin
      rise_out <= '0;
    end else if (show) begin
      rise_out <= {1'b1, first_byte};
    end else begin
      rise_out <= {1'b0, fall_data};
    end
  end

  always_ff @(posedge onfi_clk or negedge onfi_rst_n) begin
    if (!onfi_rst_n) begin
      fall_data <= '0;
    end else if (show) begin
      fall_data <= second_byte;
    end
  end

  assign fall_out = {1'b0, fall_data};

  // ==========================================================================
  // Bus direction
  // ==========================================================================
  // The drivers follow W/R# and CE# at the pins through gates, since W/R#
  // may fall up to 9 ns after a rising edge and a registered enable would
  // miss tDQSD. The register keeps them off while the domain is in reset.
  always_ff @(posedge onfi_clk or negedge onfi_rst_n) begin
    if (!onfi_rst_n) begin
      output_allowed <= 1'b0;
    end else begin
      output_allowed <= 1'b1;
    end
  end

  assign dq_oe  = output_allowed & ~wr_n & ~&ce_n;
  assign dqs_oe = output_allowed & ~wr_n & ~&ce_n;

endmodule
