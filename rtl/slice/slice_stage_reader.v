// ============================================================================
// slice_stage_reader.v    Timeslot decision and staging read
// ============================================================================
module slice_stage_reader (
    input            clk,
    input            rst_n,
    input      [1:0] phase,
    input            running,
    input            entry_valid,
    input      [4:0] entry_slot,
    input            entry_allocated,
    input            entry_staged,
    input            entry_voided,
    output           voq_record,
    output           late_mark,
    output     [4:0] late_mark_slot,
    output           void_release,
    output     [4:0] void_release_slot,
    output           send_done,
    output     [4:0] send_done_slot,
    output           read_enable,
    output     [5:0] read_address,
    output     [1:0] read_beat,
    output           idle_late
);

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // Taken in the last cycle of the timeslot ahead of the read window
    wire decide = running & (phase == 2'd3) & entry_valid & entry_allocated;
    wire send   = decide & entry_staged & ~entry_voided;

    assign voq_record        = running & (phase == 2'd2) & entry_valid;
    assign late_mark         = decide & ~entry_staged & ~entry_voided;
    assign late_mark_slot    = entry_slot;
    assign void_release      = decide & entry_voided;
    assign void_release_slot = entry_slot;

    // ------------------------------------------------------------------------
    // Read window
    // ------------------------------------------------------------------------

    reg       send_q;
    reg [4:0] send_slot;
    reg       late_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            send_q    <= 1'b0;
            send_slot <= 5'd0;
            late_q    <= 1'b0;
        end else if (phase == 2'd3) begin
            send_q    <= send;
            send_slot <= send ? entry_slot : 5'd0;
            late_q    <= late_mark;
        end
    end

    // Beat b is read in phase b, from pair b mod 2
    assign read_enable    = send_q;
    assign read_address   = {send_slot, phase[1]};
    assign read_beat      = phase;
    assign send_done      = send_q & (phase == 2'd3);
    assign send_done_slot = send_slot;
    assign idle_late      = late_q & (phase == 2'd0);

endmodule
