// ============================================================================
// bank_clear_sequencer.v    Counter clear after reset release
// ============================================================================
module bank_clear_sequencer #(
    parameter ENTRY_COUNT = 128
) (
    input  wire       clk,
    input  wire       rst_n,
    output wire       clear_busy,
    output wire       clear_ending,
    output wire [6:0] clear_entry
);

    localparam [6:0] LAST_ENTRY = 7'(ENTRY_COUNT - 1);

    reg       busy_q;
    reg [6:0] entry_q;

    assign clear_busy   = busy_q;
    assign clear_ending = busy_q & (entry_q == LAST_ENTRY);
    assign clear_entry  = entry_q;

    // ---------------------------------------------------------------------------
    // One entry of every memory bank per cycle
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q  <= 1'b1;
            entry_q <= 7'd0;
        end else if (busy_q) begin
            if (clear_ending) begin
                busy_q  <= 1'b0;
                entry_q <= 7'd0;
            end else begin
                entry_q <= entry_q + 7'd1;
            end
        end
    end

endmodule
