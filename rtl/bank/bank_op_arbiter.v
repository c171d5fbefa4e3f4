// ============================================================================
// bank_op_arbiter.v    Merge and arbitration of one cycle's operations
// ============================================================================
module bank_op_arbiter (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            clear_busy,
    input  wire            clear_ending,
    input  wire            enqueue_in_valid,
    input  wire [9:0]      enqueue_in_voq,
    output wire            enqueue_ready,
    output wire            enqueue_head_valid,
    output wire [9:0]      enqueue_head_voq,
    input  wire            grant_valid,
    input  wire [9:0]      grant_voq,
    input  wire [7:0]      pick_taken,
    input  wire [7:0][6:0] pick_entry,
    input  wire [7:0]      sweep_active,
    input  wire [6:0]      sweep_entry,
    output wire [7:0]      sweep_issued,
    input  wire            read_valid,
    input  wire            read_waiting,
    input  wire [9:0]      read_voq,
    output wire            read_issued,
    output wire [7:0]      op_valid,
    output wire [7:0][6:0] op_entry,
    output wire [7:0]      op_enqueue,
    output wire [7:0]      op_grant,
    output wire [7:0]      op_pick
);

    // ---------------------------------------------------------------------------
    // Enqueue buffer
    // ---------------------------------------------------------------------------
    reg       ready_q;
    reg [1:0] buffer_count_q;
    reg [9:0] buffer_first_q;
    reg [9:0] buffer_second_q;

    assign enqueue_ready      = ready_q;
    assign enqueue_head_valid = (buffer_count_q != 2'd0) | enqueue_in_valid;
    assign enqueue_head_voq   = (buffer_count_q != 2'd0) ? buffer_first_q : enqueue_in_voq;

    wire enqueue_issued;

    // Entries held after this cycle, not counting one accepted in this cycle
    wire [1:0] held_after = buffer_count_q + {1'b0, enqueue_in_valid} - {1'b0, enqueue_issued};

    // The enqueue accepted in this cycle is seen only in the next, so ready
    // assumes it and keeps one buffer entry for the cycle after.
    wire ready_next = (!clear_busy | clear_ending) & ({1'b0, held_after} + {2'b00, ready_q} <= 3'd1);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q         <= 1'b0;
            buffer_count_q  <= 2'd0;
            buffer_first_q  <= 10'd0;
            buffer_second_q <= 10'd0;
        end else begin
            ready_q        <= ready_next;
            buffer_count_q <= held_after;
            case (buffer_count_q)
                2'd0: begin
                    buffer_first_q <= enqueue_in_voq;
                end
                2'd1: begin
                    if (enqueue_issued) begin
                        buffer_first_q <= enqueue_in_voq;
                    end else begin
                        buffer_second_q <= enqueue_in_voq;
                    end
                end
                default: begin
                    if (enqueue_issued) begin
                        buffer_first_q  <= buffer_second_q;
                        buffer_second_q <= enqueue_in_voq;
                    end
                end
            endcase
        end
    end

    // ---------------------------------------------------------------------------
    // Operation of each memory bank
    // ---------------------------------------------------------------------------
    // Owner order: grant, pick, sweep, enqueue, counter read, except that a
    // counter read that lost its bank once comes right after the grant. Every
    // other operation on the owner's VOQ merges into the same RMW. The selector
    // takes a bank only where the grant, the enqueue and a waiting read are on
    // the pick's VOQ or elsewhere, so the pick is the last choice made and
    // decides only the entry, the sweep and the counter read.
    wire [2:0] grant_bank    = grant_voq[5:3] ^ grant_voq[2:0];
    wire [6:0] grant_entry   = grant_voq[9:3];
    wire [2:0] enqueue_bank  = enqueue_head_voq[5:3] ^ enqueue_head_voq[2:0];
    wire [6:0] enqueue_entry = enqueue_head_voq[9:3];
    wire [2:0] read_bank     = read_voq[5:3] ^ read_voq[2:0];
    wire [6:0] read_entry    = read_voq[9:3];

    wire [7:0] enqueue_merged;
    wire [7:0] read_merged;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : merge
            wire grant_hit   = !clear_busy & grant_valid & (grant_bank == bank);
            wire pick_hit    = pick_taken[bank];
            wire sweep_hit   = sweep_active[bank];
            wire enqueue_hit = !clear_busy & enqueue_head_valid & (enqueue_bank == bank);
            wire read_hit    = !clear_busy & read_valid & (read_bank == bank);
            wire read_first  = read_hit & read_waiting;

            // Owner without the pick
            wire [6:0] held_owner = grant_hit   ? grant_entry
                                  : read_first  ? read_entry
                                  : sweep_hit   ? sweep_entry
                                  : enqueue_hit ? enqueue_entry
                                  : read_entry;

            wire sweep_joins   = pick_hit ? (pick_entry[bank] == sweep_entry) : (held_owner == sweep_entry);
            wire enqueue_joins = grant_hit  ? (grant_entry == enqueue_entry)
                               : pick_hit   ? 1'b1
                               : read_first ? (read_entry == enqueue_entry)
                               : (!sweep_hit | (sweep_entry == enqueue_entry));
            wire read_joins    = pick_hit ? (pick_entry[bank] == read_entry) : (held_owner == read_entry);

            assign op_valid[bank]       = grant_hit | pick_hit | sweep_hit | enqueue_hit | read_hit;
            assign op_entry[bank]       = pick_hit ? pick_entry[bank] : held_owner;
            assign op_grant[bank]       = grant_hit;
            assign op_pick[bank]        = pick_hit;
            assign sweep_issued[bank]   = sweep_hit & sweep_joins;
            assign enqueue_merged[bank] = enqueue_hit & enqueue_joins;
            assign read_merged[bank]    = read_hit & read_joins;
            assign op_enqueue[bank]     = enqueue_merged[bank];
        end
    endgenerate

    assign enqueue_issued = |enqueue_merged;
    assign read_issued    = |read_merged;

    // ---------------------------------------------------------------------------
    // Rules
    // ---------------------------------------------------------------------------
    // No pick is lost: a pick never meets a grant or an enqueue on another VOQ
    // of its bank.
    always @(posedge clk) begin
        if (rst_n) begin
            assert ((pick_taken & op_grant) == 8'd0 || (pick_entry[grant_bank] == grant_entry));
            assert (!(enqueue_head_valid && pick_taken[enqueue_bank]) || (pick_entry[enqueue_bank] == enqueue_entry));
            assert (!(buffer_count_q == 2'd2 && enqueue_in_valid && !enqueue_issued));
            assert (!(clear_busy && (enqueue_in_valid || pick_taken != 8'd0 || sweep_active != 8'd0)));
        end
    end

endmodule
