// ============================================================================
// event_counter.v    Saturating 32-bit event counter, cleared by write
// ============================================================================
module event_counter (
    input         clk,
    input         rst_n,
    input         clear,
    input         increment,
    output [31:0] count
);

    reg [31:0] count_q;

    // A clear in the same cycle as an event wins, and that event is lost
    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 32'd0;
        end else if (clear) begin
            count_q <= 32'd0;
        end else if (increment && count_q != 32'hFFFF_FFFF) begin
            count_q <= count_q + 32'd1;
        end
    end

    assign count = count_q;

endmodule
