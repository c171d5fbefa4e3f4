// ============================================================================
// pll_controller.v    PLL select, dividers and reset sequencing (refclk)
// ============================================================================
module pll_controller (
    input         clk,
    input         rst_n,
    input         transfer_toggle,
    input  [14:0] transfer_data,
    input         pll_lock,
    input         ref_active,
    input         pll_active,
    output        pll_select,
    output        pll_reset,
    output [4:0]  ref_div,
    output [7:0]  fb_div,
    output        acknowledge_toggle,
    output        ready
);

    localparam [4:0] REF_DIV_RESET = 5'd16;
    localparam [7:0] FB_DIV_RESET  = 8'd85;
    localparam [3:0] HOLD_LAST     = 4'd15;

    localparam [1:0] PARK = 2'd0;
    localparam [1:0] HOLD = 2'd1;
    localparam [1:0] RUN  = 2'd2;

    // ---------------------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------------------
    wire [1:0] synced;
    wire       toggle_synced;
    wire       lock_synced;

    sync_2ff #(
        .WIDTH (2)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({transfer_toggle, pll_lock}),
        .q     (synced)
    );

    assign toggle_synced = synced[1];
    assign lock_synced   = synced[0];

    // ---------------------------------------------------------------------------
    // Switch handshake
    // ---------------------------------------------------------------------------
    reg [1:0] state_q;
    reg       select_q;
    reg       request_q;

    wire on_ref;
    wire on_pll;
    wire settled;
    wire target;

    assign on_ref  = ref_active & ~pll_active;
    assign on_pll  = ~ref_active & pll_active;
    assign settled = select_q ? on_pll : on_ref;

    // The PLL is chosen only when it is locked and out of its reset sequence
    assign target = request_q & lock_synced & (state_q == RUN);

    // ---------------------------------------------------------------------------
    // Sequencer
    // ---------------------------------------------------------------------------
    reg [3:0] count_q;
    reg       pll_reset_q;
    reg       ready_q;
    reg       seen_q;
    reg [4:0] ref_div_q;
    reg [7:0] fb_div_q;

    wire new_transfer;
    wire relock;
    wire parked;

    assign new_transfer = toggle_synced != seen_q;
    assign relock       = transfer_data[14];
    assign parked       = (state_q == PARK) & ~select_q & on_ref;

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q   <= PARK;
            select_q  <= 1'b0;
            request_q <= 1'b0;
            count_q   <= 4'd0;
            ready_q   <= 1'b0;
            seen_q    <= 1'b0;

            // The PLL keeps its dividers and runs on until the core clock
            // has left it, so the switch never passes a divider change
            if (on_ref) begin
                pll_reset_q <= 1'b1;
                ref_div_q   <= REF_DIV_RESET;
                fb_div_q    <= FB_DIV_RESET;
            end
        end else begin
            if (settled) begin
                select_q <= target;
            end

            // Park the switch on refclk, then hold the PLL in reset
            if (parked) begin
                pll_reset_q <= 1'b1;
                count_q     <= 4'd0;
                state_q     <= HOLD;
            end

            if (state_q == HOLD) begin
                count_q <= count_q + 4'd1;
                if (count_q == HOLD_LAST) begin
                    pll_reset_q <= 1'b0;
                    ready_q     <= 1'b1;
                    state_q     <= RUN;
                end
            end

            // Transfers from the core clock side. During a restart they are
            // only acknowledged, and that side sends its copies again after it.
            if (!ready_q) begin
                seen_q <= toggle_synced;
                if (parked) begin
                    ref_div_q <= REF_DIV_RESET;
                    fb_div_q  <= FB_DIV_RESET;
                end
            end else if (new_transfer && state_q == RUN) begin
                request_q <= transfer_data[13];
                if (relock) begin
                    state_q <= PARK;
                end else begin
                    seen_q <= toggle_synced;
                end
            end else if (new_transfer && parked) begin
                ref_div_q <= transfer_data[4:0];
                fb_div_q  <= transfer_data[12:5];
                seen_q    <= toggle_synced;
            end
        end
    end

    assign pll_select         = select_q;
    assign pll_reset          = pll_reset_q;
    assign ref_div            = ref_div_q;
    assign fb_div             = fb_div_q;
    assign acknowledge_toggle = seen_q;
    assign ready              = ready_q;

endmodule
