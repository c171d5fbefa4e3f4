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
    input             accept_defer,
    input      [9:0]  accept_voq,
    input      [5:0]  accept_timeslot,
    input             owed_push,
    input      [9:0]  owed_voq,
    output            owed_space,
    output reg [63:0] tx_ctrl,
    output reg        tx_ctrl_valid,
    output reg [1:0]  req_release
);

    // ------------------------------------------------------------------------
    // Owed re-request queue
    // ------------------------------------------------------------------------

    // Each late cell that turns staged, and each deferred grant, owes one
    // request of its VOQ. The debt outlives the slot, because the bank counted
    // a request for the grant that binds the cell or that was deferred, so
    // nothing ever drops an entry.
    localparam       OWED_DEPTH = 32;
    localparam [5:0] OWED_ROOM  = 6'd30;

    reg [9:0] owed_entry [0:OWED_DEPTH-1];
    reg [4:0] owed_write_pointer;
    reg [4:0] owed_read_pointer;
    reg [5:0] owed_count;

    wire       word_cycle = timeslot_known & (phase == 2'd3);
    wire       send_owed  = word_cycle & (owed_count != 6'd0);
    wire [9:0] owed_head  = owed_entry[owed_read_pointer];
    wire       defer_push = accept_valid & accept_defer;

    // A deferral and a late cell can owe in one cycle. The deferral takes the
    // first place because owed_push settles late, and this keeps it out of
    // the entry data select.
    wire [4:0] late_pointer = defer_push ? owed_write_pointer + 5'd1 : owed_write_pointer;
    wire [1:0] owed_pushes  = {1'b0, owed_push} + {1'b0, defer_push};

    integer o;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (o = 0; o < OWED_DEPTH; o = o + 1) begin
                owed_entry[o] <= 10'd0;
            end
            owed_write_pointer <= 5'd0;
            owed_read_pointer  <= 5'd0;
            owed_count         <= 6'd0;
        end else begin
            if (defer_push) begin
                owed_entry[owed_write_pointer] <= accept_voq;
            end
            if (owed_push) begin
                owed_entry[late_pointer] <= owed_voq;
            end
            owed_write_pointer <= owed_write_pointer + {3'd0, owed_pushes};
            if (send_owed) begin
                owed_read_pointer <= owed_read_pointer + 5'd1;
            end
            owed_count <= owed_count + {4'd0, owed_pushes} - {5'd0, send_owed};
        end
    end

    // A deferral needs a count of 30 or below when its word is decoded, two
    // cycles ahead of its push. Late cells owe at most once in four cycles
    // (one last beat per cell) and one entry leaves in every word cycle, so
    // the count is at most 31 after a word cycle and 32 in between.
    assign owed_space = owed_count <= OWED_ROOM;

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
            assert (owed_count + {4'd0, owed_pushes} - {5'd0, send_owed} <= 6'd32);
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
    wire        pop_second = word_cycle & ~send_owed & (count >= 3'd2);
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
        if (checks_armed && rst_n && request_valid) begin
            assert (count - {1'b0, popped} < 3'd4);
        end
    end

    // ------------------------------------------------------------------------
    // Word
    // ------------------------------------------------------------------------

    // Owed re-request first, with depth 1
    wire        request0_valid = send_owed | pop_first;
    wire [13:0] request0_entry = send_owed ? {4'd1, owed_head} : head;
    wire [13:0] request0       = request0_valid ? request0_entry : 14'd0;
    wire        request1_valid = send_owed ? pop_first : pop_second;
    wire [13:0] request1_entry = send_owed ? head : second;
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
