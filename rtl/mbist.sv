// ============================================================================
// mbist.sv  March C- controller for the twelve SRAMs
// ============================================================================

module mbist
  import nfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,
  output bist_ctl_t   bist_ctl,
  input  logic [11:0] lane_fail,
  output logic        bist_done,
  output logic        bist_fail
);

  // cycles from the last read to its lane's fail flop, with margin
  localparam int DRAIN_CYCLES = 7;
  localparam int LAST_ELEMENT = 5;

  // cycles that the lanes stay clocked once the mode falls, enough for the
  // cleared control to pass their three stages
  localparam int TAIL_CYCLES = 4;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_DRAIN,
    BIST_DONE
  } bist_state_t;

  // ==========================================================================
  // Mode input
  // ==========================================================================
  logic mode_synced;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_mode_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (bist_mode),
    .q    (mode_synced)
  );

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // The controller and the lanes are clocked in bist mode, and for a few
  // cycles after reset and after the mode falls, so that every lane returns
  // to its idle state before its clock stops.
  logic [2:0] tail_count;
  logic       bist_active;
  logic       bist_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= 3'(TAIL_CYCLES);
    end else if (mode_synced) begin
      tail_count <= 3'(TAIL_CYCLES);
    end else if (tail_count != 3'd0) begin
      tail_count <= tail_count - 3'd1;
    end
  end

  assign bist_active = mode_synced || (tail_count != 3'd0);

  // the lanes' gate enable, on the free clock so that it can fall
  logic lane_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_clock <= 1'b1;
    end else begin
      lane_clock <= bist_active;
    end
  end

  clock_gate u_bist_gate (
    .clk      (clk),
    .enable   (bist_active),
    .test_en  (scan_en),
    .gated_clk(bist_clk)
  );

  // ==========================================================================
  // March sequence
  // ==========================================================================
  // elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0
  bist_state_t state;
  logic [2:0]  element;
  logic        second_op;
  logic [8:0]  address;
  logic        background;
  logic [2:0]  drain_count;
  logic        fail_seen;

  logic        single_op;
  logic        descending;
  logic        is_write;
  logic        data_value;
  logic        last_address;
  logic        element_end;

  assign single_op    = (element == 3'd0) || (element == 3'd5);
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign is_write     = (element == 3'd0) || second_op;
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign element_end  = last_address && (single_op || second_op);

  // read value of the element, or its write value on the second operation
  always_comb begin
    case (element)
      3'd1, 3'd3: data_value = second_op;
      3'd2, 3'd4: data_value = !second_op;
      default:    data_value = 1'b0;
    endcase
  end

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= BIST_IDLE;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      background  <= 1'b0;
      drain_count <= '0;
      fail_seen   <= 1'b0;
    end else if (!mode_synced) begin
      state       <= BIST_IDLE;
      element     <= '0;
      second_op   <= 1'b0;
      address     <= '0;
      background  <= 1'b0;
      drain_count <= '0;
      fail_seen   <= 1'b0;
    end else begin
      if (state != BIST_IDLE && state != BIST_DONE && (|lane_fail)) begin
        fail_seen <= 1'b1;
      end

      case (state)
        BIST_IDLE: begin
          state <= BIST_RUN;
        end

        BIST_RUN: begin
          if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              element <= '0;
              address <= '0;
              if (background) begin
                state <= BIST_DRAIN;
              end
              background <= 1'b1;
            end else begin
              element <= element + 3'd1;
              // elements 3 and 4 run downward from the top
              address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
            end
          end
        end

        BIST_DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
            state <= BIST_DONE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Control broadcast
  // ==========================================================================
  bist_ctl_t control;

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      control.enable     <= 1'b0;
      control.men        <= 1'b0;
      control.wen        <= 1'b0;
      control.ren        <= 1'b0;
      control.addr       <= '0;
      control.background <= 1'b0;
      control.invert     <= 1'b0;
      control.compare    <= 1'b0;
    end else begin
      control.enable     <= mode_synced && (state != BIST_IDLE);
      control.men        <= mode_synced && (state == BIST_RUN);
      control.wen        <= is_write;
      control.ren        <= !is_write;
      control.addr       <= address;
      control.background <= background;
      control.invert     <= data_value;
      control.compare    <= control.men && control.ren;
    end
  end

  // The lanes take no reset, so their clock runs through the reset, which
  // clears them.
  always_comb begin
    bist_ctl       = control;
    bist_ctl.clock = lane_clock;
  end

  logic unused_control_clock;

  assign unused_control_clock = control.clock;

  assign bist_done = (state == BIST_DONE);
  assign bist_fail = fail_seen;

  // ==========================================================================
  // Power rules
  // ==========================================================================
  // Six cycles after reset or after the mode falls, the controller and the
  // lanes have stopped.
  controller_clock_off_outside_bist : assert property (
    @(posedge clk) (rst_n !== 1'b1) || mode_synced || $past(mode_synced, 1) || $past(mode_synced, 2)
      || $past(mode_synced, 3) || $past(mode_synced, 4) || $past(mode_synced, 5) || !$past(rst_n, 6)
      || !bist_active
  ) else $error("BIST controller clocked outside bist mode");

  lane_clock_off_outside_bist : assert property (
    @(posedge clk) (rst_n !== 1'b1) || mode_synced || $past(mode_synced, 1) || $past(mode_synced, 2)
      || $past(mode_synced, 3) || $past(mode_synced, 4) || $past(mode_synced, 5) || !$past(rst_n, 6)
      || !bist_ctl.clock
  ) else $error("SRAM BIST lanes clocked outside bist mode");

endmodule
