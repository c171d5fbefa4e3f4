// ============================================================================
// final.v    Top stand-in with a slow clock leaf
// ============================================================================
module ifi_top (refclk, data_in, data_out, slice_out, bank_out);
 input refclk;
 input data_in;
 output data_out;
 output slice_out;
 output bank_out;

 wire pll_clock;
 wire trunk;
 wire leaf_slow;
 wire leaf_fast;
 wire stage;

 fabric_pll u_pll (.ref_clk(refclk), .reset(1'b0), .ref_div({1'b1, 1'b0, 1'b0, 1'b0, 1'b0}),
    .fb_div({1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1}), .clk_out(pll_clock));
 BUFx4_ASAP7_75t_R u_root (.A(pll_clock), .Y(trunk));
 BUFx2_ASAP7_75t_R u_fast (.A(trunk), .Y(leaf_fast));
 BUFx2_ASAP7_75t_R u_slow (.A(trunk), .Y(leaf_slow));
 DFFHQNx1_ASAP7_75t_R u_first (.CLK(leaf_fast), .D(data_in), .QN(stage));
 DFFHQNx1_ASAP7_75t_R u_last (.CLK(leaf_slow), .D(stage), .QN(data_out));
 link_slice u_slice0 (.clk(leaf_fast), .d(stage), .q(slice_out));
 counter_bank u_bank (.clk(leaf_fast), .d(stage), .q(bank_out));
endmodule
