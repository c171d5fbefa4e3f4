// ============================================================================
// request_router.v    Bank request picks to slices, by credit
// ============================================================================
module request_router (
    input         clk,
    input         rst_n,

    // Picks from the bank
    output        req_ready,
    input  [1:0]  req_valid,
    input  [9:0]  req0_voq,
    input  [3:0]  req0_depth,
    input  [9:0]  req1_voq,
    input  [3:0]  req1_depth,

    // PLANE_EN: a slice whose bit is clear gets no new pick
    input  [3:0]  plane_enable,

    // Slices
    output [3:0]  slice_req_valid,
    output [39:0] slice_req_voq,
    output [15:0] slice_req_depth,
    input  [7:0]  slice_req_release
);

    localparam DEPTH = 16;

    // Picks reach the FIFO up to 6 cycles after a cycle with req_ready high,
    // two per cycle. With ready registered as count <= 2, the worst case is
    // 2 held, 2 arriving while ready falls and 12 in flight: exactly 16.
    localparam [4:0] READY_LIMIT = 5'd2;

    localparam [2:0] CREDITS = 3'd4;

    // ---------------------------------------------------------------------------
    // FIFO
    // ---------------------------------------------------------------------------
    reg [13:0] entry_q [0:DEPTH-1];
    reg [3:0]  write_pointer_q;
    reg [3:0]  read_pointer_q;
    reg [4:0]  count_q;
    reg        ready_q;

    wire [13:0] pick0;
    wire [13:0] pick1;
    wire [13:0] first_pick;
    wire [1:0]  push_count;
    wire [3:0]  write_next;

    assign pick0      = {req0_voq, req0_depth};
    assign pick1      = {req1_voq, req1_depth};
    assign first_pick = req_valid[0] ? pick0 : pick1;
    assign push_count = {1'b0, req_valid[0]} + {1'b0, req_valid[1]};
    assign write_next = write_pointer_q + 4'd1;

    wire [13:0] head;
    wire [13:0] second;

    assign head   = entry_q[read_pointer_q];
    assign second = entry_q[read_pointer_q + 4'd1];

    // Storage holds no reset; the pointers qualify it
    always @(posedge clk) begin
        if (push_count != 2'd0) begin
            entry_q[write_pointer_q] <= first_pick;
        end
        if (push_count == 2'd2) begin
            entry_q[write_next] <= pick1;
        end
    end

    // ---------------------------------------------------------------------------
    // Slice selection
    // ---------------------------------------------------------------------------
    reg [2:0] credit_q [0:3];
    reg [1:0] pointer_q;

    reg [3:0] has_credit;
    reg [1:0] first_slice;
    reg [1:0] second_slice;
    reg       first_found;
    reg       second_found;
    reg [1:0] candidate;
    integer   offset;
    integer   index;

    // Round robin from the pointer over enabled slices with a free request
    // slot. A cleared PLANE_EN bit takes its slice out of the choice from
    // the cycle after the register's write; requests the slice holds and
    // its returned credits are not touched.
    always @(*) begin
        for (index = 0; index < 4; index = index + 1) begin
            has_credit[index] = (credit_q[index] != 3'd0) & plane_enable[index];
        end
        first_slice  = 2'd0;
        second_slice = 2'd0;
        first_found  = 1'b0;
        second_found = 1'b0;
        for (offset = 0; offset < 4; offset = offset + 1) begin
            candidate = pointer_q + offset[1:0];
            if (has_credit[candidate]) begin
                if (!first_found) begin
                    first_slice = candidate;
                    first_found = 1'b1;
                end else if (!second_found) begin
                    second_slice = candidate;
                    second_found = 1'b1;
                end
            end
        end
    end

    wire send_first;
    wire send_second;
    wire [1:0] pop_count;

    assign send_first  = first_found & (count_q != 5'd0);
    assign send_second = second_found & (count_q > 5'd1);
    assign pop_count   = {1'b0, send_first} + {1'b0, send_second};

    // ---------------------------------------------------------------------------
    // Pointers, credits and outputs
    // ---------------------------------------------------------------------------
    reg [3:0]  out_valid_q;
    reg [13:0] out_request_q [0:3];

    wire [4:0] count_next;

    assign count_next = count_q + {3'd0, push_count} - {3'd0, pop_count};

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 4'd0;
            read_pointer_q  <= 4'd0;
            count_q         <= 5'd0;
            ready_q         <= 1'b0;
            pointer_q       <= 2'd0;
        end else begin
            write_pointer_q <= write_pointer_q + {2'd0, push_count};
            read_pointer_q  <= read_pointer_q + {2'd0, pop_count};
            count_q         <= count_next;
            ready_q         <= count_next <= READY_LIMIT;
            if (send_second) begin
                pointer_q <= second_slice + 2'd1;
            end else if (send_first) begin
                pointer_q <= first_slice + 2'd1;
            end
        end
    end

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            wire take_first;
            wire take_second;

            assign take_first  = send_first & (first_slice == slice);
            assign take_second = send_second & (second_slice == slice);

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit_q[slice]    <= CREDITS;
                    out_valid_q[slice] <= 1'b0;
                end else begin
                    credit_q[slice]    <= credit_q[slice] - {2'd0, take_first | take_second} + {1'b0, slice_req_release[2*slice+1 -: 2]};
                    out_valid_q[slice] <= take_first | take_second;
                end
            end

            // Request words need no reset; the valid qualifies them
            always @(posedge clk) begin
                if (take_first) begin
                    out_request_q[slice] <= head;
                end else if (take_second) begin
                    out_request_q[slice] <= second;
                end
            end

            assign slice_req_voq[10*slice+9 -: 10]  = out_request_q[slice][13:4];
            assign slice_req_depth[4*slice+3 -: 4]  = out_request_q[slice][3:0];
        end
    endgenerate

    assign slice_req_valid = out_valid_q;
    assign req_ready       = ready_q;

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
            assert ({1'b0, count_q} + {4'd0, push_count} <= 6'd16 + {4'd0, pop_count})
                else $error("request FIFO overflow");
            assert (credit_q[0] <= CREDITS && credit_q[1] <= CREDITS && credit_q[2] <= CREDITS && credit_q[3] <= CREDITS)
                else $error("request credit above its limit");
        end
    end

endmodule
