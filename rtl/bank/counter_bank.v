// ============================================================================
// counter_bank.v    Counter bank partition
// ============================================================================
module counter_bank #(
    parameter VOQ_COUNT = 1024
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire        enq_valid,
    input  wire [9:0]  enq_voq,
    output wire        enq_ready,
    input  wire        grant_valid,
    input  wire [9:0]  grant_voq,
    input  wire [1:0]  grant_plane,
    input  wire [5:0]  grant_tag,
    output wire        grant_done_valid,
    output wire [9:0]  grant_done_voq,
    output wire [1:0]  grant_done_plane,
    output wire [5:0]  grant_done_tag,
    output wire        grant_done_ok,
    input  wire        req_ready,
    output wire [1:0]  req_valid,
    output wire [9:0]  req0_voq,
    output wire [3:0]  req0_depth,
    output wire [9:0]  req1_voq,
    output wire [3:0]  req1_depth,
    input  wire        sched_enable,
    input  wire [15:0] outstanding_limit,
    input  wire        cnt_rd_valid,
    input  wire [9:0]  cnt_rd_voq,
    output wire        cnt_rd_done,
    output wire [31:0] cnt_rd_queued,
    output wire [31:0] cnt_rd_requested,
    output wire        clear_busy
);

    // Entries per memory bank: the destinations in use
    localparam ENTRY_COUNT = VOQ_COUNT / 8;

    // Scan chains are stitched after synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    wire scan_unused = scan_enable | (|scan_in);
    /* verilator lint_on UNUSEDSIGNAL */

    assign scan_out = 4'b0000;

    // ---------------------------------------------------------------------------
    // Input registers
    // ---------------------------------------------------------------------------
    reg        enq_valid_q;
    reg [9:0]  enq_voq_q;
    reg        grant_valid_q;
    reg [9:0]  grant_voq_q;
    reg [1:0]  grant_plane_q;
    reg [5:0]  grant_tag_q;
    reg        req_ready_q;
    reg        sched_enable_q;
    reg [15:0] limit_q;
    reg        cnt_rd_valid_q;
    reg [9:0]  cnt_rd_voq_q;

    wire enqueue_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            enq_valid_q    <= 1'b0;
            enq_voq_q      <= 10'd0;
            grant_valid_q  <= 1'b0;
            grant_voq_q    <= 10'd0;
            grant_plane_q  <= 2'd0;
            grant_tag_q    <= 6'd0;
            req_ready_q    <= 1'b0;
            sched_enable_q <= 1'b0;
            limit_q        <= 16'd0;
            cnt_rd_valid_q <= 1'b0;
            cnt_rd_voq_q   <= 10'd0;
        end else begin
            enq_valid_q    <= enq_valid & enqueue_ready;
            enq_voq_q      <= enq_voq;
            grant_valid_q  <= grant_valid;
            grant_voq_q    <= grant_voq;
            grant_plane_q  <= grant_plane;
            grant_tag_q    <= grant_tag;
            req_ready_q    <= req_ready;
            sched_enable_q <= sched_enable;
            limit_q        <= outstanding_limit;
            cnt_rd_valid_q <= cnt_rd_valid;
            cnt_rd_voq_q   <= cnt_rd_voq;
        end
    end

    // ---------------------------------------------------------------------------
    // Clear sequencer
    // ---------------------------------------------------------------------------
    wire       clearing;
    wire       clear_ending;
    wire [6:0] clear_entry;

    bank_clear_sequencer #(
        .ENTRY_COUNT (ENTRY_COUNT)
    ) u_clear (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear_busy   (clearing),
        .clear_ending (clear_ending),
        .clear_entry  (clear_entry)
    );

    // The port has a flop of its own, so it does not share the clear's
    // fan-out. It is set and cleared on the same edges as the sequencer's flag.
    reg clear_busy_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_busy_q <= 1'b1;
        end else if (clear_ending) begin
            clear_busy_q <= 1'b0;
        end
    end

    assign clear_busy = clear_busy_q;

    // ---------------------------------------------------------------------------
    // Eligibility refresh after a limit change
    // ---------------------------------------------------------------------------
    wire       sweep_start;
    wire [7:0] sweep_active;
    wire [7:0] sweep_waiting;
    wire [6:0] sweep_entry;
    wire [7:0] sweep_issued;

    bank_refresh_sweep #(
        .ENTRY_COUNT (ENTRY_COUNT)
    ) u_sweep (
        .clk        (clk),
        .rst_n      (rst_n),
        .clear_busy (clearing),
        .limit      (limit_q),
        .issued     (sweep_issued),
        .start      (sweep_start),
        .active     (sweep_active),
        .waiting    (sweep_waiting),
        .entry      (sweep_entry)
    );

    // ---------------------------------------------------------------------------
    // Counter read port
    // ---------------------------------------------------------------------------
    wire             read_valid;
    wire             read_waiting;
    wire [9:0]       read_voq;
    wire             read_issued;
    wire [7:0][31:0] written_queued;
    wire [7:0][31:0] written_requested;

    bank_read_port u_read (
        .clk              (clk),
        .rst_n            (rst_n),
        .request_valid    (cnt_rd_valid_q),
        .request_voq      (cnt_rd_voq_q),
        .issued           (read_issued),
        .result_queued    (written_queued),
        .result_requested (written_requested),
        .read_valid       (read_valid),
        .read_waiting     (read_waiting),
        .read_voq         (read_voq),
        .done             (cnt_rd_done),
        .queued           (cnt_rd_queued),
        .requested        (cnt_rd_requested)
    );

    // ---------------------------------------------------------------------------
    // Scheduler
    // ---------------------------------------------------------------------------
    wire            picker_enable   = !clearing & !sweep_start;
    wire            selector_enable = picker_enable & sched_enable_q & req_ready_q;
    wire [7:0]      candidate_valid;
    wire [7:0][6:0] candidate_entry;
    wire [7:0]      pick_taken;
    wire [7:0]      enqueue_yield;
    wire            first_valid;
    wire [2:0]      first_bank;
    wire            second_valid;
    wire [2:0]      second_bank;
    wire            enqueue_head_valid;
    wire [9:0]      enqueue_head_voq;
    wire            enqueue_next_valid;
    wire [9:0]      enqueue_next_voq;

    bank_pick_selector u_selector (
        .clk                (clk),
        .rst_n              (rst_n),
        .enable             (selector_enable),
        .candidate_valid    (candidate_valid),
        .candidate_entry    (candidate_entry),
        .grant_valid        (grant_valid_q & !clearing),
        .grant_voq          (grant_voq_q),
        .enqueue_valid      (enqueue_head_valid),
        .enqueue_voq        (enqueue_head_voq),
        .next_enqueue_valid (enqueue_next_valid),
        .next_enqueue_voq   (enqueue_next_voq),
        .sweep_waiting      (sweep_waiting),
        .sweep_entry        (sweep_entry),
        .read_waiting       (read_waiting),
        .read_voq           (read_voq),
        .taken              (pick_taken),
        .enqueue_yield      (enqueue_yield),
        .first_valid        (first_valid),
        .first_bank         (first_bank),
        .second_valid       (second_valid),
        .second_bank        (second_bank)
    );

    // ---------------------------------------------------------------------------
    // Operation arbiter
    // ---------------------------------------------------------------------------
    wire [7:0]      op_valid;
    wire [7:0][6:0] op_entry;
    wire [7:0]      op_enqueue;
    wire [7:0]      op_grant;
    wire [7:0]      op_pick;

    bank_op_arbiter u_arbiter (
        .clk                (clk),
        .rst_n              (rst_n),
        .clear_busy         (clearing),
        .clear_ending       (clear_ending),
        .enqueue_in_valid   (enq_valid_q),
        .enqueue_in_voq     (enq_voq_q),
        .enqueue_ready      (enqueue_ready),
        .enqueue_head_valid (enqueue_head_valid),
        .enqueue_head_voq   (enqueue_head_voq),
        .enqueue_next_valid (enqueue_next_valid),
        .enqueue_next_voq   (enqueue_next_voq),
        .grant_valid        (grant_valid_q),
        .grant_voq          (grant_voq_q),
        .pick_taken         (pick_taken),
        .pick_entry         (candidate_entry),
        .enqueue_yield      (enqueue_yield),
        .sweep_active       (sweep_active),
        .sweep_entry        (sweep_entry),
        .sweep_issued       (sweep_issued),
        .read_valid         (read_valid),
        .read_waiting       (read_waiting),
        .read_voq           (read_voq),
        .read_issued        (read_issued),
        .op_valid           (op_valid),
        .op_entry           (op_entry),
        .op_enqueue         (op_enqueue),
        .op_grant           (op_grant),
        .op_pick            (op_pick)
    );

    assign enq_ready = enqueue_ready;

    // ---------------------------------------------------------------------------
    // Memory bank slices: RMW pipeline, headroom, picker
    // ---------------------------------------------------------------------------
    wire [7:0]       memory_read_enable;
    wire [7:0][6:0]  memory_read_entry;
    wire [7:0][63:0] memory_read_data;
    wire [7:0]       memory_write_enable;
    wire [7:0][6:0]  memory_write_entry;
    wire [7:0][63:0] memory_write_data;
    wire [7:0]       result_grant_ok;
    wire [7:0][3:0]  result_depth;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : slice
            wire                   result_valid;
            wire [6:0]             result_entry;
            wire [2:0]             result_headroom;
            wire [2:0]             update_adjusted;
            wire [ENTRY_COUNT-1:0] eligible;
            wire                   pick_again;

            bank_rmw_pipeline u_rmw (
                .clk                 (clk),
                .rst_n               (rst_n),
                .limit               (limit_q),
                .clear_busy          (clearing),
                .clear_entry         (clear_entry),
                .op_valid            (op_valid[bank]),
                .op_entry            (op_entry[bank]),
                .op_enqueue          (op_enqueue[bank]),
                .op_grant            (op_grant[bank]),
                .op_pick             (op_pick[bank]),
                .memory_read_enable  (memory_read_enable[bank]),
                .memory_read_entry   (memory_read_entry[bank]),
                .memory_read_data    (memory_read_data[bank]),
                .memory_write_enable (memory_write_enable[bank]),
                .memory_write_entry  (memory_write_entry[bank]),
                .memory_write_data   (memory_write_data[bank]),
                .result_valid        (result_valid),
                .result_entry        (result_entry),
                .result_grant_ok     (result_grant_ok[bank]),
                .result_depth        (result_depth[bank]),
                .result_headroom     (result_headroom),
                .written_queued      (written_queued[bank]),
                .written_requested   (written_requested[bank])
            );

            bank_eligibility #(
                .ENTRY_COUNT (ENTRY_COUNT)
            ) u_eligibility (
                .clk             (clk),
                .rst_n           (rst_n),
                .drop_all        (sweep_start),
                .update_valid    (result_valid),
                .update_entry    (result_entry),
                .update_value    (result_headroom),
                .pick_taken      (pick_taken[bank]),
                .pick_entry      (candidate_entry[bank]),
                .pick_again      (pick_again),
                .update_adjusted (update_adjusted),
                .eligible        (eligible)
            );

            bank_picker #(
                .ENTRY_COUNT (ENTRY_COUNT)
            ) u_picker (
                .clk             (clk),
                .rst_n           (rst_n),
                .enable          (picker_enable),
                .eligible        (eligible),
                .update_valid    (result_valid),
                .update_entry    (result_entry),
                .update_adjusted (update_adjusted),
                .taken           (pick_taken[bank]),
                .candidate_valid (candidate_valid[bank]),
                .candidate_entry (candidate_entry[bank]),
                .pick_again      (pick_again)
            );
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Counter memories
    // ---------------------------------------------------------------------------
    regfile_128x64 u_bank0 (
        .clk   (clk),
        .ren   (memory_read_enable[0]),
        .raddr (memory_read_entry[0]),
        .rdata (memory_read_data[0]),
        .wen   (memory_write_enable[0]),
        .waddr (memory_write_entry[0]),
        .wdata (memory_write_data[0])
    );

    regfile_128x64 u_bank1 (
        .clk   (clk),
        .ren   (memory_read_enable[1]),
        .raddr (memory_read_entry[1]),
        .rdata (memory_read_data[1]),
        .wen   (memory_write_enable[1]),
        .waddr (memory_write_entry[1]),
        .wdata (memory_write_data[1])
    );

    regfile_128x64 u_bank2 (
        .clk   (clk),
        .ren   (memory_read_enable[2]),
        .raddr (memory_read_entry[2]),
        .rdata (memory_read_data[2]),
        .wen   (memory_write_enable[2]),
        .waddr (memory_write_entry[2]),
        .wdata (memory_write_data[2])
    );

    regfile_128x64 u_bank3 (
        .clk   (clk),
        .ren   (memory_read_enable[3]),
        .raddr (memory_read_entry[3]),
        .rdata (memory_read_data[3]),
        .wen   (memory_write_enable[3]),
        .waddr (memory_write_entry[3]),
        .wdata (memory_write_data[3])
    );

    regfile_128x64 u_bank4 (
        .clk   (clk),
        .ren   (memory_read_enable[4]),
        .raddr (memory_read_entry[4]),
        .rdata (memory_read_data[4]),
        .wen   (memory_write_enable[4]),
        .waddr (memory_write_entry[4]),
        .wdata (memory_write_data[4])
    );

    regfile_128x64 u_bank5 (
        .clk   (clk),
        .ren   (memory_read_enable[5]),
        .raddr (memory_read_entry[5]),
        .rdata (memory_read_data[5]),
        .wen   (memory_write_enable[5]),
        .waddr (memory_write_entry[5]),
        .wdata (memory_write_data[5])
    );

    regfile_128x64 u_bank6 (
        .clk   (clk),
        .ren   (memory_read_enable[6]),
        .raddr (memory_read_entry[6]),
        .rdata (memory_read_data[6]),
        .wen   (memory_write_enable[6]),
        .waddr (memory_write_entry[6]),
        .wdata (memory_write_data[6])
    );

    regfile_128x64 u_bank7 (
        .clk   (clk),
        .ren   (memory_read_enable[7]),
        .raddr (memory_read_entry[7]),
        .rdata (memory_read_data[7]),
        .wen   (memory_write_enable[7]),
        .waddr (memory_write_entry[7]),
        .wdata (memory_write_data[7])
    );

    // ---------------------------------------------------------------------------
    // Grant results
    // ---------------------------------------------------------------------------
    // Every grant takes the same three stages, so results leave in grant order.
    // A grant that arrives during the clear touches no count and reports not ok.
    reg       grant_data_valid_q;
    reg       grant_data_void_q;
    reg [9:0] grant_data_voq_q;
    reg [1:0] grant_data_plane_q;
    reg [5:0] grant_data_tag_q;
    reg       grant_modify_valid_q;
    reg       grant_modify_void_q;
    reg [9:0] grant_modify_voq_q;
    reg [1:0] grant_modify_plane_q;
    reg [5:0] grant_modify_tag_q;
    reg       grant_done_valid_q;
    reg [9:0] grant_done_voq_q;
    reg [1:0] grant_done_plane_q;
    reg [5:0] grant_done_tag_q;
    reg       grant_done_ok_q;

    wire [2:0] grant_modify_bank = grant_modify_voq_q[5:3] ^ grant_modify_voq_q[2:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_data_valid_q   <= 1'b0;
            grant_data_void_q    <= 1'b0;
            grant_data_voq_q     <= 10'd0;
            grant_data_plane_q   <= 2'd0;
            grant_data_tag_q     <= 6'd0;
            grant_modify_valid_q <= 1'b0;
            grant_modify_void_q  <= 1'b0;
            grant_modify_voq_q   <= 10'd0;
            grant_modify_plane_q <= 2'd0;
            grant_modify_tag_q   <= 6'd0;
        end else begin
            grant_data_valid_q   <= grant_valid_q;
            grant_data_void_q    <= clearing;
            grant_data_voq_q     <= grant_voq_q;
            grant_data_plane_q   <= grant_plane_q;
            grant_data_tag_q     <= grant_tag_q;
            grant_modify_valid_q <= grant_data_valid_q;
            grant_modify_void_q  <= grant_data_void_q;
            grant_modify_voq_q   <= grant_data_voq_q;
            grant_modify_plane_q <= grant_data_plane_q;
            grant_modify_tag_q   <= grant_data_tag_q;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_done_valid_q <= 1'b0;
            grant_done_voq_q   <= 10'd0;
            grant_done_plane_q <= 2'd0;
            grant_done_tag_q   <= 6'd0;
            grant_done_ok_q    <= 1'b0;
        end else begin
            grant_done_valid_q <= grant_modify_valid_q;
            if (grant_modify_valid_q) begin
                grant_done_voq_q   <= grant_modify_voq_q;
                grant_done_plane_q <= grant_modify_plane_q;
                grant_done_tag_q   <= grant_modify_tag_q;
                grant_done_ok_q    <= !grant_modify_void_q & result_grant_ok[grant_modify_bank];
            end
        end
    end

    assign grant_done_valid = grant_done_valid_q;
    assign grant_done_voq   = grant_done_voq_q;
    assign grant_done_plane = grant_done_plane_q;
    assign grant_done_tag   = grant_done_tag_q;
    assign grant_done_ok    = grant_done_ok_q;

    // ---------------------------------------------------------------------------
    // Request outputs
    // ---------------------------------------------------------------------------
    reg       first_data_valid_q;
    reg [2:0] first_data_bank_q;
    reg [6:0] first_data_entry_q;
    reg       second_data_valid_q;
    reg [2:0] second_data_bank_q;
    reg [6:0] second_data_entry_q;
    reg       first_modify_valid_q;
    reg [2:0] first_modify_bank_q;
    reg [6:0] first_modify_entry_q;
    reg       second_modify_valid_q;
    reg [2:0] second_modify_bank_q;
    reg [6:0] second_modify_entry_q;
    reg [1:0] req_valid_q;
    reg [9:0] req0_voq_q;
    reg [3:0] req0_depth_q;
    reg [9:0] req1_voq_q;
    reg [3:0] req1_depth_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            first_data_valid_q    <= 1'b0;
            first_data_bank_q     <= 3'd0;
            first_data_entry_q    <= 7'd0;
            second_data_valid_q   <= 1'b0;
            second_data_bank_q    <= 3'd0;
            second_data_entry_q   <= 7'd0;
            first_modify_valid_q  <= 1'b0;
            first_modify_bank_q   <= 3'd0;
            first_modify_entry_q  <= 7'd0;
            second_modify_valid_q <= 1'b0;
            second_modify_bank_q  <= 3'd0;
            second_modify_entry_q <= 7'd0;
        end else begin
            first_data_valid_q    <= first_valid;
            first_data_bank_q     <= first_bank;
            first_data_entry_q    <= candidate_entry[first_bank];
            second_data_valid_q   <= second_valid;
            second_data_bank_q    <= second_bank;
            second_data_entry_q   <= candidate_entry[second_bank];
            first_modify_valid_q  <= first_data_valid_q;
            first_modify_bank_q   <= first_data_bank_q;
            first_modify_entry_q  <= first_data_entry_q;
            second_modify_valid_q <= second_data_valid_q;
            second_modify_bank_q  <= second_data_bank_q;
            second_modify_entry_q <= second_data_entry_q;
        end
    end

    // VOQ = {destination, class}, with class = bank XOR destination[2:0]
    wire [9:0] first_voq  = {first_modify_entry_q, first_modify_entry_q[2:0] ^ first_modify_bank_q};
    wire [9:0] second_voq = {second_modify_entry_q, second_modify_entry_q[2:0] ^ second_modify_bank_q};

    always @(posedge clk) begin
        if (!rst_n) begin
            req_valid_q  <= 2'b00;
            req0_voq_q   <= 10'd0;
            req0_depth_q <= 4'd0;
            req1_voq_q   <= 10'd0;
            req1_depth_q <= 4'd0;
        end else begin
            req_valid_q <= {second_modify_valid_q, first_modify_valid_q};
            if (first_modify_valid_q) begin
                req0_voq_q   <= first_voq;
                req0_depth_q <= result_depth[first_modify_bank_q];
            end
            if (second_modify_valid_q) begin
                req1_voq_q   <= second_voq;
                req1_depth_q <= result_depth[second_modify_bank_q];
            end
        end
    end

    assign req_valid  = req_valid_q;
    assign req0_voq   = req0_voq_q;
    assign req0_depth = req0_depth_q;
    assign req1_voq   = req1_voq_q;
    assign req1_depth = req1_depth_q;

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
    // VOQ ids at or above VOQ_COUNT are dropped in the top.
    always @(posedge clk) begin
        if (checks_armed && rst_n) begin
            assert (!enq_valid_q || {1'b0, enq_voq_q} < 11'(VOQ_COUNT));
            assert (!grant_valid_q || {1'b0, grant_voq_q} < 11'(VOQ_COUNT));
            assert (!cnt_rd_valid_q || {1'b0, cnt_rd_voq_q} < 11'(VOQ_COUNT));
            assert (clear_busy_q == clearing);
        end
    end

endmodule
