`timescale 1ns / 1ps
// ============================================================================
// ifi_tb.sv    Self-checking top-level testbench
// ============================================================================

module ifi_tb;
  import ifi_ref_pkg::*;

  `include "crc_vectors.svh"

  // ---------------------------------------------------------------------------
  // Documented latencies and limits
  // ---------------------------------------------------------------------------
  localparam int TX_OFFSET         = 8;    // first RX cycle of timeslot T to its first TX beat
  localparam int ACCEPT_LATENCY    = 4;    // grant word to accept at the TX port, fixed
  localparam int ACCEPT_LIMIT      = 9;    // the specification's bound on it
  localparam int ELIGIBILITY_LIMIT = 11;   // grant to updated eligibility in the bank
  // Eligibility update to the request at a TX port: pick 1, bank output 3,
  // request router 2, slice queue to the next TX control word up to 6
  localparam int PICK_TO_TX_MAX    = 12;
  localparam int CLOSE_EDGES       = 3;    // edges after rst_n falls that still take transfers
  localparam int HOLDOFF_WORDS     = 49;   // grant words refused after the first one after rst_n
  localparam int OPEN_EDGES        = 4;    // gated outputs open after this many edges
  localparam int SLICE_CREDITS     = 4;    // requests that the router lets one slice hold
  localparam int ROUTER_QUEUE      = 16;   // picks that the request router can hold
  localparam int ROUTER_RESUME     = 2;    // queued picks at or below which req_ready is high
  localparam int SET_TO_SLICE      = 2;    // setting write's data phase to the first new pick at the slice
  localparam int SLICE_TO_TX       = 6;    // slice req_valid to its next TX control word

  // Inputs driven at edge n are first sampled by the design at edge n + 1,
  // so a port cycle is one behind the bench's cycle count for driven words.
  localparam int DRIVE_SKEW        = 1;

  localparam real SCAN_HALF_NS     = 5.0;  // scan_clk at 100 MHz
  localparam int MAX_CELLS         = 1 << 16;
  localparam int VOQ_COUNT_MIN     = 512;  // the smallest accepted VOQ_COUNT
  localparam int LATE_PLANES [2]   = '{0, 2};  // followed cell by cell in late_all
  localparam int LATE_PASSES       = 4;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_LIMIT         = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_PLL_CTRL      = 12'h010;
  localparam logic [11:0] REG_PLL_DIV       = 12'h014;
  localparam logic [11:0] REG_PLL_STATUS    = 12'h018;
  localparam logic [11:0] REG_PLANE_EN      = 12'h01C;
  localparam logic [11:0] REG_CNT_SEL       = 12'h020;
  localparam logic [11:0] REG_CNT_STATUS    = 12'h024;
  localparam logic [11:0] REG_CNT_QUEUED    = 12'h028;
  localparam logic [11:0] REG_CNT_REQUESTED = 12'h02C;
  localparam logic [11:0] REG_GRANT_ERRORS  = 12'h030;
  localparam logic [11:0] REG_ENQ_DROPS     = 12'h034;
  localparam logic [11:0] REG_CELLS_SENT    = 12'h040;
  localparam logic [11:0] REG_LATE_CELLS    = 12'h044;
  localparam logic [11:0] REG_DISCARDS      = 12'h048;

  localparam logic [31:0] ID_VALUE          = 32'h1F1A_0001;
  localparam logic [31:0] PLL_DIV_RESET     = {16'd0, 8'd85, 3'd0, 5'd16};
  localparam logic [31:0] PLANE_EN_RESET    = 32'h0000_000F;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string       test_name;
  real         period_ns;
  int unsigned seed;
  rng32        rng;

  typedef enum int { PATTERN_UNIFORM, PATTERN_SINGLE_VOQ, PATTERN_SINGLE_CLASS,
                     PATTERN_SINGLE_DEST, PATTERN_LIST } pattern_t;

  pattern_t    voq_pattern;
  int          pattern_voq;                  // single VOQ, class or destination
  int          pattern_list [$];
  int          traffic_voqs;                 // VOQs that the bank holds, learned at start-up
  bit          traffic_on;                   // the TM makes new cells
  int          backlog_limit;                // cells made but not sent
  bit [3:0]    grant_enable;
  int          grants_per_word;
  int          lead_new;
  int          accept_delay;                 // cycles until the fabric sees an accept
  int          reissue_interval;             // cycles between reissues of one word
  bit          half_load;
  bit          strict_pairing;               // every accept is followed by its dequeue and cell
  int          delivery_delay [PLANES];
  int          delivery_jitter;
  int          delivery_spread [PLANES];     // extra jitter on one plane
  bit          beat_gaps;
  bit          deq_ready_force_low;
  int          deq_ready_random;             // percent of cycles with tm_deq_ready low
  bit          req_en_written;
  bit          planes_aligned;               // every plane's words in the same cycle
  int          limit_written;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic refclk    = 1'b0;
  logic rst_n     = 1'b0;
  logic ref_rst_n = 1'b0;
  wire  fclk_out;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic [63:0]  rx_ctrl       [PLANES];
  logic [3:0]   rx_ctrl_valid;
  wire  [511:0] tx_data       [PLANES];
  wire  [3:0]   tx_valid;
  wire  [3:0]   tx_sop;
  wire  [63:0]  tx_ctrl       [PLANES];
  wire  [3:0]   tx_ctrl_valid;

  logic [511:0] cell_data     [PLANES];
  logic [5:0]   cell_tag      [PLANES];
  logic [3:0]   cell_valid;
  wire  [3:0]   cell_ready;

  logic [9:0]   tm_enq_voq    = '0;
  logic         tm_enq_valid  = 1'b0;
  wire          tm_enq_ready;
  wire  [9:0]   tm_deq_voq;
  wire  [1:0]   tm_deq_plane;
  wire  [5:0]   tm_deq_tag;
  wire          tm_deq_valid;
  logic         tm_deq_ready  = 1'b0;

  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [2:0]   ahb_hburst    = 3'b000;
  logic [3:0]   ahb_hprot     = 4'b0011;
  logic [31:0]  ahb_hwdata    = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  logic         scan_clk      = 1'b0;
  wire  [23:0]  scan_out;

  // Single slave: HREADY returns from the slave's own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  // Inputs reach the pins 100 ps after the edge that set them, so the
  // design never samples them on that same edge, whatever the order in
  // which a simulator wakes the processes on one clock edge.
  localparam real INPUT_DELAY = 0.1;

  wire  [63:0]  rx_ctrl_pin    [PLANES];
  wire  [3:0]   rx_ctrl_valid_pin;
  wire  [511:0] cell_data_pin  [PLANES];
  wire  [5:0]   cell_tag_pin   [PLANES];
  wire  [3:0]   cell_valid_pin;
  wire  [9:0]   tm_enq_voq_pin;
  wire          tm_enq_valid_pin;
  wire          tm_deq_ready_pin;
  wire          ahb_hsel_pin;
  wire  [11:0]  ahb_haddr_pin;
  wire  [1:0]   ahb_htrans_pin;
  wire          ahb_hwrite_pin;
  wire  [31:0]  ahb_hwdata_pin;

  for (genvar p = 0; p < PLANES; p++) begin : g_pins
    assign #(INPUT_DELAY) rx_ctrl_pin[p]   = rx_ctrl[p];
    assign #(INPUT_DELAY) cell_data_pin[p] = cell_data[p];
    assign #(INPUT_DELAY) cell_tag_pin[p]  = cell_tag[p];
  end
  assign #(INPUT_DELAY) rx_ctrl_valid_pin = rx_ctrl_valid;
  assign #(INPUT_DELAY) cell_valid_pin    = cell_valid;
  assign #(INPUT_DELAY) tm_enq_voq_pin    = tm_enq_voq;
  assign #(INPUT_DELAY) tm_enq_valid_pin  = tm_enq_valid;
  assign #(INPUT_DELAY) tm_deq_ready_pin  = tm_deq_ready;
  assign #(INPUT_DELAY) ahb_hsel_pin      = ahb_hsel;
  assign #(INPUT_DELAY) ahb_haddr_pin     = ahb_haddr;
  assign #(INPUT_DELAY) ahb_htrans_pin    = ahb_htrans;
  assign #(INPUT_DELAY) ahb_hwrite_pin    = ahb_hwrite;
  assign #(INPUT_DELAY) ahb_hwdata_pin    = ahb_hwdata;

  ifi_top dut (
    .pcs0_tx_data       (tx_data[0]),
    .pcs0_tx_valid      (tx_valid[0]),
    .pcs0_tx_sop        (tx_sop[0]),
    .pcs0_tx_ctrl       (tx_ctrl[0]),
    .pcs0_tx_ctrl_valid (tx_ctrl_valid[0]),
    .pcs1_tx_data       (tx_data[1]),
    .pcs1_tx_valid      (tx_valid[1]),
    .pcs1_tx_sop        (tx_sop[1]),
    .pcs1_tx_ctrl       (tx_ctrl[1]),
    .pcs1_tx_ctrl_valid (tx_ctrl_valid[1]),
    .pcs2_tx_data       (tx_data[2]),
    .pcs2_tx_valid      (tx_valid[2]),
    .pcs2_tx_sop        (tx_sop[2]),
    .pcs2_tx_ctrl       (tx_ctrl[2]),
    .pcs2_tx_ctrl_valid (tx_ctrl_valid[2]),
    .pcs3_tx_data       (tx_data[3]),
    .pcs3_tx_valid      (tx_valid[3]),
    .pcs3_tx_sop        (tx_sop[3]),
    .pcs3_tx_ctrl       (tx_ctrl[3]),
    .pcs3_tx_ctrl_valid (tx_ctrl_valid[3]),
    .pcs0_rx_ctrl       (rx_ctrl_pin[0]),
    .pcs0_rx_ctrl_valid (rx_ctrl_valid_pin[0]),
    .pcs1_rx_ctrl       (rx_ctrl_pin[1]),
    .pcs1_rx_ctrl_valid (rx_ctrl_valid_pin[1]),
    .pcs2_rx_ctrl       (rx_ctrl_pin[2]),
    .pcs2_rx_ctrl_valid (rx_ctrl_valid_pin[2]),
    .pcs3_rx_ctrl       (rx_ctrl_pin[3]),
    .pcs3_rx_ctrl_valid (rx_ctrl_valid_pin[3]),
    .refclk             (refclk),
    .fclk_out           (fclk_out),
    .tm0_cell_data      (cell_data_pin[0]),
    .tm0_cell_tag       (cell_tag_pin[0]),
    .tm0_cell_valid     (cell_valid_pin[0]),
    .tm0_cell_ready     (cell_ready[0]),
    .tm1_cell_data      (cell_data_pin[1]),
    .tm1_cell_tag       (cell_tag_pin[1]),
    .tm1_cell_valid     (cell_valid_pin[1]),
    .tm1_cell_ready     (cell_ready[1]),
    .tm2_cell_data      (cell_data_pin[2]),
    .tm2_cell_tag       (cell_tag_pin[2]),
    .tm2_cell_valid     (cell_valid_pin[2]),
    .tm2_cell_ready     (cell_ready[2]),
    .tm3_cell_data      (cell_data_pin[3]),
    .tm3_cell_tag       (cell_tag_pin[3]),
    .tm3_cell_valid     (cell_valid_pin[3]),
    .tm3_cell_ready     (cell_ready[3]),
    .tm_enq_voq         (tm_enq_voq_pin),
    .tm_enq_valid       (tm_enq_valid_pin),
    .tm_enq_ready       (tm_enq_ready),
    .tm_deq_voq         (tm_deq_voq),
    .tm_deq_plane       (tm_deq_plane),
    .tm_deq_tag         (tm_deq_tag),
    .tm_deq_valid       (tm_deq_valid),
    .tm_deq_ready       (tm_deq_ready_pin),
    .ahb_hsel           (ahb_hsel_pin),
    .ahb_haddr          (ahb_haddr_pin),
    .ahb_htrans         (ahb_htrans_pin),
    .ahb_hwrite         (ahb_hwrite_pin),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata_pin),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .rst_n              (rst_n),
    .ref_rst_n          (ref_rst_n),
    .scan_clk           (scan_clk),
    .scan_mode          (1'b0),
    .scan_enable        (1'b0),
    .scan_in            (24'd0),
    .scan_out           (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int unsigned cyc;
  int          errors;
  int          wait_states;
  int          error_limit = 25;

  function automatic void fail(string message);
    errors++;
    if (errors > error_limit)
      return;
    $display("BENCH FAIL cycle %0d (%.1f ns): %s", cyc, $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cyc, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference clock
  // ---------------------------------------------------------------------------
  real ref_half;

  initial begin
    wait (ref_half > 0.0);
    forever begin
      #(ref_half) refclk = ~refclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Core clock checks
  // ---------------------------------------------------------------------------
  // Every high and low time must be at least a half period of the faster
  // source and no phase may last longer than the switch's stretch allows.
  real   pll_half_ns;
  real   clock_min_phase;
  real   clock_max_phase;
  real   last_edge_time;
  real   last_rise_time;
  real   core_period;
  bit    clock_check_on;
  int    clock_phases;

  always @(fclk_out) begin
    real   now;
    real   phase;
    string level;
    now = $realtime;
    phase = now - last_edge_time;
    level = fclk_out ? "low" : "high";
    if (clock_check_on && clock_phases > 2) begin
      if (phase < clock_min_phase)
        fail($sformatf("core clock %s time %.4f ns is below %.4f ns", level, phase, clock_min_phase));
      if (phase > clock_max_phase)
        fail($sformatf("core clock %s time %.4f ns is above %.4f ns", level, phase, clock_max_phase));
    end
    if (fclk_out) begin
      core_period = now - last_rise_time;
      last_rise_time = now;
    end
    last_edge_time = now;
    clock_phases++;
  end

  always begin
    #5;
    if (clock_check_on && ($realtime - last_edge_time > clock_max_phase))
      fail($sformatf("core clock stopped for %.1f ns", $realtime - last_edge_time));
  end

  function automatic void clock_limits(real pll_period_ns);
    pll_half_ns     = pll_period_ns / 2.0;
    clock_min_phase = 0.98 * ((pll_half_ns < ref_half) ? pll_half_ns : ref_half);
    clock_max_phase = 8.0 * ref_half;

    // A switch holds the clock low for up to one period of the clock that it
    // leaves and three and a half of the one that it takes: the leaving
    // leg's report flop, two synchronizer stages and the gate flop of the
    // other, then that clock's next rising edge.
    if (pll_period_ns + 7.0 * ref_half > clock_max_phase)
      clock_max_phase = pll_period_ns + 7.0 * ref_half;
    if (2.0 * ref_half + 3.5 * pll_period_ns > clock_max_phase)
      clock_max_phase = 2.0 * ref_half + 3.5 * pll_period_ns;
  endfunction

  // Mean period over a number of cycles
  task automatic measure_period(output real mean);
    real start;
    @(edge_sampled);
    start = $realtime;
    repeat (32) @(edge_sampled);
    mean = ($realtime - start) / 32.0;
  endtask

  task automatic check_period(real expected, string what);
    real mean;
    measure_period(mean);
    if (mean < 0.99 * expected || mean > 1.01 * expected)
      fail($sformatf("%s: core clock period %.4f ns, expected %.4f ns", what, mean, expected));
    else
      note($sformatf("%s: core clock period %.4f ns", what, mean));
  endtask

  // Longest and shortest core clock phases while a watch is on
  bit  phase_watch;
  real phase_longest;
  real phase_shortest;
  real watch_last_edge;

  always @(fclk_out) begin
    real phase;
    phase = $realtime - watch_last_edge;
    if (phase_watch && watch_last_edge > 0.0) begin
      if (phase > phase_longest)
        phase_longest = phase;
      if (phase < phase_shortest)
        phase_shortest = phase;
    end
    watch_last_edge = $realtime;
  end

  function automatic void phase_watch_start();
    phase_longest  = 0.0;
    phase_shortest = 1.0e9;
    phase_watch    = 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------
  int unsigned edges_since_release;
  int unsigned edges_since_assert;           // edges that sampled rst_n low
  int          generation;                   // rst_n assertions so far
  int unsigned reset_assert_cycle;
  int unsigned reset_release_cycle;
  bit          setup_done;
  bit          ports_defined;                // set once the flags have fallen after power-on

  // The port flags fall at the third edge after rst_n falls and rise at the
  // fourth after it rises. The logic is reset at the edges from the fourth
  // after the fall to the third after the rise.
  function automatic bit ports_closed();
    if (!rst_n)
      return edges_since_assert > CLOSE_EDGES;
    return edges_since_release <= OPEN_EDGES;
  endfunction

  function automatic bit logic_in_reset();
    if (!rst_n)
      return edges_since_assert > CLOSE_EDGES;
    return edges_since_release < OPEN_EDGES;
  endfunction

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------
  typedef enum byte { CELL_QUEUED, CELL_DEQUEUED, CELL_SENT, CELL_LOST } cell_state_t;

  int          cells_made;
  int          cells_sent_total;
  int          cells_lost;
  int unsigned cell_voq_of  [MAX_CELLS];
  cell_state_t cell_state   [MAX_CELLS];
  byte         cell_plane   [MAX_CELLS];
  logic [5:0]  cell_tag_of  [MAX_CELLS];
  int          cell_gen     [MAX_CELLS];
  int unsigned cell_due     [MAX_CELLS];
  bit          cell_stale_delivered [MAX_CELLS];

  int          tm_queue [VOQS][$];           // cells held by the TM, oldest first
  int          announce_queue [$];           // enqueue notifications still to give
  int          deliver_queue [PLANES][$];
  int          deliver_cell [PLANES];
  int          deliver_beat [PLANES];
  int          slot_cell [PLANES][64];       // by tag {epoch, slot}
  logic        epoch_expected;
  bit          epoch_known;
  int          stale_delivered [PLANES];     // whole old-epoch cells given after a reset
  int          stale_beats [PLANES];

  // ---------------------------------------------------------------------------
  // Bank mirror, counted at the ports since the last reset
  // ---------------------------------------------------------------------------
  voq_counters bank_model;
  int unsigned enq_seen  [VOQS];
  int unsigned req_seen  [VOQS];
  int unsigned acc_seen  [VOQS];
  int unsigned idle_seen [VOQS];
  int unsigned requests_total;
  bit          depth_capture;
  int          depth_list [VOQS][$];
  int          probe_voq = -1;
  bit          probe_waiting;
  int unsigned probe_grant_cycle;
  int          probe_samples [$];
  int          fabric_leg_from [PLANES][$];  // request cycles of the single VOQ, oldest first
  int          fabric_leg_worst;             // request to grant word at the RX port, in the window
  int unsigned req_stop_cycle;

  // ---------------------------------------------------------------------------
  // Fabric model per plane
  // ---------------------------------------------------------------------------
  typedef enum byte { GROUP_FREE, GROUP_PENDING, GROUP_ACCEPTED, GROUP_EXPIRED,
                       GROUP_RETIMED } group_state_t;

  int unsigned  fabric_start [PLANES];       // cycle of word 0
  int unsigned  fabric_base  [PLANES];       // absolute timeslot of word 0
  int           req_pool     [PLANES][VOQS]; // requests not yet consumed by an accept
  int           in_grant     [PLANES][VOQS]; // requests held by live grant words
  int           dest_free    [PLANES][DESTINATIONS];
  int           dest_pointer [PLANES];
  int           class_pointer[PLANES][DESTINATIONS];
  int           retry_queue  [PLANES][$];

  // Extra grants: the next plane repeats a grant one cycle later, which the
  // bank must refuse as a grant on requested = 0
  int           extra_voq = -1;
  int           extra_left;
  int           extra_plane = -1;
  int           extra_errors;
  bit           group_extra  [PLANES][TIMESLOTS];

  // Grants given a new timeslot once theirs is under 16 ahead, keyed by plane
  // and absolute timeslot. The copies of one grant share a chain number.
  int           retime_percent;              // chance per word that such a grant is moved
  bit           retime_spread;               // the new timeslot anywhere in the window
  bit           retime_early;                // moves without waiting for the round trip
  int           retime_chain [int];
  int           retime_next  [int];          // absolute timeslot of the copy
  int           chain_accept [int];          // timeslot of the chain's accept at the TX port
  int           retime_chains;
  int           retimes_sent      [PLANES];
  int           retimes_prompt    [PLANES];  // in the first word after the round trip
  int           retimes_early     [PLANES];  // before the round trip
  int           retimes_withdrawn [PLANES];

  group_state_t group_state  [PLANES][TIMESLOTS];
  int           group_abs    [PLANES][TIMESLOTS];
  logic [3:0]   group_valid  [PLANES][TIMESLOTS];
  logic [39:0]  group_voqs   [PLANES][TIMESLOTS];
  int unsigned  group_prev   [PLANES][TIMESLOTS];   // issue before the last
  int unsigned  group_last   [PLANES][TIMESLOTS];
  int           group_issues [PLANES][TIMESLOTS];

  int unsigned  seen_time    [PLANES][$];    // accept visibility queue
  logic [15:0]  seen_accept  [PLANES][$];

  int           words_sent      [PLANES];
  int           grants_sent     [PLANES];
  int           reissues_sent   [PLANES];
  int           reissues_after_accept [PLANES];
  int           groups_expired  [PLANES];
  int           words_empty     [PLANES];   // in the throughput window
  int           words_no_slot   [PLANES];
  int           accepts_total   [PLANES];
  int           accept_latency_max;
  int           stale_requests;

  // ---------------------------------------------------------------------------
  // Scoreboard per plane and timeslot
  // ---------------------------------------------------------------------------
  bit           ts_accepted  [PLANES][TIMESLOTS];
  int           ts_abs       [PLANES][TIMESLOTS];
  int           ts_voq       [PLANES][TIMESLOTS];
  int           ts_cell      [PLANES][TIMESLOTS];
  bit           ts_void      [PLANES][TIMESLOTS];
  int           void_idle    [PLANES];
  int           pair_queue   [PLANES*VOQS][$];  // absolute timeslots waiting for a dequeue

  accept_arbiter arbiter [PLANES];
  slice_timeslots slice_model [PLANES];
  int           rr_checks;

  // Accepts, idle accepted timeslots and dequeues by plane and VOQ
  int           accept_count  [PLANES][VOQS];
  int           idle_count    [PLANES][VOQS];
  int           dequeue_count [PLANES][VOQS];

  // Accepts while tm_deq_ready is held low
  int           stall_accepts;
  int unsigned  stall_last_accept;
  int unsigned  stall_resume;
  bit           stall_released;

  // Grant to eligibility. The bank writes a VOQ's eligibility 3 cycles
  // after its grant_valid, reports grant_done a cycle later and the
  // dequeue leaves a cycle after that, so the register holds the grant
  // from the cycle before tm_deq_valid. A sample counts only where no
  // other slice accepted in the grant router's window and the dequeue
  // queue was empty.
  localparam int ELIGIBILITY_LATENCY = 8;
  bit           eligibility_probe;
  int unsigned  probe_word     [PLANES*VOQS][$];
  int unsigned  probe_accept   [PLANES*VOQS][$];
  int unsigned  accept_history [PLANES][$];
  int           eligibility_samples;
  int           eligibility_worst;
  int unsigned  deq_shown;                   // cycle the dequeue at the port first showed
  bit           deq_queue_empty;             // and the queue held nothing ahead of it

  // Other VOQs of one memory bank beside a line-rate VOQ
  int           side_voqs [$];
  int unsigned  side_inject_cycle;
  int unsigned  side_enqueued [$];
  int unsigned  side_requested [$];

  // Hold-off after rst_n
  bit           holdoff_on;
  int           holdoff_base   [PLANES];   // port cycle of the first word after the release
  int           holdoff_first  [PLANES];   // word of the first accept
  int           holdoff_grant  [PLANES];   // first word from 49 on that carried a grant
  int           stale_reissues [PLANES];
  bit           group_stale    [PLANES][TIMESLOTS];

  // Planes followed cell by cell, one grant per word
  bit           tracked       [PLANES];
  staging_slots staging       [PLANES];
  grant_class_t expect_class  [PLANES];
  int unsigned  expect_cycle  [PLANES];
  int           expect_voq    [PLANES];
  int           expect_slot   [PLANES];
  int           grants_held   [PLANES];
  int           refusals_seen [PLANES];
  bit           delivery_reorder;

  int unsigned  last_ctrl_cycle [PLANES];
  bit           ctrl_seen       [PLANES];

  // PCS window state
  bit           win_open     [PLANES];
  int           win_abs      [PLANES];
  int           win_beat     [PLANES];
  bit           win_cell     [PLANES];
  bit           win_lenient  [PLANES];
  cell_t        win_data     [PLANES];

  int           sent_plane      [PLANES];   // since the last counter clear
  int           idle_accepted   [PLANES];
  int           late_open       [PLANES];
  int           late_open_peak  [PLANES];
  int           void_or_late    [PLANES];

  // Throughput window
  int unsigned  measure_from;
  int unsigned  measure_to;
  int           measure_count [PLANES];
  int unsigned  measure_first [PLANES];
  int unsigned  measure_last  [PLANES];

  // Plane enables, as last written. A clear bit's bound counts from the
  // cycle after the data phase of the write that cleared it.
  logic [3:0]   plane_enable;
  int unsigned  plane_write_cycle    [PLANES];  // data phase of the write that last changed the bit
  int           requests_after_clear [PLANES];
  int           held_allowance       [PLANES];  // owed re-requests that may also leave
  int           idle_at_clear        [PLANES];
  int           credit_returns       [PLANES];  // requests that left while the plane was disabled
  int           disabled_accepts     [PLANES];
  int unsigned  first_request        [PLANES];  // first request after the bit was last set
  bit           request_log_on;
  int           request_log          [PLANES][$];
  int unsigned  request_log_cycle    [PLANES][$];

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  typedef int queue_t [$];

  function automatic bit same_list(int first [$], int second [$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] != second[i])
        return 0;
    return 1;
  endfunction

  function automatic string list_text(int values [$]);
    string text;
    text = "";
    foreach (values[i])
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", values[i])};
    return {"{", text, "}"};
  endfunction

  function automatic int voq_dest(int v);
    return v >> 3;
  endfunction

  function automatic int next_voq();
    int d;
    int c;
    case (voq_pattern)
      PATTERN_SINGLE_VOQ:   return pattern_voq;
      PATTERN_SINGLE_CLASS: begin
        d = rng.below(traffic_voqs / CLASSES);
        return d * CLASSES + pattern_voq;
      end
      PATTERN_SINGLE_DEST:  begin
        c = rng.below(CLASSES);
        return pattern_voq * CLASSES + c;
      end
      PATTERN_LIST:         return pattern_list[rng.below(pattern_list.size())];
      default:              return rng.below(traffic_voqs);
    endcase
  endfunction

  function automatic int make_cell(int v);
    int id;
    if (cells_made >= MAX_CELLS) begin
      fail("cell table full");
      return -1;
    end
    id = cells_made;
    cells_made++;
    cell_voq_of[id] = v;
    cell_state[id]  = CELL_QUEUED;
    cell_plane[id]  = -1;
    cell_gen[id]    = -1;
    cell_stale_delivered[id] = 0;
    tm_queue[v].push_back(id);
    announce_queue.push_back(v);
    return id;
  endfunction

  function automatic int cells_in_system();
    return cells_made - cells_sent_total - cells_lost;
  endfunction

  // Word n of plane p starts absolute timeslot fabric_base + n
  function automatic int abs_of_cycle(int p, int unsigned c);
    return fabric_base[p] + (c - fabric_start[p]) / 4;
  endfunction

  // Port cycle 4T of absolute timeslot a
  function automatic int cycle_of_abs(int p, int a);
    return fabric_start[p] + 4 * (a - fabric_base[p]) + DRIVE_SKEW;
  endfunction

  function automatic int owed_allowance(int v);
    int n;
    n = 0;
    for (int p = 0; p < PLANES; p++)
      if (tracked[p])
        n += staging[p].owed_pushed[v] + staging[p].unsure_slack(v);
    return n;
  endfunction

  // An accepted timeslot past its decision point whose TX window has not
  // been seen yet may already have made its cell late and re-requested
  function automatic int undecided_allowance(int v);
    int n;
    n = 0;
    for (int p = 0; p < PLANES; p++)
      if (!tracked[p])
        for (int t = 0; t < TIMESLOTS; t++)
          if (ts_accepted[p][t] && ts_voq[p][t] == v && cycle_of_abs(p, ts_abs[p][t]) + 2 <= cyc)
            n++;
    return n;
  endfunction

  function automatic int late_allowance(int v);
    int n;
    n = 0;
    for (int p = 0; p < PLANES; p++)
      if (tracked[p])
        n += staging[p].late_open(v);
    return n;
  endfunction

  function automatic grant_class_t grant_outcome(int p, int v);
    int first;
    int second;
    first  = deliver_cell[p];
    second = -1;
    for (int i = 0; i < deliver_queue[p].size(); i++)
      if (second < 0 || cell_due[deliver_queue[p][i]] < cell_due[second])
        second = deliver_queue[p][i];
    return staging[p].classify(v, cyc + DRIVE_SKEW, first, second);
  endfunction

  function automatic bit timeslot_open(int p, int a);
    logic [31:0] x;
    if (!half_load)
      return 1;
    x = a * 32'h9E37_79B1 + p * 32'h7F4A_7C15;
    x = x ^ (x >> 16);
    return x[3];
  endfunction

  function automatic void pool_change(int p, int v, int delta);
    int d;
    d = voq_dest(v);
    dest_free[p][d] = dest_free[p][d] + delta;
  endfunction

  function automatic int group_has(int p, int t, int v);
    for (int g = 0; g < 4; g++)
      if (group_valid[p][t][g] && group_voqs[p][t][10*g +: 10] == v)
        return g;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset checks on every port
  // ---------------------------------------------------------------------------
  function automatic string reset_edge_text();
    if (!rst_n)
      return $sformatf("edge %0d after rst_n fell", edges_since_assert);
    return $sformatf("edge %0d after rst_n rose", edges_since_release);
  endfunction

  function automatic void check_reset_gating();
    if (!ports_closed())
      return;
    if (tm_enq_ready)
      fail({"tm_enq_ready high at the ", reset_edge_text()});
    if (cell_ready != 4'b0)
      fail($sformatf("tm cell ready %b at the %s", cell_ready, reset_edge_text()));
    if (tm_deq_valid)
      fail({"tm_deq_valid high at the ", reset_edge_text()});
    if (tx_valid != 4'b0)
      fail($sformatf("pcs tx_valid %b at the %s", tx_valid, reset_edge_text()));
    if (tx_ctrl_valid != 4'b0)
      fail($sformatf("pcs tx_ctrl_valid %b at the %s", tx_ctrl_valid, reset_edge_text()));
    if (ahb_hreadyout)
      fail({"ahb_hreadyout high at the ", reset_edge_text()});
  endfunction

  // Transfers at an edge, by port
  int reset_window_transfers;                // at the edges that still take them

  function automatic string port_transfers();
    string text;
    text = "";
    if (tm_enq_valid_pin && tm_enq_ready)
      text = {text, " tm_enq"};
    if (tm_deq_valid && tm_deq_ready_pin)
      text = {text, " tm_deq"};
    for (int p = 0; p < PLANES; p++) begin
      if (cell_valid_pin[p] && cell_ready[p])
        text = {text, $sformatf(" tm%0d_cell", p)};
      if (tx_valid[p])
        text = {text, $sformatf(" pcs%0d_tx", p)};
      if (tx_ctrl_valid[p])
        text = {text, $sformatf(" pcs%0d_tx_ctrl", p)};
    end
    if (ahb_hreadyout && ahb_hsel_pin && ahb_htrans_pin[1])
      text = {text, " ahb"};
    return text;
  endfunction

  function automatic void check_reset_transfers();
    string text;
    if (!setup_done)
      return;
    text = port_transfers();
    if (text == "")
      return;
    if (logic_in_reset())
      fail({"transfer on", text, " while the logic behind it is in reset, at the ", reset_edge_text()});
    else if (!rst_n)
      foreach (text[i])
        if (text[i] == " ")
          reset_window_transfers++;
  endfunction

  // Port outputs change only at a rising core clock edge, so a reset asserted
  // within a cycle reaches them at an edge
  real port_edge_ns;
  bit  port_timing_on;

  always @(posedge fclk_out)
    port_edge_ns = $realtime;

  always @(tm_enq_ready or tm_deq_valid or cell_ready or tx_valid or tx_ctrl_valid or ahb_hreadyout)
    if (port_timing_on && !(fclk_out && $realtime == port_edge_ns))
      fail($sformatf("port outputs changed %.3f ns after the last core clock edge (rst_n %b): tm_enq_ready %b tm_deq_valid %b tm_cell_ready %b pcs_tx_valid %b pcs_tx_ctrl_valid %b ahb_hreadyout %b",
                     $realtime - port_edge_ns, rst_n, tm_enq_ready, tm_deq_valid, cell_ready, tx_valid,
                     tx_ctrl_valid, ahb_hreadyout));

  // A station that has taken no beat since the release is empty, and an
  // empty station is ready whatever the slice behind it does
  bit station_used [PLANES];

  function automatic void check_station_ready();
    for (int p = 0; p < PLANES; p++) begin
      if (!rst_n) begin
        station_used[p] = 0;
        continue;
      end
      if (edges_since_release > OPEN_EDGES && !station_used[p] && !cell_ready[p])
        fail($sformatf("plane %0d: tm%0d_cell_ready low while its station is empty", p, p));
      if (cell_valid[p] && cell_ready[p])
        station_used[p] = 1;
    end
  endfunction

  function automatic void check_known();
    if ($isunknown({tm_enq_ready, cell_ready, tm_deq_valid, tx_valid, tx_sop, tx_ctrl_valid,
                    ahb_hreadyout, ahb_hresp, fclk_out}))
      fail("unknown value on a control output");
    if (tm_deq_valid && $isunknown({tm_deq_voq, tm_deq_plane, tm_deq_tag}))
      fail("unknown dequeue fields");
    for (int p = 0; p < PLANES; p++)
      if (tx_ctrl_valid[p] && $isunknown(tx_ctrl[p]))
        fail($sformatf("plane %0d: unknown bits in a TX control word", p));
  endfunction

  // ---------------------------------------------------------------------------
  // AHB wait states
  // ---------------------------------------------------------------------------
  // A read has exactly one wait state and a write none; outside transfers
  // ahb_hreadyout stays high once the outputs have opened after a reset.
  bit ahb_read_data;
  bit ahb_read_waited;

  function automatic void ahb_wait_check();
    bit    expected;
    string where;
    if (!rst_n)
      ahb_read_data = 0;
    expected = !(ahb_read_data && !ahb_read_waited);
    if (rst_n && edges_since_release > OPEN_EDGES && ahb_hreadyout != expected) begin
      where = ahb_read_data ? "read data phase" : "bus outside a read";
      if (wait_states == 0)
        fail($sformatf("ahb_hreadyout %0d where the %s expects %0d; later ones are counted", ahb_hreadyout,
                       where, expected));
      wait_states++;
    end
    if (ahb_read_data) begin
      if (!ahb_read_waited && !ahb_hreadyout)
        ahb_read_waited = 1;
      else if (ahb_hreadyout)
        ahb_read_data = 0;
    end
    if (ahb_hreadyout && ahb_hsel_pin && ahb_htrans_pin[1] && !ahb_hwrite_pin) begin
      ahb_read_data   = 1;
      ahb_read_waited = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Enqueue source
  // ---------------------------------------------------------------------------
  int enq_stalls;          // in the throughput window
  int enq_idle;

  function automatic void enqueue_step();
    int v;
    if (cyc >= measure_from && cyc < measure_to) begin
      if (tm_enq_valid && !tm_enq_ready)
        enq_stalls++;
      if (!tm_enq_valid)
        enq_idle++;
    end
    if (tm_enq_valid && tm_enq_ready) begin
      v = announce_queue.pop_front();
      if (v != tm_enq_voq)
        fail("enqueue bookkeeping out of step");
      enq_seen[v]++;
      bank_model.enqueue(v);
      foreach (side_voqs[i])
        if (side_voqs[i] == v && side_enqueued[i] == 0)
          side_enqueued[i] = cyc;
    end

    if (side_voqs.size() > 0 && cyc == side_inject_cycle)
      foreach (side_voqs[i])
        void'(make_cell(side_voqs[i]));

    if (traffic_on && cells_in_system() < backlog_limit && announce_queue.size() < 4)
      void'(make_cell(next_voq()));

    if (announce_queue.size() > 0) begin
      tm_enq_valid <= 1'b1;
      tm_enq_voq   <= announce_queue[0];
    end else begin
      tm_enq_valid <= 1'b0;
      tm_enq_voq   <= 10'(rng.below(VOQS));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Dequeue responder
  // ---------------------------------------------------------------------------
  logic        deq_held;
  logic [17:0] deq_held_fields;
  bit          deq_shown_valid;

  function automatic void eligibility_sample(int p, int v);
    int unsigned word;
    int unsigned accept;
    int          latency;
    bit          contended;
    if (probe_word[p * VOQS + v].size() == 0) begin
      fail($sformatf("plane %0d: dequeue of VOQ %0d without an accept waiting for it", p, v));
      return;
    end
    word   = probe_word[p * VOQS + v].pop_front();
    accept = probe_accept[p * VOQS + v].pop_front();
    contended = !deq_queue_empty;
    for (int q = 0; q < PLANES; q++)
      if (q != p)
        foreach (accept_history[q][i])
          if (accept_history[q][i] + 3 >= accept && accept_history[q][i] <= accept)
            contended = 1;
    if (contended)
      return;
    latency = deq_shown - 1 - word;
    eligibility_samples++;
    if (latency > eligibility_worst)
      eligibility_worst = latency;
    if (latency > ELIGIBILITY_LIMIT)
      fail($sformatf("plane %0d: grant of VOQ %0d from the word in cycle %0d reached the bank's eligibility after %0d cycles, limit %0d",
                     p, v, word, latency, ELIGIBILITY_LIMIT));
    else if (latency != ELIGIBILITY_LATENCY)
      fail($sformatf("plane %0d: grant of VOQ %0d from the word in cycle %0d reached the bank's eligibility after %0d cycles without contention, the port latencies give %0d",
                     p, v, word, latency, ELIGIBILITY_LATENCY));
  endfunction

  function automatic void dequeue_step();
    int v;
    int p;
    int id;
    int key;
    int a;

    if (deq_held && rst_n && !tm_deq_valid)
      fail("tm_deq_valid fell before tm_deq_ready took the dequeue");
    if (deq_held && tm_deq_valid && deq_held_fields != {tm_deq_voq, tm_deq_plane, tm_deq_tag})
      fail("dequeue fields changed while tm_deq_valid waited for ready");
    if (tm_deq_valid && !deq_held) begin
      deq_queue_empty = !deq_shown_valid;
      deq_shown = cyc;
    end
    deq_shown_valid = tm_deq_valid;
    deq_held = tm_deq_valid && !tm_deq_ready;
    deq_held_fields = {tm_deq_voq, tm_deq_plane, tm_deq_tag};

    if (tm_deq_valid && tm_deq_ready) begin
      v = tm_deq_voq;
      p = tm_deq_plane;
      dequeue_count[p][v]++;
      if (eligibility_probe)
        eligibility_sample(p, v);
      if (epoch_known && !cell_tag_current(tm_deq_tag, epoch_expected))
        fail($sformatf("dequeue tag %02h carries epoch %0d, expected %0d", tm_deq_tag,
                       tm_deq_tag[5], epoch_expected));
      if (tm_queue[v].size() == 0) begin
        fail($sformatf("dequeue of VOQ %0d, which holds no cell", v));
      end else begin
        id = tm_queue[v].pop_front();
        cell_state[id]  = CELL_DEQUEUED;
        cell_plane[id]  = p;
        cell_tag_of[id] = tm_deq_tag;
        cell_gen[id]    = generation;
        cell_due[id]    = cyc + delivery_delay[p] + rng.below(delivery_jitter + delivery_spread[p] + 1);
        if (slot_cell[p][tm_deq_tag] >= 0)
          fail($sformatf("plane %0d: tag %02h dequeued again while cell %0d still holds it", p,
                         tm_deq_tag, slot_cell[p][tm_deq_tag]));
        slot_cell[p][tm_deq_tag] = id;
        deliver_queue[p].push_back(id);
        if (tracked[p] && !staging[p].dequeued(v, id, tm_deq_tag[4:0]))
          fail($sformatf("plane %0d: dequeue of VOQ %0d, which no accept of a new slot asked for", p, v));
        if (strict_pairing) begin
          key = p * VOQS + v;
          if (pair_queue[key].size() == 0) begin
            fail($sformatf("plane %0d: dequeue of VOQ %0d without an accept waiting for it", p, v));
          end else begin
            a = pair_queue[key].pop_front();
            if (ts_accepted[p][a % TIMESLOTS] && ts_abs[p][a % TIMESLOTS] == a)
              ts_cell[p][a % TIMESLOTS] = id;
          end
        end
      end
    end

    if (deq_ready_force_low)
      tm_deq_ready <= 1'b0;
    else if (deq_ready_random > 0)
      tm_deq_ready <= (rng.below(100) >= deq_ready_random);
    else
      tm_deq_ready <= 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Cell delivery on the TM buses
  // ---------------------------------------------------------------------------
  bit delivery_pause;

  function automatic void delivery_step(int p);
    int id;
    int next;
    if (cell_valid[p] && cell_ready[p]) begin
      id = deliver_cell[p];
      if (cell_gen[id] != generation)
        stale_beats[p]++;
      if (deliver_beat[p] == 0 && cell_gen[id] != generation)
        cell_stale_delivered[id] = 1;
      deliver_beat[p]++;
      if (deliver_beat[p] == CELL_BEATS) begin
        if (cell_gen[id] != generation && cell_stale_delivered[id])
          stale_delivered[p]++;
        if (tracked[p] && cell_gen[id] == generation)
          staging[p].beat_done(id, cyc);
        else
          slice_model[p].late_arrived(cell_voq_of[id]);
        deliver_cell[p] = -1;
        deliver_beat[p] = 0;
      end
    end

    if (deliver_cell[p] < 0 && deliver_queue[p].size() > 0 && !delivery_pause) begin
      // In order of dequeue, or of due time where the TM reorders
      next = 0;
      if (delivery_reorder)
        for (int i = 1; i < deliver_queue[p].size(); i++)
          if (cell_due[deliver_queue[p][i]] < cell_due[deliver_queue[p][next]])
            next = i;
      id = deliver_queue[p][next];
      if (cyc >= cell_due[id]) begin
        deliver_cell[p] = id;
        deliver_queue[p].delete(next);
        deliver_beat[p] = 0;
      end
    end

    if (deliver_cell[p] >= 0 && !(beat_gaps && rng.below(4) == 0)) begin
      id = deliver_cell[p];
      cell_valid[p] <= 1'b1;
      cell_data[p]  <= cell_payload(cell_voq_of[id], id) >> (512 * deliver_beat[p]);
      cell_tag[p]   <= cell_tag_of[id];
    end else begin
      cell_valid[p] <= 1'b0;
      cell_data[p]  <= {16{rng.next()}};
      cell_tag[p]   <= 6'(rng.below(64));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric: grant words
  // ---------------------------------------------------------------------------
  function automatic void group_release(int p, int t, int keep_g);
    int v;
    for (int g = 0; g < 4; g++) begin
      if (group_valid[p][t][g]) begin
        v = group_voqs[p][t][10*g +: 10];
        in_grant[p][v]--;
        if (g != keep_g) begin
          pool_change(p, v, 1);
          retry_queue[p].push_back(v);
        end
      end
    end
  endfunction

  // A tracked plane's single grant sits in the word's field p, so that
  // binds are also made through fields other than grant 0
  function automatic int grant_position(int p, int count);
    return tracked[p] ? p : count;
  endfunction

  function automatic int single_grant_voq(int p, int t);
    for (int g = 0; g < 4; g++)
      if (group_valid[p][t][g])
        return group_voqs[p][t][10*g +: 10];
    return -1;
  endfunction

  // Grant word to its accept at the fabric: link both ways, accept limit
  function automatic int round_trip_cycles();
    return DRIVE_SKEW + ACCEPT_LIMIT + accept_delay + 1;
  endfunction

  // Every accept of the group's last word has reached the fabric by cycle at
  function automatic bit round_trip_passed(int p, int t, int unsigned at);
    return at > group_last[p][t] + round_trip_cycles();
  endfunction

  // Single grants under 16 ahead that retime_word may move
  function automatic bit retime_candidate(int p, int t, int cur);
    return group_state[p][t] == GROUP_PENDING && group_abs[p][t] - cur < LEAD_MIN &&
           $countones(group_valid[p][t]) == 1 && !group_extra[p][t] && !group_stale[p][t];
  endfunction

  function automatic bit choose_grants(int p, output logic [3:0] valid, output logic [39:0] voqs);
    int count;
    int wanted;
    int v;
    int d;
    int c;
    bit used [DESTINATIONS];
    int retries;
    bit held;

    valid  = '0;
    voqs   = '0;
    count  = 0;
    wanted = tracked[p] ? 1 : 1 + rng.below(grants_per_word);
    held   = 0;
    for (int i = 0; i < DESTINATIONS; i++)
      used[i] = 0;

    // One unaccepted grant comes back first; more would starve the
    // round-robin while a full slice refuses them all
    retries = retry_queue[p].size();
    for (int i = 0; i < retries && count < 1; i++) begin
      v = retry_queue[p].pop_front();
      d = voq_dest(v);
      if (tracked[p] && req_pool[p][v] - in_grant[p][v] > 0 && grant_outcome(p, v) == GRANT_UNSURE) begin
        retry_queue[p].push_back(v);
        held = 1;
        continue;
      end
      if (req_pool[p][v] - in_grant[p][v] > 0 && !used[d]) begin
        used[d] = 1;
        valid[grant_position(p, count)] = 1'b1;
        voqs[10*grant_position(p, count) +: 10] = v;
        in_grant[p][v]++;
        pool_change(p, v, -1);
        count++;
      end
    end

    for (int i = 0; i < DESTINATIONS && count < wanted; i++) begin
      d = (dest_pointer[p] + i) % DESTINATIONS;
      if (dest_free[p][d] > 0 && !used[d]) begin
        for (int k = 0; k < CLASSES; k++) begin
          c = (class_pointer[p][d] + k) % CLASSES;
          v = d * CLASSES + c;
          if (tracked[p] && req_pool[p][v] - in_grant[p][v] > 0 && grant_outcome(p, v) == GRANT_UNSURE) begin
            held = 1;
            continue;
          end
          if (req_pool[p][v] - in_grant[p][v] > 0) begin
            used[d] = 1;
            valid[grant_position(p, count)] = 1'b1;
            voqs[10*grant_position(p, count) +: 10] = v;
            in_grant[p][v]++;
            pool_change(p, v, -1);
            class_pointer[p][d] = (c + 1) % CLASSES;
            count++;
            dest_pointer[p] = (d + 1) % DESTINATIONS;
            break;
          end
        end
      end
    end
    if (held && count == 0)
      grants_held[p]++;
    return count > 0;
  endfunction

  // The word of a tracked plane carries one grant, whose outcome is applied
  // to the slot model in its accept cycle and checked there
  function automatic void predict_accept(int p, int t);
    int v;
    int a;
    int w;
    int start;
    v = single_grant_voq(p, t);
    a = group_abs[p][t];
    w = cyc + DRIVE_SKEW;
    start = cycle_of_abs(p, a);
    expect_class[p] = grant_outcome(p, v);
    expect_cycle[p] = w + ACCEPT_LATENCY;
    expect_voq[p]   = v;
    expect_slot[p]  = t;
    case (expect_class[p])
      GRANT_NEW_SLOT: staging[p].take(v, a, w + 3, start + 2, start + TX_OFFSET + 3);
      GRANT_BIND:     void'(staging[p].bind_late(v, a, w + 3, start + TX_OFFSET + 3));
      GRANT_DEFER:    staging[p].defer(v, a, w + 3);
      default:        ;
    endcase
  endfunction

  function automatic void holdoff_word(int p, int t);
    int w;
    w = cyc + DRIVE_SKEW;
    if (!holdoff_on || w < holdoff_base[p])
      return;
    if (group_stale[p][t] && w < holdoff_base[p] + 4 * HOLDOFF_WORDS)
      stale_reissues[p]++;
    if (w >= holdoff_base[p] + 4 * HOLDOFF_WORDS && holdoff_grant[p] < 0)
      holdoff_grant[p] = w;
  endfunction

  function automatic void fabric_word(int p);
    int cur;
    int t;
    int a;
    int chosen;
    int found;
    logic [3:0]  valid;
    logic [39:0] voqs;
    logic [63:0] word;

    cur = abs_of_cycle(p, cyc);

    if (extra_plane == p) begin
      extra_word(p, cur);
      return;
    end

    // Expire and free groups. While grants are moved, the single grants are
    // left to retime_word, which may move them from this same word on.
    for (t = 0; t < TIMESLOTS; t++) begin
      if (group_state[p][t] == GROUP_PENDING && group_abs[p][t] - cur < LEAD_MIN &&
          round_trip_passed(p, t, cyc) && !(retime_percent > 0 && retime_candidate(p, t, cur))) begin
        group_state[p][t] = GROUP_EXPIRED;
        group_release(p, t, -1);
        groups_expired[p]++;
      end
      if (group_state[p][t] != GROUP_FREE && group_state[p][t] != GROUP_PENDING &&
          group_abs[p][t] < cur)
        group_state[p][t] = GROUP_FREE;
    end

    if (grant_enable[p] && retime_percent > 0 && retime_word(p, cur, word)) begin
      rx_ctrl[p]       <= word;
      rx_ctrl_valid[p] <= 1'b1;
      words_sent[p]++;
      return;
    end

    chosen = -1;
    found = 0;
    word = '0;
    if (grant_enable[p]) begin
      // Reissue the oldest word whose accept has not been seen
      for (a = cur + LEAD_MIN; a <= cur + LEAD_MAX; a++) begin
        t = a % TIMESLOTS;
        if (chosen < 0 && group_state[p][t] == GROUP_PENDING && group_abs[p][t] == a &&
            cyc >= group_last[p][t] + reissue_interval &&
            !(tracked[p] && grant_outcome(p, single_grant_voq(p, t)) == GRANT_UNSURE))
          chosen = t;
      end
      if (chosen >= 0) begin
        group_prev[p][chosen] = group_last[p][chosen];
        group_last[p][chosen] = cyc;
        group_issues[p][chosen]++;
        reissues_sent[p]++;
        if (ts_accepted[p][chosen] && ts_abs[p][chosen] == group_abs[p][chosen])
          reissues_after_accept[p]++;
        word = grant_word(group_valid[p][chosen], group_voqs[p][chosen], 6'(chosen), 6'(cur));
        if (tracked[p])
          predict_accept(p, chosen);
        holdoff_word(p, chosen);
      end else begin
        // New word at the earliest free timeslot of the window
        for (a = cur + lead_new; a <= cur + LEAD_MAX; a++) begin
          t = a % TIMESLOTS;
          if (chosen < 0 && group_state[p][t] == GROUP_FREE && timeslot_open(p, a) &&
              !(ts_accepted[p][t] && ts_abs[p][t] > a - TIMESLOTS)) begin
            chosen = t;
            found = a;
          end
        end
        if (chosen >= 0 && choose_grants(p, valid, voqs)) begin
          a = found;
          group_state[p][chosen]  = GROUP_PENDING;
          group_abs[p][chosen]    = a;
          group_valid[p][chosen]  = valid;
          group_voqs[p][chosen]   = voqs;
          group_last[p][chosen]   = cyc;
          group_prev[p][chosen]   = cyc;
          group_issues[p][chosen] = 1;
          grants_sent[p] += $countones(valid);
          word = grant_word(valid, voqs, 6'(chosen), 6'(cur));
          for (int g = 0; g < 4; g++)
            if (valid[g] && voqs[10 * g +: 10] == pattern_voq && fabric_leg_from[p].size() > 0) begin
              if (cyc >= measure_from && cyc < measure_to &&
                  cyc + DRIVE_SKEW - fabric_leg_from[p][0] > fabric_leg_worst)
                fabric_leg_worst = cyc + DRIVE_SKEW - fabric_leg_from[p][0];
              void'(fabric_leg_from[p].pop_front());
            end
          group_stale[p][chosen] = 0;
          group_extra[p][chosen] = 0;
          if (extra_left > 0 && group_has(p, chosen, extra_voq) >= 0) begin
            extra_plane = (p + 1) % PLANES;
            extra_left--;
          end
          if (tracked[p])
            predict_accept(p, chosen);
          holdoff_word(p, chosen);
          if (probe_voq >= 0 && group_has(p, chosen, probe_voq) >= 0 && !probe_waiting) begin
            probe_waiting = 1;
            probe_grant_cycle = cyc;
          end
        end else begin
          word = grant_word(4'b0, {4{10'(rng.below(VOQS))}}, 6'((cur + lead_new) % TIMESLOTS), 6'(cur));
          if (cyc >= measure_from && cyc < measure_to) begin
            if (chosen < 0)
              words_no_slot[p]++;
            else
              words_empty[p]++;
          end
        end
      end
    end else begin
      word = grant_word(4'b0, '0, 6'((cur + lead_new) % TIMESLOTS), 6'(cur));
    end

    rx_ctrl[p]       <= word;
    rx_ctrl_valid[p] <= 1'b1;
    words_sent[p]++;
  endfunction

  // A grant of extra_voq that no request backs, in the word that follows
  // the plane before by one cycle
  function automatic void extra_word(int p, int cur);
    int t;
    int chosen;
    int v;
    logic [63:0] word;
    extra_plane = -1;
    v = extra_voq;
    chosen = -1;
    for (int a = cur + lead_new; a <= cur + LEAD_MAX && chosen < 0; a++) begin
      t = a % TIMESLOTS;
      if (group_state[p][t] == GROUP_FREE && !(ts_accepted[p][t] && ts_abs[p][t] > a - TIMESLOTS)) begin
        chosen = t;
        group_state[p][t]  = GROUP_PENDING;
        group_abs[p][t]    = a;
        group_valid[p][t]  = 4'b0001;
        group_voqs[p][t]   = {30'd0, 10'(v)};
        group_last[p][t]   = cyc;
        group_prev[p][t]   = cyc;
        group_issues[p][t] = 1;
        group_stale[p][t]  = 0;
        group_extra[p][t]  = 1;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("plane %0d: no free timeslot for the extra grant of VOQ %0d", p, v));
      word = grant_word(4'b0, '0, 6'((cur + lead_new) % TIMESLOTS), 6'(cur));
    end else begin
      req_pool[p][v]++;
      in_grant[p][v]++;
      grants_sent[p]++;
      word = grant_word(4'b0001, {30'd0, 10'(v)}, 6'(chosen), 6'(cur));
    end
    rx_ctrl[p]       <= word;
    rx_ctrl_valid[p] <= 1'b1;
    words_sent[p]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric: new timeslots for grants under 16 ahead
  // ---------------------------------------------------------------------------
  // Only single grants are moved, since an accept of one grant of a word
  // hands the others back to the pool while a copy of the word could still
  // be accepted for them. A grant is moved only a round trip after its last
  // word (interface 4), unless retime_early is set.
  function automatic int retime_key(int p, int a);
    return p * (1 << 24) + a;
  endfunction

  function automatic bit retime_word(int p, int cur, output logic [63:0] word);
    int old;
    int old_key;
    int t;
    int a;
    int chain;
    int choices [$];

    word = '0;
    old = -1;
    for (int s = 0; s < TIMESLOTS; s++)
      if (retime_candidate(p, s, cur) && (retime_early || round_trip_passed(p, s, cyc)) &&
          (old < 0 || group_abs[p][s] < group_abs[p][old]))
        old = s;
    if (old < 0 || rng.below(100) >= retime_percent)
      return 0;
    for (a = cur + LEAD_MIN; a <= cur + LEAD_MAX; a++) begin
      t = a % TIMESLOTS;
      if (group_state[p][t] == GROUP_FREE && timeslot_open(p, a) &&
          !(ts_accepted[p][t] && ts_abs[p][t] > a - TIMESLOTS))
        choices.push_back(a);
    end
    if (choices.size() == 0)
      return 0;
    a = retime_spread ? choices[rng.below(choices.size())] : choices[0];
    t = a % TIMESLOTS;

    // The first copy opens a chain. With early moves an accept of the old
    // timeslot may already have left the TX port unseen by the fabric.
    old_key = retime_key(p, group_abs[p][old]);
    if (!retime_chain.exists(old_key)) begin
      retime_chain[old_key] = retime_chains;
      if (ts_accepted[p][old] && ts_abs[p][old] == group_abs[p][old])
        chain_accept[retime_chains] = group_abs[p][old];
      retime_chains++;
    end
    chain = retime_chain[old_key];
    if (!round_trip_passed(p, old, cyc))
      retimes_early[p]++;
    else if (!round_trip_passed(p, old, cyc - 4))
      retimes_prompt[p]++;

    group_state[p][t]  = GROUP_PENDING;
    group_abs[p][t]    = a;
    group_valid[p][t]  = group_valid[p][old];
    group_voqs[p][t]   = group_voqs[p][old];
    group_last[p][t]   = cyc;
    group_prev[p][t]   = cyc;
    group_issues[p][t] = 1;
    group_stale[p][t]  = 0;
    group_extra[p][t]  = 0;
    group_state[p][old] = GROUP_RETIMED;
    retime_chain[retime_key(p, a)]      = chain;
    retime_next[old_key]                = a;
    retimes_sent[p]++;
    word = grant_word(group_valid[p][t], group_voqs[p][t], 6'(t), 6'(cur));
    return 1;
  endfunction

  // The accept of an old timeslot ends the grant, so its live copy is
  // withdrawn and the request is consumed
  function automatic void retimed_accept_seen(int p, int t, int v);
    int g;
    int a;
    int s;
    g = group_has(p, t, v);
    if (g < 0)
      return;
    group_state[p][t] = GROUP_ACCEPTED;
    a = group_abs[p][t];
    while (retime_next.exists(retime_key(p, a))) begin
      a = retime_next[retime_key(p, a)];
      s = a % TIMESLOTS;
      if (group_abs[p][s] != a)
        break;
      if (group_state[p][s] == GROUP_PENDING) begin
        group_state[p][s] = GROUP_ACCEPTED;
        group_release(p, s, g);
        req_pool[p][v]--;
        retimes_withdrawn[p]++;
        return;
      end
      if (group_state[p][s] != GROUP_RETIMED)
        break;
      group_state[p][s] = GROUP_ACCEPTED;
    end
    req_pool[p][v]--;
  endfunction

  // One accept per grant, whichever of its timeslots it names
  function automatic void retime_accept_check(int p, int a, int v);
    int key;
    int chain;
    key = retime_key(p, a);
    if (!retime_chain.exists(key))
      return;
    chain = retime_chain[key];
    if (chain_accept.exists(chain)) begin
      fail($sformatf("plane %0d: VOQ %0d accepted again for timeslot %0d, a new timeslot of the grant that the slice accepted for timeslot %0d before the fabric could see it; one grant takes one accept",
                     p, v, a % TIMESLOTS, chain_accept[chain] % TIMESLOTS));
      return;
    end
    chain_accept[chain] = a;
  endfunction

  // The fabric learns of an accept after the visibility delay
  function automatic void fabric_accept_seen(int p, logic [15:0] accept);
    int v;
    int t;
    int g;
    v = accept[9:0];
    t = accept[15:10];
    if (group_state[p][t] == GROUP_RETIMED) begin
      retimed_accept_seen(p, t, v);
      return;
    end
    if (group_state[p][t] != GROUP_PENDING)
      return;
    g = group_has(p, t, v);
    if (g < 0)
      return;
    group_state[p][t] = GROUP_ACCEPTED;
    group_release(p, t, g);
    req_pool[p][v]--;
  endfunction

  function automatic void fabric_step(int p);
    while (seen_time[p].size() > 0 && seen_time[p][0] <= cyc) begin
      void'(seen_time[p].pop_front());
      fabric_accept_seen(p, seen_accept[p].pop_front());
    end

    if (cyc >= fabric_start[p] && (cyc - fabric_start[p]) % 4 == 0) begin
      fabric_word(p);
    end else begin
      rx_ctrl_valid[p] <= 1'b0;
      rx_ctrl[p]       <= {rng.next(), rng.next()};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // TX control monitor
  // ---------------------------------------------------------------------------
  // A disabled plane's slice sends only the requests that it held, at most
  // its credits, and the re-requests owed for its late cells
  function automatic void plane_request(int p, int v);
    int limit;
    if (request_log_on) begin
      request_log[p].push_back(v);
      request_log_cycle[p].push_back(cyc);
    end
    if (plane_enable[p]) begin
      if (first_request[p] == 0)
        first_request[p] = cyc;
      return;
    end
    if (cyc <= plane_write_cycle[p])
      return;
    requests_after_clear[p]++;
    credit_returns[p]++;
    limit = SLICE_CREDITS + held_allowance[p] + idle_accepted[p] - idle_at_clear[p];
    if (requests_after_clear[p] > limit)
      fail($sformatf("plane %0d: request %0d of VOQ %0d came %0d cycles after the write that cleared PLANE_EN bit %0d; the slice held at most %0d",
                     p, requests_after_clear[p], v, cyc - plane_write_cycle[p], p, limit));
  endfunction

  function automatic void request_seen(int p, int v, int depth);
    plane_request(p, v);
    foreach (side_voqs[i])
      if (side_voqs[i] == v && side_requested[i] == 0)
        side_requested[i] = cyc;
    if (voq_pattern == PATTERN_SINGLE_VOQ && v == pattern_voq)
      fabric_leg_from[p].push_back(cyc);
    req_seen[v]++;
    requests_total++;
    req_pool[p][v]++;
    pool_change(p, v, 1);
    if (depth_capture)
      depth_list[v].push_back(depth);
    if (probe_voq == v && probe_waiting) begin
      probe_samples.push_back(cyc - probe_grant_cycle - DRIVE_SKEW);
      probe_waiting = 0;
    end
    // Owed re-requests of late cells and deferrals come on top of the bank's
    if (req_seen[v] > enq_seen[v] + idle_seen[v] + owed_allowance(v) + undecided_allowance(v))
      fail($sformatf("plane %0d: request %0d for VOQ %0d, which has only %0d cells enqueued and %0d re-requests owed",
                     p, req_seen[v], v, enq_seen[v], idle_seen[v] + owed_allowance(v)));
    if (req_seen[v] > acc_seen[v] + limit_written + idle_seen[v] + late_allowance(v) + undecided_allowance(v))
      fail($sformatf("plane %0d: VOQ %0d has %0d requests outstanding, above the limit %0d", p, v,
                     req_seen[v] - acc_seen[v], limit_written));
    if (!req_en_written && cyc > req_stop_cycle + 64 && idle_seen[v] == 0 && owed_allowance(v) == 0)
      fail($sformatf("plane %0d: request for VOQ %0d while REQ_EN = 0", p, v));
  endfunction

  function automatic void accept_seen(int p, int v, int ts);
    int t;
    int g;
    int a;
    int latency;
    int predicted;
    bit bound;

    t = ts;
    accepts_total[p]++;
    acc_seen[v]++;
    if (!plane_enable[p])
      disabled_accepts[p]++;

    if (group_state[p][t] == GROUP_FREE || group_abs[p][t] <= abs_of_cycle(p, cyc)) begin
      fail($sformatf("plane %0d: accept of VOQ %0d for timeslot %0d, which has no live grant", p, v, ts));
      return;
    end
    if (group_state[p][t] == GROUP_EXPIRED)
      fail($sformatf("plane %0d: accept of VOQ %0d for timeslot %0d after the fabric gave up on it", p, v, ts));
    g = group_has(p, t, v);
    if (g < 0) begin
      fail($sformatf("plane %0d: accept of VOQ %0d for timeslot %0d, whose grants are %010h/%b", p, v,
                     ts, group_voqs[p][t], group_valid[p][t]));
      return;
    end
    a = group_abs[p][t];
    retime_accept_check(p, a, v);
    if (holdoff_on) begin
      if (cyc - ACCEPT_LATENCY < holdoff_base[p] + 4 * HOLDOFF_WORDS)
        fail($sformatf("plane %0d: accept of VOQ %0d from word %0d after the first word after rst_n, within the hold-off",
                       p, v, (int'(cyc - ACCEPT_LATENCY) - holdoff_base[p]) / 4));
      if (group_stale[p][t])
        fail($sformatf("plane %0d: accept of VOQ %0d for timeslot %0d, a grant accepted before rst_n", p, v, ts));
      if (holdoff_first[p] < 0)
        holdoff_first[p] = cyc - ACCEPT_LATENCY;
    end
    if (ts_accepted[p][t] && ts_abs[p][t] == a) begin
      fail($sformatf("plane %0d: second accept for timeslot %0d (VOQ %0d, first VOQ %0d)", p, ts, v,
                     ts_voq[p][t]));
      return;
    end

    // An accept answers a word at least one cycle old; a reissue sent in
    // the accept's own cycle cannot be the one it answers
    latency = cyc - group_last[p][t] - DRIVE_SKEW;
    if (latency < 1)
      latency = cyc - group_prev[p][t] - DRIVE_SKEW;
    if (latency > accept_latency_max)
      accept_latency_max = latency;
    if (latency > ACCEPT_LIMIT)
      fail($sformatf("plane %0d: accept of timeslot %0d came %0d cycles after its grant word (limit %0d)",
                     p, ts, latency, ACCEPT_LIMIT));
    else if (latency != ACCEPT_LATENCY)
      fail($sformatf("plane %0d: accept of timeslot %0d came %0d cycles after its grant word, the slice gives %0d",
                     p, ts, latency, ACCEPT_LATENCY));

    // Round-robin order, where the bench knows every grant was eligible
    if (!tracked[p] && arbiter[p].known && slice_model[p].slots_in_use < STAGING_SLOTS - 4 &&
        slice_model[p].late_total == 0) begin
      predicted = arbiter[p].choose(group_valid[p][t], group_voqs[p][t], 4'hF);
      if ($countones(group_valid[p][t]) > 1)
        rr_checks++;
      if (predicted != g)
        fail($sformatf("plane %0d: accepted VOQ %0d, round-robin from destination %0d gives VOQ %0d",
                       p, v, arbiter[p].pointer, group_voqs[p][t][10*predicted +: 10]));
    end
    arbiter[p].accept(10'(v));

    ts_accepted[p][t] = 1;
    ts_abs[p][t]      = a;
    ts_voq[p][t]      = v;
    ts_cell[p][t]     = -1;
    ts_void[p][t]     = group_extra[p][t];
    accept_count[p][v]++;
    if (deq_ready_force_low) begin
      stall_accepts++;
      stall_last_accept = cyc;
    end else if (stall_released && stall_resume == 0) begin
      stall_resume = cyc;
    end
    if (eligibility_probe) begin
      accept_history[p].push_back(cyc);
      if (accept_history[p].size() > 4)
        void'(accept_history[p].pop_front());
    end

    // The bank refuses an extra grant, so its slot is freed and its timeslot
    // goes out idle without a late count
    if (group_extra[p][t]) begin
      extra_errors++;
    end else begin
      if (tracked[p])
        bound = (expect_class[p] == GRANT_BIND);
      else
        bound = slice_model[p].accept(a, v);
      if (strict_pairing && !bound)
        pair_queue[p * VOQS + v].push_back(a);
      if (eligibility_probe && !bound) begin
        probe_word[p * VOQS + v].push_back(cyc - latency);
        probe_accept[p * VOQS + v].push_back(cyc);
      end
    end

    seen_time[p].push_back(cyc + accept_delay);
    seen_accept[p].push_back({6'(ts), 10'(v)});
  endfunction

  function automatic void accept_expected(int p);
    tx_control_t fields;
    bit          accepted;
    fields   = tx_control_decode(tx_ctrl[p]);
    accepted = tx_ctrl_valid[p] && fields.accept_valid;
    if (expect_class[p] == GRANT_REFUSED) begin
      refusals_seen[p]++;
      if (accepted)
        fail($sformatf("plane %0d: accepted VOQ %0d, but every slot was taken and not every one late",
                       p, fields.accept_voq));
    end else if (accepted && fields.accept_voq == expect_voq[p] && fields.accept_timeslot == expect_slot[p]) begin
      // A bind that leaves while a re-request of its VOQ is still owed
      if (expect_class[p] == GRANT_BIND && staging[p].owed_of(expect_voq[p]) > 0)
        staging[p].bind_ahead++;
    end else begin
      fail($sformatf("plane %0d: grant of VOQ %0d for timeslot %0d should be accepted as %s, the TX port shows %s",
                     p, expect_voq[p], expect_slot[p], expect_class[p].name(),
                     accepted ? $sformatf("VOQ %0d timeslot %0d", fields.accept_voq, fields.accept_timeslot)
                              : "no accept"));
    end
  endfunction

  function automatic void control_monitor(int p);
    tx_control_t fields;
    int          overdue;
    if (tracked[p] && expect_cycle[p] == cyc)
      accept_expected(p);
    if (!tx_ctrl_valid[p])
      return;
    if (tracked[p]) begin
      overdue = staging[p].overdue(cyc);
      if (overdue >= 0) begin
        fail($sformatf("plane %0d: re-request of VOQ %0d owed since cycle %0d has not left", p, overdue,
                       staging[p].owed_since[0]));
        staging[p].request_seen(overdue, cyc);
      end
    end
    if (ctrl_seen[p] && cyc - last_ctrl_cycle[p] < 4)
      fail($sformatf("plane %0d: TX control words %0d cycles apart", p, cyc - last_ctrl_cycle[p]));
    ctrl_seen[p] = 1;
    last_ctrl_cycle[p] = cyc;
    fields = tx_control_decode(tx_ctrl[p]);
    if (!fields.reserved_clear)
      fail($sformatf("plane %0d: reserved bits set in TX control word %016h", p, tx_ctrl[p]));
    if (tracked[p] && fields.request0_valid && fields.request0_depth == 1)
      staging[p].request_seen(fields.request0_voq, cyc);
    if (fields.request0_valid)
      request_seen(p, fields.request0_voq, fields.request0_depth);
    if (fields.request1_valid)
      request_seen(p, fields.request1_voq, fields.request1_depth);
    if (fields.accept_valid)
      accept_seen(p, fields.accept_voq, fields.accept_timeslot);
  endfunction

  // ---------------------------------------------------------------------------
  // PCS checker
  // ---------------------------------------------------------------------------
  function automatic void cell_check(int p, int a, cell_t data);
    int t;
    int v;
    int id;
    logic [31:0] crc;

    t   = a % TIMESLOTS;
    crc = crc32_cell(data);
    if (data[2016 +: 32] !== crc)
      fail($sformatf("plane %0d timeslot %0d: CRC field %08h, CRC of the cell %08h", p, a,
                     data[2016 +: 32], crc));
    v  = cell_voq(data);
    id = cell_seq(data);
    if (id >= cells_made || cell_voq_of[id] != v || data !== cell_on_wire(v, id)) begin
      fail($sformatf("plane %0d timeslot %0d: cell content matches no cell (VOQ %0d, sequence %0d)",
                     p, a, v, id));
      return;
    end
    if (!(ts_accepted[p][t] && ts_abs[p][t] == a))
      fail($sformatf("plane %0d: cell %0d of VOQ %0d sent in timeslot %0d, which was not accepted",
                     p, id, v, a));
    else if (ts_voq[p][t] != v)
      fail($sformatf("plane %0d: cell of VOQ %0d sent in timeslot %0d accepted for VOQ %0d", p, v, a,
                     ts_voq[p][t]));
    if (cell_state[id] == CELL_SENT)
      fail($sformatf("plane %0d: cell %0d of VOQ %0d sent twice", p, id, v));
    else if (cell_state[id] == CELL_LOST || cell_gen[id] != generation)
      fail($sformatf("plane %0d: cell %0d dequeued before the reset was sent after it", p, id));
    else if (cell_state[id] != CELL_DEQUEUED || cell_plane[id] != p)
      fail($sformatf("plane %0d: cell %0d was not dequeued to this plane", p, id));
    if (strict_pairing && ts_cell[p][t] != id)
      fail($sformatf("plane %0d timeslot %0d: sent cell %0d, the accept's dequeue gave cell %0d", p, a,
                     id, ts_cell[p][t]));

    if (cell_state[id] == CELL_DEQUEUED) begin
      cell_state[id] = CELL_SENT;
      cells_sent_total++;
      if (slot_cell[p][cell_tag_of[id]] == id)
        slot_cell[p][cell_tag_of[id]] = -1;
    end
    sent_plane[p]++;
  endfunction

  // A deferred timeslot goes out idle, a sent cell is the one that the
  // slot model holds for the timeslot
  function automatic void tracked_outcome(int p, int a, int id);
    int t;
    int expected;
    t = a % TIMESLOTS;
    expected = staging[p].expected(a);
    if (staging[p].deferred[t] && staging[p].deferred_abs[t] == a) begin
      staging[p].deferred[t] = 0;
      if (id >= 0)
        fail($sformatf("plane %0d: deferred timeslot %0d carried cell %0d", p, a, id));
      else
        staging[p].defer_idle++;
    end else if (expected >= 0 && id != expected) begin
      fail($sformatf("plane %0d timeslot %0d: expected cell %0d, the TX port shows %s", p, a, expected,
                     (id < 0) ? "an idle timeslot" : $sformatf("cell %0d", id)));
    end else if (expected == -1 && id >= 0) begin
      fail($sformatf("plane %0d timeslot %0d: cell %0d sent where the slots hold no staged cell for it", p,
                     a, id));
    end
    staging[p].observed(a, id, cyc);
  endfunction

  function automatic void pcs_step(int p);
    int unsigned offset;
    int a;
    int t;
    bit expect_cell;
    timeslot_outcome_t outcome;

    if (cyc < fabric_start[p] + DRIVE_SKEW + TX_OFFSET) begin
      if (tx_valid[p])
        fail($sformatf("plane %0d: tx_valid before the first timeslot", p));
      return;
    end
    offset = (cyc - fabric_start[p] - DRIVE_SKEW - TX_OFFSET) % 4;

    // Cycle 4T+4: every beat that could make timeslot T is known
    if (tracked[p] && offset == 0) begin
      a = abs_of_cycle(p, cyc - DRIVE_SKEW) - 1;
      staging[p].decide(a, cycle_of_abs(p, a), cyc);
    end

    if (offset == 0) begin
      a = abs_of_cycle(p, cyc - DRIVE_SKEW - TX_OFFSET);
      win_abs[p]     = a;
      win_beat[p]    = 0;
      win_cell[p]    = tx_valid[p];
      win_lenient[p] = ports_closed();
      win_data[p]    = '0;
      if (tx_valid[p] && !tx_sop[p] && !win_lenient[p])
        fail($sformatf("plane %0d timeslot %0d: first beat without tx_sop", p, a));
    end else begin
      if (ports_closed() || !rst_n)
        win_lenient[p] = 1;
      if (tx_valid[p] != win_cell[p] && !win_lenient[p])
        fail($sformatf("plane %0d timeslot %0d: tx_valid %0d in beat %0d of the timeslot", p,
                       win_abs[p], tx_valid[p], offset));
      if (tx_sop[p] && !win_lenient[p])
        fail($sformatf("plane %0d timeslot %0d: tx_sop in beat %0d", p, win_abs[p], offset));
    end
    if (tx_valid[p])
      win_data[p][512*offset +: 512] = tx_data[p];

    if (offset == 3) begin
      a = win_abs[p];
      t = a % TIMESLOTS;
      expect_cell = ts_accepted[p][t] && ts_abs[p][t] == a;
      if (tracked[p] && !win_lenient[p])
        tracked_outcome(p, a, win_cell[p] ? cell_seq(win_data[p]) : -1);
      if (expect_cell && ts_void[p][t]) begin
        ts_void[p][t] = 0;
        if (win_cell[p])
          fail($sformatf("plane %0d: timeslot %0d of a refused extra grant carried a cell", p, a));
        else
          void_idle[p]++;
        idle_count[p][ts_voq[p][t]]++;
      end else if (!win_lenient[p]) begin
        if (win_cell[p]) begin
          cell_check(p, a, win_data[p]);
          if (cyc >= measure_from && cyc < measure_to) begin
            if (measure_count[p] == 0)
              measure_first[p] = cyc;
            measure_last[p] = cyc;
            measure_count[p]++;
          end
          outcome = slice_model[p].read(a, 1);
        end else if (expect_cell) begin
          idle_accepted[p]++;
          idle_count[p][ts_voq[p][t]]++;
          if (!tracked[p])
            idle_seen[ts_voq[p][t]]++;
          outcome = slice_model[p].read(a, 0);
          if (strict_pairing)
            fail($sformatf("plane %0d: timeslot %0d accepted for VOQ %0d went idle", p, a, ts_voq[p][t]));
        end
      end
      if (expect_cell)
        ts_accepted[p][t] = 0;
      late_open[p] = tracked[p] ? staging[p].late_held() : slice_model[p].late_total;
      if (late_open[p] > late_open_peak[p])
        late_open_peak[p] = late_open[p];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle step
  // ---------------------------------------------------------------------------
  // Port values at the edge for the sequence tasks. A task that resumes
  // on the clock itself can run after the design's registers have
  // updated, so the tasks read these copies instead.
  logic        seen_hready;
  logic [31:0] seen_hrdata;
  logic        seen_hresp;
  logic        seen_enq_valid;
  logic        seen_enq_ready;
  logic [3:0]  seen_cell_ready;
  event        edge_sampled;

  always @(posedge fclk_out) begin
    seen_hready     = ahb_hreadyout;
    seen_hrdata     = ahb_hrdata;
    seen_hresp      = ahb_hresp;
    seen_enq_valid  = tm_enq_valid;
    seen_enq_ready  = tm_enq_ready;
    seen_cell_ready = cell_ready;
    cyc++;
    if (!rst_n) begin
      edges_since_release = 0;
      if (edges_since_assert < 1000)
        edges_since_assert++;
    end else begin
      edges_since_assert = 0;
      if (edges_since_release < 1000)
        edges_since_release++;
    end

    // The synchronizers and flags hold their power-up state up to the third
    // edge, so the outputs are judged only from the sample that follows it.
    // From there check_reset_gating requires every port closed until release.
    if (!ports_defined && !rst_n && edges_since_assert > CLOSE_EDGES)
      ports_defined = 1;
    if (ports_defined)
      monitor_ports();
    -> edge_sampled;
  end

  // Set from the start of a power-on window to its third core clock edge,
  // or to the opening of the ports where rst_n was high again by then
  bit ports_undefined;

  function automatic void monitor_ports();
    if (!ports_undefined) begin
      check_reset_gating();
      check_reset_transfers();
      check_station_ready();
    end
    if (setup_done)
      check_known();
    if (!ports_undefined)
      ahb_wait_check();

    for (int p = 0; p < PLANES; p++) begin
      control_monitor(p);
      pcs_step(p);
    end
    enqueue_step();
    dequeue_step();
    for (int p = 0; p < PLANES; p++) begin
      delivery_step(p);
      fabric_step(p);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    @(edge_sampled);
    while (!seen_hready)
      @(edge_sampled);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= write ? wdata : 32'h0;
    @(edge_sampled);
    while (!seen_hready)
      @(edge_sampled);
    rdata = seen_hrdata;
    if ($test$plusargs("ahb_trace"))
      note($sformatf("AHB %s %03h data %08h", write ? "write" : "read", address, write ? wdata : rdata));
    if (seen_hresp)
      fail($sformatf("AHB %s of %03h answered ERROR", write ? "write" : "read", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, value, unused);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    ahb_transfer(1'b0, address, 32'h0, value);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address,
                     data, value, mask));
  endtask

  // Write, then read in the next address phase
  task automatic reg_write_read(logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= 1'b1;
    @(edge_sampled);
    while (!seen_hready)
      @(edge_sampled);
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= value;
    @(edge_sampled);
    while (!seen_hready)
      @(edge_sampled);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0;
    @(edge_sampled);
    while (!seen_hready)
      @(edge_sampled);
    data = seen_hrdata;
  endtask

  task automatic reg_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value, int tries,
                          string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      reg_read(address, data);
      if ((data & mask) == (value & mask))
        return;
      repeat (4) @(edge_sampled);
    end
    fail($sformatf("%s: register %03h still reads %08h", what, address, data));
  endtask

  task automatic set_req_en(bit enable);
    reg_write(REG_CTRL, {31'd0, enable});
    req_en_written = enable;
    if (!enable)
      req_stop_cycle = cyc;
  endtask

  task automatic set_limit(int value);
    logic [31:0] data;
    reg_write(REG_LIMIT, value);
    reg_read(REG_LIMIT, data);
    if (data[15:0] != value)
      fail($sformatf("OUTSTANDING_LIMIT reads %0d after writing %0d", data[15:0], value));
    limit_written = value;
    bank_model.limit = value;
  endtask

  // PLANE_EN, keeping the data phase cycle of each bit that changed
  task automatic set_plane_enable(logic [3:0] bits);
    reg_write(REG_PLANE_EN, {28'd0, bits});
    for (int p = 0; p < PLANES; p++) begin
      if (bits[p] == plane_enable[p])
        continue;
      plane_write_cycle[p] = cyc;
      if (bits[p]) begin
        first_request[p] = 0;
      end else begin
        requests_after_clear[p] = 0;
        idle_at_clear[p]        = idle_accepted[p];
        held_allowance[p]       = tracked[p] ? staging[p].late_held() + staging[p].owed_voq.size()
                                             : slice_model[p].late_total;
      end
    end
    plane_enable = bits;
  endtask

  // ---------------------------------------------------------------------------
  // Counter reads
  // ---------------------------------------------------------------------------
  task automatic read_counter(logic [9:0] voq, output logic [31:0] queued, output logic [31:0] requested);
    reg_write(REG_CNT_SEL, {22'd0, voq});
    reg_poll(REG_CNT_STATUS, 32'h1, 32'h1, 200, $sformatf("counter read of VOQ %0d", voq));
    reg_read(REG_CNT_QUEUED, queued);
    reg_read(REG_CNT_REQUESTED, requested);
  endtask

  task automatic check_counters_quiet(int count);
    logic [31:0] queued;
    logic [31:0] requested;
    int v;
    for (int i = 0; i < count; i++) begin
      v = (i * 37 + 5) % traffic_voqs;
      read_counter(10'(v), queued, requested);
      if (queued != tm_queue[v].size() || requested != 0)
        fail($sformatf("VOQ %0d counts queued %0d requested %0d after the drain, expected %0d and 0",
                       v, queued, requested, tm_queue[v].size()));
    end
  endtask

  // Bounds from the port counts around the read
  task automatic check_counter_live(int v);
    logic [31:0] queued;
    logic [31:0] requested;
    int enq_before;
    int acc_before;
    int req_before;
    int low;
    int high;
    enq_before = enq_seen[v];
    acc_before = acc_seen[v];
    req_before = req_seen[v];
    read_counter(10'(v), queued, requested);
    low  = enq_before - 8 - acc_seen[v];
    high = enq_seen[v] - acc_before + 16;
    if ($signed(queued) < low || $signed(queued) > high)
      fail($sformatf("VOQ %0d queued count %0d outside %0d..%0d", v, queued, low, high));
    low  = req_before - acc_seen[v] - idle_seen[v];
    high = req_seen[v] - acc_before + 64;
    if ($signed(requested) < low || $signed(requested) > high)
      fail($sformatf("VOQ %0d requested count %0d outside %0d..%0d", v, requested, low, high));
  endtask

  // ---------------------------------------------------------------------------
  // Software start-up
  // ---------------------------------------------------------------------------
  task automatic power_on();
    rst_n     = 1'b0;
    ref_rst_n = 1'b0;
    repeat (20) @(posedge refclk);
    #(ref_half / 2.0);
    rst_n     = 1'b1;
    ref_rst_n = 1'b1;
    reset_release_cycle = cyc;
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID,           32'hFFFF_FFFF, ID_VALUE,      "ID");
    reg_expect(REG_CTRL,         32'hFFFF_FFFF, 32'd0,         "CTRL reset value");
    reg_expect(REG_LIMIT,        32'h0000_FFFF, LIMIT_RESET,   "OUTSTANDING_LIMIT reset value");
    reg_expect(REG_PLL_CTRL,     32'h0000_0001, 32'd0,         "PLL_CTRL reset value");
    reg_expect(REG_PLL_DIV,      32'h0000_FF1F, PLL_DIV_RESET, "PLL_DIV reset value");
    reg_expect(REG_GRANT_ERRORS, 32'hFFFF_FFFF, 32'd0,         "GRANT_ERRORS reset value");
    reg_expect(REG_ENQ_DROPS,    32'hFFFF_FFFF, 32'd0,         "ENQ_DROPS reset value");
    for (int p = 0; p < PLANES; p++) begin
      reg_expect(REG_CELLS_SENT + 12'(16 * p), 32'hFFFF_FFFF, 32'd0, "CELLS_SENT reset value");
      reg_expect(REG_LATE_CELLS + 12'(16 * p), 32'hFFFF_FFFF, 32'd0, "LATE_CELLS reset value");
      reg_expect(REG_DISCARDS   + 12'(16 * p), 32'hFFFF_FFFF, 32'd0, "DISCARDS reset value");
    end
    reg_expect(12'h100, 32'hFFFF_FFFF, 32'd0, "unmapped register");
  endtask

  // VOQ_COUNT may be 512 to 1024. One cell on the last VOQ is either held
  // by the bank and sent later, or dropped and counted in ENQ_DROPS.
  task automatic learn_voq_count();
    logic [31:0] drops;
    int          id;
    id = make_cell(VOQS - 1);
    for (int i = 0; i < 100 && announce_queue.size() > 0; i++)
      @(edge_sampled);
    if (announce_queue.size() > 0)
      fail("VOQ count probe: the enqueue was not taken within 100 cycles");
    wait_cycles(8);
    reg_read(REG_ENQ_DROPS, drops);
    if (drops == 0) begin
      traffic_voqs = VOQS;
    end else if (drops == 1) begin
      traffic_voqs = VOQ_COUNT_MIN;
      void'(tm_queue[VOQS - 1].pop_back());
      cell_state[id] = CELL_LOST;
      cells_lost++;
      enq_seen[VOQS - 1]--;
      bank_model.queued[VOQS - 1]--;
    end else begin
      fail($sformatf("ENQ_DROPS reads %0d after one enqueue on VOQ %0d", drops, VOQS - 1));
    end
    note($sformatf("the bank holds %0d VOQs; traffic uses all of them", traffic_voqs));
  endtask

  // The expected period follows the divider that the PLL_DIV register holds
  task automatic select_pll(string what);
    logic [31:0] divider;
    real         pll_period;
    reg_read(REG_PLL_DIV, divider);
    pll_period = period_ns * real'(divider[4:0]) / real'(divider[15:8]);
    reg_poll(REG_PLL_STATUS, 32'h1, 32'h1, 400, {what, ": PLL lock"});
    clock_limits(pll_period);
    reg_write(REG_PLL_CTRL, 32'h1);
    reg_poll(REG_PLL_STATUS, 32'h6, 32'h2, 400, {what, ": switch to the PLL"});
    check_period(pll_period, what);
  endtask

  // PLL_SEL written while the PLL relocks. The switch must wait for lock,
  // so SWITCH_ON_PLL never reads 1 while LOCK reads 0.
  task automatic select_pll_before_lock(string what);
    logic [31:0] divider;
    logic [31:0] status;
    real         pll_period;
    bit          unlocked_seen;
    bit          switched;
    reg_read(REG_PLL_DIV, divider);
    pll_period = period_ns * real'(divider[4:0]) / real'(divider[15:8]);
    clock_limits(pll_period);
    reg_write(REG_PLL_CTRL, 32'h1);
    unlocked_seen = 0;
    switched = 0;
    for (int i = 0; i < 400 && !switched; i++) begin
      reg_read(REG_PLL_STATUS, status);
      if (!status[0])
        unlocked_seen = 1;
      if (status[1] && !status[0])
        fail($sformatf("%s: PLL_STATUS reads %03b, the switch is on the PLL before lock", what, status[2:0]));
      switched = status[1] && !status[2];
    end
    if (!switched)
      fail($sformatf("%s: the switch did not reach the PLL", what));
    if (!unlocked_seen)
      fail($sformatf("%s: LOCK never read 0, so PLL_SEL was not written before lock", what));
    check_period(pll_period, what);
  endtask

  task automatic select_refclk(string what);
    reg_write(REG_PLL_CTRL, 32'h0);
    reg_poll(REG_PLL_STATUS, 32'h6, 32'h0, 400, {what, ": switch to refclk"});
    check_period(period_ns, what);
  endtask

  task automatic software_start();
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    check_reset_values();
    reg_poll(REG_STATUS, 32'h1, 32'h0, 200, "bank clear");
    reg_read(REG_STATUS, data);
    epoch_expected = data[2];
    epoch_known    = 1;
    if (data[2] != 1'b1)
      fail("STATUS.EPOCH reads 0 after power-on; the first release of the core reset sets it");
    learn_voq_count();
    select_pll("start-up");
    set_limit(LIMIT_RESET);
    setup_done = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Traffic phases
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(edge_sampled);
  endtask

  task automatic wait_drain(int max_cycles, string what);
    int waited;
    waited = 0;
    while ((cells_in_system() > 0 || announce_queue.size() > 0) && waited < max_cycles) begin
      @(edge_sampled);
      waited++;
    end
    if (cells_in_system() > 0)
      fail($sformatf("%s: %0d cells still in the system after %0d cycles (made %0d, sent %0d, lost %0d)",
                     what, cells_in_system(), max_cycles, cells_made, cells_sent_total, cells_lost));
  endtask

  // Remaining fabric requests are stale ones that the bank no longer counts
  task automatic wait_requests_granted(int max_cycles, string what);
    int waited;
    int open;
    waited = 0;
    do begin
      open = 0;
      for (int p = 0; p < PLANES; p++)
        for (int v = 0; v < VOQS; v++)
          open += req_pool[p][v];
      if (open > 0)
        wait_cycles(16);
      waited += 16;
    end while (open > 0 && waited < max_cycles);
    if (open > 0)
      fail($sformatf("%s: %0d requests never granted and accepted", what, open));
  endtask

  function automatic void measure_window(int unsigned from_cycle, int unsigned length);
    measure_from = from_cycle;
    measure_to   = from_cycle + length;
    for (int p = 0; p < PLANES; p++)
      measure_count[p] = 0;
  endfunction

  function automatic real worst_cycles_per_cell(bit print_each, logic [3:0] planes = 4'hF);
    real worst;
    real mean;
    worst = 0.0;
    for (int p = 0; p < PLANES; p++) begin
      if (!planes[p])
        continue;
      if (measure_count[p] < 2)
        mean = 1.0e9;
      else
        mean = real'(measure_last[p] - measure_first[p]) / real'(measure_count[p] - 1);
      if (print_each)
        note($sformatf("plane %0d: %0d cells in the window, %.3f cycles per cell; %0d words without a request to grant, %0d without a free timeslot, %0d grant words expired",
                       p, measure_count[p], mean, words_empty[p], words_no_slot[p], groups_expired[p]));
      if (mean > worst)
        worst = mean;
    end
    return worst;
  endfunction

  // A void in time leaves its timeslot idle without a late count, a void
  // after the decision point adds a late count to an idle timeslot
  task automatic counters_against_bench(string what);
    logic [31:0] data;
    logic [31:0] grant_errors;
    int          late [PLANES];
    int          late_total;
    int          idle_total;
    int          idle_late;
    reg_read(REG_GRANT_ERRORS, grant_errors);
    if (strict_pairing && grant_errors != extra_errors)
      fail($sformatf("%s: GRANT_ERRORS reads %0d, the fabric sent %0d extra grants and no stale ones", what,
                     grant_errors, extra_errors));
    late_total = 0;
    idle_total = 0;
    for (int p = 0; p < PLANES; p++) begin
      reg_read(REG_CELLS_SENT + 12'(16 * p), data);
      if (data != sent_plane[p])
        fail($sformatf("%s: CELLS_SENT%0d reads %0d, the PCS port saw %0d", what, p, data, sent_plane[p]));
      reg_read(REG_LATE_CELLS + 12'(16 * p), data);
      late[p] = data;
      late_total += data;

      // A deferred timeslot is idle but never late
      idle_late = idle_accepted[p] - (tracked[p] ? staging[p].defer_idle : 0);
      idle_total += idle_late;
      if (grant_errors == 0 && data != idle_late)
        fail($sformatf("%s: LATE_CELLS%0d reads %0d, %0d accepted timeslots went idle without a deferral", what,
                       p, data, idle_late));
      if (tracked[p] && data != staging[p].late_count)
        fail($sformatf("%s: LATE_CELLS%0d reads %0d, the slot model counted %0d late cells", what, p, data,
                       staging[p].late_count));
    end
    if (idle_total > late_total + grant_errors || idle_total + grant_errors < late_total)
      fail($sformatf("%s: %0d late counts and %0d grant errors do not explain %0d idle accepted timeslots",
                     what, late_total, grant_errors, idle_total));
    note($sformatf("%s: late counts %0d %0d %0d %0d, grant errors %0d, idle accepted timeslots %0d",
                   what, late[0], late[1], late[2], late[3], grant_errors, idle_total));
  endtask

  // A late cell's timeslot goes idle and the bind that later sends it has
  // no dequeue, and a deferral is idle without one. Once every cell is
  // sent, the dequeues of each plane and VOQ are its accepts less its idle
  // accepted timeslots, so each accept of a new slot reached the TM once.
  function automatic void check_dequeue_pairing(string what);
    int wrong;
    int dequeues;
    int accepts;
    int idle;
    wrong = 0;
    dequeues = 0;
    accepts = 0;
    idle = 0;
    for (int p = 0; p < PLANES; p++)
      for (int v = 0; v < VOQS; v++) begin
        dequeues += dequeue_count[p][v];
        accepts  += accept_count[p][v];
        idle     += idle_count[p][v];
        if (dequeue_count[p][v] != accept_count[p][v] - idle_count[p][v]) begin
          if (wrong == 0)
            fail($sformatf("%s: plane %0d VOQ %0d has %0d dequeues for %0d accepts and %0d idle timeslots",
                           what, p, v, dequeue_count[p][v], accept_count[p][v], idle_count[p][v]));
          wrong++;
        end
      end
    note($sformatf("%s: %0d accepts, %0d idle accepted timeslots, %0d dequeues; %0d planes and VOQs out of step",
                   what, accepts, idle, dequeues, wrong));
  endfunction

  // Line-rate run: backlog first, then the window
  task automatic line_rate_run(string what, int prefill, int warm_cells, int window_cells, bit figure,
                                real limit);
    real worst;
    real window_start_ns;
    real window_end_ns;
    traffic_on = 1;
    wait_cycles(prefill);
    set_req_en(1);
    wait_cycles(4 * warm_cells);
    measure_window(cyc, 4 * window_cells);
    window_start_ns = $realtime;
    wait_cycles(4 * window_cells);
    window_end_ns = $realtime;
    wait_cycles(8);
    traffic_on = 0;
    worst = worst_cycles_per_cell(1);
    note($sformatf("%s: in the window tm_enq_ready held back %0d enqueues, the TM had none for %0d cycles",
                   what, enq_stalls, enq_idle));
    // The window's edges in ns serve as the activity window for power
    if (figure)
      $display("FIGURE cycles_per_cell %.3f", worst);
    if (figure && what == "workload") begin
      $display("FIGURE window_start_ns %.1f", window_start_ns);
      $display("FIGURE window_end_ns %.1f", window_end_ns);
    end
    else
      note($sformatf("%s: worst slice %.5f cycles per cell, limit %.5f", what, worst, limit));
    if (worst > limit)
      fail($sformatf("%s: worst slice needs %.5f cycles per cell, limit %.5f", what, worst, limit));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    grants_per_word = 4;
    line_rate_run("workload", 200, 300, 1000, 1, 4.0);
    wait_drain(8000, "workload");
    counters_against_bench("workload");
    plane_off_phase();
    all_planes_off_phase();
    plane_end_checks();
  endtask

  // ---------------------------------------------------------------------------
  // Plane enables in the workload run
  // ---------------------------------------------------------------------------
  localparam int  PLANE_OFF          = 2;     // taken out under sustained load
  localparam int  PLANE_REFERENCE    = 1;     // cleared while its slice holds no request
  localparam int  THREE_PLANE_CELLS  = 300;
  localparam real THREE_PLANE_LIMIT  = 4.0;   // the workload window's own limit
  localparam int  PLANE_SETTLE       = 40;    // held requests have left by then
  localparam int  ALONE_CYCLES       = 100;
  localparam int  CREDIT_TOLERANCE   = 2;
  localparam int  TOGGLE_HOLDS [4]   = '{2, 3, 7, 16};
  localparam int  PLANE_VOQS [8]     = '{8 * 11 + 1, 8 * 22 + 2, 8 * 33 + 3, 8 * 44 + 4,
                                         8 * 55 + 5, 8 * 60 + 6, 8 * 2 + 7, 8 * 19 + 0};

  // req_ready falls once the router holds three picks, so a bank that has
  // stopped with VOQs eligible leaves at least three waiting
  localparam int  ROUTER_STOP_MIN    = ROUTER_RESUME + 1;

  int waiting [VOQS];                         // picks that no slice has sent, by VOQ
  int waiting_total;
  int waiting_eligible;                       // VOQs that the bank could still pick
  int waiting_left = -1;                      // picks left by a short enable, -1 if the bank may resume

  // One plane cleared under sustained load, with its grants stopped for a
  // while as on a link that is down, then three planes at line rate
  task automatic plane_off_phase();
    logic [3:0]  three;
    real         worst;
    int          after_clear [$];
    int unsigned set_cycle;

    three = 4'hF & ~(4'd1 << PLANE_OFF);
    traffic_on = 1;
    wait_cycles(4 * 150);

    grant_enable[PLANE_OFF] = 1'b0;
    set_plane_enable(three);
    wait_cycles(4 * 30);
    grant_enable[PLANE_OFF] = 1'b1;
    wait_cycles(4 * 50);
    after_clear.push_back(requests_after_clear[PLANE_OFF]);

    measure_window(cyc, 4 * THREE_PLANE_CELLS);
    wait_cycles(4 * THREE_PLANE_CELLS + 8);
    worst = worst_cycles_per_cell(1, three);
    $display("FIGURE three_plane_cycles_per_cell %.3f", worst);
    if (worst > THREE_PLANE_LIMIT)
      fail($sformatf("plane off: with plane %0d disabled the worst enabled slice needs %.5f cycles per cell, limit %.5f",
                     PLANE_OFF, worst, THREE_PLANE_LIMIT));
    note($sformatf("plane off: %0d grants of disabled plane %0d accepted", disabled_accepts[PLANE_OFF], PLANE_OFF));
    if (disabled_accepts[PLANE_OFF] == 0)
      fail($sformatf("plane off: no grant of disabled plane %0d was accepted, so the run did not reach its case",
                     PLANE_OFF));

    // Short enables under load, the first cleared right behind its set
    foreach (TOGGLE_HOLDS[i]) begin
      set_plane_enable(4'hF);
      if (TOGGLE_HOLDS[i] > 2)
        wait_cycles(TOGGLE_HOLDS[i] - 2);
      set_plane_enable(three);
      wait_cycles(4 * 15);
      after_clear.push_back(requests_after_clear[PLANE_OFF]);
    end
    note($sformatf("plane off: requests of plane %0d after each clear %s", PLANE_OFF, list_text(after_clear)));

    set_plane_enable(4'hF);
    set_cycle = cyc;
    wait_cycles(64);
    if (first_request[PLANE_OFF] == 0)
      fail($sformatf("plane off: no request on plane %0d within 64 cycles of setting its PLANE_EN bit again",
                     PLANE_OFF));
    else
      note($sformatf("plane off: first request on plane %0d %0d cycles after its bit was set again", PLANE_OFF,
                     first_request[PLANE_OFF] - set_cycle));
    wait_cycles(4 * 100);
  endtask

  // Picks that wait for a slice: the bank's requested count less the
  // requests that the TX ports showed and the fabric has not yet accepted.
  // Grants stop while the counters are read, so that nothing moves.
  task automatic count_waiting(string what);
    logic [31:0] queued;
    logic [31:0] requested;
    int          v;
    grant_enable = 4'h0;
    wait_cycles(24);
    waiting_total    = 0;
    waiting_eligible = 0;
    foreach (PLANE_VOQS[i]) begin
      v = PLANE_VOQS[i];
      read_counter(10'(v), queued, requested);
      waiting[v] = int'(requested) - (int'(req_seen[v]) - int'(acc_seen[v]));
      if (waiting[v] < 0)
        fail($sformatf("%s: VOQ %0d has requested count %0d for %0d requests open at the fabric", what, v,
                       requested, req_seen[v] - acc_seen[v]));
      waiting_total += waiting[v];
      if (queued > requested && requested < limit_written)
        waiting_eligible++;
    end
    grant_enable = 4'hF;
    if (waiting_eligible > 0 && waiting_total < ROUTER_STOP_MIN)
      fail($sformatf("%s: the bank stopped picking with %0d picks waiting and %0d VOQs eligible; req_ready stays high while the router holds %0d or fewer, so it stops at %0d or more",
                     what, waiting_total, waiting_eligible, ROUTER_RESUME, ROUTER_STOP_MIN));
    if (waiting_total > ROUTER_QUEUE)
      fail($sformatf("%s: %0d picks wait for a slice, the router holds %0d", what, waiting_total,
                     ROUTER_QUEUE));
    if (waiting_left >= 0 && waiting_total != waiting_left)
      fail($sformatf("%s: %0d picks wait where the last enable left %0d; the bank picks again only when %0d or fewer are left",
                     what, waiting_total, waiting_left, ROUTER_RESUME));
    waiting_left = -1;
  endtask

  // Plane p alone from a setting write to a clearing write hold cycles later
  // (2 for back-to-back writes). The router may choose the slice from the
  // cycle after the setting write's data phase to the clearing write's.
  task automatic plane_alone(int p, int hold, string what, output int count);
    int          remaining [VOQS];
    int          matched;
    int          v;
    int unsigned set_cycle;
    int unsigned clear_cycle;
    int unsigned bound;

    count_waiting(what);
    foreach (remaining[v])
      remaining[v] = 0;
    foreach (PLANE_VOQS[i])
      remaining[PLANE_VOQS[i]] = waiting[PLANE_VOQS[i]];
    for (int q = 0; q < PLANES; q++) begin
      request_log[q].delete();
      request_log_cycle[q].delete();
    end
    request_log_on = 1;
    set_plane_enable(4'd1 << p);
    set_cycle = cyc;
    if (hold > 2)
      wait_cycles(hold - 2);
    set_plane_enable(4'h0);
    clear_cycle = cyc;
    wait_cycles(PLANE_SETTLE);
    request_log_on = 0;

    count = request_log[p].size();
    for (int q = 0; q < PLANES; q++)
      if (q != p && request_log[q].size() > 0)
        fail($sformatf("%s: plane %0d carried %0d requests while only plane %0d was enabled", what, q,
                       request_log[q].size(), p));
    if (count == 0) begin
      fail($sformatf("%s: plane %0d carried no request after its PLANE_EN bit was set with %0d picks waiting",
                     what, p, waiting_total));
      return;
    end

    bound = set_cycle + SET_TO_SLICE + SLICE_TO_TX;
    if (request_log_cycle[p][0] > bound)
      fail($sformatf("%s: plane %0d's first request came %0d cycles after the setting write, limit %0d", what,
                     p, request_log_cycle[p][0] - set_cycle, bound - set_cycle));
    if (count > clear_cycle - set_cycle && clear_cycle - set_cycle < SLICE_CREDITS)
      fail($sformatf("%s: plane %0d carried %0d requests, but the router could choose it in %0d cycles only",
                     what, p, count, clear_cycle - set_cycle));

    // Picking resumes once two or fewer picks are left, so a long enable
    // carries more than the picks that waited
    if (hold >= ALONE_CYCLES && waiting_eligible > 0 && count <= waiting_total)
      fail($sformatf("%s: plane %0d enabled for %0d cycles carried %0d requests, no more than the %0d picks that waited with %0d VOQs eligible; picking resumes once %0d or fewer are left",
                     what, p, clear_cycle - set_cycle, count, waiting_total, waiting_eligible, ROUTER_RESUME));

    // With three or more picks left the bank stays stopped
    if (waiting_total - count >= ROUTER_STOP_MIN)
      waiting_left = waiting_total - count;

    // The picks that waited leave first, in the router's order
    matched = 0;
    for (int i = 0; i < count && i < waiting_total; i++) begin
      v = request_log[p][i];
      if (remaining[v] > 0) begin
        remaining[v]--;
        matched++;
      end else begin
        fail($sformatf("%s: request %0d on plane %0d is for VOQ %0d, which had no pick left waiting", what, i,
                       p, v));
        break;
      end
    end
    note($sformatf("%s: %0d picks waited with %0d VOQs eligible, plane %0d enabled for %0d cycles carried %0d requests, the first %0d cycles after the setting write, %0d of them the waiting picks",
                   what, waiting_total, waiting_eligible, p, clear_cycle - set_cycle, count,
                   request_log_cycle[p][0] - set_cycle, matched));
  endtask

  // Every plane cleared under load with its slice holding requests, the
  // reference plane cleared earlier with none. Picks collect in the router
  // until the bank stops, and single planes are then enabled in turn.
  task automatic all_planes_off_phase();
    int first_count [VOQS];
    int requests_before;
    int alone [PLANES];
    int pulse;
    int returned;
    int unsigned set_cycle;
    int unsigned bound;

    traffic_on = 0;
    wait_drain(8000, "planes off");
    wait_requests_granted(4000, "planes off");
    wait_cycles(PLANE_SETTLE);
    set_plane_enable(4'hF & ~(4'd1 << PLANE_REFERENCE));

    voq_pattern = PATTERN_LIST;
    pattern_list.delete();
    foreach (PLANE_VOQS[i])
      pattern_list.push_back(PLANE_VOQS[i]);
    traffic_on = 1;
    wait_cycles(4 * 100);
    set_plane_enable(4'h0);
    wait_cycles(PLANE_SETTLE);

    // Nothing leaves once the held requests are out; the fabric still grants
    requests_before = requests_total;
    wait_cycles(4 * 60);
    if (requests_total != requests_before)
      fail($sformatf("planes off: %0d requests left the slices from %0d cycles after every PLANE_EN bit was cleared",
                     requests_total - requests_before, PLANE_SETTLE));
    note($sformatf("planes off: requests after the clear %0d %0d %0d %0d, grants accepted from disabled planes %0d %0d %0d %0d",
                   requests_after_clear[0], requests_after_clear[1], requests_after_clear[2],
                   requests_after_clear[3], disabled_accepts[0], disabled_accepts[1], disabled_accepts[2],
                   disabled_accepts[3]));

    // The bank has stopped picking
    count_waiting("planes off");
    foreach (PLANE_VOQS[i])
      first_count[PLANE_VOQS[i]] = waiting[PLANE_VOQS[i]];
    wait_cycles(100);
    count_waiting("planes off");
    foreach (PLANE_VOQS[i])
      if (waiting[PLANE_VOQS[i]] != first_count[PLANE_VOQS[i]])
        fail($sformatf("planes off: VOQ %0d had %0d picks waiting, %0d a hundred cycles later with every plane disabled",
                       PLANE_VOQS[i], first_count[PLANE_VOQS[i]], waiting[PLANE_VOQS[i]]));
    note($sformatf("planes off: %0d picks wait in the router, %0d VOQs still eligible", waiting_total,
                   waiting_eligible));
    if (waiting_total == 0 || waiting_eligible == 0)
      fail("planes off: no pick waits while VOQs stay eligible, so the run did not reach its case");

    // Credits: the reference plane first, before any credit of its own has
    // come back while it was disabled
    if (credit_returns[PLANE_REFERENCE] != 0)
      fail($sformatf("planes off: reference plane %0d returned credits while disabled, so the run did not reach its case",
                     PLANE_REFERENCE));
    returned = 0;
    plane_alone(PLANE_REFERENCE, ALONE_CYCLES, "plane alone", alone[PLANE_REFERENCE]);
    for (int p = 0; p < PLANES; p++) begin
      if (p == PLANE_REFERENCE)
        continue;
      if (credit_returns[p] > 0)
        returned++;
      plane_alone(p, ALONE_CYCLES, "plane alone", alone[p]);
      if (alone[p] > alone[PLANE_REFERENCE] + CREDIT_TOLERANCE ||
          alone[p] + CREDIT_TOLERANCE < alone[PLANE_REFERENCE])
        fail($sformatf("plane alone: plane %0d, whose slice returned %0d credits while disabled, carried %0d requests, reference plane %0d carried %0d",
                       p, credit_returns[p], alone[p], PLANE_REFERENCE, alone[PLANE_REFERENCE]));
    end
    if (returned == 0)
      fail("planes off: no slice held a request when its bit was cleared, so no credit returned while it was disabled");

    // Back-to-back set and clear: a pick in the clearing write's cycle
    for (int p = 0; p < PLANES; p++)
      plane_alone(p, 2, "plane pulse", pulse);

    // Every bit set again while picks wait
    count_waiting("planes on");
    set_plane_enable(4'hF);
    set_cycle = cyc;
    bound = set_cycle + SET_TO_SLICE + (PLANES / 2 - 1) + SLICE_TO_TX;
    wait_cycles(PLANE_SETTLE);
    for (int p = 0; p < PLANES; p++) begin
      if (first_request[p] == 0)
        fail($sformatf("planes on: plane %0d carried no request after every PLANE_EN bit was set again", p));
      else if (waiting_total >= PLANES && first_request[p] > bound)
        fail($sformatf("planes on: plane %0d's first request came %0d cycles after the setting write with %0d picks waiting, limit %0d",
                       p, first_request[p] - set_cycle, waiting_total, bound - set_cycle));
    end
    wait_cycles(4 * 100);
    voq_pattern = PATTERN_UNIFORM;
    wait_cycles(4 * 100);
  endtask

  // The workload's end checks, with every plane's held requests granted
  task automatic plane_end_checks();
    logic [31:0] queued;
    logic [31:0] requested;
    traffic_on = 0;
    wait_drain(12000, "plane enable");
    wait_requests_granted(4000, "plane enable");
    wait_cycles(100);
    counters_against_bench("plane enable");
    check_dequeue_pairing("plane enable");
    check_counters_quiet(16);
    foreach (PLANE_VOQS[i]) begin
      read_counter(10'(PLANE_VOQS[i]), queued, requested);
      if (queued != 0 || requested != 0)
        fail($sformatf("plane enable: VOQ %0d counts queued %0d requested %0d after the drain", PLANE_VOQS[i],
                       queued, requested));
    end
  endtask

  // After the window the single VOQ run enqueues one cell on each of four
  // other VOQs of its memory bank while the line-rate VOQ holds that bank
  // with a grant and an enqueue in every cycle. Each must be requested
  // within the picker's round-robin.
  localparam int SIDE_PICK_LIMIT = 64;

  // Side phase budget of the line-rate VOQ, from its round trip R: the
  // fabric's worst request to grant word in the first window, 4 + 3 cycles
  // from the grant word to grant_valid at the bank, 2 from the bank's
  // request to the slice's, and up to 3 to the slice's next TX control word.
  // Grants are never stalled, so the bank's waiting candidate stops the
  // line-rate VOQ's requests until its grants in flight have arrived. The
  // four side VOQs are then picked one at a time through the enqueue's
  // yield, 8 cycles apart, before its requests resume. The stop is taken as
  // R + 4 + 4 * 8 cycles, the 4 being a waiting VOQ's enqueue to its count
  // in the bank, with no credit for the line-rate VOQ's occasional pick
  // between the yields, and rounded up to whole 4-cycle timeslots, which
  // every plane loses and the rate limit can put on one slice's window.
  // Either edge of a window can also cut one cell off a plane, which leaves
  // the lost timeslots inside a span one timeslot shorter, so the bound is
  // taken over W - 2 intervals for a window of W cells. With no lost
  // timeslots this stays at exactly 4 cycles per cell. The
  // head waits up to R cycles after the line-rate VOQ's last pick, which
  // comes at most 4 cycles after its last enqueue, and the buffer takes 7 of
  // these before enq_ready falls. Each side VOQ's enqueue, its pick after a
  // yield and its grant then take one more cycle from the line-rate enqueue,
  // so at most R + 4 - 7 + 12 enqueues are held back.
  localparam int SIDE_WINDOW_CELLS   = 300;
  localparam int SIDE_VOQS           = 4;
  localparam int YIELD_PICK_GAP      = 8;
  localparam int ENQUEUE_TO_COUNT    = 4;
  localparam int GRANT_TO_BANK       = 4 + 3;
  localparam int REQUEST_TO_TX_WORD  = 2 + 3;

  function automatic real slice_limit(int window_cells, int lost_per_plane);
    return 4.0 * (window_cells - 2) / (window_cells - 2 - lost_per_plane);
  endfunction

  task automatic run_single(pattern_t pattern, int value, string what);
    int dest;
    int class_of;
    int other_class;
    int held_before;
    int empty_before;
    int empty_words;
    real side_limit;
    int round_trip;
    int lost_per_plane;
    int empty_limit;
    int held_limit;
    voq_pattern = pattern;
    pattern_voq = value;
    fabric_leg_worst = 0;
    line_rate_run(what, 200, 200, 500, 1, slice_limit(500, 0));
    if (pattern == PATTERN_SINGLE_VOQ) begin
      round_trip     = fabric_leg_worst + GRANT_TO_BANK + REQUEST_TO_TX_WORD;
      lost_per_plane = (round_trip + ENQUEUE_TO_COUNT + SIDE_VOQS * YIELD_PICK_GAP + 3) / 4;
      empty_limit    = PLANES * lost_per_plane;
      held_limit     = round_trip + 4 - 7 + 3 * 4;
      note($sformatf("%s: request to grant word at most %0d cycles at the fabric, round trip %0d cycles",
                     what, fabric_leg_worst, round_trip));
      if (fabric_leg_worst == 0)
        fail($sformatf("%s: no request of VOQ %0d was granted in the window", what, value));
      dest     = voq_dest(value);
      class_of = value % CLASSES;
      for (int k = 1; k <= SIDE_VOQS; k++) begin
        other_class = (class_of + k) % CLASSES;
        side_voqs.push_back(CLASSES * (((dest % 8) ^ class_of ^ other_class) + 8 * k) + other_class);
        side_enqueued.push_back(0);
        side_requested.push_back(0);
      end
      held_before  = enq_stalls;
      empty_before = 0;
      for (int p = 0; p < PLANES; p++)
        empty_before += words_empty[p];
      side_inject_cycle = cyc + 8;
      side_limit = slice_limit(SIDE_WINDOW_CELLS, lost_per_plane);
      line_rate_run({what, " beside other VOQs of its memory bank"}, 0, 0, SIDE_WINDOW_CELLS, 0, side_limit);

      empty_words = -empty_before;
      for (int p = 0; p < PLANES; p++)
        empty_words += words_empty[p];
      note($sformatf("%s: beside the side VOQs %0d enqueues held back (limit %0d), %0d timeslots without a request (limit %0d, %0d per plane)",
                     what, enq_stalls - held_before, held_limit, empty_words, empty_limit, lost_per_plane));
      if (enq_stalls - held_before > held_limit)
        fail($sformatf("%s: tm_enq_ready held back %0d enqueues beside the side VOQs, limit %0d",
                       what, enq_stalls - held_before, held_limit));
      if (empty_words > empty_limit)
        fail($sformatf("%s: %0d timeslots went without a request beside the side VOQs, limit %0d",
                       what, empty_words, empty_limit));

      foreach (side_voqs[i]) begin
        note($sformatf("%s: VOQ %0d of memory bank %0d enqueued in cycle %0d, first requested %0d cycles later",
                       what, side_voqs[i], (voq_dest(side_voqs[i]) % 8) ^ (side_voqs[i] % CLASSES),
                       side_enqueued[i], side_requested[i] - side_enqueued[i]));
        if (side_enqueued[i] == 0 || side_requested[i] == 0 ||
            side_requested[i] - side_enqueued[i] > SIDE_PICK_LIMIT)
          fail($sformatf("%s: VOQ %0d, in the memory bank of line-rate VOQ %0d, was not requested within %0d cycles of its enqueue",
                         what, side_voqs[i], value, SIDE_PICK_LIMIT));
      end
    end
    wait_drain(8000, what);
    counters_against_bench(what);
  endtask

  task automatic run_half_load();
    logic [31:0] data;
    half_load = 1;
    beat_gaps = 1;
    deq_ready_random = 25;
    eligibility_probe = 1;
    traffic_on = 1;
    set_req_en(1);
    wait_cycles(4 * 900);
    traffic_on = 0;
    wait_drain(8000, "half load");
    counters_against_bench("half load");
    check_dequeue_pairing("half load");
    note($sformatf("half load: %0d grants without contention measured from grant word to eligibility",
                   eligibility_samples));
    if (eligibility_samples < 20)
      fail($sformatf("half load: only %0d grants met no contention", eligibility_samples));
    $display("FIGURE grant_to_eligibility_cycles %0d", eligibility_worst);
    for (int p = 0; p < PLANES; p++) begin
      reg_read(REG_LATE_CELLS + 12'(16 * p), data);
      if (data != 0)
        fail($sformatf("half load: LATE_CELLS%0d reads %0d", p, data));
    end
  endtask

  // The slices fill the 16 entries below the dequeue queue's stop within
  // some 20 cycles at line rate, so each stall of 600 cycles holds them
  // stopped for most of its length.
  task automatic run_deq_stall();
    int unsigned stall_start;
    strict_pairing = 0;
    traffic_on = 1;
    set_req_en(1);
    wait_cycles(4 * 200);
    for (int i = 0; i < 2; i++) begin
      stall_accepts  = 0;
      stall_released = 0;
      stall_resume   = 0;
      stall_start    = cyc;
      deq_ready_force_low = 1;
      wait_cycles(600);
      deq_ready_force_low = 0;
      stall_released = 1;
      wait_cycles(4 * 150);
      note($sformatf("tm_deq_ready held low for 600 cycles: %0d accepts, the last %0d cycles into the stall; accepts resumed %0d cycles after it",
                     stall_accepts, stall_last_accept - stall_start, stall_resume - stall_start - 600));
      if (stall_accepts == 0 || stall_accepts > 32)
        fail($sformatf("dequeue stall: %0d accepts while tm_deq_ready was low, the dequeue queue holds 32", stall_accepts));
      if (stall_last_accept - stall_start > 100)
        fail($sformatf("dequeue stall: accepts went on until %0d cycles into the stall", stall_last_accept - stall_start));
      if (stall_resume == 0 || stall_resume - stall_start - 600 > 64)
        fail("dequeue stall: accepts did not resume within 64 cycles of tm_deq_ready rising");
    end
    deq_ready_random = 30;
    wait_cycles(4 * 150);
    deq_ready_random = 0;
    traffic_on = 0;
    wait_drain(12000, "dequeue stall");
    counters_against_bench("dequeue stall");
    check_dequeue_pairing("dequeue stall");
    if (idle_accepted[0] + idle_accepted[1] + idle_accepted[2] + idle_accepted[3] == 0)
      fail("dequeue stall: no timeslot went late, so the run did not reach its case");
  endtask

  // Planes 0 and 2 are followed cell by cell. Their first cells arrive
  // 700 cycles late in shuffled order, so every slot holds a late cell,
  // grants for other VOQs are deferred, and several late cells of one VOQ
  // are bound.
  task automatic run_late_all();
    int open;
    int wrong;
    int owed;
    int unbound;
    int bind_ahead;
    strict_pairing   = 0;
    delivery_reorder = 1;
    foreach (LATE_PLANES[i])
      tracked[LATE_PLANES[i]] = 1;
    set_req_en(1);

    // A bind ahead of its re-request needs a grant of the VOQ while the
    // re-request waits, which the power-up state can leave out of a pass, so
    // the pass is repeated from a drained state until one is seen
    for (int pass = 1; pass <= LATE_PASSES; pass++) begin
      foreach (LATE_PLANES[i]) begin
        delivery_delay[LATE_PLANES[i]]  = 700;
        delivery_spread[LATE_PLANES[i]] = 60;
      end
      voq_pattern  = PATTERN_LIST;
      pattern_list = '{8 * 10 + 1, 8 * 23 + 2, 8 * 37 + 3, 8 * 52 + 4, 8 * 66 + 5, 8 * 81 + 6};
      traffic_on   = 1;
      wait_cycles(4 * 120);
      foreach (LATE_PLANES[i]) begin
        delivery_delay[LATE_PLANES[i]]  = 6;
        delivery_spread[LATE_PLANES[i]] = 0;
      end
      voq_pattern = PATTERN_UNIFORM;
      wait_cycles(4 * 300);
      traffic_on = 0;
      wait_drain(12000, "all slots late");
      wait_requests_granted(4000, "all slots late");
      wait_cycles(200);
      counters_against_bench("all slots late");

      bind_ahead = 0;
      foreach (LATE_PLANES[i])
        bind_ahead += staging[LATE_PLANES[i]].bind_ahead;
      note($sformatf("all slots late: pass %0d ends with %0d binds ahead of their re-request", pass, bind_ahead));
      if (bind_ahead > 0)
        break;
    end

    bind_ahead = 0;
    foreach (LATE_PLANES[i]) begin
      staging_slots model;
      int           p;
      p = LATE_PLANES[i];
      model = staging[p];
      note($sformatf("plane %0d: at most %0d late cells held at once; %0d late, %0d deferrals (%0d idle), %0d binds, %0d of them ahead of their re-request, %0d refusals, %0d grants held back",
                     p, model.late_peak, model.late_count, model.defer_count, model.defer_idle,
                     model.bind_count, model.bind_ahead, refusals_seen[p], grants_held[p]));
      if (model.late_peak < STAGING_SLOTS)
        fail($sformatf("all slots late: plane %0d held at most %0d late cells, the run needs %0d",
                       p, model.late_peak, STAGING_SLOTS));
      if (model.defer_count == 0)
        fail($sformatf("all slots late: plane %0d deferred no grant, so the run did not reach its case", p));
      if (model.defer_idle != model.defer_count)
        fail($sformatf("all slots late: plane %0d made %0d deferrals, %0d deferred timeslots went out idle",
                       p, model.defer_count, model.defer_idle));
      bind_ahead += model.bind_ahead;
      unbound = 0;
      for (int s = 0; s < STAGING_SLOTS; s++)
        if (model.bind_slots[s] == 0)
          unbound++;
      if (unbound > 0)
        fail($sformatf("all slots late: plane %0d bound no late cell in %0d of its slots", p, unbound));
      if (model.owed_voq.size() != 0)
        fail($sformatf("all slots late: plane %0d has %0d owed re-requests that never left, the first for VOQ %0d",
                       p, model.owed_voq.size(), model.owed_voq[0]));
      if (model.count() != 0)
        fail($sformatf("all slots late: the slot model of plane %0d still holds %0d slots", p, model.count()));
    end
    if (bind_ahead == 0)
      fail("all slots late: no late cell was bound ahead of its own re-request");

    // Each VOQ's requests at the fabric are its cells plus the re-requests
    // owed for late cells and deferrals
    wrong = 0;
    for (int v = 0; v < VOQS; v++) begin
      owed = 0;
      foreach (LATE_PLANES[i])
        owed += staging[LATE_PLANES[i]].owed_pushed[v];
      open = enq_seen[v] + idle_seen[v] + owed;
      if (req_seen[v] != open || acc_seen[v] != open) begin
        if (wrong == 0)
          fail($sformatf("all slots late: VOQ %0d has %0d requests and %0d accepts for %0d cells and %0d re-requests",
                         v, req_seen[v], acc_seen[v], enq_seen[v], idle_seen[v] + owed));
        wrong++;
      end
    end
  endtask

  task automatic run_reissue();
    accept_delay     = 30;
    lead_new         = 30;
    grants_per_word  = 2;
    beat_gaps        = 1;
    traffic_on = 1;
    set_req_en(1);
    wait_cycles(4 * 700);
    traffic_on = 0;
    wait_drain(8000, "reissue");
    counters_against_bench("reissue");
    note($sformatf("reissued words %0d, of which %0d after the accept",
                   reissues_sent[0] + reissues_sent[1] + reissues_sent[2] + reissues_sent[3],
                   reissues_after_accept[0] + reissues_after_accept[1] + reissues_after_accept[2] +
                   reissues_after_accept[3]));
    if (reissues_after_accept[0] + reissues_after_accept[1] + reissues_after_accept[2] +
        reissues_after_accept[3] == 0)
      fail("reissue: no grant was reissued after its accept, so the run did not reach its case");

    // One call site, since the simulator expands a timed task at each call
    for (int phase = 0; phase < 2; phase++)
      retime_phase(phase == 1);
    rate_phase();
  endtask

  // Percent of cycles with tm_deq_ready low in the retime phases
  localparam int REFUSE_DEQ_PERCENT = 10;

  // Single grants 16 ahead, where each grant that the slices refuse gets a
  // new timeslot in the first word after the round trip. Then the same at
  // random: moved or not, at once or later, anywhere in the window. The
  // slices refuse while the dequeue queue holds 16 or more, so tm_deq_ready
  // is dropped at random to make them refuse some grants.
  //
  // +early_moves has the random phase move a grant as soon as its timeslot is
  // under 16 ahead, without waiting for the round trip. That is outside
  // interface 4: no slice can tell such a move from a new grant, so the slice
  // accepts some grants twice and the run fails. It is a listed miss, run
  // only on request.
  task automatic retime_phase(bit spread);
    string what;
    int    sent;
    int    prompt;
    int    early;
    int    withdrawn;
    int    wrong;
    bit    early_moves;

    what = spread ? "new timeslots at random" : "new timeslots after the round trip";

    // Every accept must have reached the fabric before its delay changes
    wait_requests_granted(4000, what);
    wait_cycles(accept_delay + 8);
    sent      = 0;
    prompt    = 0;
    early     = 0;
    withdrawn = 0;
    for (int p = 0; p < PLANES; p++) begin
      sent      -= retimes_sent[p];
      prompt    -= retimes_prompt[p];
      early     -= retimes_early[p];
      withdrawn -= retimes_withdrawn[p];
    end

    early_moves      = spread && $test$plusargs("early_moves");
    lead_new         = LEAD_MIN;
    backlog_limit    = 300;
    retime_spread    = spread;
    retime_percent   = spread ? 50 : 100;
    retime_early     = early_moves;
    accept_delay     = spread ? 4 + rng.below(24) : 30;
    grants_per_word  = spread ? 2 : 1;
    beat_gaps        = 0;
    deq_ready_random = REFUSE_DEQ_PERCENT;
    traffic_on = 1;
    wait_cycles(4 * 400);
    traffic_on = 0;
    deq_ready_random = 0;
    wait_drain(8000, what);
    wait_requests_granted(4000, what);
    retime_percent = 0;
    retime_early   = 0;
    wait_cycles(accept_delay + 64);

    for (int p = 0; p < PLANES; p++) begin
      sent      += retimes_sent[p];
      prompt    += retimes_prompt[p];
      early     += retimes_early[p];
      withdrawn += retimes_withdrawn[p];
    end
    note($sformatf("%s: accept delay %0d cycles, round trip %0d cycles, %0d grants moved to a new timeslot, %0d of them in the first word after the round trip, %0d before it, %0d withdrawn once the fabric saw the accept of the old timeslot",
                   what, accept_delay, round_trip_cycles(), sent, prompt, early, withdrawn));
    if (sent == 0)
      fail($sformatf("%s: no grant was moved to a new timeslot, so the run did not reach its case", what));
    if (!spread && prompt != sent)
      fail($sformatf("%s: %0d of %0d grants were moved later than the first word after the round trip",
                     what, sent - prompt, sent));
    if (!early_moves && withdrawn > 0)
      fail($sformatf("%s: %0d accepts reached the fabric after their grant had been moved", what, withdrawn));

    // One accept per request
    wrong = 0;
    for (int v = 0; v < VOQS; v++)
      if (acc_seen[v] != req_seen[v]) begin
        if (wrong == 0)
          fail($sformatf("%s: VOQ %0d has %0d accepts for %0d requests", what, v, acc_seen[v], req_seen[v]));
        wrong++;
      end
    if (wrong > 1)
      note($sformatf("%s: %0d VOQs with accepts and requests out of step", what, wrong));
    counters_against_bench(what);
    check_dequeue_pairing(what);
  endtask

  // One VOQ on all four planes at line rate. Each plane's fabric grants it in
  // every word at the earliest free timeslot, 16 ahead, and sees each accept
  // in the cycle in which it leaves the TX port.
  task automatic rate_phase();
    string what;
    what = "one VOQ granted 16 ahead";
    wait_requests_granted(4000, what);
    wait_cycles(accept_delay + 8);
    for (int p = 0; p < PLANES; p++)
      groups_expired[p] = 0;
    voq_pattern     = PATTERN_SINGLE_VOQ;
    pattern_voq     = 8 * 52 + 4;
    lead_new        = LEAD_MIN;
    grants_per_word = 1;
    accept_delay    = 0;
    backlog_limit   = 900;
    line_rate_run(what, 200, 200, 500, 0, slice_limit(500, 0));
    wait_drain(8000, what);
    counters_against_bench(what);
    check_dequeue_pairing(what);
  endtask

  // Each pulse comes long after every cell dequeued before the last one has
  // reached the slices, since the one-bit epoch cannot tell closer ones apart
  task automatic run_core_reset();
    strict_pairing = 0;
    lead_new       = 40;
    power_on_pulse("power-on reset");
    // One call site, since the simulator expands a timed task at each call
    for (int pulse = 0; pulse < 3; pulse++)
      core_reset_pulse($sformatf("core reset %0d", pulse + 1));
  endtask

  // An old cell that the TM holds back and sends just ahead of the first new
  // cell of the plane with the same staging slot, whatever its epoch
  int held_cell = -1;
  int held_plane;

  function automatic void held_cell_release();
    int id;
    bit waiting;
    if (held_cell < 0)
      return;
    for (int epoch = 0; epoch < 2; epoch++) begin
      id = slot_cell[held_plane][{epoch[0], cell_tag_of[held_cell][4:0]}];
      if (id < 0 || cell_gen[id] != generation)
        continue;
      waiting = 0;
      foreach (deliver_queue[held_plane][i])
        if (deliver_queue[held_plane][i] == id)
          waiting = 1;
      if (!waiting)
        continue;
      note($sformatf("cell %0d dequeued to plane %0d with tag %02h; the TM sends old cell %0d (tag %02h) first",
                     id, held_plane, cell_tag_of[id], held_cell, cell_tag_of[held_cell]));
      cell_due[held_cell] = cyc;
      held_cell = -1;
      return;
    end
  endfunction

  // Both resets low for 8 core clock edges in mid-traffic, with EPOCH at 1.
  // A dequeue for plane 0 completes at edge 1 and the TM offers its cell at
  // once, so two beats are taken at edges 2 and 3 and two wait at the closed
  // port for the release. The TM also holds back one old cell of another
  // plane until its slot is dequeued again after the release.
  task automatic power_on_pulse(string what);
    logic [31:0] data;
    logic        epoch_before;
    int          cut;
    int          stale;
    int          reopened;
    int          grant_errors;
    int          unsent;
    int          first;
    int unsigned start;
    bit          armed;
    bit          late_seen;

    traffic_on = 1;
    set_req_en(1);
    wait_cycles(4 * 400);
    reg_read(REG_STATUS, data);
    epoch_before = data[2];
    if (!epoch_before)
      fail($sformatf("%s: STATUS.EPOCH reads 0 before the reset, the case needs 1", what));

    // The TM hands plane 0 each cell as soon as it is dequeued, and the
    // reset falls while the core clock is low
    delivery_delay[0] = 0;
    delivery_jitter   = 0;
    armed = 0;
    for (int i = 0; i < 4000 && !armed; i++) begin
      @(edge_sampled);
      @(negedge fclk_out);
      armed = tm_deq_valid && tm_deq_plane == 2'd0 && tm_deq_ready_pin && deliver_queue[0].size() == 0 &&
              (deliver_cell[0] < 0 ||
               (deliver_beat[0] == CELL_BEATS - 1 && cell_valid_pin[0] && cell_ready[0]));
    end
    if (!armed)
      fail($sformatf("%s: no plane 0 dequeue found with the plane's cell bus free", what));
    #(0.05);
    rst_n     = 1'b0;
    ref_rst_n = 1'b0;
    reset_assert_cycle = cyc;
    reset_window_transfers = 0;
    note($sformatf("%s: rst_n and ref_rst_n asserted with the core clock low", what));

    @(edge_sampled);
    cut = deliver_cell[0];
    if (cut < 0 || cell_plane[cut] != 0 || cell_due[cut] != cyc)
      fail($sformatf("%s: no plane 0 dequeue completed at edge 1", what));
    repeat (CLOSE_EDGES - 1) @(edge_sampled);
    if (cut >= 0 && (deliver_cell[0] != cut || deliver_beat[0] != 2))
      fail($sformatf("%s: the cell dequeued at edge 1 had %0d beats taken by edge %0d, the case needs 2", what,
                     (deliver_cell[0] == cut) ? deliver_beat[0] : CELL_BEATS, CLOSE_EDGES));
    if (cut >= 0)
      note($sformatf("%s: cell %0d of VOQ %0d dequeued at edge 1 with tag %02h, 2 beats taken before the ports closed",
                     what, cut, cell_voq_of[cut], cell_tag_of[cut]));
    delivery_delay[0] = 6;
    delivery_jitter   = 4;

    generation++;
    reopened = reopen_accepted();
    stale = 0;
    for (int p = 0; p < PLANES; p++)
      for (int v = 0; v < VOQS; v++)
        stale += req_pool[p][v];
    stale_requests = stale;
    note($sformatf("%s: %0d requests open at the fabric, %0d accepted grants to be reissued", what, stale, reopened));
    core_reset_bookkeeping();
    epoch_known = 0;

    // Cells are sent in order of due time, and the held one has none yet. A
    // held old cell breaks the TM's rule after a power-on reset (integration
    // notes, Table 13), since the one-bit epoch repeats, so it is sent only
    // with +held_old_cell, where the slice takes it for the new cell.
    delivery_reorder = 1;
    if ($test$plusargs("held_old_cell")) begin
      for (int p = 1; p < PLANES && held_cell < 0; p++)
        if (deliver_queue[p].size() > 0) begin
          held_cell  = deliver_queue[p][deliver_queue[p].size() - 1];
          held_plane = p;
          cell_due[held_cell] = cyc + 1_000_000;
          note($sformatf("%s: the TM holds old cell %0d of plane %0d (tag %02h)", what, held_cell, p,
                         cell_tag_of[held_cell]));
        end
      if (held_cell < 0)
        fail($sformatf("%s: no old cell waited on planes 1 to 3 at the reset", what));
    end
    repeat (8 - CLOSE_EDGES) @(edge_sampled);

    // Release with the first open cycles taking the waiting beats
    while ((cyc + 1 - fabric_start[0]) % 4 != 0)
      @(edge_sampled);
    rst_n     <= 1'b1;
    ref_rst_n <= 1'b1;
    @(edge_sampled);
    reset_release_cycle = cyc;
    holdoff_start();

    reg_read(REG_STATUS, data);
    epoch_expected = data[2];
    epoch_known    = 1;
    note($sformatf("%s: STATUS.EPOCH reads %0d before the reset and %0d after it", what, epoch_before, data[2]));
    check_period(period_ns, "core clock on refclk after the power-on reset");
    reg_expect(REG_PLL_CTRL, 32'h1, 32'h0, "PLL_SEL after the power-on reset");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after the power-on reset");
    req_en_written = 0;
    req_stop_cycle = reset_assert_cycle;
    reg_poll(REG_STATUS, 32'h1, 32'h0, 200, "bank clear after the power-on reset");
    select_pll("PLL after the power-on reset");
    set_limit(LIMIT_RESET);
    set_req_en(1);

    // Every cell reaches its slice within a few cycles of its dequeue, so a
    // late count means that a cell was staged wrongly
    start = cyc;
    late_seen = 0;
    while (cyc < start + 4 * 400) begin
      held_cell_release();
      for (int p = 0; p < PLANES && !late_seen; p++) begin
        reg_read(REG_LATE_CELLS + 12'(16 * p), data);
        if (data != 0) begin
          first = staged_unsent_cell(p);
          fail($sformatf("%s: LATE_CELLS%0d reads %0d %0d cycles after the release, though every cell reached the slice in time; %s",
                         what, p, data, cyc - reset_release_cycle,
                         (first < 0) ? "no cell of the plane waits with all four beats taken" :
                         $sformatf("cell %0d of VOQ %0d (tag %02h), dequeued by cycle %0d, had all four beats taken and was not sent",
                                   first, cell_voq_of[first], cell_tag_of[first],
                                   cell_due[first] - delivery_delay[p])));
          late_seen = 1;
        end
      end
      if (late_seen)
        wait_cycles(4);
    end
    traffic_on = 0;
    if (held_cell >= 0) begin
      fail($sformatf("%s: slot %0d was not dequeued again on plane %0d", what, cell_tag_of[held_cell][4:0], held_plane));
      for (int i = deliver_queue[held_plane].size() - 1; i >= 0; i--)
        if (deliver_queue[held_plane][i] == held_cell)
          deliver_queue[held_plane].delete(i);
      held_cell = -1;
    end
    wait_drain(10000, what);
    wait_requests_granted(4000, what);
    wait_cycles(200);
    delivery_reorder = 0;

    // Every cell dequeued after the release is sent whole
    unsent = 0;
    for (int id = 0; id < cells_made; id++)
      if (cell_gen[id] == generation && cell_state[id] != CELL_SENT) begin
        if (unsent == 0)
          fail($sformatf("%s: cell %0d of VOQ %0d (plane %0d, tag %02h), dequeued after the release, was never sent",
                         what, id, cell_voq_of[id], cell_plane[id], cell_tag_of[id]));
        unsent++;
      end
    for (int p = 0; p < PLANES; p++) begin
      reg_read(REG_LATE_CELLS + 12'(16 * p), data);
      if (data != 0)
        fail($sformatf("%s: LATE_CELLS%0d reads %0d, though every cell after the release reached the slice in time",
                       what, p, data));
    end

    holdoff_check(what);
    reg_read(REG_GRANT_ERRORS, data);
    grant_errors = data;
    if (grant_errors != stale)
      fail($sformatf("%s: GRANT_ERRORS reads %0d, %0d stale requests were granted", what, grant_errors, stale));
    for (int p = 0; p < PLANES; p++) begin
      reg_read(REG_DISCARDS + 12'(16 * p), data);
      if (data != (stale_beats[p] + 3) / 4)
        fail($sformatf("%s: DISCARDS%0d reads %0d, %0d beats of cells dequeued before the reset arrived after it",
                       what, p, data, stale_beats[p]));
    end
    counters_against_bench(what);
  endtask

  // Oldest cell of this generation on plane p whose four beats were all
  // taken and which was not sent
  function automatic int staged_unsent_cell(int p);
    int  found;
    bit  waiting;
    found = -1;
    for (int id = 0; id < cells_made; id++) begin
      if (cell_gen[id] != generation || cell_plane[id] != p || cell_state[id] != CELL_DEQUEUED ||
          deliver_cell[p] == id)
        continue;
      waiting = 0;
      foreach (deliver_queue[p][i])
        if (deliver_queue[p][i] == id)
          waiting = 1;
      if (!waiting && (found < 0 || cell_due[id] < cell_due[found]))
        found = id;
    end
    return found;
  endfunction

  task automatic core_reset_pulse(string what);
    logic [31:0] data;
    logic        epoch_before;
    int          stale;
    int          discards;
    int          stale_low;
    int          grant_errors;
    int          reopened;
    real         period_before;
    real         assert_offset;
    bit          ready_before_reset;

    traffic_on = 1;
    set_req_en(1);
    wait_cycles(4 * 400);
    measure_period(period_before);
    reg_read(REG_CELLS_SENT, data);
    if (data == 0)
      fail("core reset: no cell sent before the reset");

    // A cleared plane that rst_n enables again
    set_plane_enable(4'hE);

    // Assert at a random point of a cycle that follows an edge with every
    // ready high, away from both edges
    ready_before_reset = 0;
    for (int i = 0; i < 200 && !ready_before_reset; i++) begin
      @(edge_sampled);
      ready_before_reset = seen_enq_valid && seen_enq_ready && (seen_cell_ready == 4'hF) && seen_hready;
    end
    if (!ready_before_reset)
      fail("core reset: no edge with tm_enq_valid and every ready high before the reset");
    assert_offset = core_period * (0.15 + 0.7 * real'(rng.below(1000)) / 1000.0);
    #(assert_offset);
    rst_n = 1'b0;
    reset_assert_cycle = cyc;
    reset_window_transfers = 0;
    note($sformatf("rst_n asserted %.3f ns after a core clock edge of period %.3f ns", assert_offset, core_period));

    // Transfers at the first edges are taken by the logic and then lost
    repeat (CLOSE_EDGES) @(edge_sampled);
    note($sformatf("%s: %0d port transfers at the %0d edges after rst_n fell, none later", what,
                   reset_window_transfers, CLOSE_EDGES));
    if (reset_window_transfers == 0)
      fail($sformatf("%s: no transfer at the edges after rst_n fell, so the reset did not meet traffic", what));
    generation++;
    epoch_before = epoch_expected;
    reopened = reopen_accepted();
    stale = 0;
    for (int p = 0; p < PLANES; p++)
      for (int v = 0; v < VOQS; v++)
        stale += req_pool[p][v];
    stale_requests = stale;
    note($sformatf("rst_n asserted, %0d requests open at the fabric, %0d accepted grants to be reissued", stale,
                   reopened));
    if (reopened == 0)
      fail($sformatf("%s: no accepted grant was ahead at the reset, so the hold-off is not reached", what));
    for (int p = 0; p < PLANES; p++)
      note($sformatf("plane %0d: %0d beats of the cell on the TM bus taken before the reset, %0d cells waiting",
                     p, deliver_beat[p], deliver_queue[p].size()));
    core_reset_bookkeeping();

    repeat (40) @(edge_sampled);

    // Release so that the first cycle after it carries an access on every port
    while ((cyc + 1 - fabric_start[0]) % 4 != 0)
      @(edge_sampled);
    rst_n <= 1'b1;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= REG_STATUS;
    ahb_hwrite <= 1'b0;
    @(edge_sampled);
    reset_release_cycle = cyc;
    holdoff_start();
    if (!tm_enq_valid || cell_valid == 4'b0)
      note("no enqueue or cell beat was waiting in the first cycle after the reset");
    while (!seen_hready)
      @(edge_sampled);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    @(edge_sampled);
    while (!seen_hready)
      @(edge_sampled);
    data = seen_hrdata;
    epoch_expected = !epoch_before;
    if (data[2] != epoch_expected)
      fail($sformatf("core reset: STATUS.EPOCH reads %0d, expected %0d", data[2], epoch_expected));
    if (data[0] != 1'b1)
      fail("core reset: STATUS.CLEAR_BUSY was 0 in the first access after the reset");

    // Counters cleared
    for (int p = 0; p < PLANES; p++)
      reg_expect(REG_DISCARDS + 12'(16 * p), 32'hFFFF_FFFF, 32'd0, "DISCARDS after the reset");
    for (int p = 0; p < PLANES; p++) begin
      reg_expect(REG_CELLS_SENT + 12'(16 * p), 32'hFFFF_FFFF, 32'd0, "CELLS_SENT after the reset");
      reg_expect(REG_LATE_CELLS + 12'(16 * p), 32'hFFFF_FFFF, 32'd0, "LATE_CELLS after the reset");
    end
    reg_expect(REG_GRANT_ERRORS, 32'hFFFF_FFFF, 32'd0, "GRANT_ERRORS after the reset");
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after the reset");
    reg_expect(REG_LIMIT, 32'h0000_FFFF, LIMIT_RESET, "OUTSTANDING_LIMIT after the reset");
    reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, PLANE_EN_RESET, "PLANE_EN after the reset");
    req_en_written = 0;
    req_stop_cycle = reset_assert_cycle;
    reg_expect(REG_PLL_STATUS, 32'h2, 32'h2, "rst_n left the switch on the PLL");
    reg_poll(REG_STATUS, 32'h1, 32'h0, 200, "bank clear after the reset");
    set_limit(LIMIT_RESET);
    set_req_en(1);

    wait_cycles(4 * 400);
    traffic_on = 0;
    wait_drain(10000, "core reset");
    wait_requests_granted(4000, "core reset");
    wait_cycles(200);

    holdoff_check(what);
    reg_read(REG_GRANT_ERRORS, data);
    grant_errors = data;
    if (grant_errors != stale)
      fail($sformatf("%s: GRANT_ERRORS reads %0d, %0d stale requests were granted",
                     what, grant_errors, stale));
    discards = 0;
    stale_low = 0;
    for (int p = 0; p < PLANES; p++) begin
      reg_read(REG_DISCARDS + 12'(16 * p), data);
      discards += data;
      stale_low += stale_delivered[p];
      if (data != (stale_beats[p] + 3) / 4)
        fail($sformatf("%s: DISCARDS%0d reads %0d, %0d old-epoch beats arrived after the reset",
                       what, p, data, stale_beats[p]));
    end
    note($sformatf("%s: %0d discards, %0d old cells delivered whole, %0d grant errors",
                   what, discards, stale_low, grant_errors));
    counters_against_bench(what);
    check_period(period_before, "after rst_n");
  endtask

  // The fabric holds the accepts of grants still ahead at the reset and
  // reissues them, as it may until their timeslot is too close
  function automatic int reopen_accepted();
    int n;
    int cur;
    int g;
    int v;
    n = 0;
    for (int p = 0; p < PLANES; p++) begin
      cur = abs_of_cycle(p, cyc);
      for (int t = 0; t < TIMESLOTS; t++) begin
        if (group_state[p][t] != GROUP_ACCEPTED || group_abs[p][t] < cur + LEAD_MIN + 2)
          continue;
        g = -1;
        for (int k = 0; k < 4; k++)
          if (group_valid[p][t][k] && ts_accepted[p][t] && ts_abs[p][t] == group_abs[p][t] &&
              group_voqs[p][t][10*k +: 10] == ts_voq[p][t])
            g = k;
        if (g < 0)
          continue;
        v = group_voqs[p][t][10*g +: 10];
        group_state[p][t] = GROUP_PENDING;
        group_valid[p][t] = 4'b0001;
        group_voqs[p][t]  = {30'd0, 10'(v)};
        group_last[p][t]  = cyc - reissue_interval;
        group_stale[p][t] = 1;
        req_pool[p][v]++;
        in_grant[p][v]++;
        n++;
      end
    end
    return n;
  endfunction

  // First word after the release that the slice can have seen
  function automatic void holdoff_start();
    for (int p = 0; p < PLANES; p++) begin
      holdoff_base[p]  = fabric_start[p] + DRIVE_SKEW +
                         4 * ((reset_release_cycle + 1 - fabric_start[p] - DRIVE_SKEW + 3) / 4);
      holdoff_first[p] = -1;
      holdoff_grant[p] = -1;
      stale_reissues[p] = 0;
    end
    holdoff_on = 1;
  endfunction

  // Words 0 to 48 after the first are refused; the first grant from word 49
  // on is accepted, one word later where the slice saw its first word late
  task automatic holdoff_check(string what);
    int reissued;
    holdoff_on = 0;
    reissued = 0;
    for (int p = 0; p < PLANES; p++) begin
      reissued += stale_reissues[p];
      note($sformatf("%s: plane %0d first accept from word %0d after the first word, first grant offered at word %0d",
                     what, p, (holdoff_first[p] - holdoff_base[p]) / 4, (holdoff_grant[p] - holdoff_base[p]) / 4));
      if (holdoff_first[p] < 0)
        fail($sformatf("%s: plane %0d accepted nothing after the reset", what, p));
      else if (holdoff_grant[p] >= 0 && holdoff_first[p] > holdoff_grant[p] + 4)
        fail($sformatf("%s: plane %0d accepted first from word %0d after the first word, grants were offered from word %0d",
                       what, p, (holdoff_first[p] - holdoff_base[p]) / 4, (holdoff_grant[p] - holdoff_base[p]) / 4));
    end
    note($sformatf("%s: %0d reissues of grants accepted before the reset, all refused", what, reissued));
    if (reissued == 0)
      fail($sformatf("%s: no grant accepted before the reset was reissued after it", what));
  endtask

  function automatic void core_reset_bookkeeping();
    // Cells dequeued and not sent are lost; the TM tells the bank its queue again
    for (int id = 0; id < cells_made; id++) begin
      if (cell_state[id] == CELL_DEQUEUED) begin
        cell_state[id] = CELL_LOST;
        cells_lost++;
      end
    end
    announce_queue.delete();
    for (int v = 0; v < VOQS; v++) begin
      foreach (tm_queue[v][i])
        announce_queue.push_back(v);
      enq_seen[v]  = 0;
      req_seen[v]  = 0;
      acc_seen[v]  = 0;
      idle_seen[v] = 0;
      for (int p = 0; p < PLANES; p++) begin
        accept_count[p][v]  = 0;
        idle_count[p][v]    = 0;
        dequeue_count[p][v] = 0;
      end
    end
    bank_model.clear();
    for (int p = 0; p < PLANES; p++) begin
      for (int t = 0; t < TIMESLOTS; t++) begin
        ts_accepted[p][t] = 0;
        ts_cell[p][t] = -1;
        ts_void[p][t] = 0;
      end
      for (int s = 0; s < 64; s++)
        slot_cell[p][s] = -1;
      for (int v = 0; v < VOQS; v++)
        pair_queue[p * VOQS + v].delete();
      slice_model[p].reset();
      arbiter[p].accept(10'h3F8);
      sent_plane[p]    = 0;
      idle_accepted[p] = 0;
      stale_beats[p]   = 0;
      stale_delivered[p] = 0;
    end
    limit_written = LIMIT_RESET;
    bank_model.limit = LIMIT_RESET;
    plane_enable = 4'hF;
  endfunction

  task automatic run_ref_reset();
    logic [31:0] data;
    int          sent_before;
    int          sent_during;

    traffic_on = 1;
    set_req_en(1);
    wait_cycles(4 * 300);

    // A cleared plane that ref_rst_n leaves alone
    set_plane_enable(4'hB);
    sent_before = cells_sent_total;
    @(posedge refclk);
    #(ref_half * 0.37);
    ref_rst_n = 1'b0;
    note("ref_rst_n asserted");
    repeat (12) @(posedge refclk);

    // The address phase sits in the first core cycle after the release
    #(ref_half * 0.5);
    ref_rst_n  = 1'b1;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= REG_PLL_DIV;
    ahb_hwrite <= 1'b1;
    @(edge_sampled);
    while (!seen_hready)
      @(edge_sampled);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= {16'd0, 8'd80, 3'd0, 5'd16};
    @(edge_sampled);
    while (!seen_hready)
      @(edge_sampled);

    sent_during = cells_sent_total - sent_before;
    note($sformatf("ref_rst_n: %0d cells sent from the assertion to the release", sent_during));
    if (sent_during == 0)
      fail("ref_rst_n: traffic stopped while the reference domain was in reset");
    check_period(period_ns, "core clock on refclk after ref_rst_n");
    reg_expect(REG_PLL_CTRL, 32'h1, 32'h0, "PLL_SEL after ref_rst_n");
    reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, 32'h0000_000B, "PLANE_EN after ref_rst_n");
    set_plane_enable(4'hF);
    reg_poll(REG_PLL_STATUS, 32'h4, 32'h0, 400, "controller ready after ref_rst_n");
    reg_expect(REG_PLL_STATUS, 32'h2, 32'h0, "switch on refclk after ref_rst_n");

    // The write in the first cycle after the release is kept. Where it was
    // lost, software writes it again so that the run goes on.
    reg_read(REG_PLL_DIV, data);
    if (data[15:0] !== 16'h5010) begin
      fail($sformatf("PLL_DIV written in the first core clock cycle after ref_rst_n rose reads %08h, expected 00005010",
                     data));
      reg_write(REG_PLL_DIV, {16'd0, 8'd80, 3'd0, 5'd16});
      reg_poll(REG_PLL_STATUS, 32'h5, 32'h0, 400, "divider handshake and PLL reset");
    end
    select_pll("relock at 80/16 after ref_rst_n");

    wait_cycles(4 * 300);
    ref_reset_slow_pll();
    wait_cycles(4 * 100);
    traffic_on = 0;
    wait_drain(8000, "ref reset");
    counters_against_bench("ref reset");
    ref_reset_write_sweep(REG_PLL_CTRL, 32'h0000_0001);
  endtask

  // ref_rst_n under traffic with the PLL at 12/16, far slower than its
  // reset ratio. The PLL keeps its dividers until the switch is on refclk,
  // so every core clock phase stays within the two clocks' limits.
  task automatic ref_reset_slow_pll();
    select_refclk("refclk before the 12/16 divider");
    reg_write(REG_PLL_DIV, {16'd0, 8'd12, 3'd0, 5'd16});
    reg_poll(REG_PLL_STATUS, 32'h5, 32'h0, 400, "12/16 divider handshake and PLL reset");
    reg_expect(REG_PLL_DIV, 32'h0000_FF1F, {16'd0, 8'd12, 3'd0, 5'd16}, "PLL_DIV at 12/16");
    select_pll("PLL at 12/16");
    wait_cycles(4 * 50);
    phase_watch_start();
    @(posedge refclk);
    #(ref_half * 0.61);
    ref_rst_n = 1'b0;
    note("ref_rst_n asserted with the PLL at 12/16");
    repeat (8) @(posedge refclk);
    #(ref_half * 0.5);
    ref_rst_n = 1'b1;
    reg_poll(REG_PLL_STATUS, 32'h6, 32'h0, 400, "switch on refclk after ref_rst_n at 12/16");
    phase_watch = 0;
    note($sformatf("ref_rst_n at 12/16: core clock phases from %.3f to %.3f ns, limits %.3f and %.3f ns",
                   phase_shortest, phase_longest, clock_min_phase, clock_max_phase));
    reg_expect(REG_PLL_CTRL, 32'h1, 32'h0, "PLL_SEL after ref_rst_n at 12/16");
    reg_expect(REG_PLL_DIV, 32'h0000_FF1F, PLL_DIV_RESET, "PLL_DIV after ref_rst_n at 12/16");
    check_period(period_ns, "core clock on refclk after ref_rst_n at 12/16");
    select_pll("relock at 85/16 after ref_rst_n at 12/16");
  endtask

  // The core clock on refclk, the PLL not selected: ref_rst_n low for four
  // refclk cycles, then a write of the register k cycles after the release
  // and a read in the next address phase. A kept PLL_SEL moves the switch
  // once the PLL has locked, which takes about 50 refclk cycles after the
  // release; a kept divider sets the ratio of the next lock.
  localparam int SWEEP_CYCLES [22] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18,
                                       20, 21, 24};
  localparam int SWITCH_REFCLK_CYCLES = 100;   // release to SWITCH_ON_PLL, twice the lock time

  task automatic ref_reset_write_sweep(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] divider;
    real         release_ns;
    real         pll_period;
    string       what;
    bit          switched;

    foreach (SWEEP_CYCLES[i]) begin
      what = $sformatf("%s = %08h written k = %0d cycles after ref_rst_n rose",
                       (address == REG_PLL_CTRL) ? "PLL_CTRL" : "PLL_DIV", value, SWEEP_CYCLES[i]);
      reg_write(REG_PLL_CTRL, 32'h0);
      reg_poll(REG_PLL_STATUS, 32'h6, 32'h0, 400, {what, ": switch on refclk before ref_rst_n"});

      @(posedge refclk);
      #(ref_half * 0.5);
      ref_rst_n = 1'b0;
      repeat (4) @(posedge refclk);
      #(ref_half * 0.5);
      ref_rst_n  = 1'b1;
      release_ns = $realtime;
      repeat (SWEEP_CYCLES[i]) @(edge_sampled);
      reg_write_read(address, value, data);
      if (address == REG_PLL_DIV && data[15:0] !== value[15:0] ||
          address == REG_PLL_CTRL && data[0] !== value[0]) begin
        fail($sformatf("%s: the read right after it gives %08h", what, data));
        continue;
      end

      // Select the PLL and wait for the switch
      reg_read(REG_PLL_DIV, divider);
      pll_period = period_ns * real'(divider[4:0]) / real'(divider[15:8]);
      clock_limits(pll_period);
      if (address != REG_PLL_CTRL)
        reg_write(REG_PLL_CTRL, 32'h1);
      switched = 0;
      while (!switched && $realtime - release_ns < SWITCH_REFCLK_CYCLES * period_ns) begin
        reg_read(REG_PLL_STATUS, status);
        if (status[1] && !status[0])
          fail($sformatf("%s: PLL_STATUS reads %03b, the switch is on the PLL before lock", what, status[2:0]));
        switched = status[1] && !status[2];
      end
      if (!switched) begin
        reg_read(REG_PLL_CTRL, data);
        fail($sformatf("%s: SWITCH_ON_PLL still 0 %.1f ns after the release (PLL_STATUS %03b, PLL_CTRL %08h)",
                       what, $realtime - release_ns, status[2:0], data));
        continue;
      end
      check_period(pll_period, what);
    end
    select_refclk("refclk after the write sweep");
  endtask

  task automatic run_pll_switch();
    logic [31:0] data;
    traffic_on = 1;
    set_req_en(1);
    wait_cycles(4 * 200);
    select_refclk("back to refclk under traffic");

    // The divider is refused while the PLL is selected
    select_pll("PLL again");
    reg_write(REG_PLL_DIV, {16'd0, 8'd68, 3'd0, 5'd16});
    wait_cycles(40);
    reg_expect(REG_PLL_DIV, 32'h0000_FF1F, PLL_DIV_RESET, "PLL_DIV written while the PLL is selected");
    select_refclk("refclk before the divider change");
    reg_write(REG_PLL_DIV, {16'd0, 8'd68, 3'd0, 5'd16});
    reg_poll(REG_PLL_STATUS, 32'h5, 32'h0, 400, "divider handshake and PLL reset");
    reg_expect(REG_PLL_DIV, 32'h0000_FF1F, {16'd0, 8'd68, 3'd0, 5'd16}, "PLL_DIV read back");
    select_pll("PLL at 68/16");
    wait_cycles(4 * 150);
    select_refclk("refclk before restoring the divider");
    reg_write(REG_PLL_DIV, PLL_DIV_RESET);
    select_pll_before_lock("PLL at 85/16, selected before lock");
    wait_cycles(4 * 150);
    traffic_on = 0;
    wait_drain(8000, "PLL switch");
    counters_against_bench("PLL switch");
    power_window_checks();
  endtask

  // Short power-on windows with the PLL selected and running. The core clock
  // may stay low for one PLL period plus four refclk periods from its last
  // falling edge before the window, the time that the specification gives for
  // a power-on reset on the PLL without metastability.
  localparam real   RESTART_WAIT_NS  = 200.0;
  localparam string WINDOW_NAMES [3] = '{"rst_n and ref_rst_n low for 3.6 ns across a refclk rising edge",
                                         "rst_n and ref_rst_n low for 3.6 ns between refclk rising edges",
                                         "ref_rst_n low for 1.2 ns between refclk rising edges inside 100 ns of rst_n"};

  task automatic power_window_checks();
    logic [31:0] control;
    logic [31:0] divider;
    real         core_fall;
    real         low_start;
    real         window_end;
    real         restart_limit;
    real         pll_period;
    string       what;
    bit          restarted;

    set_req_en(0);
    wait_cycles(64);
    for (int w = 0; w < 3; w++) begin
      what = WINDOW_NAMES[w];
      reg_expect(REG_PLL_STATUS, 32'h7, 32'h3, {what, ": PLL locked and selected before the window"});

      // Each window opens just after a falling core clock edge, so that the
      // power-on clear of the switch cuts no high phase
      if (w == 2) begin
        @(posedge refclk);
        #(ref_half * 0.3);
        rst_n = 1'b0;
        core_fall = $realtime;
        repeat (4) @(posedge refclk);
      end
      @(posedge refclk);
      if (w == 0)
        #(ref_half * 1.4);
      @(negedge fclk_out);
      low_start = $realtime;
      #0.1;
      ports_undefined = 1;
      ref_rst_n = 1'b0;
      if (w < 2)
        rst_n = 1'b0;
      #((w == 2) ? 1.2 : 3.6);
      ref_rst_n = 1'b1;
      if (w < 2)
        rst_n = 1'b1;
      window_end = $realtime;
      restart_limit = 2.0 * pll_half_ns + 8.0 * ref_half - (window_end - low_start);

      // First core clock edge after the window. Past the limit the stop is
      // reported once here, and the bench waits on to give its length.
      restarted = 0;
      fork
        begin
          @(posedge fclk_out);
          restarted = 1;
        end
        #(restart_limit);
      join_any
      disable fork;
      if (!restarted) begin
        clock_check_on = 0;
        fork
          begin
            @(posedge fclk_out);
            restarted = 1;
          end
          #(RESTART_WAIT_NS);
        join_any
        disable fork;
      end
      if (!restarted) begin
        fail($sformatf("%s: no core clock edge within %.1f ns of the window's end", what, RESTART_WAIT_NS));

        // ref_rst_n alone across a refclk rising edge brings the clock back,
        // so the run goes on
        rst_n = 1'b1;
        @(negedge refclk);
        ref_rst_n = 1'b0;
        @(posedge refclk);
        #(ref_half);
        ref_rst_n = 1'b1;
        @(posedge fclk_out);
      end else if ($realtime - window_end > restart_limit) begin
        fail($sformatf("%s: core clock low for %.3f ns, limit %.3f ns", what,
                       $realtime - low_start, 2.0 * pll_half_ns + 8.0 * ref_half));
      end else begin
        note($sformatf("%s: core clock low for %.3f ns, first edge %.3f ns after the window's end", what,
                       $realtime - low_start, $realtime - window_end));
      end
      clock_check_on = 1;

      // Third edge of the power-on, then the rest of rst_n's 100 ns
      repeat (2) @(edge_sampled);
      if (w == 2) begin
        ports_undefined = 0;
        if ($realtime - core_fall < 100.0)
          #(100.0 - ($realtime - core_fall));
        rst_n = 1'b1;
      end
      repeat (OPEN_EDGES + 1) @(edge_sampled);
      ports_undefined = 0;
      repeat (2) @(edge_sampled);

      // AHB reaches the block, and the PLL interface follows its controller
      reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, {what, ": ID"});
      reg_poll(REG_PLL_STATUS, 32'h4, 32'h0, 400, {what, ": controller ready"});
      reg_read(REG_PLL_CTRL, control);
      reg_read(REG_PLL_DIV, divider);
      if (w == 0 && control[0] !== 1'b0)
        fail($sformatf("%s: PLL_SEL reads %0d after the reference domain's reset", what, control[0]));
      if (w == 0 && divider[15:0] !== PLL_DIV_RESET[15:0])
        fail($sformatf("%s: PLL_DIV reads %08h after the reference domain's reset", what, divider));
      reg_poll(REG_PLL_STATUS, 32'h6, {29'd0, 1'b0, control[0], 1'b0}, 400,
               $sformatf("%s: switch following PLL_SEL = %0d", what, control[0]));
      pll_period = period_ns * real'(divider[4:0]) / real'(divider[15:8]);
      check_period(control[0] ? pll_period : period_ns, {what, ": core clock"});
      if (w == 2) begin
        reg_poll(REG_STATUS, 32'h1, 32'h0, 200, {what, ": bank clear"});
        reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, {what, ": CTRL"});
        reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, PLANE_EN_RESET, {what, ": PLANE_EN"});
      end
      if (!control[0])
        select_pll({what, ": PLL selected again"});
    end
  endtask

  // Depths of the picks that a VOQ with this many cells makes under the limit
  function automatic queue_t expected_depths(int v, int cells, int limit);
    voq_counters model;
    queue_t      depths;
    model = new();
    model.limit = limit;
    repeat (cells)
      model.enqueue(v);
    while (model.eligible(v))
      depths.push_back(model.pick(v));
    depths.sort();
    return depths;
  endfunction

  localparam logic [31:0] PLANE_EN_WRITES [7] = '{32'h0000_0000, 32'h0000_000A, 32'h0000_0003, 32'h0000_000C,
                                                  32'hFFFF_FFF0, 32'h1234_5679, 32'hFFFF_FFFF};

  task automatic run_ahb();
    logic [31:0] data;
    int          depth_sorted [$];
    int          expected [$];
    int          voq_a;
    int          voq_b;
    int          voq_c;
    int          voq_d;
    int          worst;

    // Plane enables: reset value, read after write, read back
    reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, PLANE_EN_RESET, "PLANE_EN reset value");
    reg_write_read(REG_PLANE_EN, 32'h0000_0005, data);
    if (data != 32'h0000_0005)
      fail($sformatf("PLANE_EN read right after its write gives %08h", data));
    foreach (PLANE_EN_WRITES[i]) begin
      reg_write(REG_PLANE_EN, PLANE_EN_WRITES[i]);
      reg_expect(REG_PLANE_EN, 32'hFFFF_FFFF, PLANE_EN_WRITES[i] & 32'hF,
                 $sformatf("PLANE_EN after writing %08h", PLANE_EN_WRITES[i]));
    end
    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after the PLANE_EN writes");
    reg_expect(REG_LIMIT, 32'h0000_FFFF, LIMIT_RESET, "OUTSTANDING_LIMIT after the PLANE_EN writes");
    reg_expect(REG_CNT_SEL, 32'hFFFF_FFFF, 32'd0, "CNT_SEL after the PLANE_EN writes");
    set_plane_enable(4'hF);

    // Read after write
    reg_write_read(REG_LIMIT, 32'd1234, data);
    if (data[15:0] != 1234)
      fail($sformatf("OUTSTANDING_LIMIT read right after its write gives %0d", data[15:0]));
    reg_write_read(REG_CNT_SEL, 32'd77, data);
    if (data[9:0] != 77)
      fail($sformatf("CNT_SEL read right after its write gives %0d", data[9:0]));
    reg_write_read(REG_CTRL, 32'd0, data);
    if (data[0] != 0)
      fail("CTRL read right after its write gives REQ_EN = 1");
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_expect(12'h100, 32'hFFFF_FFFF, 32'd0, "unmapped register after a write");
    reg_expect(12'hFFC, 32'hFFFF_FFFF, 32'd0, "last unmapped register");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    set_limit(8);

    // Limit and depth with grants held back. The limit change starts a
    // sweep that holds the enqueues back, so every cell is counted first.
    // VOQs a and d lie in memory banks 1 and 7.
    voq_a = 8 * 21 + 4;
    voq_b = 8 * 3 + 0;
    voq_d = 8 * 9 + 6;
    grant_enable = 4'b0000;
    depth_capture = 1;
    wait_cycles(200);
    repeat (20) void'(make_cell(voq_a));
    repeat (3) void'(make_cell(voq_b));
    repeat (20) void'(make_cell(voq_d));
    for (int i = 0; i < 400 && !(enq_seen[voq_a] == 20 && enq_seen[voq_b] == 3 && enq_seen[voq_d] == 20); i++)
      wait_cycles(1);
    if (enq_seen[voq_a] != 20 || enq_seen[voq_b] != 3 || enq_seen[voq_d] != 20)
      fail("limit 8: the enqueues were not taken within 400 cycles");
    wait_cycles(8);
    set_req_en(1);
    wait_cycles(400);
    if (req_seen[voq_a] != 8 || req_seen[voq_b] != 3 || req_seen[voq_d] != 8)
      fail($sformatf("limit 8: VOQs %0d, %0d and %0d sent %0d, %0d and %0d requests (expected 8, 3 and 8)",
                     voq_a, voq_b, voq_d, req_seen[voq_a], req_seen[voq_b], req_seen[voq_d]));
    for (int i = 0; i < 2; i++) begin
      int v;
      v = (i == 0) ? voq_a : voq_d;
      depth_sorted = depth_list[v];
      depth_sorted.sort();
      expected = expected_depths(v, 20, 8);
      if (!same_list(depth_sorted, expected))
        fail($sformatf("limit 8: depths of VOQ %0d are %s, expected %s", v, list_text(depth_sorted),
                       list_text(expected)));
    end
    depth_sorted = depth_list[voq_b];
    depth_sorted.sort();
    expected = expected_depths(voq_b, 3, 8);
    if (!same_list(depth_sorted, expected))
      fail($sformatf("depths of VOQ %0d are %s, expected %s", voq_b, list_text(depth_sorted),
                     list_text(expected)));
    depth_capture = 0;

    // Refused write while REQ_EN = 1
    reg_write(REG_LIMIT, 32'd100);
    reg_expect(REG_LIMIT, 32'h0000_FFFF, 32'd8, "OUTSTANDING_LIMIT written while REQ_EN = 1");
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS.LIMIT_WRITE_REFUSED");
    reg_write(REG_STATUS, 32'h2);
    reg_expect(REG_STATUS, 32'h2, 32'h0, "STATUS.LIMIT_WRITE_REFUSED after its clear");
    check_counter_live(voq_a);

    grant_enable = 4'b1111;
    wait_drain(4000, "limit 8 phase");
    if (req_seen[voq_a] != 20 || req_seen[voq_d] != 20)
      fail($sformatf("VOQs %0d and %0d sent %0d and %0d requests for 20 cells each", voq_a, voq_d,
                     req_seen[voq_a], req_seen[voq_d]));

    // Grant to the next request of one VOQ with limit 1
    set_req_en(0);
    wait_cycles(64);
    set_limit(1);
    set_req_en(1);
    // Two of the grants are repeated on the next plane one cycle later, so
    // the bank meets the second on requested = 0 right behind the first
    voq_c = 8 * 50 + 6;
    grants_per_word = 1;
    probe_voq = voq_c;
    extra_voq = voq_c;
    extra_left = 2;
    repeat (12) void'(make_cell(voq_c));
    wait_drain(4000, "limit 1 phase");
    probe_voq = -1;
    wait_cycles(200);
    if (extra_left != 0 || extra_errors != 2)
      fail($sformatf("limit 1: %0d of 2 extra grants were accepted", extra_errors));
    reg_expect(REG_GRANT_ERRORS, 32'hFFFF_FFFF, 32'd2, "GRANT_ERRORS after two extra grants");
    note($sformatf("limit 1: extra grants left %0d %0d %0d %0d timeslots idle", void_idle[0], void_idle[1],
                   void_idle[2], void_idle[3]));
    if (void_idle[0] + void_idle[1] + void_idle[2] + void_idle[3] != 2)
      fail("limit 1: the timeslots of the refused extra grants did not both go out idle");
    worst = 0;
    foreach (probe_samples[i])
      if (probe_samples[i] > worst)
        worst = probe_samples[i];
    note($sformatf("grant word to the next request of VOQ %0d: %s cycles", voq_c, list_text(probe_samples)));
    if (probe_samples.size() < 8)
      fail($sformatf("limit 1: only %0d grant-to-request samples", probe_samples.size()));
    if (worst > ELIGIBILITY_LIMIT + PICK_TO_TX_MAX)
      fail($sformatf("grant to the next request took %0d cycles, limit %0d + %0d", worst,
                     ELIGIBILITY_LIMIT, PICK_TO_TX_MAX));

    // Sustained traffic with counter reads
    set_req_en(0);
    wait_cycles(64);
    set_limit(LIMIT_RESET);
    set_req_en(1);
    grants_per_word = 4;
    voq_pattern = PATTERN_LIST;
    pattern_list = '{5, 6, 7, 100, 101, 200, 300, 301, 302, 411};
    traffic_on = 1;
    wait_cycles(4 * 100);
    for (int i = 0; i < 30; i++) begin
      check_counter_live(pattern_list[i % pattern_list.size()]);
      reg_read(REG_CELLS_SENT + 12'(16 * (i % PLANES)), data);
      if ($signed(data) < sent_plane[i % PLANES] - 3 || $signed(data) > sent_plane[i % PLANES] + 3)
        fail($sformatf("CELLS_SENT%0d reads %0d under traffic, the PCS port saw %0d", i % PLANES,
                       data, sent_plane[i % PLANES]));
    end
    traffic_on = 0;
    wait_drain(8000, "AHB run");
    counters_against_bench("AHB run");
    set_req_en(0);
    ref_reset_write_sweep(REG_PLL_DIV, {16'd0, 8'd80, 3'd0, 5'd16});
  endtask

  // ---------------------------------------------------------------------------
  // Bench start-up
  // ---------------------------------------------------------------------------
  task automatic self_test();
    cell_t bits;
    for (int i = 0; i < CRC_CELL_VECTORS; i++) begin
      bits = cell_payload(CRC_CELL_VOQ[i], CRC_CELL_SEQ[i]);
      if (crc32_cell(bits) != CRC_CELL_CRC[i])
        fail($sformatf("reference CRC of cell vector %0d is %08h, zlib gives %08h", i,
                       crc32_cell(bits), CRC_CELL_CRC[i]));
    end
    for (int i = 0; i < CRC_BYTE_VECTORS; i++)
      if (crc32_bytes({32'd0, CRC_BYTE_DATA[i]}, CRC_BYTE_LENGTH[i]) != CRC_BYTE_CRC[i])
        fail($sformatf("reference CRC of byte vector %0d differs from zlib", i));
  endtask

  function automatic void defaults();
    voq_pattern       = PATTERN_UNIFORM;
    pattern_voq       = 0;
    traffic_voqs      = VOQ_COUNT_MIN;
    traffic_on        = 0;
    backlog_limit     = 900;
    grant_enable      = 4'b1111;
    grants_per_word   = 2;
    lead_new          = 20;
    accept_delay      = 0;
    reissue_interval  = 12;
    retime_percent    = 0;
    retime_spread     = 0;
    retime_early      = 0;
    half_load         = 0;
    strict_pairing    = 1;
    delivery_jitter   = 4;
    beat_gaps         = 0;
    deq_ready_force_low = 0;
    deq_ready_random  = 0;
    req_en_written    = 0;
    limit_written     = LIMIT_RESET;
    measure_from      = 0;
    measure_to        = 0;
    bank_model        = new();
    plane_enable      = 4'hF;
    request_log_on    = 0;
    waiting_left      = -1;
    for (int p = 0; p < PLANES; p++) begin
      delivery_delay[p] = 6;
      delivery_spread[p] = 0;
      fabric_start[p]   = planes_aligned ? 16 : 16 + p;
      fabric_base[p]    = 5 + 17 * p;
      deliver_cell[p]   = -1;
      deliver_beat[p]   = 0;
      arbiter[p]        = new();
      arbiter[p].accept(10'h3F8);
      slice_model[p]    = new();
      staging[p]        = new();
      tracked[p]        = 0;
      expect_class[p]   = GRANT_UNSURE;
      expect_cycle[p]   = 0;
      rx_ctrl[p]        = '0;
      cell_data[p]      = '0;
      cell_tag[p]       = '0;
      dest_pointer[p]   = 0;
      plane_write_cycle[p]    = 0;
      requests_after_clear[p] = 0;
      held_allowance[p]       = 0;
      idle_at_clear[p]        = 0;
      credit_returns[p]       = 0;
      disabled_accepts[p]     = 0;
      first_request[p]        = 0;
      for (int t = 0; t < TIMESLOTS; t++) begin
        group_stale[p][t] = 0;
        group_extra[p][t] = 0;
        ts_void[p][t]     = 0;
        group_state[p][t] = GROUP_FREE;
        group_abs[p][t]   = -1000;
        ts_accepted[p][t] = 0;
        ts_abs[p][t]      = -1000;
        ts_cell[p][t]     = -1;
      end
      for (int s = 0; s < 64; s++)
        slot_cell[p][s] = -1;
    end
    rx_ctrl_valid = '0;
    cell_valid    = '0;
  endfunction

  // scan_clk runs through the PLL switch run with scan_mode low, where it
  // must leave the core clock alone
  bit scan_clock_on;

  initial begin
    wait (scan_clock_on);
    forever #(SCAN_HALF_NS) scan_clk = ~scan_clk;
  end

  int unsigned watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("error_limit=%d", error_limit));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 6.4;
    ref_half = period_ns / 2.0;
    rng = new(seed * 32'h2545_F491 + test_name.len());
    planes_aligned = (test_name == "single_dest" || test_name == "half_load");
    scan_clock_on  = (test_name == "pll_switch");
    defaults();
    clock_limits(period_ns * 16.0 / 85.0);
    self_test();
    note($sformatf("run %s, refclk period %.3f ns", test_name, period_ns));

    power_on();
    clock_check_on = 1;
    port_timing_on = 1;
    software_start();

    case (test_name)
      "workload":     run_workload();
      "single_voq":   run_single(PATTERN_SINGLE_VOQ, 8 * 36 + 3, "single VOQ");
      "single_class": run_single(PATTERN_SINGLE_CLASS, 5, "single class");
      "single_dest":  run_single(PATTERN_SINGLE_DEST, 41, "single destination");
      "half_load":    run_half_load();
      "deq_stall":    run_deq_stall();
      "late_all":     run_late_all();
      "reissue":      run_reissue();
      "core_reset":   run_core_reset();
      "ref_reset":    run_ref_reset();
      "pll_switch":   run_pll_switch();
      "ahb":          run_ahb();
      default:        fail({"unknown test ", test_name});
    endcase

    note($sformatf("cells made %0d, sent %0d, lost to reset %0d; accepts %0d; longest grant-to-accept %0d cycles; %0d round-robin checks on words with several grants",
                   cells_made, cells_sent_total, cells_lost,
                   accepts_total[0] + accepts_total[1] + accepts_total[2] + accepts_total[3],
                   accept_latency_max, rr_checks));
    if (wait_states > 0)
      note($sformatf("%0d AHB cycles broke the wait-state rule", wait_states));
    if (errors == 0 && cells_sent_total == 0)
      fail("no cell was sent");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 40_000;
    #(watchdog_ns * 1.0);
    fail("watchdog expired");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
