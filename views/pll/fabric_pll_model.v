// ============================================================================
// fabric_pll_model.v    Behavioral model of the fabric PLL
// ============================================================================
module fabric_pll (
    input        ref_clk,
    input        reset,
    input  [4:0] ref_div,
    input  [7:0] fb_div,
    output       clk_out,
    output       lock
);

    // Simulate with a time precision of 1 ps or finer: the output period is
    // derived from the measured ref_clk period in the caller's time unit.
    localparam integer LOCK_CYCLES = 32;

    // ---------------------------------------------------------------------------
    // Reference period
    // ---------------------------------------------------------------------------
    realtime last_edge;
    realtime ref_period;
    realtime half_period;

    initial begin
        last_edge  = 0.0;
        ref_period = 0.0;
    end

    always @(posedge ref_clk) begin
        if (last_edge > 0.0) begin
            ref_period = $realtime - last_edge;
        end
        last_edge = $realtime;
    end

    // f_out = f_ref * fb_div / ref_div; a zero divider gives no output
    always @(*) begin
        if (ref_div == 5'd0 || fb_div == 8'd0 || ref_period == 0.0) begin
            half_period = 0.0;
        end else begin
            half_period = ref_period * ref_div / (2.0 * fb_div);
        end
    end

    // ---------------------------------------------------------------------------
    // Output clock
    // ---------------------------------------------------------------------------
    reg phase;
    wire running;

    // An unknown reset is taken as asserted
    assign running = reset === 1'b0;

    initial begin
        phase = 1'b0;
    end

    always begin
        wait (running && half_period > 0.0);
        phase = 1'b1;
        #(half_period);
        phase = 1'b0;
        #(half_period);
    end

    // Held low at once while in reset
    assign clk_out = phase & running;

    // ---------------------------------------------------------------------------
    // Lock
    // ---------------------------------------------------------------------------
    // Rises on the first falling edge of ref_clk at least 32 reference periods
    // after reset falls, so that it never moves on a rising edge that samples it
    realtime release_time;
    reg      lock_q;

    initial begin
        release_time = 0.0;
        lock_q       = 1'b0;
    end

    always @(posedge reset) begin
        lock_q = 1'b0;
    end

    always @(negedge reset) begin
        release_time = $realtime;
    end

    always @(negedge ref_clk) begin
        if (running && ref_period > 0.0 && $realtime - release_time >= LOCK_CYCLES * ref_period) begin
            lock_q = 1'b1;
        end
    end

    assign lock = lock_q;

endmodule
