// ============================================================================
// request_slots.sv  Link request slots and buffer ownership of one LUN
// ============================================================================

module request_slots
  import nfe_pkg::*;
#(
  parameter logic LUN = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // allocation by the sequencer
  input  logic             allocate,
  input  logic [1:0]       allocate_type,
  input  row_t             allocate_row,
  input  logic             allocate_phys,
  input  logic [1:0]       allocate_operation,
  output logic             slot_free,

  // state seen by the sequencer
  input  logic [1:0]       operation,
  output logic [1:0][1:0]  buffer_owned,
  output logic             any_in_use,
  output logic             program_in_use,
  output logic             erase_in_use,
  output logic             old_program,
  output logic             fail_current,
  output logic             fail_previous,

  // control
  input  logic             issue_hold,
  input  logic             program_hold,
  input  logic             withdraw,
  input  logic             release_all,
  input  logic             ignore_completions,

  // link
  output logic             req_valid,
  input  logic             req_ready,
  output logic [1:0]       req_type,
  output logic             req_plane,
  output row_t             req_row,
  output buf_id_t          req_buf,
  output logic [1:0]       req_slot,
  input  logic             fill_ok,
  input  logic [1:0]       fill_slot,
  input  logic             done,
  input  logic [1:0]       done_slot,
  input  logic             done_fail,
  input  logic             prog_acked,
  input  logic [1:0]       prog_acked_slot,
  input  logic             aborted,
  input  logic             link_up
);

  localparam int SLOTS = 4;

  // ==========================================================================
  // Slot table
  // ==========================================================================
  logic [SLOTS-1:0]       in_use;
  logic [SLOTS-1:0]       unsent;
  logic [SLOTS-1:0]       owns;
  logic [SLOTS-1:0]       acked;
  logic [SLOTS-1:0]       wait_done;
  logic [SLOTS-1:0][1:0]  kind;
  logic [SLOTS-1:0]       phys;
  logic [SLOTS-1:0][1:0]  slot_operation;
  row_t [SLOTS-1:0]       row;

  logic [1:0]             next_slot;
  logic [1:0]             chosen;
  logic [1:0]             pointer;
  logic [SLOTS-1:0]       load;
  logic                   handshake;

  assign handshake = req_valid && req_ready;

  // first free slot from the rotating pointer, so a cancelled slot rests
  // for as long as possible before its number is used again
  always_comb begin
    slot_free = 1'b0;
    next_slot = pointer;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (!in_use[2'(pointer + 2'(step))]) begin
        slot_free = 1'b1;
        next_slot = 2'(pointer + 2'(step));
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_row
    logic row_clk;
    row_t row_register;

    assign load[slot] = allocate && next_slot == 2'(slot);

    clock_gate u_row_gate (
      .clk      (clk),
      .enable   (load[slot]),
      .test_en  (scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_register <= allocate_row;
    end

    assign row[slot] = row_register;
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  // After a link abort every request that the FPGA has not finished with is
  // sent again, an acknowledged PROG too, since the FPGA drops its unsent
  // DONE on SYNC. A PROG keeps its buffer until both its ACK and its DONE
  // have come, so the data is still there to send.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_use         <= '0;
      unsent         <= '0;
      owns           <= '0;
      acked          <= '0;
      wait_done      <= '0;
      kind           <= '0;
      phys           <= '0;
      slot_operation <= '0;
      pointer        <= '0;
    end else if (release_all) begin
      in_use    <= '0;
      unsent    <= '0;
      owns      <= '0;
      acked     <= '0;
      wait_done <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (load[slot]) begin
          in_use[slot]         <= 1'b1;
          unsent[slot]         <= 1'b1;
          owns[slot]           <= allocate_type != REQUEST_ERASE;
          acked[slot]          <= 1'b0;
          wait_done[slot]      <= allocate_type != REQUEST_READ;
          kind[slot]           <= allocate_type;
          phys[slot]           <= allocate_phys;
          slot_operation[slot] <= allocate_operation;
        end else if (aborted) begin
          unsent[slot]    <= in_use[slot];
          acked[slot]     <= 1'b0;
          wait_done[slot] <= in_use[slot] && kind[slot] != REQUEST_READ;
        end else begin
          if (handshake && chosen == 2'(slot)) begin
            unsent[slot] <= 1'b0;
          end
          if (!ignore_completions) begin
            if (fill_ok && fill_slot == 2'(slot) && kind[slot] == REQUEST_READ) begin
              in_use[slot] <= 1'b0;
              owns[slot]   <= 1'b0;
            end
            if (prog_acked && prog_acked_slot == 2'(slot) && kind[slot] == REQUEST_PROG) begin
              acked[slot] <= 1'b1;
              if (!wait_done[slot] || (done && done_slot == 2'(slot))) begin
                in_use[slot] <= 1'b0;
                owns[slot]   <= 1'b0;
              end
            end
            if (done && done_slot == 2'(slot) && kind[slot] != REQUEST_READ) begin
              wait_done[slot] <= 1'b0;
              if (acked[slot] || kind[slot] == REQUEST_ERASE) begin
                in_use[slot] <= 1'b0;
                owns[slot]   <= 1'b0;
              end
            end
          end
        end
      end
      if (allocate) begin
        pointer <= next_slot + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Failure report
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_current  <= 1'b0;
      fail_previous <= 1'b0;
    end else begin
      fail_current  <= done && done_fail && !ignore_completions && in_use[done_slot]
                     && slot_operation[done_slot] == operation;
      fail_previous <= done && done_fail && !ignore_completions && in_use[done_slot]
                     && slot_operation[done_slot] != operation;
    end
  end

  // ==========================================================================
  // Summary for the sequencer
  // ==========================================================================
  always_comb begin
    buffer_owned   = '0;
    any_in_use     = 1'b0;
    program_in_use = 1'b0;
    erase_in_use   = 1'b0;
    old_program    = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (owns[slot]) begin
        buffer_owned[row[slot][7]][phys[slot]] = 1'b1;
      end
      if (in_use[slot]) begin
        any_in_use = 1'b1;
      end
      if (in_use[slot] && kind[slot] == REQUEST_PROG) begin
        program_in_use = 1'b1;
        if (slot_operation[slot] != operation && slot_operation[slot] != operation - 2'd1) begin
          old_program = 1'b1;
        end
      end
      if (in_use[slot] && kind[slot] == REQUEST_ERASE) begin
        erase_in_use = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Request issue
  // ==========================================================================
  logic [1:0] candidate;
  logic       candidate_valid;

  always_comb begin
    candidate       = '0;
    candidate_valid = 1'b0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (in_use[slot] && unsent[slot] && !(program_hold && kind[slot] == REQUEST_PROG)) begin
        candidate       = 2'(slot);
        candidate_valid = 1'b1;
      end
    end
  end

  // An offered request is withdrawn only by a cancel, which voids it anyway.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      chosen    <= '0;
    end else if (withdraw || release_all) begin
      req_valid <= 1'b0;
    end else if (req_valid) begin
      if (req_ready) begin
        req_valid <= 1'b0;
      end
    end else if (candidate_valid && link_up && !issue_hold && !aborted) begin
      req_valid <= 1'b1;
      chosen    <= candidate;
    end
  end

  // the chosen slot cannot change while it is offered
  assign req_slot  = chosen;
  assign req_type  = kind[chosen];
  assign req_row   = row[chosen];
  assign req_plane = row[chosen][7];
  assign req_buf   = {LUN, row[chosen][7], phys[chosen]};

endmodule
