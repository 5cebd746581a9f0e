// ============================================================================
// nfe_core.sv  NFE-1 core: units and their connections
// ============================================================================

module nfe_core
  import nfe_pkg::*;
#(
  parameter int INJ_COMPARATORS = 15
) (
  input  logic        core_clk,
  input  logic        onfi_clk,
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,

  // ONFI
  input  logic [7:0]  onfi_dq_in,
  input  logic        onfi_wr_n,
  input  logic        onfi_ale,
  input  logic        onfi_cle,
  input  logic [1:0]  onfi_ce_n,
  input  logic        onfi_wp_n,
  output logic [8:0]  onfi_rise_out,
  output logic [8:0]  onfi_fall_out,
  output logic        onfi_dq_oe,
  output logic        onfi_dqs_oe,
  output logic [1:0]  onfi_rb_busy,

  // host link
  input  logic [15:0] host_in_data,
  input  logic        host_in_valid,
  input  logic        host_out_stop,
  output logic [15:0] host_out_data,
  output logic        host_out_valid,
  output logic        host_in_stop_next,
  output logic        host_rst_n,

  // SPI and BIST
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        bist_done,
  output logic        bist_fail
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst_n;
  logic func_core_rst_n;
  logic onfi_rst_n;
  logic onfi_core_rst_n;
  logic link_core_rst_n;
  logic onfi_soft_reset;
  logic link_soft_reset;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .onfi_clk       (onfi_clk),
    .host_clk       (host_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bist_mode      (bist_mode),
    .onfi_soft_reset(onfi_soft_reset),
    .link_soft_reset(link_soft_reset),
    .core_rst_n     (core_rst_n),
    .func_core_rst_n(func_core_rst_n),
    .onfi_rst_n     (onfi_rst_n),
    .onfi_core_rst_n(onfi_core_rst_n),
    .host_rst_n     (host_rst_n),
    .link_core_rst_n(link_core_rst_n)
  );

  // ==========================================================================
  // ONFI front end and crossings
  // ==========================================================================
  logic                  cmd_push;
  cycle_entry_t          cmd_entry;
  logic                  cmd_valid;
  cycle_entry_t          cmd_out;
  logic                  cmd_ready;
  logic [1:0]            stage_valid;
  logic [1:0][63:0]      stage_word;
  logic [1:0][3:0]       stage_stream;
  logic [1:0]            stage_pop;
  logic [1:0][3:0][63:0] head_word;
  logic [1:0]            head_hold;
  logic [1:0]            head_held;
  logic [1:0][7:0]       status_byte;
  logic [39:0]           id_mirror;
  logic [1:0]            underrun_pulse;
  logic [1:0]            underrun_event;
  logic [1:0]            stage_push;
  logic [1:0][63:0]      stage_data;
  logic [1:0][3:0]       stage_stream_in;
  logic [1:0][3:0]       stage_free;
  logic [1:0]            head_write;
  logic [1:0][1:0]       head_index;
  logic [1:0][63:0]      head_data;
  logic [1:0][7:0]       lun_status;
  logic [1:0]            lun_ready;
  word_idx_t [1:0]       start_word;
  logic [1:0][1:0]       start_pair;
  logic [1:0]            start_endless;
  logic [39:0]           id_bytes;

  onfi_frontend u_onfi_fe (
    .onfi_clk      (onfi_clk),
    .onfi_rst_n    (onfi_rst_n),
    .scan_en       (scan_en),
    .dq_in         (onfi_dq_in),
    .wr_n          (onfi_wr_n),
    .ale           (onfi_ale),
    .cle           (onfi_cle),
    .ce_n          (onfi_ce_n),
    .rise_out      (onfi_rise_out),
    .fall_out      (onfi_fall_out),
    .dq_oe         (onfi_dq_oe),
    .dqs_oe        (onfi_dqs_oe),
    .cmd_push      (cmd_push),
    .cmd_entry     (cmd_entry),
    .stage_valid   (stage_valid),
    .stage_word    (stage_word),
    .stage_stream  (stage_stream),
    .stage_pop     (stage_pop),
    .head_word     (head_word),
    .head_held     (head_held),
    .start_word    (start_word),
    .start_pair    (start_pair),
    .start_endless (start_endless),
    .lun_ready     (lun_ready),
    .status_byte   (status_byte),
    .id_bytes      (id_mirror),
    .underrun_pulse(underrun_pulse)
  );

  onfi_cdc u_onfi_cdc (
    .onfi_clk       (onfi_clk),
    .onfi_rst_n     (onfi_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (onfi_core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .cmd_push       (cmd_push),
    .cmd_entry      (cmd_entry),
    .cmd_valid      (cmd_valid),
    .cmd_out        (cmd_out),
    .cmd_ready      (cmd_ready),
    .stage_push     (stage_push),
    .stage_data     (stage_data),
    .stage_stream_in(stage_stream_in),
    .stage_free     (stage_free),
    .stage_valid    (stage_valid),
    .stage_word     (stage_word),
    .stage_stream   (stage_stream),
    .stage_pop      (stage_pop),
    .head_write     (head_write),
    .head_index     (head_index),
    .head_data      (head_data),
    .head_word      (head_word),
    .head_hold      (head_hold),
    .head_held      (head_held),
    .status_in      (lun_status),
    .id_in          (id_bytes),
    .status_byte    (status_byte),
    .id_bytes       (id_mirror),
    .lun_ready      (lun_ready),
    .underrun_pulse (underrun_pulse),
    .underrun_event (underrun_event)
  );

  // ==========================================================================
  // LUN engines
  // ==========================================================================
  logic                              wp_n_synced;
  logic [TIMER_COUNT-1:0][15:0]      timers;
  logic [1:0]                        lun_cmd_ready;
  logic [1:0]                        wr_valid;
  logic [1:0]                        wr_ready;
  buf_id_t [1:0]                     wr_buf;
  word_idx_t [1:0]                   wr_word;
  logic [1:0][7:0]                   wr_be;
  logic [1:0][63:0]                  wr_data;
  logic [1:0]                        rd_start;
  buf_id_t [1:0]                     rd_buf;
  word_idx_t [1:0]                   rd_word;
  stream_t [1:0]                     rd_stream;
  logic [1:0]                        rd_source;
  logic [1:0]                        rd_stop;
  logic [1:0]                        head_done;
  logic [1:0]                        list_loading;
  logic [1:0]                        req_valid;
  logic [1:0]                        req_ready;
  logic [1:0][1:0]                   req_type;
  logic [1:0]                        req_plane;
  row_t [1:0]                        req_row;
  buf_id_t [1:0]                     req_buf;
  logic [1:0][1:0]                   req_slot;
  logic [1:0]                        cancel;
  logic [1:0]                        cancel_done;
  logic [1:0]                        fill_ok;
  logic [1:0][1:0]                   fill_slot;
  logic [1:0]                        done;
  logic [1:0][1:0]                   done_slot;
  logic [1:0]                        done_fail;
  logic [1:0]                        prog_acked;
  logic [1:0][1:0]                   prog_acked_slot;
  logic [1:0]                        aborted;
  logic                              link_up;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_wp_sync (
    .clk  (core_clk),
    .rst_n(func_core_rst_n),
    .d    (onfi_wp_n),
    .q    (wp_n_synced)
  );

  // one ordered FIFO for both targets, handed to the engine that the entry names
  assign cmd_ready = lun_cmd_ready[cmd_out.target];

  for (genvar lun = 0; lun < 2; lun++) begin : g_lun
    lun_engine #(
      .LUN(1'(lun))
    ) u_lun (
      .clk            (core_clk),
      .rst_n          (func_core_rst_n),
      .onfi_reset     (~onfi_core_rst_n),
      .scan_en        (scan_en),
      .cmd_valid      (cmd_valid && (cmd_out.target == 1'(lun))),
      .cmd_entry      (cmd_out),
      .cmd_ready      (lun_cmd_ready[lun]),
      .wp_n           (wp_n_synced),
      .timers         (timers),
      .wr_valid       (wr_valid[lun]),
      .wr_ready       (wr_ready[lun]),
      .wr_buf         (wr_buf[lun]),
      .wr_word        (wr_word[lun]),
      .wr_be          (wr_be[lun]),
      .wr_data        (wr_data[lun]),
      .rd_start       (rd_start[lun]),
      .rd_buf         (rd_buf[lun]),
      .rd_word        (rd_word[lun]),
      .rd_stream      (rd_stream[lun]),
      .rd_source      (rd_source[lun]),
      .rd_stop        (rd_stop[lun]),
      .head_done      (head_done[lun]),
      .list_loading   (list_loading[lun]),
      .head_hold      (head_hold[lun]),
      .start_word     (start_word[lun]),
      .start_pair     (start_pair[lun]),
      .start_endless  (start_endless[lun]),
      .req_valid      (req_valid[lun]),
      .req_ready      (req_ready[lun]),
      .req_type       (req_type[lun]),
      .req_plane      (req_plane[lun]),
      .req_row        (req_row[lun]),
      .req_buf        (req_buf[lun]),
      .req_slot       (req_slot[lun]),
      .cancel         (cancel[lun]),
      .cancel_done    (cancel_done[lun]),
      .fill_ok        (fill_ok[lun]),
      .fill_slot      (fill_slot[lun]),
      .done           (done[lun]),
      .done_slot      (done_slot[lun]),
      .done_fail      (done_fail[lun]),
      .prog_acked     (prog_acked[lun]),
      .prog_acked_slot(prog_acked_slot[lun]),
      .aborted        (aborted[lun]),
      .link_up        (link_up),
      .status         (lun_status[lun]),
      .busy           (onfi_rb_busy[lun])
    );
  end

  // ==========================================================================
  // Page store and error injectors
  // ==========================================================================
  logic             fill_valid;
  logic             fill_ready;
  buf_id_t          fill_buf;
  word_idx_t        fill_word;
  logic [63:0]      fill_data;
  logic             prog_start;
  buf_id_t          prog_buf;
  logic             prog_valid;
  logic             prog_ready;
  logic [63:0]      prog_data;
  logic [1:0]       inj_seek;
  word_idx_t [1:0]  inj_seek_word;
  word_idx_t [1:0]  inj_query_word;
  logic [1:0]       inj_ready;
  logic [1:0]       inj_issue;
  logic [1:0][63:0] inj_mask;
  bist_ctl_t        bist_ctl;
  logic [11:0]      lane_fail;
  logic [1:0]       inject_enable;
  logic [1:0]       load_start;
  logic [1:0]       load_valid;
  logic [1:0][15:0] load_position;
  logic [1:0]       list_loaded;
  logic [1:0]       list_rejected;

  page_store u_page_store (
    .clk           (core_clk),
    .rst_n         (func_core_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_buf        (wr_buf),
    .wr_word       (wr_word),
    .wr_be         (wr_be),
    .wr_data       (wr_data),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_buf      (fill_buf),
    .fill_word     (fill_word),
    .fill_data     (fill_data),
    .prog_start    (prog_start),
    .prog_buf      (prog_buf),
    .prog_valid    (prog_valid),
    .prog_ready    (prog_ready),
    .prog_data     (prog_data),
    .rd_start      (rd_start),
    .rd_buf        (rd_buf),
    .rd_word       (rd_word),
    .rd_stream     (rd_stream),
    .rd_source     (rd_source),
    .rd_stop       (rd_stop),
    .head_done     (head_done),
    .inj_seek      (inj_seek),
    .inj_seek_word (inj_seek_word),
    .inj_query_word(inj_query_word),
    .inj_ready     (inj_ready),
    .inj_issue     (inj_issue),
    .inj_mask      (inj_mask),
    .stage_push    (stage_push),
    .stage_data    (stage_data),
    .stage_stream  (stage_stream_in),
    .stage_free    (stage_free),
    .head_write    (head_write),
    .head_index    (head_index),
    .head_data     (head_data),
    .bist_ctl      (bist_ctl),
    .bist_fail     (lane_fail[9:0])
  );

  for (genvar lun = 0; lun < 2; lun++) begin : g_injector
    error_injector #(
      .LUN            (1'(lun)),
      .INJ_COMPARATORS(INJ_COMPARATORS)
    ) u_injector (
      .clk          (core_clk),
      .rst_n        (func_core_rst_n),
      .scan_en      (scan_en),
      .enable       (inject_enable[lun]),
      .load_start   (load_start[lun]),
      .load_valid   (load_valid[lun]),
      .load_position(load_position[lun]),
      .loading      (list_loading[lun]),
      .loaded       (list_loaded[lun]),
      .rejected     (list_rejected[lun]),
      .seek         (inj_seek[lun]),
      .seek_word    (inj_seek_word[lun]),
      .query_word   (inj_query_word[lun]),
      .ready        (inj_ready[lun]),
      .issue        (inj_issue[lun]),
      .mask         (inj_mask[lun]),
      .bist_ctl     (bist_ctl),
      .bist_fail    (lane_fail[10 + lun])
    );
  end

  // ==========================================================================
  // Host link
  // ==========================================================================
  logic [15:0] link_timeout;
  logic        header_error;
  logic        payload_error;

  host_link u_link (
    .core_clk         (core_clk),
    .core_rst_n       (link_core_rst_n),
    .chip_rst_n       (func_core_rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .scan_en          (scan_en),
    .host_in_data     (host_in_data),
    .host_in_valid    (host_in_valid),
    .host_out_stop    (host_out_stop),
    .host_out_data    (host_out_data),
    .host_out_valid   (host_out_valid),
    .host_in_stop_next(host_in_stop_next),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_type         (req_type),
    .req_plane        (req_plane),
    .req_row          (req_row),
    .req_buf          (req_buf),
    .req_slot         (req_slot),
    .cancel           (cancel),
    .cancel_done      (cancel_done),
    .fill_ok          (fill_ok),
    .fill_slot        (fill_slot),
    .done             (done),
    .done_slot        (done_slot),
    .done_fail        (done_fail),
    .prog_acked       (prog_acked),
    .prog_acked_slot  (prog_acked_slot),
    .aborted          (aborted),
    .link_up          (link_up),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_buf         (fill_buf),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .prog_start       (prog_start),
    .prog_buf         (prog_buf),
    .prog_valid       (prog_valid),
    .prog_ready       (prog_ready),
    .prog_data        (prog_data),
    .link_timeout     (link_timeout),
    .header_error     (header_error),
    .payload_error    (payload_error)
  );

  // ==========================================================================
  // SPI registers and memory BIST
  // ==========================================================================
  spi_regs u_spi (
    .clk            (core_clk),
    .rst_n          (func_core_rst_n),
    .scan_en        (scan_en),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .onfi_soft_reset(onfi_soft_reset),
    .link_soft_reset(link_soft_reset),
    .inject_enable  (inject_enable),
    .timers         (timers),
    .id_bytes       (id_bytes),
    .link_timeout   (link_timeout),
    .load_start     (load_start),
    .load_valid     (load_valid),
    .load_position  (load_position),
    .list_loaded    (list_loaded),
    .list_rejected  (list_rejected),
    .underrun_event (underrun_event),
    .link_up        (link_up),
    .header_error   (header_error),
    .payload_error  (payload_error)
  );

  mbist u_mbist (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .bist_mode(bist_mode),
    .bist_ctl (bist_ctl),
    .lane_fail(lane_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

endmodule
