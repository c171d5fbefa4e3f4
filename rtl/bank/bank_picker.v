// ============================================================================
// bank_picker.v    Round-robin request candidate of one memory bank
// ============================================================================
module bank_picker #(
    parameter ENTRY_COUNT = 128
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   enable,
    input  wire [ENTRY_COUNT-1:0] eligible,
    input  wire                   update_valid,
    input  wire [6:0]             update_entry,
    input  wire [2:0]             update_adjusted,
    input  wire                   taken,
    output wire                   candidate_valid,
    output wire [6:0]             candidate_entry,
    output wire                   pick_again
);

    reg       valid_q;
    reg [6:0] entry_q;
    reg [2:0] headroom_q;
    reg [6:0] pointer_q;

    assign candidate_valid = valid_q;
    assign candidate_entry = entry_q;
    assign pick_again      = (headroom_q >= 3'd2);

    // ---------------------------------------------------------------------------
    // Search from the pointer, wrapping once
    // ---------------------------------------------------------------------------
    wire [ENTRY_COUNT-1:0] at_or_after;
    wire [ENTRY_COUNT-1:0] upper_eligible = eligible & at_or_after;

    genvar position;
    generate
        for (position = 0; position < ENTRY_COUNT; position = position + 1) begin : mask
            assign at_or_after[position] = (position >= pointer_q);
        end
    endgenerate

    wire       upper_found;
    wire [6:0] upper_index;
    wire       any_found;
    wire [6:0] any_index;

    bank_first_set #(
        .WIDTH (ENTRY_COUNT)
    ) u_upper (
        .vector (upper_eligible),
        .found  (upper_found),
        .index  (upper_index)
    );

    bank_first_set #(
        .WIDTH (ENTRY_COUNT)
    ) u_any (
        .vector (eligible),
        .found  (any_found),
        .index  (any_index)
    );

    wire [6:0] next_index = upper_found ? upper_index : any_index;

    // While a candidate is held the pointer sits just past it, so the search
    // returns the candidate itself only when no other VOQ of the bank is eligible.
    wire other_found = any_found & (!valid_q | (next_index != entry_q));

    // ---------------------------------------------------------------------------
    // Candidate headroom
    // ---------------------------------------------------------------------------
    // The eligibility bit only says one more pick is allowed. The exact count
    // is kept for the candidate alone, since only the candidate can be picked
    // again before the modify stage rewrites it.
    wire update_current = update_valid & (update_entry == entry_q);
    wire update_next    = update_valid & (update_entry == next_index);

    wire [2:0] headroom_kept  = update_current ? update_adjusted : headroom_q;
    wire [2:0] headroom_again = update_current ? update_adjusted : (headroom_q - 3'd1);
    wire [2:0] headroom_new   = update_next ? update_adjusted : 3'd1;

    // ---------------------------------------------------------------------------
    // Candidate register
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q    <= 1'b0;
            entry_q    <= 7'd0;
            headroom_q <= 3'd0;
            pointer_q  <= 7'd0;
        end else if (!enable) begin
            if (valid_q) begin
                pointer_q <= entry_q;
            end
            valid_q <= 1'b0;
        end else if (!valid_q || taken) begin
            if (other_found) begin
                valid_q    <= 1'b1;
                entry_q    <= next_index;
                headroom_q <= headroom_new;
                pointer_q  <= next_index + 7'd1;
            end else if (valid_q && pick_again) begin
                headroom_q <= headroom_again;
            end else begin
                valid_q <= 1'b0;
            end
        end else begin
            headroom_q <= headroom_kept;
        end
    end

    // The rules judge only once a reset has acted: from power-up until then
    // the flops hold whatever state they came up in. The flag is read by
    // the rules alone, so synthesis removes it.
    reg checks_armed = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            checks_armed <= 1'b1;
        end
    end

    // ---------------------------------------------------------------------------
    // Rules
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (!(valid_q && enable) || headroom_q != 3'd0);
            assert (!(enable && (!valid_q || taken) && other_found && update_next) || update_adjusted != 3'd0);
        end
    end

endmodule
