// ============================================================================
// broken_chain.v    Two scan chains, the second cut after its first flop
// ============================================================================
module scan_case (clk, rst_n, scan_enable, data_in, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_enable;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0, a1, a2;
 wire b0, b1, b2;
 wire cut;

 SDFHx1_ASAP7_75t_R a_first  (.CLK(clk), .D(data_in), .SE(scan_enable), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_R a_middle (.CLK(clk), .D(a0),      .SE(scan_enable), .SI(a0),         .QN(a1));
 SDFHx1_ASAP7_75t_L a_last   (.CLK(clk), .D(a1),      .SE(scan_enable), .SI(a1),         .QN(a2));
 BUFx2_ASAP7_75t_R  a_port   (.A(a2), .Y(scan_out[0]));

 // The second flop's scan input is left on an undriven net
 SDFHx1_ASAP7_75t_R b_first  (.CLK(clk), .D(data_in), .SE(scan_enable), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R b_middle (.CLK(clk), .D(b0),      .SE(scan_enable), .SI(cut),        .QN(b1));
 SDFHx1_ASAP7_75t_R b_last   (.CLK(clk), .D(b1),      .SE(scan_enable), .SI(b1),         .QN(b2));
 BUFx2_ASAP7_75t_R  b_port   (.A(b2), .Y(scan_out[1]));
endmodule
