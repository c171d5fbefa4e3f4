// ============================================================================
// pll_interface.v    PLL registers on the core clock side
// ============================================================================
module pll_interface (
    input         clk,
    input         por_n,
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
    // Held in reset while the refclk domain is in reset or restarting, so the
    // copies follow ref_rst_n and not rst_n
    wire local_rst_n;
    wire divider_accept;
    wire launch;

    reg        select_q;
    reg [4:0]  ref_div_q;
    reg [7:0]  fb_div_q;
    reg        dirty_q;
    reg        relock_q;
    reg        toggle_q;
    reg [14:0] transfer_q;

    assign local_rst_n    = por_n & ready_synced;
    assign divider_accept = divider_write & ~select_q & ~on_pll_synced;
    assign launch         = dirty_q & (toggle_q == acknowledge_synced);

    always @(posedge clk) begin
        if (!local_rst_n) begin
            select_q   <= 1'b0;
            ref_div_q  <= REF_DIV_RESET;
            fb_div_q   <= FB_DIV_RESET;
            dirty_q    <= 1'b0;
            relock_q   <= 1'b0;
            toggle_q   <= 1'b0;
            transfer_q <= {1'b0, 1'b0, FB_DIV_RESET, REF_DIV_RESET};
        end else begin
            if (ctrl_write) begin
                select_q <= write_data[0];
            end
            if (divider_accept) begin
                ref_div_q <= write_data[4:0];
                fb_div_q  <= write_data[15:8];
            end

            // Writes during a transfer are merged into the next one
            if (launch) begin
                transfer_q <= {relock_q, select_q, fb_div_q, ref_div_q};
                toggle_q   <= ~toggle_q;
            end
            dirty_q  <= ctrl_write | divider_accept | (dirty_q & ~launch);
            relock_q <= divider_accept | (relock_q & ~launch);
        end
    end

    assign select_request  = select_q;
    assign ref_div         = ref_div_q;
    assign fb_div          = fb_div_q;
    assign status_lock     = lock_synced;
    assign status_on_pll   = on_pll_synced;
    assign status_busy     = dirty_q | (toggle_q != acknowledge_synced) | ~ready_synced;
    assign transfer_toggle = toggle_q;
    assign transfer_data   = transfer_q;

endmodule
