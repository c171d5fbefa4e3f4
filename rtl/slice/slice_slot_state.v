// ============================================================================
// slice_slot_state.v    Staging slot allocator and per-slot state
// ============================================================================
module slice_slot_state (
    input              clk,
    input              rst_n,
    input              accept_valid,
    input              accept_bind,
    input              accept_defer,
    input      [4:0]   accept_slot,
    input      [4:0]   cell_slot,
    output             cell_expected,
    input              staged_valid,
    input      [4:0]   staged_slot,
    input      [4:0]   entry_slot,
    input      [9:0]   entry_voq,
    output             entry_allocated,
    output             entry_staged,
    output             entry_voided,
    input              voq_record,
    input              late_mark,
    input      [4:0]   late_mark_slot,
    input              void_release,
    input      [4:0]   void_release_slot,
    input              send_done,
    input      [4:0]   send_done_slot,
    input              void_valid,
    input      [4:0]   void_slot,
    output             owed_push,
    output     [9:0]   owed_voq,
    output reg         free_any,
    output reg [4:0]   free_slot,
    output reg         all_late,
    output     [31:0]  late_staged,
    output reg [319:0] slot_voq
);

    // ------------------------------------------------------------------------
    // Slot flags
    // ------------------------------------------------------------------------

    // A slot is allocated from its accept until its cell is sent or its void
    // timeslot passes
    reg [31:0] allocated;
    reg [31:0] staged;
    reg [31:0] late;
    reg [31:0] voided;

    reg [31:0] late_staged_q;

    reg [31:0] allocated_next;
    reg [31:0] staged_next;
    reg [31:0] late_next;
    reg [31:0] voided_next;

    reg     slot_allocated;
    reg     slot_staged;
    reg     slot_late;
    reg     slot_voided;
    integer s;

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    // Events of one cycle are applied in this order, so that a beat completing
    // in the cycle of the late decision leaves the slot late and staged.
    always @* begin
        for (s = 0; s < 32; s = s + 1) begin
            slot_allocated = allocated[s];
            slot_staged    = staged[s];
            slot_late      = late[s];
            slot_voided    = voided[s];

            // Allocate or bind
            if (accept_valid && !accept_defer && accept_slot == s[4:0]) begin
                if (accept_bind) begin
                    slot_late = 1'b0;
                end else begin
                    slot_allocated = 1'b1;
                    slot_staged    = 1'b0;
                    slot_late      = 1'b0;
                    slot_voided    = 1'b0;
                end
            end

            // Timeslot missed
            if (late_mark && late_mark_slot == s[4:0]) begin
                slot_late = 1'b1;
            end

            // Cell sent or void timeslot passed
            if ((send_done && send_done_slot == s[4:0]) || (void_release && void_release_slot == s[4:0])) begin
                slot_allocated = 1'b0;
                slot_staged    = 1'b0;
                slot_late      = 1'b0;
                slot_voided    = 1'b0;
            end

            // Void from the bank, which frees a late slot at once
            if (void_valid && void_slot == s[4:0] && slot_allocated && !slot_staged) begin
                if (slot_late) begin
                    slot_allocated = 1'b0;
                    slot_late      = 1'b0;
                    slot_voided    = 1'b0;
                end else begin
                    slot_voided = 1'b1;
                end
            end

            // Last beat arrived
            if (staged_valid && staged_slot == s[4:0] && slot_allocated) begin
                slot_staged = 1'b1;
            end

            allocated_next[s] = slot_allocated;
            staged_next[s]    = slot_staged;
            late_next[s]      = slot_late;
            voided_next[s]    = slot_voided;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            allocated     <= 32'd0;
            staged        <= 32'd0;
            late          <= 32'd0;
            voided        <= 32'd0;
            late_staged_q <= 32'd0;
        end else begin
            allocated     <= allocated_next;
            staged        <= staged_next;
            late          <= late_next;
            voided        <= voided_next;
            late_staged_q <= late_staged;
        end
    end

    // VOQ of each slot, taken from its table entry ahead of the decision. It
    // is written slot by slot because the variable part-select on the left-hand
    // side came out as a constant zero in Yosys's reading of the RTL.
    integer record_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_voq <= 320'd0;
        end else if (voq_record) begin
            for (record_slot = 0; record_slot < 32; record_slot = record_slot + 1) begin
                if (entry_slot == record_slot[4:0]) begin
                    slot_voq[10*record_slot +: 10] <= entry_voq;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------

    assign cell_expected   = allocated[cell_slot] & ~staged[cell_slot] & ~voided[cell_slot];
    assign entry_allocated = allocated[entry_slot];
    assign entry_staged    = staged[entry_slot];
    assign entry_voided    = voided[entry_slot];
    assign late_staged     = allocated & late & staged;

    // ------------------------------------------------------------------------
    // Free slot
    // ------------------------------------------------------------------------

    reg [4:0] first_free;
    integer   f;

    always @* begin
        first_free = 5'd0;
        for (f = 31; f >= 0; f = f - 1) begin
            if (!allocated[f]) begin
                first_free = f[4:0];
            end
        end
    end

    // A late cell in every slot, staged or not, opens the deferral
    always @(posedge clk) begin
        if (!rst_n) begin
            free_any  <= 1'b0;
            free_slot <= 5'd0;
            all_late  <= 1'b0;
        end else begin
            free_any  <= ~&allocated;
            free_slot <= first_free;
            all_late  <= &(allocated & late);
        end
    end

    // ------------------------------------------------------------------------
    // Owed re-requests
    // ------------------------------------------------------------------------

    // A late cell owes one re-request when it turns late and staged. Only the
    // slot of the cycle's last beat can turn, so at most one slot rises.
    wire [31:0] late_staged_rise = late_staged & ~late_staged_q;

    // One-hot select, shorter than an encoder and a mux on the path into the
    // owed FIFO
    reg [9:0] rise_voq;
    integer   r;

    always @* begin
        rise_voq = 10'd0;
        for (r = 0; r < 32; r = r + 1) begin
            rise_voq = rise_voq | (slot_voq[10*r +: 10] & {10{late_staged_rise[r]}});
        end
    end

    assign owed_push = |late_staged_rise;
    assign owed_voq  = rise_voq;

    // ------------------------------------------------------------------------
    // Rules
    // ------------------------------------------------------------------------

    // all_late as the decoder and then the arbiter saw it
    reg all_late_decoded;
    reg all_late_arbitrated;

    always @(posedge clk) begin
        if (!rst_n) begin
            all_late_decoded    <= 1'b0;
            all_late_arbitrated <= 1'b0;
        end else begin
            all_late_decoded    <= all_late;
            all_late_arbitrated <= all_late_decoded;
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

    // A deferral needs every slot late when its word was decoded. Only a void
    // can free such a slot before the accept lands, so no slot may then hold
    // a cell that is not late.
    always @(posedge clk) begin
        if (checks_armed && rst_n && accept_valid && accept_defer) begin
            assert (!accept_bind && all_late_arbitrated && (allocated & ~late) == 32'd0);
        end
        if (checks_armed && rst_n && accept_valid && !accept_bind && !accept_defer) begin
            assert (!allocated[accept_slot]);
        end
        if (checks_armed && rst_n && accept_valid && accept_bind) begin
            assert (late_staged[accept_slot]);
        end
        if (checks_armed && rst_n) begin
            assert ((late_staged_rise & (late_staged_rise - 32'd1)) == 32'd0);
        end
    end

endmodule
