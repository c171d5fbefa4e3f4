// ============================================================================
// dequeue_queue.v    Grant results to TM dequeues and slice voids
// ============================================================================
module dequeue_queue (
    input         clk,
    input         rst_n,

    // Grant results from the bank
    input         done_valid,
    input  [9:0]  done_voq,
    input  [1:0]  done_plane,
    input  [5:0]  done_tag,
    input         done_ok,
    input         clear_busy,

    // TM dequeue
    output        deq_valid,
    output [9:0]  deq_voq,
    output [1:0]  deq_plane,
    output [5:0]  deq_tag,
    input         deq_ready,

    // Slices
    output [3:0]  void_valid,
    output [4:0]  void_slot,
    output        accept_enable,
    output        grant_error
);

    localparam DEPTH = 32;

    // Accepts stop at half depth. The rest covers every accept already past
    // the slices' arbiters and the bank, at one per cycle. The count is taken
    // from registers only, a cycle late, to keep tm_deq_ready off this path.
    localparam [5:0] ACCEPT_LIMIT = 6'd16;

    // ---------------------------------------------------------------------------
    // Storage and output register
    // ---------------------------------------------------------------------------
    reg [17:0] entry_q [0:DEPTH-1];
    reg [4:0]  write_pointer_q;
    reg [4:0]  read_pointer_q;
    reg [5:0]  stored_q;
    reg        out_valid_q;
    reg [17:0] out_q;

    wire [17:0] result;
    wire        push;
    wire        empty;
    wire [17:0] head;
    wire [5:0]  stored_push;
    wire [5:0]  stored_pop;
    wire [5:0]  held;

    assign result      = {done_plane, done_tag, done_voq};
    assign push        = done_valid & done_ok;
    assign empty       = stored_q == 6'd0;
    assign head        = entry_q[read_pointer_q];
    assign stored_push = stored_q + {5'd0, push};
    assign stored_pop  = empty ? 6'd0 : stored_q + {5'd0, push} - 6'd1;
    assign held        = stored_q + {5'd0, out_valid_q};

    // A result is written at the tail on every push. When it goes straight to
    // the output register instead, the tail does not move and the entry is
    // written again later.
    always @(posedge clk) begin
        if (push) begin
            entry_q[write_pointer_q] <= result;
        end
    end

    // ---------------------------------------------------------------------------
    // Next state for both outcomes of tm_deq_ready
    // ---------------------------------------------------------------------------
    // tm_deq_ready arrives late in the cycle, so every next state is prepared
    // from registers for a taken and a held output, and the port only drives
    // the last select.
    wire [17:0] out_taken;
    wire [17:0] out_held;
    wire        out_valid_taken;
    wire        out_valid_held;
    wire [4:0]  read_pointer_taken;
    wire [4:0]  read_pointer_held;
    wire [4:0]  write_pointer_taken;
    wire [4:0]  write_pointer_held;
    wire [5:0]  stored_taken;
    wire [5:0]  stored_held;

    assign out_taken           = empty ? result : head;
    assign out_valid_taken     = ~empty | push;
    assign read_pointer_taken  = empty ? read_pointer_q : read_pointer_q + 5'd1;
    assign write_pointer_taken = (push & ~empty) ? write_pointer_q + 5'd1 : write_pointer_q;
    assign stored_taken        = stored_pop;

    // An empty output register loads whether or not the TM is ready
    assign out_held            = out_valid_q ? out_q : out_taken;
    assign out_valid_held      = out_valid_q | out_valid_taken;
    assign read_pointer_held   = out_valid_q ? read_pointer_q : read_pointer_taken;
    assign write_pointer_held  = out_valid_q ? write_pointer_q + {4'd0, push} : write_pointer_taken;
    assign stored_held         = out_valid_q ? stored_push : stored_taken;

    always @(posedge clk) begin
        out_q <= deq_ready ? out_taken : out_held;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 5'd0;
            read_pointer_q  <= 5'd0;
            stored_q        <= 6'd0;
            out_valid_q     <= 1'b0;
        end else begin
            write_pointer_q <= deq_ready ? write_pointer_taken : write_pointer_held;
            read_pointer_q  <= deq_ready ? read_pointer_taken : read_pointer_held;
            stored_q        <= deq_ready ? stored_taken : stored_held;
            out_valid_q     <= deq_ready ? out_valid_taken : out_valid_held;
        end
    end

    assign deq_valid = out_valid_q;
    assign deq_plane = out_q[17:16];
    assign deq_tag   = out_q[15:10];
    assign deq_voq   = out_q[9:0];

    // ---------------------------------------------------------------------------
    // Voids, accept enable and errors
    // ---------------------------------------------------------------------------
    reg [3:0] void_valid_q;
    reg [4:0] void_slot_q;
    reg       accept_enable_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            void_valid_q    <= 4'd0;
            void_slot_q     <= 5'd0;
            accept_enable_q <= 1'b0;
        end else begin
            void_valid_q    <= (done_valid & ~done_ok) ? (4'd1 << done_plane) : 4'd0;
            void_slot_q     <= done_tag[4:0];
            accept_enable_q <= ~clear_busy & (held < ACCEPT_LIMIT);
        end
    end

    assign void_valid    = void_valid_q;
    assign void_slot     = void_slot_q;
    assign accept_enable = accept_enable_q;
    assign grant_error   = done_valid & ~done_ok;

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
            assert (!(push && !((deq_ready || !out_valid_q) && empty) && stored_q == DEPTH))
                else $error("dequeue queue overflow");
        end
    end

endmodule
