// ============================================================================
// bank_op_arbiter.v    Merge and arbitration of one cycle's operations
// ============================================================================
module bank_op_arbiter #(
    parameter BUFFER_DEPTH = 8
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            clear_busy,
    input  wire            clear_ending,
    input  wire            enqueue_in_valid,
    input  wire [9:0]      enqueue_in_voq,
    output wire            enqueue_ready,
    output wire            enqueue_head_valid,
    output wire [9:0]      enqueue_head_voq,
    output wire            enqueue_next_valid,
    output wire [9:0]      enqueue_next_voq,
    input  wire            grant_valid,
    input  wire [9:0]      grant_voq,
    input  wire [7:0]      pick_taken,
    input  wire [7:0][6:0] pick_entry,
    input  wire [7:0]      enqueue_yield,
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

    localparam [3:0] DEPTH = 4'(BUFFER_DEPTH);

    // ---------------------------------------------------------------------------
    // Enqueue buffer
    // ---------------------------------------------------------------------------
    // Waiting enqueues in arrival order, oldest in entry 0. Behind the last
    // waiting entry comes the input register.
    reg                         ready_q;
    reg [3:0]                   buffer_count_q;
    reg [BUFFER_DEPTH-1:0][9:0] buffer_voq_q;

    wire buffer_empty = (buffer_count_q == 4'd0);
    wire buffer_one   = (buffer_count_q == 4'd1);

    assign enqueue_ready      = ready_q;
    assign enqueue_head_valid = !buffer_empty | enqueue_in_valid;
    assign enqueue_head_voq   = buffer_empty ? enqueue_in_voq : buffer_voq_q[0];

    wire       next_waiting = !buffer_empty & (!buffer_one | enqueue_in_valid);
    wire [9:0] next_voq     = buffer_one ? enqueue_in_voq : buffer_voq_q[1];

    wire head_issued;
    wire next_issues;

    // Entries held after this cycle, not counting one accepted in this cycle.
    // The head's issue is decided last, so it only selects.
    wire [3:0] pending    = buffer_count_q + {3'd0, enqueue_in_valid};
    wire [3:0] held_after = next_issues ? (pending - 4'd2) : head_issued ? (pending - 4'd1) : pending;

    // The enqueue accepted in this cycle is seen only in the next, and none
    // may issue then, so ready keeps one entry free for it.
    wire ready_next = (!clear_busy | clear_ending) & (held_after + {3'd0, ready_q} < DEPTH);

    // Waiting entries followed by the input register, then shifted by the
    // number issued
    wire [BUFFER_DEPTH+1:0][9:0] queue_order;
    wire [BUFFER_DEPTH-1:0][9:0] buffer_voq_next;

    genvar place;
    generate
        for (place = 0; place < BUFFER_DEPTH + 2; place = place + 1) begin : order
            if (place < BUFFER_DEPTH) begin : stored
                assign queue_order[place] = (buffer_count_q > 4'(place)) ? buffer_voq_q[place] : enqueue_in_voq;
            end else begin : input_only
                assign queue_order[place] = enqueue_in_voq;
            end
        end

        for (place = 0; place < BUFFER_DEPTH; place = place + 1) begin : shift
            assign buffer_voq_next[place] = next_issues ? queue_order[place + 2]
                                          : head_issued ? queue_order[place + 1]
                                          : queue_order[place];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q        <= 1'b0;
            buffer_count_q <= 4'd0;
            buffer_voq_q   <= '0;
        end else begin
            ready_q        <= ready_next;
            buffer_count_q <= held_after;
            buffer_voq_q   <= buffer_voq_next;
        end
    end

    // ---------------------------------------------------------------------------
    // Next enqueue
    // ---------------------------------------------------------------------------
    // The next enqueue issues with the head only where both are sure to join
    // their RMWs, which is decided here without the picks. Each must be in its
    // own memory bank, and neither bank may be held by a grant, a waiting
    // counter read or a sweep on another VOQ. The selector keeps picks on
    // other VOQs off the next enqueue's bank whenever that bank differs from
    // the head's. This is looser than the issue rule, so the selector's inputs
    // stay as shallow as for the head.
    wire [2:0] grant_bank    = grant_voq[5:3] ^ grant_voq[2:0];
    wire [6:0] grant_entry   = grant_voq[9:3];
    wire [2:0] enqueue_bank  = enqueue_head_voq[5:3] ^ enqueue_head_voq[2:0];
    wire [6:0] enqueue_entry = enqueue_head_voq[9:3];
    wire [2:0] next_bank     = next_voq[5:3] ^ next_voq[2:0];
    wire [6:0] next_entry    = next_voq[9:3];
    wire [2:0] read_bank     = read_voq[5:3] ^ read_voq[2:0];
    wire [6:0] read_entry    = read_voq[9:3];

    wire grant_on = !clear_busy & grant_valid;
    wire read_on  = !clear_busy & read_valid & read_waiting;

    wire head_yields = enqueue_yield[enqueue_bank];

    wire head_held = head_yields
                   | (grant_on & (grant_bank == enqueue_bank) & (grant_entry != enqueue_entry))
                   | (read_on & (read_bank == enqueue_bank) & (read_entry != enqueue_entry))
                   | (sweep_active[enqueue_bank] & (sweep_entry != enqueue_entry));
    wire next_held = (grant_on & (grant_bank == next_bank) & (grant_entry != next_entry))
                   | (read_on & (read_bank == next_bank) & (read_entry != next_entry))
                   | (sweep_active[next_bank] & (sweep_entry != next_entry));

    wire next_apart = next_waiting & (next_bank != enqueue_bank);

    assign next_issues = !clear_busy & next_apart & !head_held & !next_held;

    assign enqueue_next_valid = next_apart;
    assign enqueue_next_voq   = next_voq;

    // ---------------------------------------------------------------------------
    // Operation of each memory bank
    // ---------------------------------------------------------------------------
    // Owner order: grant, pick, sweep, enqueue, counter read, except that a
    // counter read that lost its bank once comes right after the grant. Every
    // other operation on the owner's VOQ merges into the same RMW. The selector
    // takes a bank only where the grant, the enqueues and a waiting read are on
    // the pick's VOQ or elsewhere, so the pick is the last choice made and
    // decides only the entry, the sweep and the counter read.
    wire [7:0] head_merged;
    wire [7:0] next_merged;
    wire [7:0] read_merged;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : merge
            wire grant_hit   = grant_on & (grant_bank == bank);
            wire pick_hit    = pick_taken[bank];
            wire sweep_hit   = sweep_active[bank];
            wire head_hit    = !clear_busy & enqueue_head_valid & !head_yields & (enqueue_bank == bank);
            wire next_hit    = next_issues & (next_bank == bank);
            wire read_hit    = !clear_busy & read_valid & (read_bank == bank);
            wire read_first  = read_hit & read_waiting;

            // Owner without the pick
            wire [6:0] held_owner = grant_hit  ? grant_entry
                                  : read_first ? read_entry
                                  : sweep_hit  ? sweep_entry
                                  : head_hit   ? enqueue_entry
                                  : next_hit   ? next_entry
                                  : read_entry;

            wire sweep_joins = pick_hit ? (pick_entry[bank] == sweep_entry) : (held_owner == sweep_entry);
            wire head_joins  = grant_hit  ? (grant_entry == enqueue_entry)
                             : pick_hit   ? 1'b1
                             : read_first ? (read_entry == enqueue_entry)
                             : (!sweep_hit | (sweep_entry == enqueue_entry));
            wire next_joins  = grant_hit  ? (grant_entry == next_entry)
                             : pick_hit   ? 1'b1
                             : read_first ? (read_entry == next_entry)
                             : (!sweep_hit | (sweep_entry == next_entry));
            wire read_joins  = pick_hit ? (pick_entry[bank] == read_entry) : (held_owner == read_entry);

            assign op_valid[bank]      = grant_hit | pick_hit | sweep_hit | head_hit | next_hit | read_hit;
            assign op_entry[bank]      = pick_hit ? pick_entry[bank] : held_owner;
            assign op_grant[bank]      = grant_hit;
            assign op_pick[bank]       = pick_hit;
            assign sweep_issued[bank]  = sweep_hit & sweep_joins;
            assign head_merged[bank]   = head_hit & head_joins;
            assign next_merged[bank]   = next_hit & next_joins;
            assign read_merged[bank]   = read_hit & read_joins;
            assign op_enqueue[bank]    = head_merged[bank] | next_hit;
        end
    endgenerate

    assign head_issued = |head_merged;
    assign read_issued    = |read_merged;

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
    // No pick is lost: a pick never meets a grant or an issuing enqueue on
    // another VOQ of its bank. The next enqueue always joins, and only with
    // the head.
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert ((pick_taken & op_grant) == 8'd0 || (pick_entry[grant_bank] == grant_entry));
            assert (!(enqueue_head_valid && !head_yields && pick_taken[enqueue_bank])
                    || (pick_entry[enqueue_bank] == enqueue_entry));
            assert (!(next_issues && pick_taken[next_bank]) || (pick_entry[next_bank] == next_entry));
            assert (next_merged == (next_issues ? (8'd1 << next_bank) : 8'd0));
            assert (!next_issues || head_merged == (8'd1 << enqueue_bank));
            assert (held_after <= DEPTH);
            assert (!(clear_busy && (enqueue_in_valid || pick_taken != 8'd0 || sweep_active != 8'd0)));
        end
    end

endmodule
