// ============================================================================
// unknown_group.v    Top with cells of no known group
// ============================================================================
module group_part (a, y);
 input a;
 output y;
 wire n1;
 INVx1_ASAP7_75t_R _101_ (.A(a), .Y(n1));
 HB1xp67_ASAP7_75t_R hold1 (.A(n1), .Y(y));
 TAPCELL_ASAP7_75t_R TAP_TAPCELL_ROW_0_1 ();
endmodule

// Two cells carry a name that no layout step gives
module group_top (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1, n2, n3, n4;
 BUFx2_ASAP7_75t_R input1 (.A(a), .Y(n1));
 DFFHQNx1_ASAP7_75t_R \data_q$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
 group_part u_part (.a(n2), .y(n3));
 BUFx2_ASAP7_75t_R eco_patch1 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R eco_patch2 (.A(n4), .Y(y));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
