// ============================================================================
// slice_accept_arbiter.v    Round-robin accept arbiter
// ============================================================================
module slice_accept_arbiter (
    input             clk,
    input             rst_n,
    input      [3:0]  grant_eligible,
    input      [27:0] grant_rank,
    input      [39:0] grant_voq,
    input      [3:0]  grant_late,
    input      [19:0] grant_late_slot,
    input             grant_defer,
    input      [5:0]  grant_timeslot,
    input      [4:0]  free_slot,
    output reg [6:0]  pointer,
    output reg        accept_valid,
    output reg        accept_bind,
    output reg        accept_defer,
    output reg [9:0]  accept_voq,
    output reg [4:0]  accept_slot,
    output reg [5:0]  accept_timeslot
);

    // ------------------------------------------------------------------------
    // Winner selection
    // ------------------------------------------------------------------------

    // Rank is the distance of the destination from the pointer. The lowest
    // rank wins, and equal ranks go to the lower grant number.
    reg [3:0] winner;
    integer   g;
    integer   h;

    always @* begin
        for (g = 0; g < 4; g = g + 1) begin
            winner[g] = grant_eligible[g];
            for (h = 0; h < 4; h = h + 1) begin
                if (h != g && grant_eligible[h]) begin
                    if (grant_rank[7*h +: 7] < grant_rank[7*g +: 7]) begin
                        winner[g] = 1'b0;
                    end
                    if (grant_rank[7*h +: 7] == grant_rank[7*g +: 7] && h < g) begin
                        winner[g] = 1'b0;
                    end
                end
            end
        end
    end

    // One-hot select
    reg [9:0] winner_voq;
    reg       winner_late;
    reg [4:0] winner_late_slot;
    integer   w;

    always @* begin
        winner_voq       = 10'd0;
        winner_late      = 1'b0;
        winner_late_slot = 5'd0;
        for (w = 0; w < 4; w = w + 1) begin
            if (winner[w]) begin
                winner_voq       = winner_voq | grant_voq[10*w +: 10];
                winner_late      = winner_late | grant_late[w];
                winner_late_slot = winner_late_slot | grant_late_slot[5*w +: 5];
            end
        end
    end

    wire any_winner   = |winner;
    wire winner_defer = any_winner & ~winner_late & grant_defer;

    // ------------------------------------------------------------------------
    // Accept register and pointer
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer         <= 7'd0;
            accept_valid    <= 1'b0;
            accept_bind     <= 1'b0;
            accept_defer    <= 1'b0;
            accept_voq      <= 10'd0;
            accept_slot     <= 5'd0;
            accept_timeslot <= 6'd0;
        end else begin
            accept_valid <= any_winner;
            accept_bind  <= winner_late;
            accept_defer <= winner_defer;
            accept_voq   <= winner_voq;
            if (winner_late) begin
                accept_slot <= winner_late_slot;
            end else if (any_winner && !grant_defer) begin
                accept_slot <= free_slot;
            end else begin
                accept_slot <= 5'd0;
            end
            accept_timeslot <= any_winner ? grant_timeslot : 6'd0;
            if (any_winner) begin
                pointer <= winner_voq[9:3] + 7'd1;
            end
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

    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert ((winner & (winner - 4'd1)) == 4'd0);
        end
    end

endmodule
