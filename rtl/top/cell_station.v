// ============================================================================
// cell_station.v    TM cell bus pipeline station
// ============================================================================
module cell_station (
    input          clk,
    input          rst_n,
    input          scan_enable,
    input          port_open,

    // From the TM
    input  [511:0] tm_data,
    input  [5:0]   tm_tag,
    input          tm_valid,
    output         tm_ready,

    // To the slice
    output [511:0] slice_data,
    output [5:0]   slice_tag,
    output         slice_valid,
    input          slice_ready
);

    reg         valid_q;
    reg [517:0] word_q;

    wire open_station;
    wire word_clock;

    // Takes a beat when the slice's registered ready will move the held one
    // on, or when empty
    assign open_station = slice_ready | ~valid_q;

    // The top closes tm_ready for one cycle after the reset release, so a beat
    // offered then is not taken here either. Taking it would pass the beat
    // twice, since the TM offers it again.
    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else if (open_station) begin
            valid_q <= tm_valid & port_open;
        end
    end

    // The word is clocked through a gate in place of 518 load multiplexers.
    // It loads whether or not a beat is offered, which keeps tm_valid off the
    // gate's enable.
    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (open_station),
        .test_enable (scan_enable),
        .gclk        (word_clock)
    );

    always @(posedge word_clock) begin
        word_q <= {tm_tag, tm_data};
    end

    assign tm_ready    = open_station;
    assign slice_valid = valid_q;
    assign slice_tag   = word_q[517:512];
    assign slice_data  = word_q[511:0];

endmodule
