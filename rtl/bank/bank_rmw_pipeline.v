// ============================================================================
// bank_rmw_pipeline.v    Read-modify-write pipeline of one memory bank
// ============================================================================
module bank_rmw_pipeline (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] limit,
    input  wire        clear_busy,
    input  wire [6:0]  clear_entry,
    input  wire        op_valid,
    input  wire [6:0]  op_entry,
    input  wire        op_enqueue,
    input  wire        op_grant,
    input  wire        op_pick,
    output wire        memory_read_enable,
    output wire [6:0]  memory_read_entry,
    input  wire [63:0] memory_read_data,
    output wire        memory_write_enable,
    output wire [6:0]  memory_write_entry,
    output wire [63:0] memory_write_data,
    output wire        result_valid,
    output wire [6:0]  result_entry,
    output wire        result_grant_ok,
    output wire [3:0]  result_depth,
    output wire [2:0]  result_headroom,
    output wire [31:0] written_queued,
    output wire [31:0] written_requested
);

    // ---------------------------------------------------------------------------
    // Issue stage
    // ---------------------------------------------------------------------------
    assign memory_read_enable = op_valid;
    assign memory_read_entry  = op_entry;

    // ---------------------------------------------------------------------------
    // Read data stage
    // ---------------------------------------------------------------------------
    reg       data_valid_q;
    reg [6:0] data_entry_q;
    reg       data_enqueue_q;
    reg       data_grant_q;
    reg       data_pick_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid_q   <= 1'b0;
            data_entry_q   <= 7'd0;
            data_enqueue_q <= 1'b0;
            data_grant_q   <= 1'b0;
            data_pick_q    <= 1'b0;
        end else begin
            data_valid_q   <= op_valid;
            data_entry_q   <= op_entry;
            data_enqueue_q <= op_enqueue;
            data_grant_q   <= op_grant;
            data_pick_q    <= op_pick;
        end
    end

    // Write and last-write registers, declared here for the merge
    reg        write_valid_q;
    reg [6:0]  write_entry_q;
    reg [31:0] write_queued_q;
    reg [31:0] write_requested_q;
    reg [1:0]  write_queued_step_q;
    reg [1:0]  write_requested_step_q;
    reg        last_valid_q;
    reg [6:0]  last_entry_q;
    reg [31:0] last_queued_q;
    reg [31:0] last_requested_q;

    // The read was issued one cycle ago. It misses the write now in the write
    // stage and the one made in the cycle of the read, since the register file
    // returns old data then, so both are merged over the read data.
    wire from_write = write_valid_q & (write_entry_q == data_entry_q);
    wire from_last  = last_valid_q & (last_entry_q == data_entry_q);

    wire [31:0] data_queued    = from_write ? write_queued_q    : from_last ? last_queued_q    : memory_read_data[31:0];
    wire [31:0] data_requested = from_write ? write_requested_q : from_last ? last_requested_q : memory_read_data[63:32];

    // Queued minus requested, clamped to 0 to 32
    wire [32:0] difference = {1'b0, data_queued} - {1'b0, data_requested};
    wire        difference_negative = difference[32];
    wire        difference_large = |difference[31:5];
    wire [5:0]  difference_clamped = difference_negative ? 6'd0 : difference_large ? 6'd32 : {1'b0, difference[4:0]};

    // Limit minus requested, clamped to -8 to 7
    wire [16:0] room = {1'b0, limit} - {1'b0, data_requested[15:0]};
    wire        requested_high = |data_requested[31:16];
    wire        room_low = room[16] & ~&room[15:3];
    wire        room_high = ~room[16] & |room[15:3];
    wire [3:0]  room_clamped = (requested_high | room_low) ? 4'b1000 : room_high ? 4'b0111 : room[3:0];

    // ---------------------------------------------------------------------------
    // Modify stage registers
    // ---------------------------------------------------------------------------
    reg        modify_valid_q;
    reg [6:0]  modify_entry_q;
    reg        modify_enqueue_q;
    reg        modify_grant_q;
    reg        modify_pick_q;
    reg        modify_forward_q;
    reg [31:0] modify_queued_q;
    reg [31:0] modify_requested_q;
    reg        modify_queued_zero_q;
    reg        modify_queued_one_q;
    reg        modify_requested_zero_q;
    reg        modify_requested_one_q;
    reg [5:0]  modify_difference_q;
    reg [2:0]  modify_difference_step_q;
    reg [3:0]  modify_room_q;

    wire data_behind = data_valid_q & (data_entry_q == modify_entry_q);

    // Queued minus requested moves by enqueue minus pick, whatever the grant
    // does, so its step for both RMWs is known here.
    wire [1:0] ahead_difference_step = (modify_valid_q & data_behind) ? {modify_pick_q & !modify_enqueue_q, modify_pick_q ^ modify_enqueue_q} : 2'b00;
    wire [1:0] own_difference_step   = {data_pick_q & !data_enqueue_q, data_pick_q ^ data_enqueue_q};
    wire [2:0] difference_step       = {ahead_difference_step[1], ahead_difference_step} + {own_difference_step[1], own_difference_step};

    always @(posedge clk) begin
        if (!rst_n) begin
            modify_valid_q           <= 1'b0;
            modify_entry_q           <= 7'd0;
            modify_enqueue_q         <= 1'b0;
            modify_grant_q           <= 1'b0;
            modify_pick_q            <= 1'b0;
            modify_forward_q         <= 1'b0;
            modify_queued_q          <= 32'd0;
            modify_requested_q       <= 32'd0;
            modify_queued_zero_q     <= 1'b0;
            modify_queued_one_q      <= 1'b0;
            modify_requested_zero_q  <= 1'b0;
            modify_requested_one_q   <= 1'b0;
            modify_difference_q      <= 6'd0;
            modify_difference_step_q <= 3'd0;
            modify_room_q            <= 4'd0;
        end else begin
            modify_valid_q           <= data_valid_q;
            modify_entry_q           <= data_entry_q;
            modify_enqueue_q         <= data_enqueue_q;
            modify_grant_q           <= data_grant_q;
            modify_pick_q            <= data_pick_q;
            modify_forward_q         <= modify_valid_q & data_behind;
            modify_queued_q          <= data_queued;
            modify_requested_q       <= data_requested;
            modify_queued_zero_q     <= (data_queued == 32'd0);
            modify_queued_one_q      <= (data_queued == 32'd1);
            modify_requested_zero_q  <= (data_requested == 32'd0);
            modify_requested_one_q   <= (data_requested == 32'd1);
            modify_difference_q      <= difference_clamped;
            modify_difference_step_q <= difference_step;
            modify_room_q            <= room_clamped;
        end
    end

    // ---------------------------------------------------------------------------
    // Modify stage
    // ---------------------------------------------------------------------------
    // Steps are two-bit two's complement: +1, 0 or -1. The RMW one cycle ahead
    // on the same VOQ is forwarded as its own step, which is all that the
    // merged read data lacks.
    wire [1:0] ahead_queued_step    = modify_forward_q ? write_queued_step_q    : 2'b00;
    wire [1:0] ahead_requested_step = modify_forward_q ? write_requested_step_q : 2'b00;

    wire queued_was_zero    = (ahead_queued_step == 2'b00) ? modify_queued_zero_q
                            : (ahead_queued_step == 2'b11) ? modify_queued_one_q
                            : 1'b0;
    wire requested_was_zero = (ahead_requested_step == 2'b00) ? modify_requested_zero_q
                            : (ahead_requested_step == 2'b11) ? modify_requested_one_q
                            : 1'b0;

    // A grant on requested = 0 changes no count.
    wire grant_ok = modify_grant_q & !requested_was_zero;
    wire queued_down = grant_ok & (modify_enqueue_q | !queued_was_zero);

    wire [1:0] queued_step    = {queued_down & !modify_enqueue_q, queued_down ^ modify_enqueue_q};
    wire [1:0] requested_step = {grant_ok & !modify_pick_q, grant_ok ^ modify_pick_q};

    wire signed [2:0] queued_total    = $signed({ahead_queued_step[1], ahead_queued_step}) + $signed({queued_step[1], queued_step});
    wire signed [2:0] requested_total = $signed({ahead_requested_step[1], ahead_requested_step}) + $signed({requested_step[1], requested_step});

    wire [31:0] queued_new    = modify_queued_q + {{29{queued_total[2]}}, queued_total};
    wire [31:0] requested_new = modify_requested_q + {{29{requested_total[2]}}, requested_total};

    // Depth and headroom come from the clamped windows, wide enough for the
    // two steps. The limit side is worked out for both grant results.
    wire signed [6:0] difference_total = $signed({1'b0, modify_difference_q}) + $signed({{4{modify_difference_step_q[2]}}, modify_difference_step_q});
    wire signed [5:0] room_base        = $signed({{2{modify_room_q[3]}}, modify_room_q}) - $signed({{4{ahead_requested_step[1]}}, ahead_requested_step}) - $signed({5'd0, modify_pick_q});
    wire signed [5:0] room_granted     = room_base + 6'sd1;

    wire       difference_empty = difference_total <= 7'sd0;
    wire [3:0] depth            = difference_empty ? 4'd0 : (difference_total >= 7'sd15) ? 4'd15 : difference_total[3:0];
    wire [2:0] queue_headroom   = difference_empty ? 3'd0 : (difference_total >= 7'sd4) ? 3'd4 : difference_total[2:0];
    wire [2:0] limit_kept       = (room_base <= 6'sd0) ? 3'd0 : (room_base >= 6'sd4) ? 3'd4 : room_base[2:0];
    wire [2:0] limit_granted    = (room_granted <= 6'sd0) ? 3'd0 : (room_granted >= 6'sd4) ? 3'd4 : room_granted[2:0];
    wire [2:0] limit_headroom   = grant_ok ? limit_granted : limit_kept;
    wire [2:0] headroom         = (queue_headroom < limit_headroom) ? queue_headroom : limit_headroom;

    // The pick now in the read data stage is not yet in these counts.
    wire       pick_behind = data_behind & data_pick_q;
    wire [2:0] headroom_left = (pick_behind && headroom != 3'd0) ? (headroom - 3'd1) : headroom;

    assign result_valid     = modify_valid_q;
    assign result_entry     = modify_entry_q;
    assign result_grant_ok  = grant_ok;
    assign result_depth     = depth;
    assign result_headroom  = headroom_left;

    // ---------------------------------------------------------------------------
    // Write stage and last write
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid_q          <= 1'b0;
            write_entry_q          <= 7'd0;
            write_queued_q         <= 32'd0;
            write_requested_q      <= 32'd0;
            write_queued_step_q    <= 2'b00;
            write_requested_step_q <= 2'b00;
            last_valid_q           <= 1'b0;
            last_entry_q           <= 7'd0;
            last_queued_q          <= 32'd0;
            last_requested_q       <= 32'd0;
        end else begin
            write_valid_q          <= modify_valid_q;
            write_entry_q          <= modify_entry_q;
            write_queued_q         <= queued_new;
            write_requested_q      <= requested_new;
            write_queued_step_q    <= queued_step;
            write_requested_step_q <= requested_step;
            last_valid_q           <= write_valid_q;
            last_entry_q           <= write_entry_q;
            last_queued_q          <= write_queued_q;
            last_requested_q       <= write_requested_q;
        end
    end

    assign written_queued    = write_queued_q;
    assign written_requested = write_requested_q;

    assign memory_write_enable = clear_busy | write_valid_q;
    assign memory_write_entry  = clear_busy ? clear_entry : write_entry_q;
    assign memory_write_data   = clear_busy ? 64'd0 : {write_requested_q, write_queued_q};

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
    // Nothing enters the pipeline while the clear owns the write port.
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (!(clear_busy && (op_valid || write_valid_q)));
            assert (!(modify_valid_q && grant_ok && queued_was_zero));
        end
    end

endmodule
