// ============================================================================
// grant_router.v    Slice accepts to the bank grant port
// ============================================================================
module grant_router (
    input         clk,
    input         rst_n,

    // Accepts from the slices' output registers
    input  [3:0]  acc_valid,
    input  [39:0] acc_voq,
    input  [23:0] acc_tag,

    // Bank grant port, straight into the bank's input register
    output        grant_valid,
    output [9:0]  grant_voq,
    output [1:0]  grant_plane,
    output [5:0]  grant_tag
);

    // A slice accepts at most once in four cycles, so no more than three
    // accepts ever wait and each waits at most three cycles
    localparam DEPTH = 4;

    // ---------------------------------------------------------------------------
    // Arrivals
    // ---------------------------------------------------------------------------
    wire [17:0] arrival [0:3];

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_arrival
            assign arrival[slice] = {slice[1:0], acc_tag[6*slice+5 -: 6], acc_voq[10*slice+9 -: 10]};
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Selection and wait queue
    // ---------------------------------------------------------------------------
    reg [17:0] entry_q [0:DEPTH-1];
    reg [2:0]  count_q;

    wire       from_queue;
    reg  [1:0] bypass_slice;
    reg  [3:0] append;
    reg [17:0] entry_next [0:DEPTH-1];
    reg [2:0]  count_next;
    reg [2:0]  position;
    reg [2:0]  required;
    integer    index;

    assign from_queue = count_q != 3'd0;

    // Waiting accepts leave first, then new ones in slice order
    always @(*) begin
        bypass_slice = 2'd0;
        for (index = 3; index >= 0; index = index - 1) begin
            if (acc_valid[index]) begin
                bypass_slice = index[1:0];
            end
        end

        append = acc_valid;
        if (!from_queue) begin
            append[bypass_slice] = 1'b0;
        end

        for (index = 0; index < DEPTH; index = index + 1) begin
            entry_next[index] = entry_q[index];
        end
        position = count_q;
        if (from_queue) begin
            for (index = 0; index < DEPTH - 1; index = index + 1) begin
                entry_next[index] = entry_q[index + 1];
            end
            position = count_q - 3'd1;
        end

        required = position;
        for (index = 0; index < 4; index = index + 1) begin
            required = required + {2'd0, append[index]};
        end

        for (index = 0; index < 4; index = index + 1) begin
            if (append[index] && position < DEPTH) begin
                entry_next[position[1:0]] = arrival[index];
                position = position + 3'd1;
            end
        end
        count_next = position;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 3'd0;
        end else begin
            count_q <= count_next;
        end
    end

    // Entries need no reset; the count qualifies them
    always @(posedge clk) begin
        for (index = 0; index < DEPTH; index = index + 1) begin
            entry_q[index] <= entry_next[index];
        end
    end

    // ---------------------------------------------------------------------------
    // Output
    // ---------------------------------------------------------------------------
    wire [17:0] selected;

    assign selected    = from_queue ? entry_q[0] : arrival[bypass_slice];
    assign grant_valid = from_queue | (|acc_valid);
    assign grant_plane = selected[17:16];
    assign grant_tag   = selected[15:10];
    assign grant_voq   = selected[9:0];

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
    // Checks
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (required <= DEPTH)
                else $error("grant router queue overflow");
        end
    end

endmodule
