// ============================================================================
// param_rom.sv  ONFI parameter page as 32 constant words
// ============================================================================

module param_rom
  import nfe_pkg::*;
(
  input  logic [4:0]  index,
  output logic [63:0] word
);

  localparam int PAGE_BITS = 8 * 256;

  // ==========================================================================
  // Page content
  // ==========================================================================
  // multi-byte fields are little endian, text is padded with spaces
  function automatic logic [PAGE_BITS-1:0] build_page();
    logic [7:0]   bytes [256];
    logic [159:0] manufacturer;
    logic [159:0] model;
    logic [15:0]  crc;
    logic         feedback;
    logic [PAGE_BITS-1:0] page;

    for (int byte_index = 0; byte_index < 256; byte_index++) begin
      bytes[byte_index] = 8'h00;
    end

    // revision and features
    bytes[0]   = "O";
    bytes[1]   = "N";
    bytes[2]   = "F";
    bytes[3]   = "I";
    bytes[4]   = 8'hFE;
    bytes[5]   = 8'h03;
    bytes[6]   = 8'h68;
    bytes[8]   = 8'h4F;
    bytes[14]  = 8'd3;

    // manufacturer
    manufacturer = 160'("NFE-1       ");
    model        = 160'("NFE-1 EMULATOR      ");
    for (int char_index = 0; char_index < 12; char_index++) begin
      bytes[32 + char_index] = manufacturer[8*(11 - char_index) +: 8];
    end
    for (int char_index = 0; char_index < 20; char_index++) begin
      bytes[44 + char_index] = model[8*(19 - char_index) +: 8];
    end
    bytes[64]  = 8'h00;

    // memory organization
    bytes[81]  = 8'h10;
    bytes[85]  = 8'h01;
    bytes[92]  = 8'd128;
    bytes[98]  = 8'h02;
    bytes[100] = 8'd1;
    bytes[101] = 8'h23;
    bytes[102] = 8'd1;
    bytes[110] = 8'd1;
    bytes[113] = 8'd1;

    // electrical parameters, times in us and ns
    bytes[129] = 8'h01;
    bytes[133] = 8'h58;
    bytes[134] = 8'h02;
    bytes[135] = 8'h10;
    bytes[136] = 8'h27;
    bytes[137] = 8'h64;
    bytes[139] = 8'hF4;
    bytes[140] = 8'h01;
    bytes[141] = 8'h07;
    bytes[152] = 8'h64;

    // integrity CRC, polynomial 8005h from 4F4Eh, MSB first
    crc = 16'h4F4E;
    for (int byte_index = 0; byte_index < 254; byte_index++) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = crc[15] ^ bytes[byte_index][bit_index];
        crc      = {crc[14:0], 1'b0};
        if (feedback) begin
          crc = crc ^ 16'h8005;
        end
      end
    end
    bytes[254] = crc[7:0];
    bytes[255] = crc[15:8];

    for (int byte_index = 0; byte_index < 256; byte_index++) begin
      page[8*byte_index +: 8] = bytes[byte_index];
    end
    return page;
  endfunction

  localparam logic [PAGE_BITS-1:0] PAGE = build_page();

  assign word = PAGE[64*index +: 64];

endmodule
