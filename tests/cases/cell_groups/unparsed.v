// ============================================================================
// unparsed.v    Netlist with a statement that is no instance
// ============================================================================
module unparsed_top (a, y);
 input a;
 output y;
 assign y = a;
endmodule
