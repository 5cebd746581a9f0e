// ============================================================================
// page_store.sv  Page SRAMs, write bus and read pipeline
// ============================================================================

module page_store
  import nfe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // program data from the LUN engines
  input  logic [1:0]            wr_valid,
  output logic [1:0]            wr_ready,
  input  buf_id_t [1:0]         wr_buf,
  input  word_idx_t [1:0]       wr_word,
  input  logic [1:0][7:0]       wr_be,
  input  logic [1:0][63:0]      wr_data,

  // page fills from the link
  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  buf_id_t               fill_buf,
  input  word_idx_t             fill_word,
  input  logic [63:0]           fill_data,

  // program data to the link
  input  logic                  prog_start,
  input  buf_id_t               prog_buf,
  output logic                  prog_valid,
  input  logic                  prog_ready,
  output logic [63:0]           prog_data,

  // read streams, one per target
  input  logic [1:0]            rd_start,
  input  buf_id_t [1:0]         rd_buf,
  input  word_idx_t [1:0]       rd_word,
  input  stream_t [1:0]         rd_stream,
  input  logic [1:0]            rd_source,
  input  logic [1:0]            rd_stop,
  output logic [1:0]            head_done,

  // error injectors
  output logic [1:0]            inj_seek,
  output word_idx_t [1:0]       inj_seek_word,
  output word_idx_t [1:0]       inj_query_word,
  input  logic [1:0]            inj_ready,
  output logic [1:0]            inj_issue,
  input  logic [1:0][63:0]      inj_mask,

  // staging and head registers
  output logic [1:0]            stage_push,
  output logic [1:0][63:0]      stage_data,
  output logic [1:0][3:0]       stage_stream,
  input  logic [1:0][3:0]       stage_free,
  output logic [1:0]            head_write,
  output logic [1:0][1:0]       head_index,
  output logic [1:0][63:0]      head_data,

  // memory BIST
  input  bist_ctl_t             bist_ctl,
  output logic [9:0]            bist_fail
);

  // requesters in round-robin order
  localparam int REQUESTERS = 6;
  localparam int WRITE0     = 0;
  localparam int WRITE1     = 1;
  localparam int FILL       = 2;
  localparam int STREAM0    = 3;
  localparam int STREAM1    = 4;
  localparam int PROGRAM    = 5;

  // read data sources of the select
  localparam logic [1:0] SOURCE_PAGE  = 2'd0;
  localparam logic [1:0] SOURCE_SPARE = 2'd1;
  localparam logic [1:0] SOURCE_ROM   = 2'd2;

  // destinations
  localparam logic [1:0] DEST_TARGET0 = 2'd0;
  localparam logic [1:0] DEST_TARGET1 = 2'd1;
  localparam logic [1:0] DEST_PROGRAM = 2'd2;

  // one read word moving through S1 to S3
  typedef struct packed {
    logic       valid;
    logic       low_half;
    logic [1:0] source;
    buf_id_t    buffer;
    logic [1:0] dest;
    logic       head;
    logic [1:0] index;
    stream_t    stream;
    logic [2:0] epoch;
  } slot_t;

  // what S3 still needs of it
  typedef struct packed {
    logic       valid;
    logic [1:0] dest;
    logic       head;
    logic [1:0] index;
    stream_t    stream;
    logic [2:0] epoch;
  } output_slot_t;

  // ==========================================================================
  // Readers
  // ==========================================================================
  logic [1:0]       stream_request;
  logic [1:0]       stream_grant;
  buf_id_t [1:0]    stream_buf;
  word_idx_t [1:0]  stream_word;
  logic [1:0]       stream_param;
  logic [1:0]       stream_head;
  logic [1:0][1:0]  stream_index;
  stream_t [1:0]    stream_number;
  logic [1:0][2:0]  stream_epoch;
  logic [1:0]       staged;
  logic [1:0]       head_written;

  for (genvar target = 0; target < 2; target++) begin : g_stream
    read_sequencer u_sequencer (
      .clk           (clk),
      .rst_n         (rst_n),
      .rd_start      (rd_start[target]),
      .rd_buf        (rd_buf[target]),
      .rd_word       (rd_word[target]),
      .rd_stream     (rd_stream[target]),
      .rd_source     (rd_source[target]),
      .rd_stop       (rd_stop[target]),
      .head_done     (head_done[target]),
      .inj_seek      (inj_seek[target]),
      .inj_seek_word (inj_seek_word[target]),
      .inj_query_word(inj_query_word[target]),
      .inj_ready     (inj_ready[target]),
      .inj_issue     (inj_issue[target]),
      .stage_free    (stage_free[target]),
      .request       (stream_request[target]),
      .grant         (stream_grant[target]),
      .request_buf   (stream_buf[target]),
      .request_word  (stream_word[target]),
      .request_param (stream_param[target]),
      .request_head  (stream_head[target]),
      .request_index (stream_index[target]),
      .request_stream(stream_number[target]),
      .epoch         (stream_epoch[target]),
      .staged        (staged[target]),
      .head_written  (head_written[target])
    );
  end

  logic        prog_request;
  logic        prog_grant;
  buf_id_t     prog_request_buf;
  word_idx_t   prog_request_word;
  logic        prog_arrive;
  logic [63:0] merge_q;

  prog_reader u_prog_reader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .prog_start  (prog_start),
    .prog_buf    (prog_buf),
    .prog_valid  (prog_valid),
    .prog_ready  (prog_ready),
    .prog_data   (prog_data),
    .request     (prog_request),
    .grant       (prog_grant),
    .request_buf (prog_request_buf),
    .request_word(prog_request_word),
    .arrive      (prog_arrive),
    .arrive_data (merge_q)
  );

  // ==========================================================================
  // Arbiter
  // ==========================================================================
  // Round robin over six requesters, one SRAM access per cycle. A spare
  // word holds the port for a second cycle, so any requester waits at most
  // ten cycles.
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] grant;
  logic [2:0]            pointer;
  logic                  grant_hold;

  assign request[WRITE0]  = wr_valid[0];
  assign request[WRITE1]  = wr_valid[1];
  assign request[FILL]    = fill_valid;
  assign request[STREAM0] = stream_request[0];
  assign request[STREAM1] = stream_request[1];
  assign request[PROGRAM] = prog_request;

  always_comb begin
    logic [3:0] candidate;
    logic       found;
    grant = '0;
    found = grant_hold;
    for (int offset = 0; offset < REQUESTERS; offset++) begin
      candidate = 4'(offset) + {1'b0, pointer};
      if (candidate >= 4'(REQUESTERS)) begin
        candidate = candidate - 4'(REQUESTERS);
      end
      if (!found && request[candidate[2:0]]) begin
        grant[candidate[2:0]] = 1'b1;
        found            = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int index = 0; index < REQUESTERS; index++) begin
        if (grant[index]) begin
          pointer <= (index == REQUESTERS - 1) ? 3'd0 : 3'(index + 1);
        end
      end
    end
  end

  assign wr_ready[0]     = grant[WRITE0];
  assign wr_ready[1]     = grant[WRITE1];
  assign fill_ready      = grant[FILL];
  assign stream_grant[0] = grant[STREAM0];
  assign stream_grant[1] = grant[STREAM1];
  assign prog_grant      = grant[PROGRAM];

  // ==========================================================================
  // G: access of the granted requester
  // ==========================================================================
  buf_id_t     access_buf;
  word_idx_t   access_word;
  logic        access_write;
  logic [63:0] access_data;
  logic [7:0]  access_be;
  logic        access_valid;
  logic        access_rom;
  logic        access_spare;
  logic        access_inject;
  slot_t       access_slot;

  always_comb begin
    access_buf   = stream_buf[0];
    access_word  = stream_word[0];
    access_write = 1'b0;
    access_data  = fill_data;
    access_be    = 8'hFF;
    access_rom    = 1'b0;
    access_inject = 1'b0;
    access_slot   = '0;
    access_slot.stream = stream_number[0];
    access_slot.epoch  = stream_epoch[0];
    access_slot.head   = stream_head[0];
    access_slot.index  = stream_index[0];

    if (grant[WRITE0] || grant[WRITE1]) begin
      access_buf   = grant[WRITE1] ? wr_buf[1] : wr_buf[0];
      access_word  = grant[WRITE1] ? wr_word[1] : wr_word[0];
      access_data  = grant[WRITE1] ? wr_data[1] : wr_data[0];
      access_be    = grant[WRITE1] ? wr_be[1] : wr_be[0];
      access_write = 1'b1;
    end else if (grant[FILL]) begin
      access_buf   = fill_buf;
      access_word  = fill_word;
      access_write = 1'b1;
    end else if (grant[PROGRAM]) begin
      access_buf        = prog_request_buf;
      access_word       = prog_request_word;
      access_slot.dest  = DEST_PROGRAM;
      access_slot.head  = 1'b0;
    end else if (grant[STREAM1]) begin
      access_buf         = stream_buf[1];
      access_word        = stream_word[1];
      access_rom         = stream_param[1];
      access_slot.dest   = DEST_TARGET1;
      access_slot.stream = stream_number[1];
      access_slot.epoch  = stream_epoch[1];
      access_slot.head   = stream_head[1];
      access_slot.index  = stream_index[1];
      access_inject      = !stream_param[1];
    end else begin
      access_rom         = stream_param[0];
      access_slot.dest   = DEST_TARGET0;
      access_inject      = !stream_param[0];
    end

    // words past the page are dropped without an access
    access_valid = (|grant) && (access_rom || (access_word < word_idx_t'(PAGE_WORDS)));
    access_spare = !access_rom && (access_word >= word_idx_t'(MAIN_WORDS));

    access_slot.valid     = access_valid && !access_write;
    access_slot.low_half  = access_spare;
    access_slot.source    = access_rom ? SOURCE_ROM : (access_spare ? SOURCE_SPARE : SOURCE_PAGE);
    access_slot.buffer    = access_buf;
  end

  // ==========================================================================
  // G registers: the grant, one copy per channel
  // ==========================================================================
  // The decision is registered once for each channel, for the spare macros
  // and for the merge region, so that the spine carries only registered
  // signals and each copy loads the macro inputs of its own region alone.
  // This costs one cycle between grant and access.
  logic             page_access;
  logic             spare_access;
  logic [1:0][3:0]  channel_enable;
  logic [1:0]       channel_write;
  logic [1:0][8:0]  channel_address;
  logic [1:0]       spare_enable_q;
  logic             spare_write_q;
  logic [6:0]       spare_address_q;
  logic             write_grant_q;
  logic [63:0]      write_data_q;
  logic [7:0]       write_be_q;
  logic             write_grant_gclk;
  slot_t            slot0_q;
  logic             slot0_inject_q;
  logic [4:0]       slot0_rom_index_q;

  assign page_access  = access_valid && !access_rom && !access_spare;
  assign spare_access = access_valid && access_spare;

  // channel C1 serves plane 0 and C2 plane 1, one enable bit a bank {lun, phys}
  for (genvar plane = 0; plane < 2; plane++) begin : g_channel
    logic [3:0] enable_q;
    logic       write_q;
    logic [8:0] address_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= '0;
        write_q  <= 1'b0;
      end else begin
        for (int lun = 0; lun < 2; lun++) begin
          for (int phys = 0; phys < 2; phys++) begin
            enable_q[2*lun + phys] <= page_access
                                   && (access_buf == buf_id_t'(4*lun + 2*plane + phys));
          end
        end
        write_q <= access_write;
      end
    end

    always_ff @(posedge clk) begin
      if (page_access && (access_buf[1] == 1'(plane))) begin
        address_q <= access_word[8:0];
      end
    end

    assign channel_enable[plane]  = enable_q;
    assign channel_write[plane]   = write_q;
    assign channel_address[plane] = address_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_hold     <= 1'b0;
      spare_enable_q <= '0;
      spare_write_q  <= 1'b0;
      write_grant_q  <= 1'b0;
      slot0_q        <= '0;
      slot0_inject_q <= 1'b0;
    end else begin
      grant_hold <= spare_access;
      for (int lun = 0; lun < 2; lun++) begin
        spare_enable_q[lun] <= spare_access && (access_buf[2] == 1'(lun));
      end
      spare_write_q  <= access_write;
      write_grant_q  <= access_valid && access_write;
      slot0_q        <= access_slot;
      slot0_inject_q <= access_inject;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_access) begin
      spare_address_q <= {access_buf[1:0], access_word[4:0]};
    end
    slot0_rom_index_q <= access_word[4:0];
  end

  clock_gate u_write_grant_gate (
    .clk      (clk),
    .enable   (access_valid && access_write),
    .test_en  (scan_en),
    .gated_clk(write_grant_gclk)
  );

  always_ff @(posedge write_grant_gclk) begin
    write_data_q <= access_data;
    write_be_q   <= access_be;
  end

  // ==========================================================================
  // S0 registers at the macro inputs
  // ==========================================================================
  // A spare word is two accesses in consecutive cycles, lower half first.
  // The second reuses the registered address, data and byte enables. The
  // arbiter grants nothing in the cycle after a spare word, so every copy is
  // empty while the second access is set up.
  logic [7:0]       page_men_q;
  logic [7:0]       page_wen_q;
  logic [7:0]       page_ren_q;
  logic [7:0][8:0]  page_addr_q;
  logic [1:0]       spare_men_q;
  logic [1:0]       spare_wen_q;
  logic [1:0]       spare_ren_q;
  logic [1:0][7:0]  spare_addr_q;
  logic             second_half;
  logic [7:0]       page_read_q;
  logic [1:0]       spare_read_q;
  logic [63:0]      din_q;
  logic [7:0]       be_q;
  slot_t            slot1_q;
  logic [4:0]       slot1_rom_index_q;
  logic             write_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_men_q  <= '0;
      page_wen_q  <= '0;
      page_ren_q  <= '0;
      spare_men_q <= '0;
      spare_wen_q <= '0;
      spare_ren_q <= '0;
      second_half <= 1'b0;
      slot1_q     <= '0;
    end else begin
      for (int lun = 0; lun < 2; lun++) begin
        for (int plane = 0; plane < 2; plane++) begin
          for (int phys = 0; phys < 2; phys++) begin
            page_men_q[4*lun + 2*plane + phys] <= channel_enable[plane][2*lun + phys];
            page_wen_q[4*lun + 2*plane + phys] <= channel_enable[plane][2*lun + phys]
                                                && channel_write[plane];
            page_ren_q[4*lun + 2*plane + phys] <= channel_enable[plane][2*lun + phys]
                                                && !channel_write[plane];
          end
        end
      end

      second_half <= |spare_enable_q;
      if (second_half) begin
        slot1_q.low_half <= 1'b0;
      end else begin
        for (int lun = 0; lun < 2; lun++) begin
          spare_men_q[lun] <= spare_enable_q[lun];
          spare_wen_q[lun] <= spare_enable_q[lun] && spare_write_q;
          spare_ren_q[lun] <= spare_enable_q[lun] && !spare_write_q;
        end
        slot1_q <= slot0_q;
      end
    end
  end

  // Each bank's address register is clocked only for an access of its bank,
  // so an idle macro sees no address change
  for (genvar lun = 0; lun < 2; lun++) begin : g_address_lun
    for (genvar plane = 0; plane < 2; plane++) begin : g_address_plane
      for (genvar phys = 0; phys < 2; phys++) begin : g_address_phys
        logic address_gclk;

        clock_gate u_address_gate (
          .clk      (clk),
          .enable   (channel_enable[plane][2*lun + phys]),
          .test_en  (scan_en),
          .gated_clk(address_gclk)
        );

        always_ff @(posedge address_gclk) begin
          page_addr_q[4*lun + 2*plane + phys] <= channel_address[plane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lun = 0; lun < 2; lun++) begin
      if (second_half) begin
        spare_addr_q[lun][0] <= 1'b1;
      end else if (spare_enable_q[lun]) begin
        spare_addr_q[lun] <= {spare_address_q, 1'b0};
      end
    end
    if (!second_half) begin
      slot1_rom_index_q <= slot0_rom_index_q;
    end
    if (second_half) begin
      be_q[3:0] <= be_q[7:4];
    end else if (write_grant_q) begin
      be_q <= write_be_q;
    end
  end

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_grant_q || second_half),
    .test_en  (scan_en),
    .gated_clk(write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    if (second_half) begin
      din_q[31:0] <= din_q[63:32];
    end else begin
      din_q <= write_data_q;
    end
  end

  // ==========================================================================
  // Macros, output registers and BIST lanes
  // ==========================================================================
  logic [63:0]       write_mask;
  logic [7:0][63:0]  page_dout;
  logic [7:0][63:0]  page_q;
  logic [1:0][31:0]  spare_dout;
  logic [1:0][31:0]  spare_q;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_mask
    assign write_mask[8*byte_index +: 8] = {8{be_q[byte_index]}};
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        lane_capture;
    logic        out_gclk;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_bm;

    sram_512x64 u_sram (
      .clk      (clk),
      .men      (page_men_q[bank]),
      .wen      (page_wen_q[bank]),
      .ren      (page_ren_q[bank]),
      .addr     (page_addr_q[bank]),
      .din      (din_q),
      .bm       (write_mask),
      .dout     (page_dout[bank]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_bm  (bist_bm)
    );

    clock_gate u_out_gate (
      .clk      (clk),
      .enable   (page_read_q[bank] || lane_capture),
      .test_en  (scan_en),
      .gated_clk(out_gclk)
    );

    logic [63:0] out_q;

    always_ff @(posedge out_gclk) begin
      out_q <= page_dout[bank];
    end

    assign page_q[bank] = out_q;

    bist_lane #(
      .WIDTH    (64),
      .ADDR_BITS(9)
    ) u_lane (
      .clk      (clk),
      .scan_en  (scan_en),
      .bist_ctl (bist_ctl),
      .read_data(page_q[bank]),
      .capture  (lane_capture),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_bm  (bist_bm),
      .fail     (bist_fail[bank])
    );
  end

  logic [1:0]       spare_bist_en;
  logic [1:0]       spare_bist_men;
  logic [1:0]       spare_bist_wen;
  logic [1:0]       spare_bist_ren;
  logic [1:0][7:0]  spare_bist_addr;
  logic [1:0][31:0] spare_bist_din;
  logic [1:0][31:0] spare_bist_bm;

  sram_256x32 u_spare0 (
    .clk      (clk),
    .men      (spare_men_q[0]),
    .wen      (spare_wen_q[0]),
    .ren      (spare_ren_q[0]),
    .addr     (spare_addr_q[0]),
    .din      (din_q[31:0]),
    .bm       (write_mask[31:0]),
    .dout     (spare_dout[0]),
    .bist_en  (spare_bist_en[0]),
    .bist_men (spare_bist_men[0]),
    .bist_wen (spare_bist_wen[0]),
    .bist_ren (spare_bist_ren[0]),
    .bist_addr(spare_bist_addr[0]),
    .bist_din (spare_bist_din[0]),
    .bist_bm  (spare_bist_bm[0])
  );

  sram_256x32 u_spare1 (
    .clk      (clk),
    .men      (spare_men_q[1]),
    .wen      (spare_wen_q[1]),
    .ren      (spare_ren_q[1]),
    .addr     (spare_addr_q[1]),
    .din      (din_q[31:0]),
    .bm       (write_mask[31:0]),
    .dout     (spare_dout[1]),
    .bist_en  (spare_bist_en[1]),
    .bist_men (spare_bist_men[1]),
    .bist_wen (spare_bist_wen[1]),
    .bist_ren (spare_bist_ren[1]),
    .bist_addr(spare_bist_addr[1]),
    .bist_din (spare_bist_din[1]),
    .bist_bm  (spare_bist_bm[1])
  );

  for (genvar lun = 0; lun < 2; lun++) begin : g_spare
    logic lane_capture;
    logic out_gclk;

    clock_gate u_out_gate (
      .clk      (clk),
      .enable   (spare_read_q[lun] || lane_capture),
      .test_en  (scan_en),
      .gated_clk(out_gclk)
    );

    logic [31:0] out_q;

    always_ff @(posedge out_gclk) begin
      out_q <= spare_dout[lun];
    end

    assign spare_q[lun] = out_q;

    bist_lane #(
      .WIDTH    (32),
      .ADDR_BITS(8)
    ) u_lane (
      .clk      (clk),
      .scan_en  (scan_en),
      .bist_ctl (bist_ctl),
      .read_data(spare_q[lun]),
      .capture  (lane_capture),
      .bist_en  (spare_bist_en[lun]),
      .bist_men (spare_bist_men[lun]),
      .bist_wen (spare_bist_wen[lun]),
      .bist_ren (spare_bist_ren[lun]),
      .bist_addr(spare_bist_addr[lun]),
      .bist_din (spare_bist_din[lun]),
      .bist_bm  (spare_bist_bm[lun]),
      .fail     (bist_fail[8 + lun])
    );
  end

  // ==========================================================================
  // S1: flip mask, parameter ROM and read capture
  // ==========================================================================
  // S1 spans two cycles because the macro registers the S0 address itself:
  // the access cycle and the output register cycle. The injector's mask
  // arrives in the S0 cycle, and from there the mask and the ROM word follow
  // the read data.
  slot_t       slot_out_q;
  logic [4:0]  slot_out_rom_index_q;
  logic [63:0] issue_mask_q;
  logic [63:0] access_mask_q;
  logic [63:0] rom_word;
  logic [63:0] rom_q;
  logic [63:0] mask_q;
  logic        issue_mask_gclk;
  logic        access_mask_gclk;
  logic        rom_gclk;
  logic        mask_gclk;
  slot_t       slot2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_read_q  <= '0;
      spare_read_q <= '0;
      slot_out_q   <= '0;
      slot2_q      <= '0;
    end else begin
      page_read_q  <= page_ren_q;
      spare_read_q <= spare_ren_q;
      slot_out_q   <= slot1_q;
      slot2_q      <= slot_out_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_out_rom_index_q <= slot1_rom_index_q;
  end

  // The injector's mask is valid from the cycle after issue until the next
  // issue. A spare word takes it with its lower half, since no word is
  // granted in the cycle after a spare word.
  clock_gate u_issue_mask_gate (
    .clk      (clk),
    .enable   (slot0_q.valid),
    .test_en  (scan_en),
    .gated_clk(issue_mask_gclk)
  );

  always_ff @(posedge issue_mask_gclk) begin
    issue_mask_q <= slot0_inject_q ? inj_mask[slot0_q.dest[0]] : '0;
  end

  clock_gate u_access_mask_gate (
    .clk      (clk),
    .enable   (slot1_q.valid && !slot1_q.low_half),
    .test_en  (scan_en),
    .gated_clk(access_mask_gclk)
  );

  always_ff @(posedge access_mask_gclk) begin
    access_mask_q <= issue_mask_q;
  end

  clock_gate u_mask_gate (
    .clk      (clk),
    .enable   (slot_out_q.valid && !slot_out_q.low_half),
    .test_en  (scan_en),
    .gated_clk(mask_gclk)
  );

  always_ff @(posedge mask_gclk) begin
    mask_q <= access_mask_q;
  end

  param_rom u_param_rom (
    .index(slot_out_rom_index_q),
    .word (rom_word)
  );

  clock_gate u_rom_gate (
    .clk      (clk),
    .enable   (slot_out_q.valid && (slot_out_q.source == SOURCE_ROM)),
    .test_en  (scan_en),
    .gated_clk(rom_gclk)
  );

  always_ff @(posedge rom_gclk) begin
    rom_q <= rom_word;
  end

  // ==========================================================================
  // S2: bank select, spare assembly and mask merge
  // ==========================================================================
  // Facing banks of one column share bit positions, so their 2:1 select sits
  // at the pins in the channel. The columns meet at the spine and channel C1
  // meets C2 at the spine junction.
  logic [3:0][63:0]      pair_data;
  logic [1:0][63:0]      channel_data;
  logic [63:0]           page_data;
  logic [1:0][31:0]      spare_low_q;
  logic [63:0]           spare_data;
  logic [63:0]           selected;
  logic                  merge_gclk;
  logic                  slot2_final;
  output_slot_t          slot3_q;

  // pair k holds banks 2k and 2k + 1, {LUN, plane} = k
  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    bank_pair_select u_select (
      .clk      (clk),
      .rst_n    (rst_n),
      .odd_read (page_read_q[2*pair + 1]),
      .even_data(page_q[2*pair]),
      .odd_data (page_q[2*pair + 1]),
      .data     (pair_data[pair])
    );
  end

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      channel_data[plane] = slot2_q.buffer[2] ? pair_data[2 + plane] : pair_data[plane];
    end
    page_data  = slot2_q.buffer[1] ? channel_data[1] : channel_data[0];
    spare_data = slot2_q.buffer[2] ? {spare_q[1], spare_low_q[1]} : {spare_q[0], spare_low_q[0]};
    case (slot2_q.source)
      SOURCE_SPARE: selected = spare_data;
      SOURCE_ROM:   selected = rom_q;
      default:      selected = page_data;
    endcase
  end

  for (genvar lun = 0; lun < 2; lun++) begin : g_assembler
    logic low_gclk;

    clock_gate u_low_gate (
      .clk      (clk),
      .enable   (slot2_q.valid && slot2_q.low_half && (slot2_q.buffer[2] == 1'(lun))),
      .test_en  (scan_en),
      .gated_clk(low_gclk)
    );

    logic [31:0] low_q;

    always_ff @(posedge low_gclk) begin
      low_q <= spare_q[lun];
    end

    assign spare_low_q[lun] = low_q;
  end

  assign slot2_final = slot2_q.valid && !slot2_q.low_half;

  clock_gate u_merge_gate (
    .clk      (clk),
    .enable   (slot2_final),
    .test_en  (scan_en),
    .gated_clk(merge_gclk)
  );

  always_ff @(posedge merge_gclk) begin
    merge_q <= selected ^ mask_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot3_q <= '0;
    end else begin
      slot3_q.valid  <= slot2_final;
      slot3_q.dest   <= slot2_q.dest;
      slot3_q.head   <= slot2_q.head;
      slot3_q.index  <= slot2_q.index;
      slot3_q.stream <= slot2_q.stream;
      slot3_q.epoch  <= slot2_q.epoch;
    end
  end

  // ==========================================================================
  // S3: head registers, staging FIFOs and program output
  // ==========================================================================
  // A head word of an older stream is dropped so that it cannot overwrite
  // the new stream's head. Stale staging words go through and the front end
  // drops them by stream number.
  for (genvar target = 0; target < 2; target++) begin : g_output
    logic mine;

    assign mine = slot3_q.valid && (slot3_q.dest == 2'(target));

    assign head_written[target] = mine && slot3_q.head && (slot3_q.epoch == stream_epoch[target]);
    assign staged[target]       = mine && !slot3_q.head;

    assign head_write[target]   = head_written[target];
    assign head_index[target]   = slot3_q.index;
    assign head_data[target]    = merge_q;
    assign stage_push[target]   = staged[target];
    assign stage_data[target]   = merge_q;
    assign stage_stream[target] = slot3_q.stream;
  end

  assign prog_arrive = slot3_q.valid && (slot3_q.dest == DEST_PROGRAM);

endmodule
