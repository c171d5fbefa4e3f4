// ============================================================================
// pll_interface.v    PLL registers on the core clock side
// ============================================================================
module pll_interface (
    input         clk,
    input         por_n,
    input         ref_rst_n,
    input         ctrl_write,
    input         divider_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0] write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input         controller_ready,
    input         acknowledge_toggle,
    input         pll_lock,
    input         switch_on_pll,
    output        select_request,
    output [4:0]  ref_div,
    output [7:0]  fb_div,
    output        status_lock,
    output        status_on_pll,
    output        status_busy,
    output        transfer_toggle,
    output [14:0] transfer_data
);

    localparam [4:0] REF_DIV_RESET = 5'd16;
    localparam [7:0] FB_DIV_RESET  = 8'd85;

    // ---------------------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------------------
    wire [3:0] synced;
    wire       ready_synced;
    wire       acknowledge_synced;
    wire       lock_synced;
    wire       on_pll_synced;

    sync_2ff #(
        .WIDTH (4)
    ) u_sync (
        .clk   (clk),
        .rst_n (por_n),
        .d     ({controller_ready, acknowledge_toggle, pll_lock, switch_on_pll}),
        .q     (synced)
    );

    assign ready_synced       = synced[3];
    assign acknowledge_synced = synced[2];
    assign lock_synced        = synced[1];
    assign on_pll_synced      = synced[0];

    // ---------------------------------------------------------------------------
    // Register copies and transfer
    // ---------------------------------------------------------------------------
    // ref_rst_n clears the copies once, at the first edge that sees it, and a
    // write at that edge or later is kept. The controller drops transfers
    // while it restarts, so the copies are sent again once it is ready.
    wire reset_seen;
    wire ready_fall;
    wire ready_rise;
    wire clear;
    wire divider_accept;
    wire divider_changed;
    wire launch;

    reg        ref_rst_q;
    reg        ready_q;
    reg        restart_q;
    reg        select_q;
    reg [4:0]  ref_div_q;
    reg [7:0]  fb_div_q;
    reg        dirty_q;
    reg        relock_q;
    reg        toggle_q;
    reg [14:0] transfer_q;

    assign reset_seen = ~ref_rst_n & ref_rst_q;
    assign ready_fall = ~ready_synced & ready_q;
    assign ready_rise = ready_synced & ~ready_q;

    // A restart that the copies did not see begin (the core clock stood
    // still through the whole pulse) clears them when ready falls
    assign clear = reset_seen | (ready_fall & ~restart_q);

    assign divider_accept  = divider_write & ~select_q & ~on_pll_synced;
    assign divider_changed = (ref_div_q != REF_DIV_RESET) | (fb_div_q != FB_DIV_RESET);
    assign launch          = dirty_q & ready_q & ready_synced & (toggle_q == acknowledge_synced);

    always @(posedge clk) begin
        if (!por_n) begin
            ref_rst_q  <= 1'b0;
            ready_q    <= 1'b0;
            restart_q  <= 1'b1;
            select_q   <= 1'b0;
            ref_div_q  <= REF_DIV_RESET;
            fb_div_q   <= FB_DIV_RESET;
            dirty_q    <= 1'b0;
            relock_q   <= 1'b0;
            toggle_q   <= 1'b0;
            transfer_q <= {1'b0, 1'b0, FB_DIV_RESET, REF_DIV_RESET};
        end else begin
            ref_rst_q <= ref_rst_n;
            ready_q   <= ready_synced;
            restart_q <= clear | (restart_q & ~ready_rise);

            if (ctrl_write) begin
                select_q <= write_data[0];
            end else if (clear) begin
                select_q <= 1'b0;
            end
            if (divider_accept) begin
                ref_div_q <= write_data[4:0];
                fb_div_q  <= write_data[15:8];
            end else if (clear) begin
                ref_div_q <= REF_DIV_RESET;
                fb_div_q  <= FB_DIV_RESET;
            end

            // Writes during a transfer are merged into the next one. After a
            // restart the controller holds the reset dividers, so the copies
            // ask for a relock unless they hold the same.
            if (launch) begin
                transfer_q <= {relock_q, select_q, fb_div_q, ref_div_q};
                toggle_q   <= ~toggle_q;
            end
            dirty_q  <= ctrl_write | divider_accept | ready_rise | (dirty_q & ~launch & ~clear);
            relock_q <= divider_accept | (ready_rise & divider_changed) | (relock_q & ~launch & ~clear);
        end
    end

    assign select_request  = select_q;
    assign ref_div         = ref_div_q;
    assign fb_div          = fb_div_q;
    assign status_lock     = lock_synced;
    assign status_on_pll   = on_pll_synced;
    assign status_busy     = dirty_q | restart_q | (toggle_q != acknowledge_synced) | ~ready_synced;
    assign transfer_toggle = toggle_q;
    assign transfer_data   = transfer_q;

endmodule
