// ============================================================================
// ahb_registers.v    AHB-Lite slave and register file
// ============================================================================
module ahb_registers #(
    parameter VOQ_COUNT = 1024
) (
    input         clk,
    input         rst_n,
    input         por_n,

    // AHB-Lite
    input         ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    // Byte offset and the NONSEQ and SEQ distinction are not needed
    input  [11:0] ahb_haddr,
    input  [1:0]  ahb_htrans,
    /* verilator lint_on UNUSEDSIGNAL */
    input         ahb_hwrite,
    input  [31:0] ahb_hwdata,
    input         ahb_hready,
    output [31:0] ahb_hrdata,
    output        ahb_ready,
    input         port_open,

    // Control and status
    output        sched_enable,
    output [15:0] outstanding_limit,
    output [3:0]  plane_enable,
    input         clear_busy,
    input         epoch,

    // PLL registers
    output        pll_ctrl_write,
    output        pll_div_write,
    output [31:0] write_data,
    input         pll_select_request,
    input  [4:0]  pll_ref_div,
    input  [7:0]  pll_fb_div,
    input         pll_status_lock,
    input         pll_status_on_pll,
    input         pll_status_busy,

    // Counter read port of the bank
    output        cnt_rd_valid,
    output [9:0]  cnt_rd_voq,
    input         cnt_rd_done,
    input  [31:0] cnt_rd_queued,
    input  [31:0] cnt_rd_requested,

    // Events
    input         grant_error,
    input         enq_drop,
    input  [3:0]  ev_sent,
    input  [3:0]  ev_late,
    input  [3:0]  ev_discard
);

    localparam [31:0] ID_VALUE    = 32'h1F1A_0001;
    localparam [15:0] LIMIT_RESET = 16'd64;

    // Word addresses
    localparam [9:0] ADDR_ID            = 10'h000;
    localparam [9:0] ADDR_CTRL          = 10'h001;
    localparam [9:0] ADDR_LIMIT         = 10'h002;
    localparam [9:0] ADDR_STATUS        = 10'h003;
    localparam [9:0] ADDR_PLL_CTRL      = 10'h004;
    localparam [9:0] ADDR_PLL_DIV       = 10'h005;
    localparam [9:0] ADDR_PLL_STATUS    = 10'h006;
    localparam [9:0] ADDR_PLANE_EN      = 10'h007;
    localparam [9:0] ADDR_CNT_SEL       = 10'h008;
    localparam [9:0] ADDR_CNT_STATUS    = 10'h009;
    localparam [9:0] ADDR_CNT_QUEUED    = 10'h00A;
    localparam [9:0] ADDR_CNT_REQUESTED = 10'h00B;
    localparam [9:0] ADDR_GRANT_ERRORS  = 10'h00C;
    localparam [9:0] ADDR_ENQ_DROPS     = 10'h00D;
    localparam [9:0] ADDR_SLICE_BASE    = 10'h010;

    // ---------------------------------------------------------------------------
    // Address and data phase
    // ---------------------------------------------------------------------------
    wire selected;
    wire read_low_page;
    wire write_done;

    reg        data_phase_q;
    reg        write_q;
    reg [9:0]  address_q;
    reg [31:0] read_select_q;

    assign selected      = ahb_hsel & ahb_htrans[1];
    assign read_low_page = selected & ~ahb_hwrite & (ahb_haddr[11:7] == 5'd0);

    // Only the power-on reset clears the address phase. An address phase
    // taken on a shared bus while rst_n holds this slave then completes once
    // ahb_hreadyout opens, instead of ending OKAY with nothing written.
    // Reads are decoded one-hot here, so the read mux is an AND-OR only.
    always @(posedge clk) begin
        if (!por_n) begin
            data_phase_q  <= 1'b0;
            write_q       <= 1'b0;
            address_q     <= 10'd0;
            read_select_q <= 32'd0;
        end else if (ahb_hready) begin
            data_phase_q  <= selected;
            write_q       <= selected & ahb_hwrite;
            address_q     <= ahb_haddr[11:2];
            read_select_q <= read_low_page ? (32'd1 << ahb_haddr[6:2]) : 32'd0;
        end
    end

    // A write is strobed whenever the port group is open, without waiting on
    // ahb_hready, to keep the input off the wide write enables. A write that
    // the rst_n cut holds at the master is then undone by the core reset at
    // that edge or the next, and strobed again when the port opens. The PLL
    // registers keep their value over rst_n, so their strobes wait for
    // ahb_hready, which the bus returns from ahb_hreadyout.
    assign write_done = write_q & port_open;

    // Write strobes, in the data phase
    wire write_ctrl;
    wire write_limit;
    wire write_status;
    wire write_plane_en;
    wire write_cnt_sel;
    wire write_grant_errors;
    wire write_enq_drops;

    assign write_ctrl         = write_done & (address_q == ADDR_CTRL);
    assign write_limit        = write_done & (address_q == ADDR_LIMIT);
    assign write_status       = write_done & (address_q == ADDR_STATUS);
    assign write_plane_en     = write_done & (address_q == ADDR_PLANE_EN);
    assign write_cnt_sel      = write_done & (address_q == ADDR_CNT_SEL);
    assign write_grant_errors = write_done & (address_q == ADDR_GRANT_ERRORS);
    assign write_enq_drops    = write_done & (address_q == ADDR_ENQ_DROPS);
    assign pll_ctrl_write     = write_done & ahb_hready & (address_q == ADDR_PLL_CTRL);
    assign pll_div_write      = write_done & ahb_hready & (address_q == ADDR_PLL_DIV);
    assign write_data         = ahb_hwdata;

    // ---------------------------------------------------------------------------
    // Control registers
    // ---------------------------------------------------------------------------
    reg        request_enable_q;
    reg [15:0] limit_q;
    reg        limit_refused_q;
    reg        clear_busy_q;

    // The limit is static while the scheduler runs, so a write then is refused
    always @(posedge clk) begin
        if (!rst_n) begin
            request_enable_q <= 1'b0;
            limit_q          <= LIMIT_RESET;
            limit_refused_q  <= 1'b0;
            clear_busy_q     <= 1'b1;
        end else begin
            // Taken here so that no read path starts in the bank
            clear_busy_q <= clear_busy;
            if (write_ctrl) begin
                request_enable_q <= ahb_hwdata[0];
            end
            if (write_limit && request_enable_q) begin
                limit_refused_q <= 1'b1;
            end else if (write_status && ahb_hwdata[1]) begin
                limit_refused_q <= 1'b0;
            end
            if (write_limit && !request_enable_q) begin
                limit_q <= ahb_hwdata[15:0];
            end
        end
    end

    assign sched_enable      = request_enable_q;
    assign outstanding_limit = limit_q;

    // ---------------------------------------------------------------------------
    // Plane enables
    // ---------------------------------------------------------------------------
    // Bit n enables slice n's plane in the request router. It takes effect at
    // the edge that ends the write's data phase, like every other register.
    reg [3:0] plane_enable_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            plane_enable_q <= 4'hF;
        end else if (write_plane_en) begin
            plane_enable_q <= ahb_hwdata[3:0];
        end
    end

    assign plane_enable = plane_enable_q;

    // ---------------------------------------------------------------------------
    // Counter read
    // ---------------------------------------------------------------------------
    wire select_in_range;
    wire issue;
    wire result_kept;

    generate
        if (VOQ_COUNT < 1024) begin : g_select_check
            assign select_in_range = ahb_hwdata[9:0] < VOQ_COUNT;
        end else begin : g_select_full
            assign select_in_range = 1'b1;
        end
    endgenerate

    reg [9:0]  select_q;
    reg        pending_q;
    reg        outstanding_q;
    reg        done_q;
    reg [31:0] queued_q;
    reg [31:0] requested_q;
    reg        read_valid_q;
    reg [9:0]  read_voq_q;

    // One read is outstanding at a time. A result that a newer CNT_SEL write
    // has overtaken is dropped, and the newer read is issued after it.
    assign issue       = pending_q & ~outstanding_q;
    assign result_kept = cnt_rd_done & outstanding_q & ~pending_q & ~write_cnt_sel;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_q      <= 10'd0;
            pending_q     <= 1'b0;
            outstanding_q <= 1'b0;
            done_q        <= 1'b0;
            queued_q      <= 32'd0;
            requested_q   <= 32'd0;
            read_valid_q  <= 1'b0;
            read_voq_q    <= 10'd0;
        end else begin
            read_valid_q  <= issue;
            outstanding_q <= issue | (outstanding_q & ~cnt_rd_done);
            if (issue) begin
                read_voq_q <= select_q;
            end

            if (write_cnt_sel) begin
                select_q  <= ahb_hwdata[9:0];
                pending_q <= select_in_range;
            end else if (issue) begin
                pending_q <= 1'b0;
            end

            // A VOQ beyond the bank reads as zero at once
            if (write_cnt_sel) begin
                done_q <= ~select_in_range;
            end else if (result_kept) begin
                done_q <= 1'b1;
            end

            if (write_cnt_sel && !select_in_range) begin
                queued_q    <= 32'd0;
                requested_q <= 32'd0;
            end else if (result_kept) begin
                queued_q    <= cnt_rd_queued;
                requested_q <= cnt_rd_requested;
            end
        end
    end

    assign cnt_rd_valid = read_valid_q;
    assign cnt_rd_voq   = read_voq_q;

    // ---------------------------------------------------------------------------
    // Event counters
    // ---------------------------------------------------------------------------
    wire [31:0] grant_errors;
    wire [31:0] enq_drops;
    wire [31:0] cells_sent [0:3];
    wire [31:0] late_cells [0:3];
    wire [31:0] discards   [0:3];

    event_counter u_grant_errors (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (write_grant_errors),
        .increment (grant_error),
        .count     (grant_errors)
    );

    event_counter u_enq_drops (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (write_enq_drops),
        .increment (enq_drop),
        .count     (enq_drops)
    );

    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_counters
            localparam [9:0] BASE = ADDR_SLICE_BASE + 10'd4 * slice;

            event_counter u_cells_sent (
                .clk       (clk),
                .rst_n     (rst_n),
                .clear     (write_done & (address_q == BASE)),
                .increment (ev_sent[slice]),
                .count     (cells_sent[slice])
            );

            event_counter u_late_cells (
                .clk       (clk),
                .rst_n     (rst_n),
                .clear     (write_done & (address_q == BASE + 10'd1)),
                .increment (ev_late[slice]),
                .count     (late_cells[slice])
            );

            event_counter u_discards (
                .clk       (clk),
                .rst_n     (rst_n),
                .clear     (write_done & (address_q == BASE + 10'd2)),
                .increment (ev_discard[slice]),
                .count     (discards[slice])
            );
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Read data
    // ---------------------------------------------------------------------------
    wire [31:0] register_word [0:31];

    assign register_word[ADDR_ID[4:0]]              = ID_VALUE;
    assign register_word[ADDR_CTRL[4:0]]            = {31'd0, request_enable_q};
    assign register_word[ADDR_LIMIT[4:0]]           = {16'd0, limit_q};
    assign register_word[ADDR_STATUS[4:0]]          = {29'd0, epoch, limit_refused_q, clear_busy_q};
    assign register_word[ADDR_PLL_CTRL[4:0]]        = {31'd0, pll_select_request};
    assign register_word[ADDR_PLL_DIV[4:0]]         = {16'd0, pll_fb_div, 3'd0, pll_ref_div};
    assign register_word[ADDR_PLL_STATUS[4:0]]      = {29'd0, pll_status_busy, pll_status_on_pll, pll_status_lock};
    assign register_word[ADDR_PLANE_EN[4:0]]        = {28'd0, plane_enable_q};
    assign register_word[ADDR_CNT_SEL[4:0]]         = {22'd0, select_q};
    assign register_word[ADDR_CNT_STATUS[4:0]]      = {31'd0, done_q};
    assign register_word[ADDR_CNT_QUEUED[4:0]]      = queued_q;
    assign register_word[ADDR_CNT_REQUESTED[4:0]]   = requested_q;
    assign register_word[ADDR_GRANT_ERRORS[4:0]]    = grant_errors;
    assign register_word[ADDR_ENQ_DROPS[4:0]]       = enq_drops;
    assign register_word[14]                        = 32'd0;
    assign register_word[15]                        = 32'd0;

    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice_words
            assign register_word[ADDR_SLICE_BASE[4:0] + 4 * slice]     = cells_sent[slice];
            assign register_word[ADDR_SLICE_BASE[4:0] + 4 * slice + 1] = late_cells[slice];
            assign register_word[ADDR_SLICE_BASE[4:0] + 4 * slice + 2] = discards[slice];
            assign register_word[ADDR_SLICE_BASE[4:0] + 4 * slice + 3] = 32'd0;
        end
    endgenerate

    reg [31:0] read_data;
    reg [31:0] read_data_q;
    reg        read_ready_q;
    integer    word;
    wire       read_capture;

    // Unmapped addresses select nothing and read as zero
    always @(*) begin
        read_data = 32'd0;
        for (word = 0; word < 32; word = word + 1) begin
            read_data = read_data | ({32{read_select_q[word]}} & register_word[word]);
        end
    end

    // A read takes one wait state so that ahb_hrdata leaves from a register.
    // The read mux spans registers all over the top, which left no room for
    // the 600 ps output budget. A read held over rst_n is taken again at the
    // first edge after the release, so it returns the value after the reset.
    assign read_capture = data_phase_q & ~write_q & ~read_ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_data_q  <= 32'd0;
            read_ready_q <= 1'b0;
        end else begin
            if (read_capture) begin
                read_data_q <= read_data;
            end
            read_ready_q <= read_capture | (read_ready_q & ~ahb_hready);
        end
    end

    assign ahb_hrdata = read_data_q;
    assign ahb_ready  = ~data_phase_q | write_q | read_ready_q;

endmodule
