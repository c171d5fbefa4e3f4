// ============================================================================
// reset_control.v    Reset synchronizers and the epoch bit
// ============================================================================
module reset_control (
    input  core_clock,
    input  ref_domain_clock,
    input  rst_n,
    input  ref_rst_n,
    output core_rst_n,
    output ref_domain_rst_n,
    output por_n,
    output epoch
);

    // ---------------------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------------------
    wire por_port_n;
    wire core_sync_n;

    reset_sync u_core_reset (
        .clk       (core_clock),
        .arst_n    (rst_n),
        .rst_n     (core_sync_n)
    );

    reset_sync u_ref_reset (
        .clk       (ref_domain_clock),
        .arst_n    (ref_rst_n),
        .rst_n     (ref_domain_rst_n)
    );

    // Power-on reset is asserted only while both reset inputs are low
    assign por_port_n = rst_n | ref_rst_n;

    reset_sync u_por_reset (
        .clk       (core_clock),
        .arst_n    (por_port_n),
        .rst_n     (por_n)
    );

    // ---------------------------------------------------------------------------
    // Core reset delay
    // ---------------------------------------------------------------------------
    // The core logic resets one edge after the synchronizer asserts. The rst_n
    // cut may reach the ports only after the next edge, and a transfer that
    // completes there must still find the logic running.
    reg core_delay_q;

    always @(posedge core_clock) begin
        core_delay_q <= core_sync_n;
    end

    assign core_rst_n = core_delay_q;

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
