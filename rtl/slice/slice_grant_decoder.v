// ============================================================================
// slice_grant_decoder.v    Grant word decode and timeslot counter
// ============================================================================
module slice_grant_decoder (
    input              clk,
    input              rst_n,
    input              word_valid,
    input      [63:0]  word,
    input              accept_enable,
    input              clear_done,
    input      [63:0]  taken,
    input              free_any,
    input              all_late,
    input              owed_space,
    input      [31:0]  late_staged,
    input      [319:0] slot_voq,
    input      [6:0]   pointer,
    output reg [5:0]   timeslot,
    output reg [1:0]   phase,
    output reg         timeslot_known,
    output reg [3:0]   grant_eligible,
    output reg [27:0]  grant_rank,
    output reg [39:0]  grant_voq,
    output reg [3:0]   grant_late,
    output reg [19:0]  grant_late_slot,
    output reg         grant_defer,
    output reg [5:0]   grant_timeslot
);

    // ------------------------------------------------------------------------
    // Timeslot counter
    // ------------------------------------------------------------------------

    // The word reaches this stage one cycle after the RX port, in the second
    // cycle of its timeslot, so the counter resumes at phase 2. The timeslot is
    // learned once per reset and counted from then on.
    always @(posedge clk) begin
        if (!rst_n) begin
            timeslot_known <= 1'b0;
            phase          <= 2'd0;
            timeslot       <= 6'd0;
        end else if (word_valid && !timeslot_known) begin
            timeslot_known <= 1'b1;
            phase          <= 2'd2;
            timeslot       <= word[55:50];
        end else begin
            phase <= phase + 2'd1;
            if (phase == 2'd3) begin
                timeslot <= timeslot + 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Hold-off after reset
    // ------------------------------------------------------------------------

    // The fabric may still reissue grants that were accepted before the reset,
    // for timeslots up to 48 ahead. Words are therefore refused until 49
    // timeslots after the word that taught the timeslot, which counts as
    // word 0 here.
    localparam [5:0] HOLD_OFF_WORDS = 6'd49;

    reg [5:0] hold_off_count;

    wire settled = hold_off_count == HOLD_OFF_WORDS;

    always @(posedge clk) begin
        if (!rst_n) begin
            hold_off_count <= 6'd0;
        end else if (timeslot_known && !settled && phase == 2'd3) begin
            hold_off_count <= hold_off_count + 6'd1;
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

    // Grant words come once per cell time, in the first cycle
    always @(posedge clk) begin
        if (checks_armed && rst_n && timeslot_known && word_valid) begin
            assert (phase == 2'd1);
        end
    end

    // ------------------------------------------------------------------------
    // Word checks
    // ------------------------------------------------------------------------

    wire [5:0] granted_timeslot = word[49:44];

    // A grant for the current timeslot would be written after the reader has
    // passed that entry, so it is refused along with taken timeslots. The
    // fabric reissues a grant with its timeslot unchanged, and gives it a new
    // timeslot only a round trip after its last word (interface 4), when any
    // accept of it has reached the fabric, so the taken map refuses every
    // reissue of an accepted grant and a grant at a new timeslot is a new one.
    wire accepting = word_valid
                   & timeslot_known
                   & settled
                   & clear_done
                   & accept_enable
                   & ~taken[granted_timeslot]
                   & (granted_timeslot != timeslot);

    // ------------------------------------------------------------------------
    // Staged late cell match
    // ------------------------------------------------------------------------

    reg [3:0]  late_hit;
    reg [19:0] late_hit_slot;
    integer    g;
    integer    s;

    always @* begin
        late_hit      = 4'b0000;
        late_hit_slot = 20'd0;
        for (g = 0; g < 4; g = g + 1) begin
            for (s = 31; s >= 0; s = s - 1) begin
                if (late_staged[s] && (slot_voq[10*s +: 10] == word[11*g +: 10])) begin
                    late_hit[g]              = 1'b1;
                    late_hit_slot[5*g +: 5]  = s[4:0];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Deferral
    // ------------------------------------------------------------------------

    // With every slot held by a late cell, a grant without a staged late cell
    // of its VOQ is accepted without a slot and its VOQ owed again. The fabric
    // holds such a grant until it is accepted, so refusing it could stall the
    // outputs that the late cells wait for. It is refused while the owed
    // FIFO holds 31 entries or more.
    wire defer = all_late & owed_space;

    // ------------------------------------------------------------------------
    // Decode register
    // ------------------------------------------------------------------------

    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_eligible  <= 4'b0000;
            grant_rank      <= 28'd0;
            grant_voq       <= 40'd0;
            grant_late      <= 4'b0000;
            grant_late_slot <= 20'd0;
            grant_defer     <= 1'b0;
            grant_timeslot  <= 6'd0;
        end else begin
            for (k = 0; k < 4; k = k + 1) begin
                grant_eligible[k]     <= accepting & word[11*k + 10] & (free_any | late_hit[k] | defer);
                grant_rank[7*k +: 7]  <= word[11*k + 3 +: 7] - pointer;
                grant_voq[10*k +: 10] <= word[11*k +: 10];
            end
            grant_late      <= late_hit;
            grant_late_slot <= late_hit_slot;
            grant_defer     <= defer;
            grant_timeslot  <= granted_timeslot;
        end
    end

endmodule
