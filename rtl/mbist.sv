// ============================================================================
// mbist.sv  March C- controller for the twelve SRAMs
// ============================================================================

module mbist
  import nfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  output bist_ctl_t   bist_ctl,
  input  logic [11:0] lane_fail,
  output logic        bist_done,
  output logic        bist_fail
);

endmodule
