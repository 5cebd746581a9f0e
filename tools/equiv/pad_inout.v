// ============================================================================
// pad_inout.v  Bidirectional pad of the RTL as its function
// ============================================================================

module sg13g2_IOPadInOut16mA (inout pad, input c2p, input c2p_en, output p2c);

  assign pad = c2p_en ? c2p : 1'bz;
  assign p2c = pad;

endmodule
