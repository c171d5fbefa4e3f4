// ============================================================================
// reset_control.v    Reset synchronizers and the epoch bit
// ============================================================================
module reset_control (
    input  core_clock,
    input  ref_domain_clock,
    input  rst_n,
    input  ref_rst_n,
    output core_rst_n,
    output port_open,
    output ref_domain_rst_n,
    output ref_core_rst_n,
    output por_clear_n,
    output por_n,
    output epoch
);

    // ---------------------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------------------
    // Every flop behind these resets synchronously, so each input is sampled
    // by a plain two-stage synchronizer and reaches no logic ahead of it.
    wire por_port_n;
    wire core_sync_n;
    wire ref_caught_n;

    sync_2ff u_core_reset (
        .clk   (core_clock),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (core_sync_n)
    );

    // ref_rst_n is caught asynchronously first, because a pulse between two
    // refclk edges must still reset the controller. Without that a short
    // power-on reset on the PLL closes both legs of the switch for good.
    reset_sync u_ref_catch (
        .clk    (ref_domain_clock),
        .arst_n (ref_rst_n),
        .rst_n  (ref_caught_n)
    );

    sync_2ff u_ref_reset (
        .clk   (ref_domain_clock),
        .rst_n (1'b1),
        .d     (ref_caught_n),
        .q     (ref_domain_rst_n)
    );

    // The PLL registers' core-side copies see the same caught pulse
    sync_2ff u_ref_core (
        .clk   (core_clock),
        .rst_n (1'b1),
        .d     (ref_caught_n),
        .q     (ref_core_rst_n)
    );

    // Power-on reset is asserted only while both reset inputs are low. It
    // clears the switch's PLL side asynchronously, since the core clock may
    // stand still until then, and reaches the synchronous logic through two
    // more stages. Only core clock edges release it, and these come from
    // refclk once the controller has moved the switch there.
    assign por_port_n = rst_n | ref_rst_n;

    reset_sync u_por_reset (
        .clk    (core_clock),
        .arst_n (por_port_n),
        .rst_n  (por_clear_n)
    );

    sync_2ff u_por_core (
        .clk   (core_clock),
        .rst_n (1'b1),
        .d     (por_clear_n),
        .q     (por_n)
    );

    // ---------------------------------------------------------------------------
    // Core reset delay
    // ---------------------------------------------------------------------------
    // One more flop keeps the release where the ports expect it: the port
    // groups open on the fifth edge at which the synchronizer sees rst_n high.
    reg core_delay_q;

    always @(posedge core_clock) begin
        core_delay_q <= core_sync_n;
    end

    assign core_rst_n = core_delay_q;

    // The port flags close on the synchronizer's output, one edge ahead of
    // the logic's reset, and open only once the logic has left it.
    assign port_open = core_sync_n & core_delay_q;

    // ---------------------------------------------------------------------------
    // Epoch
    // ---------------------------------------------------------------------------
    reg epoch_q;
    reg core_running_q;

    // Toggles on the first cycle after each core reset release. Only por
    // clears it, so tags issued before an rst_n stay distinguishable.
    always @(posedge core_clock) begin
        if (!por_n) begin
            epoch_q        <= 1'b0;
            core_running_q <= 1'b0;
        end else begin
            core_running_q <= core_rst_n;
            if (core_rst_n && !core_running_q) begin
                epoch_q <= ~epoch_q;
            end
        end
    end

    assign epoch = epoch_q;

endmodule
