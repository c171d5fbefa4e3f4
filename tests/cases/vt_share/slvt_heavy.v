// ============================================================================
// slvt_heavy.v    Top and partition above the SLVT share
// ============================================================================
module slvt_part (a, y);
 input a;
 output y;
 wire n1, n2;
 INVx1_ASAP7_75t_R  u_first  (.A(a),  .Y(n1));
 INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u_third  (.A(n2), .Y(y));
 TAPCELL_ASAP7_75t_R u_tap ();
endmodule

// Two copies of the partition put SLVT at 4 of 8 cells
module slvt_top (a, y);
 input a;
 output y;
 wire n1, n2, n3;
 BUFx2_ASAP7_75t_R u_in  (.A(a),  .Y(n1));
 slvt_part u_part0 (.a(n1), .y(n2));
 slvt_part u_part1 (.a(n2), .y(n3));
 BUFx2_ASAP7_75t_L u_out (.A(n3), .Y(y));
endmodule
