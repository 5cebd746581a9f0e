// ============================================================================
// io_ring.sv  Empty models of the pad ring's corner and filler cells
// ============================================================================

// The pad models cover only the pads with a function. Corners and fillers
// carry supply metal alone and appear in the netlist without connections.
module sg13g2_Corner ();
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule
