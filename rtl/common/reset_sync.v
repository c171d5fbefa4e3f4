// ============================================================================
// reset_sync.v    Reset synchronizer, asynchronous assert, synchronous release
// ============================================================================
module reset_sync (
    input  clk,
    input  arst_n,
    output rst_n
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    assign rst_n = stage2_q;

endmodule
