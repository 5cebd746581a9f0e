// ============================================================================
// pad_boxes.v  Signal and supply pads as black boxes
// ============================================================================

module sg13g2_IOPadIn (input pad, output p2c);
endmodule

module sg13g2_IOPadOut16mA (output pad, input c2p);
endmodule

module sg13g2_IOPadTriOut16mA (output pad, input c2p, input c2p_en);
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule
