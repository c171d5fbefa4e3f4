// ============================================================================
// slice_tx_control.v    TX control word formatter and request queue
// ============================================================================
module slice_tx_control (
    input             clk,
    input             rst_n,
    input      [1:0]  phase,
    input             timeslot_known,
    input             request_valid,
    input      [9:0]  request_voq,
    input      [3:0]  request_depth,
    input             accept_valid,
    input             accept_bind,
    input      [9:0]  accept_voq,
    input      [4:0]  accept_slot,
    input      [5:0]  accept_timeslot,
    input             rerequest_valid,
    input      [4:0]  rerequest_slot,
    input      [9:0]  rerequest_voq,
    output            rerequest_take,
    output reg [63:0] tx_ctrl,
    output reg        tx_ctrl_valid,
    output reg [1:0]  req_release
);

    // ------------------------------------------------------------------------
    // Late cell re-request register
    // ------------------------------------------------------------------------

    reg       late_valid;
    reg [9:0] late_voq;
    reg [4:0] late_slot;

    wire word_cycle   = timeslot_known & (phase == 2'd3);
    wire bind_late    = late_valid & accept_valid & accept_bind & (accept_slot == late_slot);
    wire send_late    = word_cycle & late_valid & ~bind_late;
    wire bind_pending = accept_valid & accept_bind & (accept_slot == rerequest_slot);

    // A late cell that a grant has already bound needs no further request
    assign rerequest_take = ~late_valid & rerequest_valid & ~bind_pending;

    always @(posedge clk) begin
        if (!rst_n) begin
            late_valid <= 1'b0;
            late_voq   <= 10'd0;
            late_slot  <= 5'd0;
        end else if (send_late || bind_late) begin
            late_valid <= 1'b0;
        end else if (rerequest_take) begin
            late_valid <= 1'b1;
            late_voq   <= rerequest_voq;
            late_slot  <= rerequest_slot;
        end
    end

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    reg [13:0] queue [0:3];
    reg [1:0]  write_pointer;
    reg [1:0]  read_pointer;
    reg [2:0]  count;

    wire [13:0] head       = queue[read_pointer];
    wire [13:0] second     = queue[read_pointer + 2'd1];
    wire        pop_first  = word_cycle & (count != 3'd0);
    wire        pop_second = word_cycle & ~send_late & (count >= 3'd2);
    wire [1:0]  popped     = {1'b0, pop_first} + {1'b0, pop_second};

    integer e;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (e = 0; e < 4; e = e + 1) begin
                queue[e] <= 14'd0;
            end
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (request_valid) begin
                queue[write_pointer] <= {request_depth, request_voq};
                write_pointer        <= write_pointer + 2'd1;
            end
            read_pointer <= read_pointer + popped;
            count        <= count + {2'b00, request_valid} - {1'b0, popped};
        end
    end

    // The router holds four credits per slice
    always @(posedge clk) begin
        if (rst_n && request_valid) begin
            assert (count - {1'b0, popped} < 3'd4);
        end
    end

    // ------------------------------------------------------------------------
    // Word
    // ------------------------------------------------------------------------

    // Late re-request first, with depth 1
    wire        request0_valid = send_late | pop_first;
    wire [13:0] request0_entry = send_late ? {4'd1, late_voq} : head;
    wire [13:0] request0       = request0_valid ? request0_entry : 14'd0;
    wire        request1_valid = send_late ? pop_first : pop_second;
    wire [13:0] request1_entry = send_late ? head : second;
    wire [13:0] request1       = request1_valid ? request1_entry : 14'd0;
    wire        accept_in_word = word_cycle & accept_valid;
    wire        word_valid     = request0_valid | request1_valid | accept_in_word;

    wire [63:0] word = {15'd0,
                        accept_in_word, accept_timeslot, accept_voq,
                        request1_valid, 1'b0, request1,
                        request0_valid, 1'b0, request0};

    always @(posedge clk) begin
        if (!rst_n) begin
            tx_ctrl       <= 64'd0;
            tx_ctrl_valid <= 1'b0;
            req_release   <= 2'd0;
        end else begin
            tx_ctrl       <= word_valid ? word : 64'd0;
            tx_ctrl_valid <= word_valid;
            req_release   <= popped;
        end
    end

endmodule
