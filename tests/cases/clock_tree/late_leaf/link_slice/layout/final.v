// ============================================================================
// final.v    Partition stand-in with one register
// ============================================================================
module link_slice (clk, d, q);
 input clk;
 input d;
 output q;

 wire clock_leaf;

 BUFx2_ASAP7_75t_R u_clock (.A(clk), .Y(clock_leaf));
 DFFHQNx1_ASAP7_75t_R u_register (.CLK(clock_leaf), .D(d), .QN(q));
endmodule
