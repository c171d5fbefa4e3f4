// ============================================================================
// bank_pick_selector.v    Two picks per cycle over eight memory banks
// ============================================================================
module bank_pick_selector (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            enable,
    input  wire [7:0]      candidate_valid,
    input  wire [7:0][6:0] candidate_entry,
    input  wire            grant_valid,
    input  wire [9:0]      grant_voq,
    input  wire            enqueue_valid,
    input  wire [9:0]      enqueue_voq,
    input  wire            next_enqueue_valid,
    input  wire [9:0]      next_enqueue_voq,
    input  wire [7:0]      sweep_waiting,
    input  wire [6:0]      sweep_entry,
    input  wire            read_waiting,
    input  wire [9:0]      read_voq,
    output wire [7:0]      taken,
    output wire [7:0]      enqueue_yield,
    output wire            first_valid,
    output wire [2:0]      first_bank,
    output wire            second_valid,
    output wire [2:0]      second_bank
);

    // Banks at or after the round-robin pointer
    reg [7:0] upper_q;

    // Cycles in a row that the enqueue has held off each bank's candidate
    reg [7:0][2:0] held_off_q;
    wire [7:0]     yield_now;

    // ---------------------------------------------------------------------------
    // Banks held by other operations
    // ---------------------------------------------------------------------------
    // A candidate on the VOQ of the grant, either enqueue, a waiting sweep or
    // a waiting counter read merges into their RMW, so only a different VOQ in
    // the same memory bank blocks it.
    wire [2:0] grant_bank    = grant_voq[5:3] ^ grant_voq[2:0];
    wire [6:0] grant_entry   = grant_voq[9:3];
    wire [2:0] enqueue_bank  = enqueue_voq[5:3] ^ enqueue_voq[2:0];
    wire [6:0] enqueue_entry = enqueue_voq[9:3];
    wire [2:0] next_bank     = next_enqueue_voq[5:3] ^ next_enqueue_voq[2:0];
    wire [6:0] next_entry    = next_enqueue_voq[9:3];
    wire [2:0] read_bank     = read_voq[5:3] ^ read_voq[2:0];
    wire [6:0] read_entry    = read_voq[9:3];

    wire [7:0] available;
    wire [7:0] held_off;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : hold
            wire grant_blocks   = grant_valid & (grant_bank == bank) & (grant_entry != candidate_entry[bank]);
            wire enqueue_meets  = enqueue_valid & (enqueue_bank == bank) & (enqueue_entry != candidate_entry[bank]);
            wire enqueue_blocks = enqueue_meets & !yield_now[bank];
            wire next_blocks    = next_enqueue_valid & (next_bank == bank) & (next_entry != candidate_entry[bank]);
            wire sweep_blocks   = sweep_waiting[bank] & (sweep_entry != candidate_entry[bank]);
            wire read_blocks    = read_waiting & (read_bank == bank) & (read_entry != candidate_entry[bank]);

            assign available[bank] = enable & candidate_valid[bank] & !grant_blocks & !enqueue_blocks & !next_blocks
                                   & !sweep_blocks & !read_blocks;

            // Enqueues on one VOQ at line rate would keep every other VOQ of
            // their bank from being picked. After seven held-off cycles in a
            // row the enqueue no longer blocks the candidate, and it yields
            // the bank only in the cycle in which the candidate is taken.
            assign held_off[bank]      = enable & candidate_valid[bank] & enqueue_meets & !taken[bank];
            assign yield_now[bank]     = &held_off_q[bank];
            assign enqueue_yield[bank] = yield_now[bank] & enqueue_meets & taken[bank];
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // First two in round-robin order
    // ---------------------------------------------------------------------------
    // A bank that the enqueue yields to comes first, so that it is taken in
    // the cycle in which it becomes available. Then come the banks at or after
    // the pointer, then the others, each in bank order.
    wire [7:0]  yielding = available & yield_now;
    wire [7:0]  ordinary = available & ~yield_now;
    wire [23:0] ordered  = {ordinary & ~upper_q, ordinary & upper_q, yielding};
    wire [23:0] first_ordered;
    wire [23:0] second_ordered;

    genvar place;
    generate
        for (place = 0; place < 24; place = place + 1) begin : order
            if (place == 0) begin : lowest
                assign first_ordered[place]  = ordered[place];
                assign second_ordered[place] = 1'b0;
            end else begin : higher
                wire [place-1:0] below      = ordered[place-1:0];
                wire [place-1:0] first_seen = first_ordered[place-1:0];

                assign first_ordered[place]  = ordered[place] & ~|below;
                assign second_ordered[place] = ordered[place] & |below & ~|(below & ~first_seen);
            end
        end
    endgenerate

    wire [7:0] first_hot  = first_ordered[7:0] | first_ordered[15:8] | first_ordered[23:16];
    wire [7:0] second_hot = second_ordered[7:0] | second_ordered[15:8] | second_ordered[23:16];

    assign taken        = first_hot | second_hot;
    assign first_valid  = |first_hot;
    assign second_valid = |second_hot;
    assign first_bank   = {|first_hot[7:4], |(first_hot & 8'b11001100), |(first_hot & 8'b10101010)};
    assign second_bank  = {|second_hot[7:4], |(second_hot & 8'b11001100), |(second_hot & 8'b10101010)};

    // ---------------------------------------------------------------------------
    // Pointer moves past the last bank taken
    // ---------------------------------------------------------------------------
    wire [2:0] last_bank = second_valid ? second_bank : first_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            upper_q <= 8'hFF;
        end else if (first_valid) begin
            upper_q <= (last_bank == 3'd7) ? 8'hFF : (8'hFE << last_bank);
        end
    end

    integer index;

    always @(posedge clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (!rst_n || !held_off[index]) begin
                held_off_q[index] <= 3'd0;
            end else if (!yield_now[index]) begin
                held_off_q[index] <= held_off_q[index] + 3'd1;
            end
        end
    end


endmodule
