// ============================================================================
// bank_refresh_sweep.v    Eligibility refresh after a limit change
// ============================================================================
module bank_refresh_sweep #(
    parameter ENTRY_COUNT = 128
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear_busy,
    input  wire [15:0] limit,
    input  wire [7:0]  issued,
    output wire        start,
    output wire [7:0]  active,
    output wire [7:0]  waiting,
    output wire [6:0]  entry
);

    localparam [6:0] LAST_ENTRY = 7'(ENTRY_COUNT - 1);

    reg [15:0] limit_last_q;
    reg        busy_q;
    reg [7:0]  bank_done_q;
    reg [7:0]  waited_q;
    reg [6:0]  entry_q;

    // Eligibility was worked out against the old limit. On a change every
    // eligibility bit and candidate is dropped, which is always safe, and the
    // sweep passes every entry through the modify stage once more to set them
    // again. The clear needs no sweep.
    wire entry_done = &(bank_done_q | issued);

    assign start  = !clear_busy & (limit != limit_last_q);
    assign active  = {8{busy_q}} & ~bank_done_q;
    assign waiting = active & waited_q;
    assign entry   = entry_q;

    // ---------------------------------------------------------------------------
    // Limit change detection
    // ---------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            limit_last_q <= 16'd0;
        end else begin
            limit_last_q <= limit;
        end
    end

    // ---------------------------------------------------------------------------
    // One entry of all banks at a time
    // ---------------------------------------------------------------------------
    // Picks go ahead of the sweep, but a bank that the sweep lost in one cycle
    // is kept from the selector in the next, so the sweep cannot starve.
    always @(posedge clk) begin
        if (!rst_n) begin
            waited_q <= 8'd0;
        end else begin
            waited_q <= active & ~issued;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q      <= 1'b0;
            bank_done_q <= 8'd0;
            entry_q     <= 7'd0;
        end else if (start) begin
            busy_q      <= 1'b1;
            bank_done_q <= 8'd0;
            entry_q     <= 7'd0;
        end else if (busy_q) begin
            if (!entry_done) begin
                bank_done_q <= bank_done_q | issued;
            end else if (entry_q == LAST_ENTRY) begin
                busy_q <= 1'b0;
            end else begin
                bank_done_q <= 8'd0;
                entry_q     <= entry_q + 7'd1;
            end
        end
    end

endmodule
