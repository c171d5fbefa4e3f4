// ============================================================================
// enqueue_path.v    TM enqueue to the bank, with range check
// ============================================================================
module enqueue_path #(
    parameter VOQ_COUNT = 1024
) (
    input  [9:0] tm_voq,
    input        tm_valid,
    output       tm_ready,
    output [9:0] bank_voq,
    output       bank_valid,
    input        bank_ready,
    output       drop
);

    // The bank registers the port itself, so this path is wiring only
    wire out_of_range;

    generate
        if (VOQ_COUNT < 1024) begin : g_range_check
            assign out_of_range = tm_voq >= VOQ_COUNT;
        end else begin : g_full_range
            assign out_of_range = 1'b0;
        end
    endgenerate

    // An out-of-range enqueue completes on the TM port and is counted
    assign bank_voq   = tm_voq;
    assign bank_valid = tm_valid & ~out_of_range;
    assign tm_ready   = bank_ready;
    assign drop       = tm_valid & bank_ready & out_of_range;

endmodule
