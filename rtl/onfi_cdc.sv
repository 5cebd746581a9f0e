// ============================================================================
// onfi_cdc.sv  Crossings between the ONFI and core clocks
// ============================================================================

module onfi_cdc
  import nfe_pkg::*;
(
  input  logic                  onfi_clk,
  input  logic                  onfi_rst_n,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,

  // command FIFO
  input  logic                  cmd_push,
  input  cycle_entry_t          cmd_entry,
  output logic                  cmd_valid,
  output cycle_entry_t          cmd_out,
  input  logic                  cmd_ready,

  // staging FIFOs, core side
  input  logic [1:0]            stage_push,
  input  logic [1:0][63:0]      stage_data,
  input  logic [1:0][3:0]       stage_stream_in,
  output logic [1:0][3:0]       stage_free,

  // staging FIFOs, ONFI side
  output logic [1:0]            stage_valid,
  output logic [1:0][63:0]      stage_word,
  output logic [1:0][3:0]       stage_stream,
  input  logic [1:0]            stage_pop,

  // head registers
  input  logic [1:0]            head_write,
  input  logic [1:0][1:0]       head_index,
  input  logic [1:0][63:0]      head_data,
  output logic [1:0][3:0][63:0] head_word,
  input  logic [1:0]            head_hold,
  output logic [1:0]            head_held,

  // mirrors
  input  logic [1:0][7:0]       status_in,
  input  logic [39:0]           id_in,
  output logic [1:0][7:0]       status_byte,
  output logic [39:0]           id_bytes,
  output logic [1:0]            lun_ready,

  // underrun events
  input  logic [1:0]            underrun_pulse,
  output logic [1:0]            underrun_event
);

  localparam int CMD_DEPTH_LOG2   = 4;
  localparam int STAGE_DEPTH_LOG2 = $clog2(STAGE_DEPTH);
  localparam int STAGE_WIDTH      = STREAM_BITS + 64;

  // ==========================================================================
  // Command FIFO, ONFI to core
  // ==========================================================================
  // The bus cannot be held off, so a full FIFO drops the cycle. The core
  // drains faster than the bus fills it, which leaves full and free unused.
  logic                    unused_cmd_full;
  logic [CMD_DEPTH_LOG2:0] unused_cmd_free;

  async_fifo #(
    .WIDTH     ($bits(cycle_entry_t)),
    .DEPTH_LOG2(CMD_DEPTH_LOG2)
  ) u_cmd_fifo (
    .write_clk  (onfi_clk),
    .write_rst_n(onfi_rst_n),
    .test_en    (scan_en),
    .push       (cmd_push),
    .write_data (cmd_entry),
    .full       (unused_cmd_full),
    .free       (unused_cmd_free),
    .read_clk   (core_clk),
    .read_rst_n (core_rst_n),
    .pop        (cmd_ready),
    .valid      (cmd_valid),
    .read_data  (cmd_out)
  );

  // ==========================================================================
  // Staging FIFOs, core to ONFI, one per target
  // ==========================================================================
  for (genvar target = 0; target < 2; target++) begin : g_stage
    logic [STAGE_WIDTH-1:0] write_entry;
    logic [STAGE_WIDTH-1:0] read_entry;
    logic                   unused_full;

    assign write_entry = {stage_stream_in[target], stage_data[target]};

    async_fifo #(
      .WIDTH     (STAGE_WIDTH),
      .DEPTH_LOG2(STAGE_DEPTH_LOG2)
    ) u_fifo (
      .write_clk  (core_clk),
      .write_rst_n(core_rst_n),
      .test_en    (scan_en),
      .push       (stage_push[target]),
      .write_data (write_entry),
      .full       (unused_full),
      .free       (stage_free[target]),
      .read_clk   (onfi_clk),
      .read_rst_n (onfi_rst_n),
      .pop        (stage_pop[target]),
      .valid      (stage_valid[target]),
      .read_data  (read_entry)
    );

    assign stage_stream[target] = read_entry[STAGE_WIDTH-1:64];
    assign stage_word[target]   = read_entry[63:0];
  end

  // ==========================================================================
  // Head registers
  // ==========================================================================
  // The front end reads these without a synchronizer. The core writes them
  // only while R/B# is low, within tCCS, or while the target's head hold is
  // set. The hold reaches the front end without an ONFI clock edge, since
  // the controller may stop CLK through tCCS and start output on the first
  // edge after it.
  for (genvar target = 0; target < 2; target++) begin : g_head
    for (genvar word = 0; word < HEAD_WORDS; word++) begin : g_word
      logic        load;
      logic        head_clk;
      logic [63:0] head_register;

      assign load = head_write[target] && (head_index[target] == 2'(word));

      clock_gate u_gate (
        .clk      (core_clk),
        .enable   (load),
        .test_en  (scan_en),
        .gated_clk(head_clk)
      );

      always_ff @(posedge head_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          head_register <= '0;
        end else begin
          head_register <= head_data[target];
        end
      end

      assign head_word[target][word] = head_register;
    end

    sync_assert u_hold_sync (
      .clk      (onfi_clk),
      .rst_n    (onfi_rst_n),
      .test_mode(test_mode),
      .d        (head_hold[target]),
      .q        (head_held[target])
    );
  end

  // ==========================================================================
  // Status and ID mirrors
  // ==========================================================================
  // Both status bytes share one copy, so each arrives as a whole byte.
  cdc_mirror #(
    .WIDTH(16)
  ) u_status_mirror (
    .source_clk  (core_clk),
    .source_rst_n(core_rst_n),
    .source_value(status_in),
    .target_clk  (onfi_clk),
    .target_rst_n(onfi_rst_n),
    .test_en     (scan_en),
    .target_value(status_byte)
  );

  cdc_mirror #(
    .WIDTH(40)
  ) u_id_mirror (
    .source_clk  (core_clk),
    .source_rst_n(core_rst_n),
    .source_value(id_in),
    .target_clk  (onfi_clk),
    .target_rst_n(onfi_rst_n),
    .test_en     (scan_en),
    .target_value(id_bytes)
  );

  // ==========================================================================
  // Ready levels
  // ==========================================================================
  // RDY of each status byte, for the commands that the front end ignores
  // while its LUN is busy
  for (genvar target = 0; target < 2; target++) begin : g_ready
    sync_bit u_ready_sync (
      .clk  (onfi_clk),
      .rst_n(onfi_rst_n),
      .d    (status_in[target][6]),
      .q    (lun_ready[target])
    );
  end

  // ==========================================================================
  // Underrun events, ONFI to core
  // ==========================================================================
  for (genvar target = 0; target < 2; target++) begin : g_underrun
    cdc_pulse u_pulse (
      .source_clk  (onfi_clk),
      .source_rst_n(onfi_rst_n),
      .source_pulse(underrun_pulse[target]),
      .target_clk  (core_clk),
      .target_rst_n(core_rst_n),
      .target_pulse(underrun_event[target])
    );
  end

endmodule
