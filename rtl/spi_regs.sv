// ============================================================================
// spi_regs.sv  SPI slave and control registers
// ============================================================================

module spi_regs
  import nfe_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // pins, asynchronous
  input  logic                         spi_sclk,
  input  logic                         spi_cs_n,
  input  logic                         spi_mosi,
  output logic                         spi_miso,

  // control
  output logic                         onfi_soft_reset,
  output logic                         link_soft_reset,
  output logic [1:0]                   inject_enable,
  output logic [TIMER_COUNT-1:0][15:0] timers,
  output logic [39:0]                  id_bytes,
  output logic [15:0]                  link_timeout,

  // position list loading
  output logic [1:0]                   load_start,
  output logic [1:0]                   load_valid,
  output logic [1:0][15:0]             load_position,
  input  logic [1:0]                   list_loaded,
  input  logic [1:0]                   list_rejected,

  // events and status
  input  logic [1:0]                   underrun_event,
  input  logic                         link_up,
  input  logic                         header_error,
  input  logic                         payload_error
);

  // ==========================================================================
  // Reset values
  // ==========================================================================
  localparam logic [15:0] LINK_TIMEOUT_RESET = 16'h0400;
  localparam logic [15:0] ID01_RESET         = 16'hDC2C;
  localparam logic [15:0] ID23_RESET         = 16'h2600;
  localparam logic [7:0]  ID4_RESET          = 8'h00;
  localparam logic [TIMER_COUNT-1:0][15:0] TIMER_RESET = {
    16'h001E,   // T_RCBSY
    16'h001E,   // T_CBSY
    16'h0005,   // T_DBSY
    16'h000A,   // T_FEAT
    16'h0032,   // T_RST
    16'h4E20,   // T_BERS
    16'h07D0,   // T_PROG
    16'h00FA    // T_R
  };

  // soft reset pulse length in core cycles
  localparam int SOFT_RESET_CYCLES = 32;

  // ==========================================================================
  // Pin synchronizers and edges
  // ==========================================================================
  logic sclk_synced;
  logic cs_n_synced;
  logic mosi_synced;
  logic sclk_last;
  logic cs_n_last;
  logic sclk_rise;
  logic sclk_fall;
  logic cs_rise;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_sclk_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_sclk),
    .q    (sclk_synced)
  );

  sync_bit #(
    .RESET_VALUE(1'b1)
  ) u_cs_n_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_cs_n),
    .q    (cs_n_synced)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_mosi_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (spi_mosi),
    .q    (mosi_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      cs_n_last <= 1'b1;
    end else begin
      sclk_last <= sclk_synced;
      cs_n_last <= cs_n_synced;
    end
  end

  assign sclk_rise = !cs_n_synced && sclk_synced && !sclk_last;
  assign sclk_fall = !cs_n_synced && !sclk_synced && sclk_last;
  assign cs_rise   = cs_n_synced && !cs_n_last;

  // ==========================================================================
  // Shift registers
  // ==========================================================================
  logic [23:0] shift_in;
  logic [4:0]  bit_count;
  logic [15:0] shift_out;
  logic        command_done;
  logic        read_command;
  logic [6:0]  command_address;
  logic [15:0] read_value;
  logic        transfer_write;

  // the command byte is complete on the eighth rising edge
  assign command_done    = sclk_rise && bit_count == 5'd7;
  assign read_command    = shift_in[6];
  assign command_address = {shift_in[5:0], mosi_synced};
  assign transfer_write  = cs_rise && bit_count == 5'd24 && !shift_in[23];

  // Every gate below is also open while the reset is asserted. The reset
  // is asynchronous, but a simulator that starts with the reset low sees no
  // falling edge and loads the reset values only at a clock edge.
  logic in_reset;

  assign in_reset = !rst_n;

  // Clocked while the port is selected, and in the cycle after it is
  // released, which clears the bit count and MISO
  logic shift_enable;
  logic shift_clk;

  assign shift_enable = in_reset || !cs_n_synced || !cs_n_last;

  clock_gate u_shift_gate (
    .clk      (clk),
    .enable   (shift_enable),
    .test_en  (scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in  <= '0;
      bit_count <= '0;
      shift_out <= '0;
      spi_miso  <= 1'b0;
    end else begin
      if (cs_n_synced) begin
        bit_count <= '0;
        spi_miso  <= 1'b0;
      end else begin
        if (sclk_rise) begin
          shift_in <= {shift_in[22:0], mosi_synced};
          if (bit_count != 5'd31) begin
            bit_count <= bit_count + 5'd1;
          end
        end

        if (command_done) begin
          shift_out <= read_command ? read_value : 16'h0000;
        end else if (sclk_fall && bit_count >= 5'd8 && bit_count < 5'd24) begin
          spi_miso  <= shift_out[15];
          shift_out <= {shift_out[14:0], 1'b0};
        end
      end
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================
  logic [6:0]  write_address;
  logic [15:0] write_data;

  assign write_address = shift_in[22:16];
  assign write_data    = shift_in[15:0];

  logic write_ctrl;
  logic write_timeout;
  logic write_id01;
  logic write_id23;
  logic write_id4;

  assign write_ctrl    = transfer_write && write_address == REG_CTRL;
  assign write_timeout = transfer_write && write_address == REG_LINK_TIMEOUT;
  assign write_id01    = transfer_write && write_address == REG_ID01;
  assign write_id23    = transfer_write && write_address == REG_ID23;
  assign write_id4     = transfer_write && write_address == REG_ID4;

  // Control registers and the list word take a clock only when a write
  // transfer ends
  logic write_enable;
  logic write_clk;

  assign write_enable = in_reset || transfer_write;

  clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write_enable),
    .test_en  (scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_enable <= '0;
      link_timeout  <= LINK_TIMEOUT_RESET;
      id_bytes      <= {ID4_RESET, ID23_RESET, ID01_RESET};
    end else begin
      if (write_ctrl) begin
        inject_enable <= write_data[3:2];
      end
      if (write_timeout) begin
        link_timeout <= write_data;
      end
      if (write_id01) begin
        id_bytes[15:0] <= write_data;
      end
      if (write_id23) begin
        id_bytes[31:16] <= write_data;
      end
      if (write_id4) begin
        id_bytes[39:32] <= write_data[7:0];
      end
    end
  end

  for (genvar index = 0; index < TIMER_COUNT; index++) begin : g_timer
    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        timers[index] <= TIMER_RESET[index];
      end else if (transfer_write && write_address == REG_TIMER_BASE + 7'(index)) begin
        timers[index] <= write_data;
      end
    end
  end

  // ==========================================================================
  // Soft reset pulses
  // ==========================================================================
  logic [5:0] onfi_reset_count;
  logic [5:0] link_reset_count;
  logic       pulse_enable;
  logic       pulse_clk;

  assign pulse_enable = in_reset || (write_ctrl && (write_data[1:0] != 2'b00))
                      || onfi_soft_reset || link_soft_reset;

  clock_gate u_pulse_gate (
    .clk      (clk),
    .enable   (pulse_enable),
    .test_en  (scan_en),
    .gated_clk(pulse_clk)
  );

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      onfi_reset_count <= '0;
      link_reset_count <= '0;
      onfi_soft_reset  <= 1'b0;
      link_soft_reset  <= 1'b0;
    end else begin
      if (write_ctrl && write_data[0]) begin
        onfi_reset_count <= 6'(SOFT_RESET_CYCLES - 1);
        onfi_soft_reset  <= 1'b1;
      end else if (onfi_reset_count != 6'd0) begin
        onfi_reset_count <= onfi_reset_count - 6'd1;
      end else begin
        onfi_soft_reset <= 1'b0;
      end

      if (write_ctrl && write_data[1]) begin
        link_reset_count <= 6'(SOFT_RESET_CYCLES - 1);
        link_soft_reset  <= 1'b1;
      end else if (link_reset_count != 6'd0) begin
        link_reset_count <= link_reset_count - 6'd1;
      end else begin
        link_soft_reset <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Position list loading
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start    <= '0;
      load_valid    <= '0;
    end else begin
      load_start[0] <= transfer_write && write_address == REG_INJ0_CTRL && write_data[0];
      load_start[1] <= transfer_write && write_address == REG_INJ1_CTRL && write_data[0];
      load_valid[0] <= transfer_write && write_address == REG_INJ0_DATA;
      load_valid[1] <= transfer_write && write_address == REG_INJ1_DATA;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_position <= '0;
    end else begin
      if (write_address == REG_INJ0_DATA) begin
        load_position[0] <= write_data;
      end
      if (write_address == REG_INJ1_DATA) begin
        load_position[1] <= write_data;
      end
    end
  end

  // ==========================================================================
  // Read-to-clear counters
  // ==========================================================================
  // A counter is cleared when its value is taken for a read, so an event in
  // that same cycle starts the next count.
  logic        read_underrun0;
  logic        read_underrun1;
  logic        read_errors;
  logic [15:0] underrun_count0;
  logic [15:0] underrun_count1;
  logic [7:0]  header_count;
  logic [7:0]  payload_count;

  assign read_underrun0 = command_done && read_command && command_address == REG_UNDERRUN0;
  assign read_underrun1 = command_done && read_command && command_address == REG_UNDERRUN1;
  assign read_errors    = command_done && read_command && command_address == REG_LINK_ERRORS;

  logic count_enable;
  logic count_clk;

  assign count_enable = in_reset || read_underrun0 || read_underrun1 || read_errors
                      || (|underrun_event) || header_error || payload_error;

  clock_gate u_count_gate (
    .clk      (clk),
    .enable   (count_enable),
    .test_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count0 <= '0;
      underrun_count1 <= '0;
      header_count    <= '0;
      payload_count   <= '0;
    end else begin
      if (read_underrun0) begin
        underrun_count0 <= {15'h0000, underrun_event[0]};
      end else if (underrun_event[0] && underrun_count0 != 16'hFFFF) begin
        underrun_count0 <= underrun_count0 + 16'd1;
      end

      if (read_underrun1) begin
        underrun_count1 <= {15'h0000, underrun_event[1]};
      end else if (underrun_event[1] && underrun_count1 != 16'hFFFF) begin
        underrun_count1 <= underrun_count1 + 16'd1;
      end

      if (read_errors) begin
        header_count  <= {7'h00, header_error};
        payload_count <= {7'h00, payload_error};
      end else begin
        if (header_error && header_count != 8'hFF) begin
          header_count <= header_count + 8'd1;
        end
        if (payload_error && payload_count != 8'hFF) begin
          payload_count <= payload_count + 8'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_comb begin
    read_value = 16'h0000;
    case (command_address)
      REG_CHIP_ID:      read_value = CHIP_ID;
      REG_CTRL:         read_value = {12'h000, inject_enable, 2'b00};
      REG_STATUS:       read_value = {11'h000, list_rejected[1], list_loaded[1], list_rejected[0], list_loaded[0], link_up};
      REG_UNDERRUN0:    read_value = underrun_count0;
      REG_UNDERRUN1:    read_value = underrun_count1;
      REG_LINK_ERRORS:  read_value = {payload_count, header_count};
      REG_LINK_TIMEOUT: read_value = link_timeout;
      REG_ID01:         read_value = id_bytes[15:0];
      REG_ID23:         read_value = id_bytes[31:16];
      REG_ID4:          read_value = {8'h00, id_bytes[39:32]};
      default: begin
        if (command_address[6:3] == REG_TIMER_BASE[6:3]) begin
          read_value = timers[command_address[2:0]];
        end
      end
    endcase
  end

  // ==========================================================================
  // Power rules
  // ==========================================================================
  // The reset is read as sampled at the edge, so the edge that releases it
  // still counts as in reset, when every gate is open.
  shift_clock_off_while_deselected : assert property (
    @(posedge clk) (rst_n !== 1'b1) || !(cs_n_synced && cs_n_last) || !shift_enable
  ) else $error("SPI shift registers clocked while the port is deselected");

  write_clock_off_without_write : assert property (
    @(posedge clk) (rst_n !== 1'b1) || (cs_rise && bit_count == 5'd24) || !write_enable
  ) else $error("SPI control registers clocked without a write transfer");

  count_clock_off_without_event : assert property (
    @(posedge clk) (rst_n !== 1'b1) || (|underrun_event) || header_error || payload_error
      || (command_done && read_command) || !count_enable
  ) else $error("SPI event counters clocked without an event or a read");

  pulse_clock_off_while_idle : assert property (
    @(posedge clk) (rst_n !== 1'b1) || transfer_write || onfi_soft_reset || link_soft_reset
      || !pulse_enable
  ) else $error("SPI soft reset counters clocked with no pulse to time");

endmodule
