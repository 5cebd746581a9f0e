// ============================================================================
// link_protocol.sv  Link sequencing, replay window and request tags
// ============================================================================

module link_protocol
  import nfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 chip_rst_n,
  input  logic                 scan_en,

  // LUN engines
  input  logic [1:0]           req_valid,
  output logic [1:0]           req_ready,
  input  logic [1:0][1:0]      req_type,
  input  logic [1:0]           req_plane,
  input  row_t [1:0]           req_row,
  input  buf_id_t [1:0]        req_buf,
  input  logic [1:0][1:0]      req_slot,
  input  logic [1:0]           cancel,
  output logic [1:0]           cancel_done,
  output logic [1:0]           fill_ok,
  output logic [1:0][1:0]      fill_slot,
  output logic [1:0]           done,
  output logic [1:0][1:0]      done_slot,
  output logic [1:0]           done_fail,
  output logic [1:0]           prog_acked,
  output logic [1:0][1:0]      prog_acked_slot,
  output logic [1:0]           aborted,
  output logic                 link_up,

  // inbound frames
  input  logic                 header_valid,
  input  logic [3:0]           header_type,
  input  logic [7:0]           header_seq,
  input  tag_t                 header_tag,
  input  logic                 header_fail,
  input  logic                 header_bad,
  output logic                 fill_enable,
  output buf_id_t              fill_target,
  input  logic                 payload_end,
  input  logic                 payload_good,
  input  logic                 payload_written,
  input  logic [1:0]           fill_busy,

  // outbound frames
  output logic                 frame_start,
  output logic [3:0]           frame_type,
  output logic [7:0]           frame_seq,
  output tag_t                 frame_tag,
  output logic                 frame_plane,
  output row_t                 frame_row,
  output buf_id_t              frame_buf,
  input  logic                 frame_idle,

  // registers
  input  logic [15:0]          link_timeout,
  output logic                 header_error,
  output logic                 payload_error
);

  localparam int WINDOW = 8;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_OUTSTANDING,
    SLOT_CANCELLED
  } slot_state_t;

  // ==========================================================================
  // Start after reset
  // ==========================================================================
  logic running;
  logic abort_pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      running     <= 1'b1;
      abort_pulse <= !running;
    end
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================
  logic        header_lun;
  logic [1:0]  header_slot;
  logic        header_gen;
  logic [7:0]  seq_distance;
  logic        in_sequence;
  logic        seq_gap;
  logic        is_ack;
  logic        is_nak;
  logic        is_done;
  logic        is_fill;
  logic        is_sync;
  logic [7:0]  expected;

  assign header_lun   = header_tag[3];
  assign header_slot  = header_tag[2:1];
  assign header_gen   = header_tag[0];
  assign seq_distance = header_seq - expected;
  assign in_sequence  = (seq_distance == 8'd0);
  assign seq_gap      = !in_sequence && (seq_distance < 8'(WINDOW));

  assign is_ack  = header_valid && link_up && header_type == FRAME_ACK;
  assign is_nak  = header_valid && link_up && header_type == FRAME_NAK;
  assign is_done = header_valid && link_up && header_type == FRAME_DONE;
  assign is_fill = header_valid && link_up && header_type == FRAME_FILL;
  assign is_sync = header_valid && header_type == FRAME_SYNC;

  // ==========================================================================
  // Tag table
  // ==========================================================================
  slot_state_t [1:0][3:0] slot_state;
  logic [1:0][3:0][1:0]   slot_kind;
  logic [1:0][3:0]        slot_gen;
  buf_id_t [1:0][3:0]     slot_buf;

  slot_state_t            tagged_state;
  logic                   tagged_match;

  assign tagged_state = slot_state[header_lun][header_slot];
  assign tagged_match = (tagged_state != SLOT_FREE) && (slot_gen[header_lun][header_slot] == header_gen);

  assign fill_enable = is_fill && in_sequence && tagged_match && tagged_state == SLOT_OUTSTANDING
                     && slot_kind[header_lun][header_slot] == REQUEST_READ && !cancel[header_lun];
  assign fill_target = slot_buf[header_lun][header_slot];

  // ==========================================================================
  // Sender window
  // ==========================================================================
  logic [7:0]              base;
  logic [7:0]              next;
  logic [7:0]              send;
  logic [7:0]              ack_target;
  logic [WINDOW-1:0]       entry_valid;
  logic [WINDOW-1:0]       entry_void;
  logic [WINDOW-1:0][1:0]  entry_kind;
  tag_t [WINDOW-1:0]       entry_tag;
  logic [WINDOW-1:0]       entry_plane;
  row_t [WINDOW-1:0]       entry_row;
  buf_id_t [WINDOW-1:0]    entry_buf;

  logic [7:0]              in_flight;
  logic                    window_full;
  logic [7:0]              ack_distance;
  logic                    ack_in_window;
  logic                    ack_advances;
  logic                    releasing;
  logic [7:0]              base_after;
  logic [2:0]              base_index;
  logic [2:0]              send_index;

  assign in_flight     = next - base;
  assign window_full   = (in_flight == 8'(WINDOW));
  assign ack_distance  = header_seq - base;
  assign ack_in_window = (ack_distance <= in_flight);
  assign ack_advances  = ack_in_window && (ack_distance > (ack_target - base));
  assign releasing     = (base != ack_target);
  assign base_after    = releasing ? base + 8'd1 : base;
  assign base_index    = base[2:0];
  assign send_index    = send[2:0];

  // ==========================================================================
  // Request acceptance
  // ==========================================================================
  logic [1:0] can_accept;
  logic [1:0] accept;
  logic       accept_lun;
  logic       round_robin;
  logic [1:0] cancel_pending;

  for (genvar lun = 0; lun < 2; lun++) begin : g_can_accept
    assign can_accept[lun] = link_up && !window_full && !cancel[lun] && !cancel_pending[lun]
                           && slot_state[lun][req_slot[lun]] == SLOT_FREE;
  end

  assign req_ready[0] = can_accept[0] && (!(req_valid[1] && can_accept[1]) || !round_robin);
  assign req_ready[1] = can_accept[1] && (!(req_valid[0] && can_accept[0]) || round_robin);
  assign accept       = req_valid & req_ready;
  assign accept_lun   = accept[1];

  // ==========================================================================
  // Descriptors
  // ==========================================================================
  for (genvar index = 0; index < WINDOW; index++) begin : g_entry
    logic entry_clk;
    logic entry_load;

    assign entry_load = (accept != 2'b00) && (next[2:0] == 3'(index));

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (entry_load),
      .test_en  (scan_en),
      .gated_clk(entry_clk)
    );

    logic [1:0] kind;
    tag_t       tag;
    logic       plane;
    row_t       row;
    buf_id_t    buffer;

    always_ff @(posedge entry_clk) begin
      kind   <= req_type[accept_lun];
      tag    <= {accept_lun, req_slot[accept_lun], !slot_gen[accept_lun][req_slot[accept_lun]]};
      plane  <= req_plane[accept_lun];
      row    <= req_row[accept_lun];
      buffer <= req_buf[accept_lun];
    end

    assign entry_kind[index]  = kind;
    assign entry_tag[index]   = tag;
    assign entry_plane[index] = plane;
    assign entry_row[index]   = row;
    assign entry_buf[index]   = buffer;
  end

  // ==========================================================================
  // Replay timer
  // ==========================================================================
  logic        sync_pending;
  logic        sync_sent;
  logic [3:0]  prescale;
  logic [15:0] units;
  logic [15:0] timeout_units;
  logic        timer_active;
  logic        timer_restart;
  logic        expire;

  assign timeout_units = (link_timeout == 16'd0) ? 16'd1 : link_timeout;
  assign timer_active  = link_up ? (base != next) : (sync_sent && !sync_pending);
  assign timer_restart = is_ack || is_nak || !timer_active;
  assign expire        = timer_active && (units >= timeout_units);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      units    <= '0;
    end else if (timer_restart || expire) begin
      prescale <= '0;
      units    <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (prescale == 4'hF) begin
        units <= units + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Frame scheduling
  // ==========================================================================
  // Answers go ahead of new frames. A data frame waits while the window is
  // being released or the send pointer is being moved in the same cycle.
  logic epoch;
  logic reply_pending;
  logic reply_nak;
  logic start_sync;
  logic start_reply;
  logic start_data;

  assign start_sync  = frame_idle && !link_up && sync_pending;
  assign start_reply = frame_idle && link_up && reply_pending;
  assign start_data  = frame_idle && link_up && !reply_pending && (send != next)
                     && !releasing && !header_valid && !expire;
  assign frame_start = start_sync || start_reply || start_data;

  always_comb begin
    frame_type  = FRAME_SYNC;
    frame_seq   = {7'b0000000, epoch};
    frame_tag   = '0;
    frame_plane = 1'b0;
    frame_row   = '0;
    frame_buf   = entry_buf[send_index];
    if (start_reply) begin
      frame_type = reply_nak ? FRAME_NAK : FRAME_ACK;
      frame_seq  = expected;
    end else if (start_data) begin
      case (entry_kind[send_index])
        REQUEST_PROG:  frame_type = FRAME_PROG;
        REQUEST_ERASE: frame_type = FRAME_ERASE_REQ;
        default:       frame_type = FRAME_READ_REQ;
      endcase
      frame_seq   = send;
      frame_tag   = entry_tag[send_index];
      frame_plane = entry_plane[send_index];
      frame_row   = entry_row[send_index];
    end
  end

  // ==========================================================================
  // Link state and SYNC
  // ==========================================================================
  logic sync_accepted;

  assign sync_accepted = is_sync && !link_up && sync_sent && header_seq == {7'b0000000, epoch};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up      <= 1'b0;
      sync_pending <= 1'b1;
      sync_sent    <= 1'b0;
    end else begin
      if (sync_accepted) begin
        link_up <= 1'b1;
      end
      if (start_sync) begin
        sync_pending <= 1'b0;
        sync_sent    <= 1'b1;
      end else if (expire && !link_up) begin
        sync_pending <= 1'b1;
      end
    end
  end

  // The epoch outlives a link reset: a SYNC answer still in flight from the
  // previous exchange then carries the old epoch and is ignored.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      epoch <= 1'b0;
    end else if (sync_accepted) begin
      epoch <= !epoch;
    end
  end

  // ==========================================================================
  // Receiver sequence and answers
  // ==========================================================================
  logic       fill_in_sequence;
  logic       fill_unknown;
  logic       accept_done;
  logic       accept_fill;

  assign accept_done = is_done && in_sequence;
  assign accept_fill = payload_end && fill_in_sequence && payload_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected         <= '0;
      reply_pending    <= 1'b0;
      reply_nak        <= 1'b0;
      fill_in_sequence <= 1'b0;
      fill_unknown     <= 1'b0;
    end else begin
      if (start_reply) begin
        reply_pending <= 1'b0;
      end

      // the tag is judged at the header, before a new request can take it
      if (is_fill) begin
        fill_in_sequence <= in_sequence;
        fill_unknown     <= !tagged_match;
      end else if (payload_end) begin
        fill_in_sequence <= 1'b0;
      end

      if (accept_done || accept_fill) begin
        expected      <= expected + 8'd1;
        reply_pending <= 1'b1;
        reply_nak     <= 1'b0;
      end else if (payload_end && fill_in_sequence) begin
        reply_pending <= 1'b1;
        reply_nak     <= 1'b1;
      end else if ((is_done || is_fill) && !in_sequence) begin
        reply_pending <= 1'b1;
        reply_nak     <= seq_gap;
      end
    end
  end

  // ==========================================================================
  // Window pointers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base        <= '0;
      next        <= '0;
      send        <= '0;
      ack_target  <= '0;
      entry_valid <= '0;
      entry_void  <= '0;
      round_robin <= 1'b0;
    end else begin
      if (accept != 2'b00) begin
        next                   <= next + 8'd1;
        entry_valid[next[2:0]] <= 1'b1;
        entry_void[next[2:0]]  <= 1'b0;
        round_robin            <= !accept_lun;
      end

      for (int index = 0; index < WINDOW; index++) begin
        if (entry_valid[index] && cancel[entry_tag[index][3]]) begin
          entry_void[index] <= 1'b1;
        end
      end

      if ((is_ack || is_nak) && ack_advances) begin
        ack_target <= header_seq;
      end

      // one frame released per cycle, so every prog_acked has its own pulse
      if (releasing) begin
        base                    <= base + 8'd1;
        entry_valid[base_index] <= 1'b0;
      end

      if (is_nak && ack_in_window) begin
        send <= (releasing && header_seq == base) ? base_after : header_seq;
      end else if (expire && link_up) begin
        send <= base_after;
      end else if (releasing && send == base) begin
        send <= send + 8'd1;
      end else if (start_data) begin
        send <= send + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Slot updates
  // ==========================================================================
  logic release_fill_slot;
  logic release_done_slot;

  assign release_fill_slot = accept_fill && (payload_written || (tagged_state == SLOT_CANCELLED && tagged_match
                           && slot_kind[header_lun][header_slot] == REQUEST_READ));
  assign release_done_slot = accept_done && tagged_match && slot_kind[header_lun][header_slot] != REQUEST_READ;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= '0;
      slot_kind  <= '0;
      slot_buf   <= '0;
    end else begin
      for (int lun = 0; lun < 2; lun++) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (cancel[lun] && slot_state[lun][slot] == SLOT_OUTSTANDING) begin
            slot_state[lun][slot] <= SLOT_CANCELLED;
          end
        end
        if (accept[lun]) begin
          slot_state[lun][req_slot[lun]] <= SLOT_OUTSTANDING;
          slot_kind[lun][req_slot[lun]]  <= req_type[lun];
          slot_buf[lun][req_slot[lun]]   <= req_buf[lun];
        end
      end
      if (release_fill_slot || release_done_slot) begin
        slot_state[header_lun][header_slot] <= SLOT_FREE;
      end
    end
  end

  // A request issued again after a link reset must carry a new generation,
  // so the generations outlive the link's own reset, as the epoch does.
  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      slot_gen <= '0;
    end else begin
      for (int lun = 0; lun < 2; lun++) begin
        if (accept[lun]) begin
          slot_gen[lun][req_slot[lun]] <= !slot_gen[lun][req_slot[lun]];
        end
      end
    end
  end

  // ==========================================================================
  // Cancel
  // ==========================================================================
  logic [1:0] prog_in_window;

  always_comb begin
    prog_in_window = '0;
    for (int index = 0; index < WINDOW; index++) begin
      if (entry_valid[index] && entry_kind[index] == REQUEST_PROG) begin
        prog_in_window[entry_tag[index][3]] = 1'b1;
      end
    end
  end

  // A cancel that meets a link reset is answered by the pulse after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cancel_pending <= '0;
      cancel_done    <= '0;
    end else begin
      for (int lun = 0; lun < 2; lun++) begin
        cancel_done[lun] <= abort_pulse;
        if (cancel[lun]) begin
          cancel_pending[lun] <= 1'b1;
        end else if (cancel_pending[lun] && !fill_busy[lun] && !prog_in_window[lun]) begin
          cancel_pending[lun] <= 1'b0;
          cancel_done[lun]    <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Completion events
  // ==========================================================================
  logic release_prog;

  assign release_prog = releasing && entry_kind[base_index] == REQUEST_PROG && !entry_void[base_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_ok         <= '0;
      fill_slot       <= '0;
      done            <= '0;
      done_slot       <= '0;
      done_fail       <= '0;
      prog_acked      <= '0;
      prog_acked_slot <= '0;
      aborted         <= '0;
      header_error    <= 1'b0;
      payload_error   <= 1'b0;
    end else begin
      aborted       <= {2{abort_pulse}};
      header_error  <= header_bad || (accept_done && !tagged_match) || (accept_fill && fill_unknown);
      payload_error <= payload_end && !payload_good;
      for (int lun = 0; lun < 2; lun++) begin
        fill_ok[lun]    <= accept_fill && payload_written && header_lun == 1'(lun) && !cancel[lun];
        done[lun]       <= release_done_slot && tagged_state == SLOT_OUTSTANDING && header_lun == 1'(lun)
                         && !cancel[lun];
        prog_acked[lun] <= release_prog && entry_tag[base_index][3] == 1'(lun) && !cancel[lun];
      end
      fill_slot       <= {2{header_slot}};
      done_slot       <= {2{header_slot}};
      done_fail       <= {2{header_fail}};
      prog_acked_slot <= {2{entry_tag[base_index][2:1]}};
    end
  end

endmodule
