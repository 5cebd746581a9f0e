// ============================================================================
// nfe_pkg.sv  Shared sizes, codes and CRC of NFE-1
// ============================================================================

package nfe_pkg;

  // ==========================================================================
  // Page and buffer sizes
  // ==========================================================================
  localparam int PAGE_BYTES   = 4352;
  localparam int PAGE_WORDS   = 544;
  localparam int MAIN_WORDS   = 512;
  localparam int SPARE_WORDS  = 32;
  localparam int LINK_WORDS   = 2176;
  localparam int HEAD_WORDS   = 4;
  localparam int STAGE_DEPTH  = 8;
  localparam int STREAM_BITS  = 4;
  localparam int PARAM_WORDS  = 32;

  typedef logic [2:0]             buf_id_t;
  typedef logic [9:0]             word_idx_t;
  typedef logic [3:0]             tag_t;
  typedef logic [23:0]            row_t;
  typedef logic [STREAM_BITS-1:0] stream_t;

  localparam logic [15:0] POS_END = 16'hFFFF;

  // ==========================================================================
  // Command FIFO entries
  // ==========================================================================
  localparam logic [1:0] CYCLE_CMD  = 2'd0;
  localparam logic [1:0] CYCLE_ADDR = 2'd1;
  localparam logic [1:0] CYCLE_DATA = 2'd2;

  typedef struct packed {
    logic [1:0] kind;
    logic       target;
    logic [7:0] high;
    logic [7:0] low;
  } cycle_entry_t;

  // ==========================================================================
  // ONFI commands
  // ==========================================================================
  localparam logic [7:0] CMD_READ_SETUP      = 8'h00;
  localparam logic [7:0] CMD_CHANGE_COLUMN   = 8'h05;
  localparam logic [7:0] CMD_CHANGE_COLUMN_E = 8'h06;
  localparam logic [7:0] CMD_ERASE_SETUP     = 8'h60;
  localparam logic [7:0] CMD_STATUS          = 8'h70;
  localparam logic [7:0] CMD_STATUS_ENHANCED = 8'h78;
  localparam logic [7:0] CMD_PROGRAM_SETUP   = 8'h80;
  localparam logic [7:0] CMD_PROGRAM_PLANE   = 8'h81;
  localparam logic [7:0] CMD_CHANGE_WRITE    = 8'h85;
  localparam logic [7:0] CMD_READ_ID         = 8'h90;
  localparam logic [7:0] CMD_PROGRAM_CONFIRM = 8'h10;
  localparam logic [7:0] CMD_PROGRAM_MULTI   = 8'h11;
  localparam logic [7:0] CMD_PROGRAM_CACHE   = 8'h15;
  localparam logic [7:0] CMD_READ_CONFIRM    = 8'h30;
  localparam logic [7:0] CMD_READ_CACHE      = 8'h31;
  localparam logic [7:0] CMD_READ_MULTI      = 8'h32;
  localparam logic [7:0] CMD_READ_CACHE_END  = 8'h3F;
  localparam logic [7:0] CMD_ERASE_CONFIRM   = 8'hD0;
  localparam logic [7:0] CMD_ERASE_MULTI     = 8'hD1;
  localparam logic [7:0] CMD_COLUMN_CONFIRM  = 8'hE0;
  localparam logic [7:0] CMD_READ_PARAMETERS = 8'hEC;
  localparam logic [7:0] CMD_GET_FEATURES    = 8'hEE;
  localparam logic [7:0] CMD_SET_FEATURES    = 8'hEF;
  localparam logic [7:0] CMD_SYNC_RESET      = 8'hFC;
  localparam logic [7:0] CMD_RESET           = 8'hFF;

  // ==========================================================================
  // Status byte bits
  // ==========================================================================
  localparam int STATUS_FAIL  = 0;
  localparam int STATUS_FAILC = 1;
  localparam int STATUS_ARDY  = 5;
  localparam int STATUS_RDY   = 6;
  localparam int STATUS_WP_N  = 7;

  // ==========================================================================
  // Link frame types
  // ==========================================================================
  localparam logic [3:0] FRAME_READ_REQ  = 4'h1;
  localparam logic [3:0] FRAME_PROG      = 4'h2;
  localparam logic [3:0] FRAME_ERASE_REQ = 4'h3;
  localparam logic [3:0] FRAME_FILL      = 4'h4;
  localparam logic [3:0] FRAME_DONE      = 4'h5;
  localparam logic [3:0] FRAME_ACK       = 4'h6;
  localparam logic [3:0] FRAME_NAK       = 4'h7;
  localparam logic [3:0] FRAME_SYNC      = 4'h8;

  // link request kinds between the LUN engines and the link
  localparam logic [1:0] REQUEST_READ  = 2'd0;
  localparam logic [1:0] REQUEST_PROG  = 2'd1;
  localparam logic [1:0] REQUEST_ERASE = 2'd2;

  // ==========================================================================
  // SPI register addresses
  // ==========================================================================
  localparam logic [6:0] REG_CHIP_ID      = 7'h00;
  localparam logic [6:0] REG_CTRL         = 7'h01;
  localparam logic [6:0] REG_STATUS       = 7'h02;
  localparam logic [6:0] REG_UNDERRUN0    = 7'h03;
  localparam logic [6:0] REG_UNDERRUN1    = 7'h04;
  localparam logic [6:0] REG_LINK_ERRORS  = 7'h05;
  localparam logic [6:0] REG_LINK_TIMEOUT = 7'h06;
  localparam logic [6:0] REG_TIMER_BASE   = 7'h08;
  localparam logic [6:0] REG_ID01         = 7'h10;
  localparam logic [6:0] REG_ID23         = 7'h11;
  localparam logic [6:0] REG_ID4          = 7'h12;
  localparam logic [6:0] REG_INJ0_CTRL    = 7'h18;
  localparam logic [6:0] REG_INJ0_DATA    = 7'h19;
  localparam logic [6:0] REG_INJ1_CTRL    = 7'h1A;
  localparam logic [6:0] REG_INJ1_DATA    = 7'h1B;

  localparam logic [15:0] CHIP_ID = 16'h4E46;

  // busy timer index into the timer registers
  localparam int TIMER_R     = 0;
  localparam int TIMER_PROG  = 1;
  localparam int TIMER_BERS  = 2;
  localparam int TIMER_RST   = 3;
  localparam int TIMER_FEAT  = 4;
  localparam int TIMER_DBSY  = 5;
  localparam int TIMER_CBSY  = 6;
  localparam int TIMER_RCBSY = 7;
  localparam int TIMER_COUNT = 8;

  // core clock cycles in one busy timer tick of 100 ns
  localparam int TICK_CYCLES = 12;

  // ==========================================================================
  // Memory BIST control, broadcast to every SRAM lane
  // ==========================================================================
  typedef struct packed {
    logic       clock;
    logic       enable;
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic       background;
    logic       invert;
    logic       compare;
  } bist_ctl_t;

  // ==========================================================================
  // CRC-16, polynomial 1021h, MSB first, initial value FFFFh
  // ==========================================================================
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      if (next[15] ^ word[bit_index]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

endpackage
