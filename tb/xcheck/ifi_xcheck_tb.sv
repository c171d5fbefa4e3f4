`timescale 1ns / 1ps
// ============================================================================
// ifi_xcheck_tb.sv    Four-state reset check of the top outputs
// ============================================================================

module ifi_xcheck_tb;

  localparam real REF_HALF_NS   = 3.2;
  localparam int  RESET_CYCLES  = 20;     // refclk cycles with both resets asserted
  localparam int  OPEN_EDGE     = 4;      // flags rise here, so the ports accept from edge 5
  localparam int  WINDOW_CYCLES = 256;    // core cycles checked on each clock
  localparam int  LOCK_LIMIT    = 400;    // refclk cycles allowed for the PLL to lock
  localparam int  SWITCH_CYCLES = 64;     // refclk cycles allowed for the clock switch
  localparam real PLL_PERIOD_NS = 1.2047;
  localparam real WATCHDOG_NS   = 20000.0;

  // ---------------------------------------------------------------------------
  // Inputs, idle but for the grant words
  // ---------------------------------------------------------------------------
  logic          refclk         = 1'b0;
  logic          rst_n          = 1'b0;
  logic          ref_rst_n      = 1'b0;
  logic          scan_clk       = 1'b0;
  logic          scan_mode      = 1'b0;
  logic          scan_enable    = 1'b0;
  logic [23:0]   scan_in        = '0;
  logic [63:0]   pcs_rx_ctrl [4] = '{default: '0};
  logic [3:0]    pcs_rx_valid   = '0;
  logic [511:0]  tm_cell_data   = '0;
  logic [5:0]    tm_cell_tag    = '0;
  logic          tm_cell_valid  = 1'b0;
  logic [9:0]    tm_enq_voq     = '0;
  logic          tm_enq_valid   = 1'b0;
  logic          tm_deq_ready   = 1'b1;
  logic          ahb_hsel       = 1'b0;
  logic [11:0]   ahb_haddr      = '0;
  logic [1:0]    ahb_htrans     = 2'b00;
  logic          ahb_hwrite     = 1'b0;
  logic [31:0]   ahb_hwdata     = '0;

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  wire [511:0] pcs0_tx_data, pcs1_tx_data, pcs2_tx_data, pcs3_tx_data;
  wire [63:0]  pcs0_tx_ctrl, pcs1_tx_ctrl, pcs2_tx_ctrl, pcs3_tx_ctrl;
  wire         pcs0_tx_valid, pcs1_tx_valid, pcs2_tx_valid, pcs3_tx_valid;
  wire         pcs0_tx_sop, pcs1_tx_sop, pcs2_tx_sop, pcs3_tx_sop;
  wire         pcs0_tx_ctrl_valid, pcs1_tx_ctrl_valid, pcs2_tx_ctrl_valid, pcs3_tx_ctrl_valid;
  wire         tm0_cell_ready, tm1_cell_ready, tm2_cell_ready, tm3_cell_ready;
  wire         tm_enq_ready;
  wire [9:0]   tm_deq_voq;
  wire [1:0]   tm_deq_plane;
  wire [5:0]   tm_deq_tag;
  wire         tm_deq_valid;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [23:0]  scan_out;
  wire         fclk_out;

  ifi_top dut (
    .pcs0_tx_data       (pcs0_tx_data),
    .pcs0_tx_valid      (pcs0_tx_valid),
    .pcs0_tx_sop        (pcs0_tx_sop),
    .pcs0_tx_ctrl       (pcs0_tx_ctrl),
    .pcs0_tx_ctrl_valid (pcs0_tx_ctrl_valid),
    .pcs0_rx_ctrl       (pcs_rx_ctrl[0]),
    .pcs0_rx_ctrl_valid (pcs_rx_valid[0]),
    .pcs1_tx_data       (pcs1_tx_data),
    .pcs1_tx_valid      (pcs1_tx_valid),
    .pcs1_tx_sop        (pcs1_tx_sop),
    .pcs1_tx_ctrl       (pcs1_tx_ctrl),
    .pcs1_tx_ctrl_valid (pcs1_tx_ctrl_valid),
    .pcs1_rx_ctrl       (pcs_rx_ctrl[1]),
    .pcs1_rx_ctrl_valid (pcs_rx_valid[1]),
    .pcs2_tx_data       (pcs2_tx_data),
    .pcs2_tx_valid      (pcs2_tx_valid),
    .pcs2_tx_sop        (pcs2_tx_sop),
    .pcs2_tx_ctrl       (pcs2_tx_ctrl),
    .pcs2_tx_ctrl_valid (pcs2_tx_ctrl_valid),
    .pcs2_rx_ctrl       (pcs_rx_ctrl[2]),
    .pcs2_rx_ctrl_valid (pcs_rx_valid[2]),
    .pcs3_tx_data       (pcs3_tx_data),
    .pcs3_tx_valid      (pcs3_tx_valid),
    .pcs3_tx_sop        (pcs3_tx_sop),
    .pcs3_tx_ctrl       (pcs3_tx_ctrl),
    .pcs3_tx_ctrl_valid (pcs3_tx_ctrl_valid),
    .pcs3_rx_ctrl       (pcs_rx_ctrl[3]),
    .pcs3_rx_ctrl_valid (pcs_rx_valid[3]),
    .refclk             (refclk),
    .fclk_out           (fclk_out),
    .tm0_cell_data      (tm_cell_data),
    .tm0_cell_tag       (tm_cell_tag),
    .tm0_cell_valid     (tm_cell_valid),
    .tm0_cell_ready     (tm0_cell_ready),
    .tm1_cell_data      (tm_cell_data),
    .tm1_cell_tag       (tm_cell_tag),
    .tm1_cell_valid     (tm_cell_valid),
    .tm1_cell_ready     (tm1_cell_ready),
    .tm2_cell_data      (tm_cell_data),
    .tm2_cell_tag       (tm_cell_tag),
    .tm2_cell_valid     (tm_cell_valid),
    .tm2_cell_ready     (tm2_cell_ready),
    .tm3_cell_data      (tm_cell_data),
    .tm3_cell_tag       (tm_cell_tag),
    .tm3_cell_valid     (tm_cell_valid),
    .tm3_cell_ready     (tm3_cell_ready),
    .tm_enq_voq         (tm_enq_voq),
    .tm_enq_valid       (tm_enq_valid),
    .tm_enq_ready       (tm_enq_ready),
    .tm_deq_voq         (tm_deq_voq),
    .tm_deq_plane       (tm_deq_plane),
    .tm_deq_tag         (tm_deq_tag),
    .tm_deq_valid       (tm_deq_valid),
    .tm_deq_ready       (tm_deq_ready),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (3'b010),
    .ahb_hburst         (3'b000),
    .ahb_hprot          (4'b0011),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (1'b1),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .rst_n              (rst_n),
    .ref_rst_n          (ref_rst_n),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(REF_HALF_NS) refclk = ~refclk;

  // ---------------------------------------------------------------------------
  // Grant words
  // ---------------------------------------------------------------------------
  // Edge 1 is the first core clock edge that samples rst_n high. Plane p's
  // words are sampled by edges p + 1, p + 5 and so on, so that the four
  // slices see the four phases of the clear's end. A word grants nothing,
  // counts its current timeslot up by one and names a timeslot 16 ahead.
  int       core_edge;
  bit [5:0] word_timeslot [4] = '{default: '0};

  task automatic drive_words(int edge_number);
    for (int p = 0; p < 4; p++) begin
      pcs_rx_valid[p] <= (edge_number % 4 == p);
      if (edge_number % 4 == p) begin
        pcs_rx_ctrl[p] <= {8'd0, word_timeslot[p], word_timeslot[p] + 6'd16, 44'd0};
        word_timeslot[p] = word_timeslot[p] + 6'd1;
      end
      else begin
        pcs_rx_ctrl[p] <= '0;
      end
    end
  endtask

  always @(posedge fclk_out) begin
    if (rst_n) begin
      core_edge++;
      drive_words(core_edge);
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------
  // Each output is reported at its first unknown sample only
  bit checking;
  int samples;
  int misses;
  bit seen [string];

  task automatic check_output(string name, logic [23:0] value);
    if ($isunknown(value) && !seen.exists(name)) begin
      seen[name] = 1'b1;
      misses++;
      $display("XCHECK MISS %s = %b at %0t ps, after core clock edge %0d", name, value, $time, core_edge);
    end
  endtask

  // Sampled on the falling edge, half a cycle after the outputs settle, from
  // the first open cycle
  always @(negedge fclk_out) begin
    if (checking) begin
      samples++;
      check_output("pcs0_tx_valid",      pcs0_tx_valid);
      check_output("pcs1_tx_valid",      pcs1_tx_valid);
      check_output("pcs2_tx_valid",      pcs2_tx_valid);
      check_output("pcs3_tx_valid",      pcs3_tx_valid);
      check_output("pcs0_tx_sop",        pcs0_tx_sop);
      check_output("pcs1_tx_sop",        pcs1_tx_sop);
      check_output("pcs2_tx_sop",        pcs2_tx_sop);
      check_output("pcs3_tx_sop",        pcs3_tx_sop);
      check_output("pcs0_tx_ctrl_valid", pcs0_tx_ctrl_valid);
      check_output("pcs1_tx_ctrl_valid", pcs1_tx_ctrl_valid);
      check_output("pcs2_tx_ctrl_valid", pcs2_tx_ctrl_valid);
      check_output("pcs3_tx_ctrl_valid", pcs3_tx_ctrl_valid);
      check_output("tm0_cell_ready",     tm0_cell_ready);
      check_output("tm1_cell_ready",     tm1_cell_ready);
      check_output("tm2_cell_ready",     tm2_cell_ready);
      check_output("tm3_cell_ready",     tm3_cell_ready);
      check_output("tm_enq_ready",       tm_enq_ready);
      check_output("tm_deq_valid",       tm_deq_valid);
      check_output("tm_deq_voq",         tm_deq_voq);
      check_output("tm_deq_plane",       tm_deq_plane);
      check_output("tm_deq_tag",         tm_deq_tag);
      check_output("ahb_hreadyout",      ahb_hreadyout);
      check_output("ahb_hresp",          ahb_hresp);
      check_output("scan_out",           scan_out);
      check_output("fclk_out",           fclk_out);
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite write
  // ---------------------------------------------------------------------------
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge fclk_out);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge fclk_out);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge fclk_out);
    ahb_hwdata <= '0;
  endtask

  task automatic fail(string text);
    $display("XCHECK FAIL %s", text);
    $error("%s", text);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    realtime last_edge;
    int waited;

    // Power-on reset from an all-unknown state
    repeat (RESET_CYCLES) @(posedge refclk);
    #(REF_HALF_NS / 2.0);
    rst_n     = 1'b1;
    ref_rst_n = 1'b1;
    drive_words(0);

    // Ports open on refclk
    wait (core_edge == OPEN_EDGE);
    $display("XCHECK checking on refclk from %0t ps, core clock edge %0d", $time, core_edge);
    checking = 1'b1;
    repeat (WINDOW_CYCLES) @(posedge fclk_out);

    // PLL lock and switch (PLL_CTRL.PLL_SEL)
    waited = 0;
    while (dut.u_pll.lock !== 1'b1 && waited < LOCK_LIMIT) begin
      @(posedge refclk);
      waited++;
    end
    if (dut.u_pll.lock !== 1'b1)
      fail($sformatf("the PLL model did not lock within %0d refclk cycles", LOCK_LIMIT));
    ahb_write(12'h010, 32'h1);
    repeat (SWITCH_CYCLES) @(posedge refclk);
    @(posedge fclk_out);
    last_edge = $realtime;
    @(posedge fclk_out);
    if ($realtime - last_edge > 1.5 * PLL_PERIOD_NS)
      fail($sformatf("the core clock period is %.3f ns after the switch to the PLL", $realtime - last_edge));
    $display("XCHECK checking on the PLL from %0t ps", $time);
    repeat (WINDOW_CYCLES) @(posedge fclk_out);

    if (samples < 2 * WINDOW_CYCLES)
      fail($sformatf("only %0d samples of the outputs were taken", samples));
    if (misses > 0)
      fail($sformatf("%0d control outputs were unknown after reset", misses));
    $display("XCHECK PASS %0d samples", samples);
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the sequence did not finish");
  end

endmodule
