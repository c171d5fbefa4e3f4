// ============================================================================
// ifi_top.v    Ingress fabric interface top level
// ============================================================================
module ifi_top (
    // PCS, plane 0
    output [511:0] pcs0_tx_data,
    output         pcs0_tx_valid,
    output         pcs0_tx_sop,
    output [63:0]  pcs0_tx_ctrl,
    output         pcs0_tx_ctrl_valid,
    input  [63:0]  pcs0_rx_ctrl,
    input          pcs0_rx_ctrl_valid,

    // PCS, plane 1
    output [511:0] pcs1_tx_data,
    output         pcs1_tx_valid,
    output         pcs1_tx_sop,
    output [63:0]  pcs1_tx_ctrl,
    output         pcs1_tx_ctrl_valid,
    input  [63:0]  pcs1_rx_ctrl,
    input          pcs1_rx_ctrl_valid,

    // PCS, plane 2
    output [511:0] pcs2_tx_data,
    output         pcs2_tx_valid,
    output         pcs2_tx_sop,
    output [63:0]  pcs2_tx_ctrl,
    output         pcs2_tx_ctrl_valid,
    input  [63:0]  pcs2_rx_ctrl,
    input          pcs2_rx_ctrl_valid,

    // PCS, plane 3
    output [511:0] pcs3_tx_data,
    output         pcs3_tx_valid,
    output         pcs3_tx_sop,
    output [63:0]  pcs3_tx_ctrl,
    output         pcs3_tx_ctrl_valid,
    input  [63:0]  pcs3_rx_ctrl,
    input          pcs3_rx_ctrl_valid,

    // Clocks
    input          refclk,
    output         fclk_out,

    // TM cells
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

    // TM enqueue
    input  [9:0]   tm_enq_voq,
    input          tm_enq_valid,
    output         tm_enq_ready,

    // TM dequeue
    output [9:0]   tm_deq_voq,
    output [1:0]   tm_deq_plane,
    output [5:0]   tm_deq_tag,
    output         tm_deq_valid,
    input          tm_deq_ready,

    // AHB-Lite
    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    // Every access is taken as a 32-bit word, so size, burst and protection
    // are not used
    input  [2:0]   ahb_hsize,
    input  [2:0]   ahb_hburst,
    input  [3:0]   ahb_hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output [31:0]  ahb_hrdata,
    output         ahb_hreadyout,
    output         ahb_hresp,

    // Resets
    input          rst_n,
    input          ref_rst_n,

    // Scan
    input          scan_clk,
    input          scan_mode,
    input          scan_enable,
    /* verilator lint_off UNUSEDSIGNAL */
    // Chains 20 to 23 belong to the top's own flops and are joined at stitching
    input  [23:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [23:0]  scan_out
);

    // Must equal the default of counter_bank, which is not overridden
    localparam VOQ_COUNT = 1024;

    // ---------------------------------------------------------------------------
    // Clocks
    // ---------------------------------------------------------------------------
    wire core_clock;
    wire ref_domain_clock;
    wire switch_clock;
    wire pll_clock;
    wire pll_lock;
    wire pll_select;
    wire pll_reset;
    wire [4:0] pll_ref_div;
    wire [7:0] pll_fb_div;
    wire ref_active;
    wire pll_active;

    // Power-on reset clears the switch asynchronously, and the epoch, the AHB
    // address phase and the PLL interface synchronously, two edges later
    /* verilator lint_off SYNCASYNCNET */
    wire por_clear_n;
    /* verilator lint_on SYNCASYNCNET */
    wire por_n;

    fabric_pll u_pll (
        .ref_clk (refclk),
        .reset   (pll_reset),
        .ref_div (pll_ref_div),
        .fb_div  (pll_fb_div),
        .clk_out (pll_clock),
        .lock    (pll_lock)
    );

    clock_switch u_clock_switch (
        .ref_clock  (refclk),
        .pll_clock  (pll_clock),
        .select     (pll_select),
        .pll_lock   (pll_lock),
        .por_n      (por_clear_n),
        .clock      (switch_clock),
        .ref_active (ref_active),
        .pll_active (pll_active)
    );

    // Shift mode runs the core on scan_clk
    clock_mux u_core_scan_mux (
        .clock0 (switch_clock),
        .clock1 (scan_clk),
        .select (scan_mode),
        .clock  (core_clock)
    );

    // The refclk domain shifts on scan_clk too, while the PLL keeps refclk
    clock_mux u_ref_scan_mux (
        .clock0 (refclk),
        .clock1 (scan_clk),
        .select (scan_mode),
        .clock  (ref_domain_clock)
    );

    assign fclk_out = core_clock;

    // ---------------------------------------------------------------------------
    // Resets and epoch
    // ---------------------------------------------------------------------------
    wire core_rst_n;
    wire port_open;
    wire ref_domain_rst_n;
    wire ref_core_rst_n;
    wire epoch;

    reset_control u_reset_control (
        .core_clock       (core_clock),
        .ref_domain_clock (ref_domain_clock),
        .rst_n            (rst_n),
        .ref_rst_n        (ref_rst_n),
        .core_rst_n       (core_rst_n),
        .port_open        (port_open),
        .ref_domain_rst_n (ref_domain_rst_n),
        .ref_core_rst_n   (ref_core_rst_n),
        .por_clear_n      (por_clear_n),
        .por_n            (por_n),
        .epoch            (epoch)
    );

    // Port groups close one edge before their logic enters reset and open
    // one edge after it has left. One flag per group keeps each gate next to
    // its ports.
    reg pcs_open_q;
    reg cell_open_q;
    reg queue_open_q;
    reg ahb_open_q;

    always @(posedge core_clock) begin
        pcs_open_q   <= port_open;
        cell_open_q  <= port_open;
        queue_open_q <= port_open;
        ahb_open_q   <= port_open;
    end

    // ---------------------------------------------------------------------------
    // PLL control
    // ---------------------------------------------------------------------------
    wire        controller_ready;
    wire        acknowledge_toggle;
    wire        transfer_toggle;
    wire [14:0] transfer_data;
    wire        pll_ctrl_write;
    wire        pll_div_write;
    wire [31:0] register_write_data;
    wire        pll_select_request;
    wire [4:0]  register_ref_div;
    wire [7:0]  register_fb_div;
    wire        pll_status_lock;
    wire        pll_status_on_pll;
    wire        pll_status_busy;

    pll_controller u_pll_controller (
        .clk                (ref_domain_clock),
        .rst_n              (ref_domain_rst_n),
        .transfer_toggle    (transfer_toggle),
        .transfer_data      (transfer_data),
        .pll_lock           (pll_lock),
        .ref_active         (ref_active),
        .pll_active         (pll_active),
        .pll_select         (pll_select),
        .pll_reset          (pll_reset),
        .ref_div            (pll_ref_div),
        .fb_div             (pll_fb_div),
        .acknowledge_toggle (acknowledge_toggle),
        .ready              (controller_ready)
    );

    pll_interface u_pll_interface (
        .clk                (core_clock),
        .por_n              (por_n),
        .ref_rst_n          (ref_core_rst_n),
        .ctrl_write         (pll_ctrl_write),
        .divider_write      (pll_div_write),
        .write_data         (register_write_data),
        .controller_ready   (controller_ready),
        .acknowledge_toggle (acknowledge_toggle),
        .pll_lock           (pll_lock),
        .switch_on_pll      (pll_active),
        .select_request     (pll_select_request),
        .ref_div            (register_ref_div),
        .fb_div             (register_fb_div),
        .status_lock        (pll_status_lock),
        .status_on_pll      (pll_status_on_pll),
        .status_busy        (pll_status_busy),
        .transfer_toggle    (transfer_toggle),
        .transfer_data      (transfer_data)
    );

    // ---------------------------------------------------------------------------
    // Counter bank
    // ---------------------------------------------------------------------------
    wire        enq_valid;
    wire [9:0]  enq_voq;
    wire        enq_ready;
    wire        grant_valid;
    wire [9:0]  grant_voq;
    wire [1:0]  grant_plane;
    wire [5:0]  grant_tag;
    wire        grant_done_valid;
    wire [9:0]  grant_done_voq;
    wire [1:0]  grant_done_plane;
    wire [5:0]  grant_done_tag;
    wire        grant_done_ok;
    wire        req_ready;
    wire [1:0]  req_valid;
    wire [9:0]  req0_voq;
    wire [3:0]  req0_depth;
    wire [9:0]  req1_voq;
    wire [3:0]  req1_depth;
    wire        sched_enable;
    wire [15:0] outstanding_limit;
    wire        cnt_rd_valid;
    wire [9:0]  cnt_rd_voq;
    wire        cnt_rd_done;
    wire [31:0] cnt_rd_queued;
    wire [31:0] cnt_rd_requested;
    wire        clear_busy;

    counter_bank u_bank (
        .clk               (core_clock),
        .rst_n             (core_rst_n),
        .scan_enable       (scan_enable),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0]),
        .enq_valid         (enq_valid),
        .enq_voq           (enq_voq),
        .enq_ready         (enq_ready),
        .grant_valid       (grant_valid),
        .grant_voq         (grant_voq),
        .grant_plane       (grant_plane),
        .grant_tag         (grant_tag),
        .grant_done_valid  (grant_done_valid),
        .grant_done_voq    (grant_done_voq),
        .grant_done_plane  (grant_done_plane),
        .grant_done_tag    (grant_done_tag),
        .grant_done_ok     (grant_done_ok),
        .req_ready         (req_ready),
        .req_valid         (req_valid),
        .req0_voq          (req0_voq),
        .req0_depth        (req0_depth),
        .req1_voq          (req1_voq),
        .req1_depth        (req1_depth),
        .sched_enable      (sched_enable),
        .outstanding_limit (outstanding_limit),
        .cnt_rd_valid      (cnt_rd_valid),
        .cnt_rd_voq        (cnt_rd_voq),
        .cnt_rd_done       (cnt_rd_done),
        .cnt_rd_queued     (cnt_rd_queued),
        .cnt_rd_requested  (cnt_rd_requested),
        .clear_busy        (clear_busy)
    );

    // ---------------------------------------------------------------------------
    // Enqueue
    // ---------------------------------------------------------------------------
    wire enq_port_ready;
    wire enq_drop;

    enqueue_path #(
        .VOQ_COUNT (VOQ_COUNT)
    ) u_enqueue_path (
        .tm_voq     (tm_enq_voq),
        .tm_valid   (tm_enq_valid),
        .tm_ready   (enq_port_ready),
        .bank_voq   (enq_voq),
        .bank_valid (enq_valid),
        .bank_ready (enq_ready),
        .drop       (enq_drop)
    );

    // ---------------------------------------------------------------------------
    // Request and grant routing
    // ---------------------------------------------------------------------------
    wire [3:0]  slice_req_valid;
    wire [39:0] slice_req_voq;
    wire [15:0] slice_req_depth;
    wire [7:0]  slice_req_release;
    wire [3:0]  plane_enable;
    wire [3:0]  slice_acc_valid;
    wire [39:0] slice_acc_voq;
    wire [23:0] slice_acc_tag;

    request_router u_request_router (
        .clk               (core_clock),
        .rst_n             (core_rst_n),
        .req_ready         (req_ready),
        .req_valid         (req_valid),
        .req0_voq          (req0_voq),
        .req0_depth        (req0_depth),
        .req1_voq          (req1_voq),
        .req1_depth        (req1_depth),
        .plane_enable      (plane_enable),
        .slice_req_valid   (slice_req_valid),
        .slice_req_voq     (slice_req_voq),
        .slice_req_depth   (slice_req_depth),
        .slice_req_release (slice_req_release)
    );

    grant_router u_grant_router (
        .clk         (core_clock),
        .rst_n       (core_rst_n),
        .acc_valid   (slice_acc_valid),
        .acc_voq     (slice_acc_voq),
        .acc_tag     (slice_acc_tag),
        .grant_valid (grant_valid),
        .grant_voq   (grant_voq),
        .grant_plane (grant_plane),
        .grant_tag   (grant_tag)
    );

    // ---------------------------------------------------------------------------
    // Dequeue
    // ---------------------------------------------------------------------------
    wire       deq_valid;
    wire [3:0] slice_void_valid;
    wire [4:0] slice_void_slot;
    wire       accept_enable;
    wire       grant_error;

    dequeue_queue u_dequeue_queue (
        .clk           (core_clock),
        .rst_n         (core_rst_n),
        .done_valid    (grant_done_valid),
        .done_voq      (grant_done_voq),
        .done_plane    (grant_done_plane),
        .done_tag      (grant_done_tag),
        .done_ok       (grant_done_ok),
        .clear_busy    (clear_busy),
        .deq_valid     (deq_valid),
        .deq_voq       (tm_deq_voq),
        .deq_plane     (tm_deq_plane),
        .deq_tag       (tm_deq_tag),
        .deq_ready     (tm_deq_ready),
        .void_valid    (slice_void_valid),
        .void_slot     (slice_void_slot),
        .accept_enable (accept_enable),
        .grant_error   (grant_error)
    );

    // ---------------------------------------------------------------------------
    // TM cell stations
    // ---------------------------------------------------------------------------
    wire [511:0] station_data  [0:3];
    wire [5:0]   station_tag   [0:3];
    wire [3:0]   station_valid;
    wire [3:0]   station_tm_ready;
    wire [3:0]   slice_cell_ready;

    cell_station u_station0 (
        .clk         (core_clock),
        .rst_n       (core_rst_n),
        .scan_enable (scan_enable),
        .port_open   (cell_open_q),
        .tm_data     (tm0_cell_data),
        .tm_tag      (tm0_cell_tag),
        .tm_valid    (tm0_cell_valid),
        .tm_ready    (station_tm_ready[0]),
        .slice_data  (station_data[0]),
        .slice_tag   (station_tag[0]),
        .slice_valid (station_valid[0]),
        .slice_ready (slice_cell_ready[0])
    );

    cell_station u_station1 (
        .clk         (core_clock),
        .rst_n       (core_rst_n),
        .scan_enable (scan_enable),
        .port_open   (cell_open_q),
        .tm_data     (tm1_cell_data),
        .tm_tag      (tm1_cell_tag),
        .tm_valid    (tm1_cell_valid),
        .tm_ready    (station_tm_ready[1]),
        .slice_data  (station_data[1]),
        .slice_tag   (station_tag[1]),
        .slice_valid (station_valid[1]),
        .slice_ready (slice_cell_ready[1])
    );

    cell_station u_station2 (
        .clk         (core_clock),
        .rst_n       (core_rst_n),
        .scan_enable (scan_enable),
        .port_open   (cell_open_q),
        .tm_data     (tm2_cell_data),
        .tm_tag      (tm2_cell_tag),
        .tm_valid    (tm2_cell_valid),
        .tm_ready    (station_tm_ready[2]),
        .slice_data  (station_data[2]),
        .slice_tag   (station_tag[2]),
        .slice_valid (station_valid[2]),
        .slice_ready (slice_cell_ready[2])
    );

    cell_station u_station3 (
        .clk         (core_clock),
        .rst_n       (core_rst_n),
        .scan_enable (scan_enable),
        .port_open   (cell_open_q),
        .tm_data     (tm3_cell_data),
        .tm_tag      (tm3_cell_tag),
        .tm_valid    (tm3_cell_valid),
        .tm_ready    (station_tm_ready[3]),
        .slice_data  (station_data[3]),
        .slice_tag   (station_tag[3]),
        .slice_valid (station_valid[3]),
        .slice_ready (slice_cell_ready[3])
    );

    // ---------------------------------------------------------------------------
    // Link slices
    // ---------------------------------------------------------------------------
    wire [3:0] slice_tx_valid;
    wire [3:0] slice_tx_ctrl_valid;
    wire [3:0] slice_ev_sent;
    wire [3:0] slice_ev_late;
    wire [3:0] slice_ev_discard;

    link_slice u_slice0 (
        .clk           (core_clock),
        .rst_n         (core_rst_n),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[7:4]),
        .scan_out      (scan_out[7:4]),
        .epoch         (epoch),
        .rx_ctrl       (pcs0_rx_ctrl),
        .rx_ctrl_valid (pcs0_rx_ctrl_valid),
        .tx_ctrl       (pcs0_tx_ctrl),
        .tx_ctrl_valid (slice_tx_ctrl_valid[0]),
        .tx_data       (pcs0_tx_data),
        .tx_valid      (slice_tx_valid[0]),
        .tx_sop        (pcs0_tx_sop),
        .cell_data     (station_data[0]),
        .cell_tag      (station_tag[0]),
        .cell_valid    (station_valid[0]),
        .cell_ready    (slice_cell_ready[0]),
        .req_valid     (slice_req_valid[0]),
        .req_voq       (slice_req_voq[9:0]),
        .req_depth     (slice_req_depth[3:0]),
        .req_release   (slice_req_release[1:0]),
        .accept_enable (accept_enable),
        .acc_valid     (slice_acc_valid[0]),
        .acc_voq       (slice_acc_voq[9:0]),
        .acc_tag       (slice_acc_tag[5:0]),
        .void_valid    (slice_void_valid[0]),
        .void_slot     (slice_void_slot),
        .ev_sent       (slice_ev_sent[0]),
        .ev_late       (slice_ev_late[0]),
        .ev_discard    (slice_ev_discard[0])
    );

    link_slice u_slice1 (
        .clk           (core_clock),
        .rst_n         (core_rst_n),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[11:8]),
        .scan_out      (scan_out[11:8]),
        .epoch         (epoch),
        .rx_ctrl       (pcs1_rx_ctrl),
        .rx_ctrl_valid (pcs1_rx_ctrl_valid),
        .tx_ctrl       (pcs1_tx_ctrl),
        .tx_ctrl_valid (slice_tx_ctrl_valid[1]),
        .tx_data       (pcs1_tx_data),
        .tx_valid      (slice_tx_valid[1]),
        .tx_sop        (pcs1_tx_sop),
        .cell_data     (station_data[1]),
        .cell_tag      (station_tag[1]),
        .cell_valid    (station_valid[1]),
        .cell_ready    (slice_cell_ready[1]),
        .req_valid     (slice_req_valid[1]),
        .req_voq       (slice_req_voq[19:10]),
        .req_depth     (slice_req_depth[7:4]),
        .req_release   (slice_req_release[3:2]),
        .accept_enable (accept_enable),
        .acc_valid     (slice_acc_valid[1]),
        .acc_voq       (slice_acc_voq[19:10]),
        .acc_tag       (slice_acc_tag[11:6]),
        .void_valid    (slice_void_valid[1]),
        .void_slot     (slice_void_slot),
        .ev_sent       (slice_ev_sent[1]),
        .ev_late       (slice_ev_late[1]),
        .ev_discard    (slice_ev_discard[1])
    );

    link_slice u_slice2 (
        .clk           (core_clock),
        .rst_n         (core_rst_n),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[15:12]),
        .scan_out      (scan_out[15:12]),
        .epoch         (epoch),
        .rx_ctrl       (pcs2_rx_ctrl),
        .rx_ctrl_valid (pcs2_rx_ctrl_valid),
        .tx_ctrl       (pcs2_tx_ctrl),
        .tx_ctrl_valid (slice_tx_ctrl_valid[2]),
        .tx_data       (pcs2_tx_data),
        .tx_valid      (slice_tx_valid[2]),
        .tx_sop        (pcs2_tx_sop),
        .cell_data     (station_data[2]),
        .cell_tag      (station_tag[2]),
        .cell_valid    (station_valid[2]),
        .cell_ready    (slice_cell_ready[2]),
        .req_valid     (slice_req_valid[2]),
        .req_voq       (slice_req_voq[29:20]),
        .req_depth     (slice_req_depth[11:8]),
        .req_release   (slice_req_release[5:4]),
        .accept_enable (accept_enable),
        .acc_valid     (slice_acc_valid[2]),
        .acc_voq       (slice_acc_voq[29:20]),
        .acc_tag       (slice_acc_tag[17:12]),
        .void_valid    (slice_void_valid[2]),
        .void_slot     (slice_void_slot),
        .ev_sent       (slice_ev_sent[2]),
        .ev_late       (slice_ev_late[2]),
        .ev_discard    (slice_ev_discard[2])
    );

    link_slice u_slice3 (
        .clk           (core_clock),
        .rst_n         (core_rst_n),
        .scan_enable   (scan_enable),
        .scan_in       (scan_in[19:16]),
        .scan_out      (scan_out[19:16]),
        .epoch         (epoch),
        .rx_ctrl       (pcs3_rx_ctrl),
        .rx_ctrl_valid (pcs3_rx_ctrl_valid),
        .tx_ctrl       (pcs3_tx_ctrl),
        .tx_ctrl_valid (slice_tx_ctrl_valid[3]),
        .tx_data       (pcs3_tx_data),
        .tx_valid      (slice_tx_valid[3]),
        .tx_sop        (pcs3_tx_sop),
        .cell_data     (station_data[3]),
        .cell_tag      (station_tag[3]),
        .cell_valid    (station_valid[3]),
        .cell_ready    (slice_cell_ready[3]),
        .req_valid     (slice_req_valid[3]),
        .req_voq       (slice_req_voq[39:30]),
        .req_depth     (slice_req_depth[15:12]),
        .req_release   (slice_req_release[7:6]),
        .accept_enable (accept_enable),
        .acc_valid     (slice_acc_valid[3]),
        .acc_voq       (slice_acc_voq[39:30]),
        .acc_tag       (slice_acc_tag[23:18]),
        .void_valid    (slice_void_valid[3]),
        .void_slot     (slice_void_slot),
        .ev_sent       (slice_ev_sent[3]),
        .ev_late       (slice_ev_late[3]),
        .ev_discard    (slice_ev_discard[3])
    );

    // ---------------------------------------------------------------------------
    // Registers
    // ---------------------------------------------------------------------------
    wire ahb_register_ready;

    ahb_registers #(
        .VOQ_COUNT (VOQ_COUNT)
    ) u_registers (
        .clk                (core_clock),
        .rst_n              (core_rst_n),
        .por_n              (por_n),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hready),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_ready          (ahb_register_ready),
        .port_open          (ahb_open_q),
        .sched_enable       (sched_enable),
        .outstanding_limit  (outstanding_limit),
        .plane_enable       (plane_enable),
        .clear_busy         (clear_busy),
        .epoch              (epoch),
        .pll_ctrl_write     (pll_ctrl_write),
        .pll_div_write      (pll_div_write),
        .write_data         (register_write_data),
        .pll_select_request (pll_select_request),
        .pll_ref_div        (register_ref_div),
        .pll_fb_div         (register_fb_div),
        .pll_status_lock    (pll_status_lock),
        .pll_status_on_pll  (pll_status_on_pll),
        .pll_status_busy    (pll_status_busy),
        .cnt_rd_valid       (cnt_rd_valid),
        .cnt_rd_voq         (cnt_rd_voq),
        .cnt_rd_done        (cnt_rd_done),
        .cnt_rd_queued      (cnt_rd_queued),
        .cnt_rd_requested   (cnt_rd_requested),
        .grant_error        (grant_error),
        .enq_drop           (enq_drop),
        .ev_sent            (slice_ev_sent),
        .ev_late            (slice_ev_late),
        .ev_discard         (slice_ev_discard)
    );

    // ---------------------------------------------------------------------------
    // Port gating and ties
    // ---------------------------------------------------------------------------
    // Each handshake output is gated by its group's flag alone, so no
    // port output has a path from a reset input.
    assign pcs0_tx_valid      = slice_tx_valid[0] & pcs_open_q;
    assign pcs1_tx_valid      = slice_tx_valid[1] & pcs_open_q;
    assign pcs2_tx_valid      = slice_tx_valid[2] & pcs_open_q;
    assign pcs3_tx_valid      = slice_tx_valid[3] & pcs_open_q;
    assign pcs0_tx_ctrl_valid = slice_tx_ctrl_valid[0] & pcs_open_q;
    assign pcs1_tx_ctrl_valid = slice_tx_ctrl_valid[1] & pcs_open_q;
    assign pcs2_tx_ctrl_valid = slice_tx_ctrl_valid[2] & pcs_open_q;
    assign pcs3_tx_ctrl_valid = slice_tx_ctrl_valid[3] & pcs_open_q;
    assign tm0_cell_ready     = station_tm_ready[0] & cell_open_q;
    assign tm1_cell_ready     = station_tm_ready[1] & cell_open_q;
    assign tm2_cell_ready     = station_tm_ready[2] & cell_open_q;
    assign tm3_cell_ready     = station_tm_ready[3] & cell_open_q;
    assign tm_enq_ready       = enq_port_ready & queue_open_q;
    assign tm_deq_valid       = deq_valid & queue_open_q;
    assign ahb_hreadyout      = ahb_register_ready & ahb_open_q;
    assign ahb_hresp          = 1'b0;

    // Top chains until stitching
    assign scan_out[23:20] = 4'd0;

endmodule
