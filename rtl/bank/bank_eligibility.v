// ============================================================================
// bank_eligibility.v    Per-VOQ eligibility bits of one memory bank
// ============================================================================
module bank_eligibility #(
    parameter ENTRY_COUNT = 128
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   drop_all,
    input  wire                   update_valid,
    input  wire [6:0]             update_entry,
    input  wire [2:0]             update_value,
    input  wire                   pick_taken,
    input  wire [6:0]             pick_entry,
    input  wire                   pick_again,
    output wire [2:0]             update_adjusted,
    output wire [ENTRY_COUNT-1:0] eligible
);

    // ---------------------------------------------------------------------------
    // Update from the modify stage
    // ---------------------------------------------------------------------------
    // The modify stage counts every pick up to the one in its read-data stage.
    // A pick issued in this same cycle on the same VOQ is taken off here.
    wire update_picked = pick_taken & update_valid & (pick_entry == update_entry);

    assign update_adjusted = update_picked ? (update_value - 3'd1) : update_value;

    wire update_eligible = update_picked ? (update_value > 3'd1) : (update_value != 3'd0);

    // ---------------------------------------------------------------------------
    // One bit per VOQ: at least one more pick allowed
    // ---------------------------------------------------------------------------
    // A pick keeps the bit only if the picker's exact headroom of its
    // candidate allows one more.
    reg [ENTRY_COUNT-1:0] eligible_q;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRY_COUNT; entry = entry + 1) begin : voq
            wire update_hit = update_valid & (update_entry == entry);
            wire pick_hit   = pick_taken & (pick_entry == entry);

            always @(posedge clk) begin
                if (!rst_n || drop_all) begin
                    eligible_q[entry] <= 1'b0;
                end else if (update_hit) begin
                    eligible_q[entry] <= update_eligible;
                end else if (pick_hit) begin
                    eligible_q[entry] <= pick_again;
                end
            end
        end
    endgenerate

    assign eligible = eligible_q;

    // ---------------------------------------------------------------------------
    // Rules
    // ---------------------------------------------------------------------------
    wire [ENTRY_COUNT-1:0] pick_select;

    generate
        for (entry = 0; entry < ENTRY_COUNT; entry = entry + 1) begin : select
            assign pick_select[entry] = (pick_entry == entry);
        end
    endgenerate

    // The rules judge only once a reset has acted: from power-up until then
    // the flops hold whatever state they came up in. The flag is read by
    // the rules alone, so synthesis removes it.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (checks_armed && rst_n && !drop_all) begin
            assert (!pick_taken || (eligible_q & pick_select) != {ENTRY_COUNT{1'b0}});
            assert (!update_valid || update_value <= 3'd4);
            assert (!update_picked || update_value != 3'd0);
        end
    end

endmodule
