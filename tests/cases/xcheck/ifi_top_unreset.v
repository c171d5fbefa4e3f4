// ============================================================================
// ifi_top_unreset.v    Top stand-in with one output never reset
// ============================================================================
module ifi_top (
    output [511:0] pcs0_tx_data,
    output         pcs0_tx_valid,
    output         pcs0_tx_sop,
    output [63:0]  pcs0_tx_ctrl,
    output         pcs0_tx_ctrl_valid,
    input  [63:0]  pcs0_rx_ctrl,
    input          pcs0_rx_ctrl_valid,

    output [511:0] pcs1_tx_data,
    output         pcs1_tx_valid,
    output         pcs1_tx_sop,
    output [63:0]  pcs1_tx_ctrl,
    output         pcs1_tx_ctrl_valid,
    input  [63:0]  pcs1_rx_ctrl,
    input          pcs1_rx_ctrl_valid,

    output [511:0] pcs2_tx_data,
    output         pcs2_tx_valid,
    output         pcs2_tx_sop,
    output [63:0]  pcs2_tx_ctrl,
    output         pcs2_tx_ctrl_valid,
    input  [63:0]  pcs2_rx_ctrl,
    input          pcs2_rx_ctrl_valid,

    output [511:0] pcs3_tx_data,
    output         pcs3_tx_valid,
    output         pcs3_tx_sop,
    output [63:0]  pcs3_tx_ctrl,
    output         pcs3_tx_ctrl_valid,
    input  [63:0]  pcs3_rx_ctrl,
    input          pcs3_rx_ctrl_valid,

    input          refclk,
    output         fclk_out,

    input  [511:0] tm0_cell_data,
    input  [5:0]   tm0_cell_tag,
    input          tm0_cell_valid,
    output         tm0_cell_ready,
    input  [511:0] tm1_cell_data,
    input  [5:0]   tm1_cell_tag,
    input          tm1_cell_valid,
    output         tm1_cell_ready,
    input  [511:0] tm2_cell_data,
    input  [5:0]   tm2_cell_tag,
    input          tm2_cell_valid,
    output         tm2_cell_ready,
    input  [511:0] tm3_cell_data,
    input  [5:0]   tm3_cell_tag,
    input          tm3_cell_valid,
    output         tm3_cell_ready,

    input  [9:0]   tm_enq_voq,
    input          tm_enq_valid,
    output         tm_enq_ready,

    output [9:0]   tm_deq_voq,
    output [1:0]   tm_deq_plane,
    output [5:0]   tm_deq_tag,
    output         tm_deq_valid,
    input          tm_deq_ready,

    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [2:0]   ahb_hburst,
    input  [3:0]   ahb_hprot,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output [31:0]  ahb_hrdata,
    output         ahb_hreadyout,
    output         ahb_hresp,

    input          rst_n,
    input          ref_rst_n,

    input          scan_clk,
    input          scan_mode,
    input          scan_enable,
    input  [23:0]  scan_in,
    output [23:0]  scan_out
);

    // ---------------------------------------------------------------------------
    // Clock
    // ---------------------------------------------------------------------------
    wire pll_clock;
    wire pll_lock;

    fabric_pll u_pll (
        .ref_clk (refclk),
        .reset   (~ref_rst_n),
        .ref_div (5'd16),
        .fb_div  (8'd85),
        .clk_out (pll_clock),
        .lock    (pll_lock)
    );

    assign fclk_out = pll_lock ? pll_clock : refclk;

    // ---------------------------------------------------------------------------
    // Outputs
    // ---------------------------------------------------------------------------
    // The enqueue ready flop has no reset, so it stays unknown while the
    // enqueue valid input stays low
    reg enq_ready_q;

    always @(posedge fclk_out) begin
        if (tm_enq_valid) begin
            enq_ready_q <= 1'b1;
        end
    end

    assign tm_enq_ready = enq_ready_q & rst_n;

    // Every other output is tied low
    assign pcs0_tx_data       = '0;
    assign pcs0_tx_valid      = '0;
    assign pcs0_tx_sop        = '0;
    assign pcs0_tx_ctrl       = '0;
    assign pcs0_tx_ctrl_valid = '0;
    assign pcs1_tx_data       = '0;
    assign pcs1_tx_valid      = '0;
    assign pcs1_tx_sop        = '0;
    assign pcs1_tx_ctrl       = '0;
    assign pcs1_tx_ctrl_valid = '0;
    assign pcs2_tx_data       = '0;
    assign pcs2_tx_valid      = '0;
    assign pcs2_tx_sop        = '0;
    assign pcs2_tx_ctrl       = '0;
    assign pcs2_tx_ctrl_valid = '0;
    assign pcs3_tx_data       = '0;
    assign pcs3_tx_valid      = '0;
    assign pcs3_tx_sop        = '0;
    assign pcs3_tx_ctrl       = '0;
    assign pcs3_tx_ctrl_valid = '0;
    assign tm0_cell_ready     = '0;
    assign tm1_cell_ready     = '0;
    assign tm2_cell_ready     = '0;
    assign tm3_cell_ready     = '0;
    assign tm_deq_voq         = '0;
    assign tm_deq_plane       = '0;
    assign tm_deq_tag         = '0;
    assign tm_deq_valid       = '0;
    assign ahb_hrdata         = '0;
    assign ahb_hreadyout      = '0;
    assign ahb_hresp          = '0;
    assign scan_out           = '0;

endmodule
