// ============================================================================
// fabric_pll_stub.v    Fabric PLL ports for synthesis and lint
// ============================================================================
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module fabric_pll (
    input        ref_clk,
    input        reset,
    input  [4:0] ref_div,
    input  [7:0] fb_div,
    output       clk_out,
    output       lock
);

endmodule
