// ============================================================================
// error_injector.sv  Bit-flip positions and per-word flip mask
// ============================================================================

module error_injector
  import nfe_pkg::*;
#(
  parameter logic LUN             = 1'b0,
  parameter int   INJ_COMPARATORS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // list loading over SPI
  input  logic        enable,
  input  logic        load_start,
  input  logic        load_valid,
  input  logic [15:0] load_position,
  output logic        loaded,
  output logic        rejected,

  // read path
  input  logic        seek,
  input  word_idx_t   seek_word,
  input  word_idx_t   query_word,
  output logic        ready,
  input  logic        issue,
  output logic [63:0] mask,

  // memory BIST
  input  bist_ctl_t   bist_ctl,
  output logic        bist_fail
);

endmodule
