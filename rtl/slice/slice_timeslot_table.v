// ============================================================================
// slice_timeslot_table.v    Timeslot table port and taken map
// ============================================================================
module slice_timeslot_table (
    input             clk,
    input             rst_n,
    input      [5:0]  timeslot,
    input      [1:0]  phase,
    input             timeslot_known,
    input             accept_valid,
    input             accept_defer,
    input      [9:0]  accept_voq,
    input      [4:0]  accept_slot,
    input      [5:0]  accept_timeslot,
    output reg        table_ce,
    output reg        table_we,
    output reg [5:0]  table_addr,
    output reg [27:0] table_wdata,
    // Entry bits 11:0 are reserved and written zero
    // verilator lint_off UNUSEDSIGNAL
    input      [27:0] table_rdata,
    // verilator lint_on UNUSEDSIGNAL
    output reg        clear_done,
    output            running,
    output reg [63:0] taken,
    output reg        entry_valid,
    output reg [9:0]  entry_voq,
    output reg [4:0]  entry_slot
);

    // ------------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------------

    reg [5:0] clear_address;

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_done    <= 1'b0;
            clear_address <= 6'd0;
        end else if (!clear_done) begin
            clear_address <= clear_address + 6'd1;
            if (clear_address == 6'd63) begin
                clear_done <= 1'b1;
            end
        end
    end

    assign running = clear_done & timeslot_known;

    // ------------------------------------------------------------------------
    // Port schedule
    // ------------------------------------------------------------------------

    // Phase 0 reads the current entry, phase 2 erases it and phase 3 takes
    // the accept of this cell time, so the single port never sees two users.
    wire read_entry  = running & (phase == 2'd0);
    wire erase_entry = running & (phase == 2'd2);

    always @* begin
        table_ce    = 1'b0;
        table_we    = 1'b0;
        table_addr  = timeslot;
        table_wdata = 28'd0;
        if (!clear_done) begin
            table_ce   = 1'b1;
            table_we   = 1'b1;
            table_addr = clear_address;
        end else if (read_entry) begin
            table_ce = 1'b1;
        end else if (erase_entry) begin
            table_ce = 1'b1;
            table_we = 1'b1;
        end else if (accept_valid && !accept_defer) begin
            table_ce    = 1'b1;
            table_we    = 1'b1;
            table_addr  = accept_timeslot;
            table_wdata = {1'b1, accept_voq, accept_slot, 12'd0};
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

    always @(posedge clk) begin
        if (checks_armed && rst_n && accept_valid) begin
            assert (phase == 2'd3 && running);
        end
    end

    // ------------------------------------------------------------------------
    // Entry register
    // ------------------------------------------------------------------------

    // The entry is taken only from a read of the phase before. Where the
    // clear ends in phase 0, the first phase 1 has no read behind it, and
    // the macro's output then holds old or unknown data.
    reg entry_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_read <= 1'b0;
        end else begin
            entry_read <= read_entry;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_voq   <= 10'd0;
            entry_slot  <= 5'd0;
        end else if (entry_read) begin
            entry_valid <= table_rdata[27];
            entry_voq   <= table_rdata[26:17];
            entry_slot  <= table_rdata[16:12];
        end
    end

    // ------------------------------------------------------------------------
    // Taken map
    // ------------------------------------------------------------------------

    // A deferral takes its timeslot too, so that a reissue of the deferred
    // grant is refused. Its entry stays empty and the timeslot goes out idle.
    always @(posedge clk) begin
        if (!rst_n) begin
            taken <= 64'd0;
        end else begin
            if (read_entry) begin
                taken[timeslot] <= 1'b0;
            end
            if (accept_valid) begin
                taken[accept_timeslot] <= 1'b1;
            end
        end
    end

endmodule
